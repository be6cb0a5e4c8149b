#!/usr/bin/env bash
# The lane skew report on two bad inputs: a copy of the final database with one
# lane moved late out of its window, and a parasitics file that is missing.
# The report must fail on the first (exit 1) and refuse to run on the second
# (exit 2); this script passes only when both happen.
# Usage: tests/lane_fault/run.sh BUILD_FOLDER SDC PLATFORM_DIR THREADS
set -uo pipefail
out=$1; sdc=$2; platform=$3; threads=$4
# The swap's cell; another one may be given to see this harness fail
master=${LANE_FAULT_MASTER:-HB4xp67_ASAP7_75t_R}
work=$out/lane_fault
mkdir -p "$work"
rm -f "$work"/slow_lane.odb

echo "lane_fault: copy of $out/6_final.odb with lane_data[0]'s driver swapped for $master"
DB=$out/6_final.odb LANE='lane_data[0]' MASTER=$master OUTPUT=$work/slow_lane.odb \
  openroad -no_init -no_splash -threads "$threads" -exit tests/lane_fault/slow_lane.tcl > "$work/slow_lane.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/slow_lane.odb" ]; then
  echo "lane_fault: FAIL: the bad copy was not made (see $work/slow_lane.log)"
  exit 1
fi
grep '^slow_lane:' "$work/slow_lane.log"

status=0
python3 scripts/lane_skew.py --db "$work/slow_lane.odb" --spef "$out/objects/5_eco.spef" --sdc "$sdc" \
  --platform-dir "$platform" --threads "$threads" --memory-limit-gb 8 --out "$work/slow_lane" \
  --run fault-slow-lane --commit none > "$work/slow_lane_report.log" 2>&1
code=$?
grep -E '^(lane_data|lane_frame|lane to lane)' "$work/slow_lane/lane_skew.txt" 2>/dev/null | head -4
if [ $code -eq 1 ] && grep -q '^Lane skew of fujara_sfn at the pins: FAIL' "$work/slow_lane/lane_skew.txt"; then
  echo "lane_fault: slow lane: the report fails (exit 1), as it must"
else
  echo "lane_fault: FAIL: on the slow lane the report exited $code without failing the lanes"
  status=1
fi

python3 scripts/lane_skew.py --db "$out/6_final.odb" --spef "$work/missing.spef" --sdc "$sdc" \
  --platform-dir "$platform" --threads "$threads" --memory-limit-gb 8 --out "$work/missing_spef" \
  --run fault-missing-spef --commit none > "$work/missing_spef_report.log" 2>&1
code=$?
if [ $code -eq 2 ] && grep -q 'cannot run: spef file' "$work/missing_spef_report.log"; then
  echo "lane_fault: missing parasitics: the report cannot run (exit 2), as it must"
else
  echo "lane_fault: FAIL: with the parasitics missing the report exited $code"
  status=1
fi
[ $status -eq 0 ] && echo "lane_fault: PASS: the lane report failed on both bad inputs"
exit $status
