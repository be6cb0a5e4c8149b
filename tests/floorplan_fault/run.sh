#!/usr/bin/env bash
# Floorplan check on a changed width
# Usage: tests/floorplan_fault/run.sh FLOORPLAN_ODB WORK_FOLDER
set -uo pipefail
database=$1; work=$2

if [ ! -f "$database" ]; then
  echo "floorplan_fault: FAIL: $database not found (make floorplan writes it)"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
check() {
  openroad -python -no_splash -exit scripts/check_floorplan.py "$@"
}

# Pass the unchanged floorplan, so that a failure below is the fault's own
check "$database" > "$work/good.log" 2>&1
code=$?
if [ $code -eq 0 ] && grep -q '^check_floorplan: PASS' "$work/good.log"; then
  echo "floorplan_fault: unchanged floorplan: the check passes (exit 0), as it must"
else
  echo "floorplan_fault: FAIL: on the unchanged floorplan the check exited $code (see $work/good.log)"
  grep FAIL "$work/good.log" | head -5
  exit 1
fi

# Narrow a copy of the database by one site
status=0
if ! openroad -python -no_splash -exit tests/floorplan_fault/narrow.py "$database" "$work/narrow.odb" \
    > "$work/narrow_make.log" 2>&1 || [ ! -f "$work/narrow.odb" ]; then
  echo "floorplan_fault: FAIL: the narrowed copy was not made (see $work/narrow_make.log)"
  exit 1
fi
grep '^floorplan_fault:' "$work/narrow_make.log"
check "$work/narrow.odb" > "$work/narrow.log" 2>&1
code=$?
if [ $code -eq 1 ] && grep -q '^check_floorplan: outline/frozen_core .*FAIL' "$work/narrow.log" \
    && grep -q '^check_floorplan: outline/frozen_die .*FAIL' "$work/narrow.log"; then
  echo "floorplan_fault: narrowed floorplan: the check fails on the core and die outline (exit 1), as it must"
  grep -E '^check_floorplan: outline/frozen' "$work/narrow.log"
else
  echo "floorplan_fault: FAIL: on the narrowed floorplan the check exited $code without both outline failures" \
    "(see $work/narrow.log)"
  status=1
fi

# Change the width in a copy of the settings
sed -E 's/^(export CORE_WIDTH_UM *= *).*/\1531.900/' flow/settings.mk > "$work/settings.mk"
check "$database" "$work/settings.mk" > "$work/setting.log" 2>&1
code=$?
if [ $code -eq 1 ] && grep -q '^check_floorplan: settings/core_width .*FAIL' "$work/setting.log"; then
  echo "floorplan_fault: changed CORE_WIDTH_UM: the check fails on the setting (exit 1), as it must"
  grep -E '^check_floorplan: settings/core_width' "$work/setting.log"
else
  echo "floorplan_fault: FAIL: with CORE_WIDTH_UM changed the check exited $code without the setting's failure" \
    "(see $work/setting.log)"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "floorplan_fault: PASS"
else
  echo "floorplan_fault: FAIL"
fi
exit $status
