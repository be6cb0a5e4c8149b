#!/usr/bin/env bash
# Model check on bad inputs
# Usage: tests/model_fault/run.sh MODEL_FOLDER LANE_REPORT_JSON WORK_FOLDER SDC
set -uo pipefail
models=$1; lanes=$2; work=$3; sdc=$4
# The arc and the shift; a smaller shift may be given to see this harness fail
lane=${MODEL_FAULT_LANE:-lane_data[0]}
shift_ps=${MODEL_FAULT_SHIFT_PS:-5}

# Check the inputs
for path in "$models"/fujara_sfn_{SS,TT,FF}.lib "$lanes" "$sdc"; do
  if [ ! -f "$path" ]; then
    echo "model_fault: FAIL: $path not found (make views and make lane-report write the models and the report)"
    exit 1
  fi
done
rm -rf "$work/good" "$work/late_lane" "$work/no_condition"
mkdir -p "$work/good" "$work/late_lane" "$work/no_condition"

# Copy the models, and move one lane arc late in the SS copy
cp "$models"/fujara_sfn_{SS,TT,FF}.lib "$work/good/"
cp "$models"/fujara_sfn_{SS,TT,FF}.lib "$work/late_lane/"
echo "model_fault: copy of the models in $models with $lane's rising core_clk arc at SS moved by +$shift_ps ps"
if ! python3 tests/model_fault/shift_arc.py "$work/late_lane/fujara_sfn_SS.lib" --pin "$lane" \
    --shift-ps "$shift_ps"; then
  echo "model_fault: FAIL: the bad copy was not made"
  exit 1
fi

# Copy the lane report without its figures under the models' condition
if ! python3 - "$lanes" "$work/no_condition/lane_skew.json" <<'PYTHON'
import json
import sys
report = json.load(open(sys.argv[1]))
if "model_condition" not in report:
    sys.exit("model_fault: the lane report has no model_condition to leave out")
del report["model_condition"]
json.dump(report, open(sys.argv[2], "w"), indent=2)
PYTHON
then
  echo "model_fault: FAIL: the report copy without the models' condition was not made"
  exit 1
fi

# Pass the unchanged models, so that a failure below is the fault's own
status=0
python3 scripts/check_lane_model.py --handoff "$work/good" --lanes "$lanes" --sdc "$sdc" > "$work/good.log" 2>&1
code=$?
grep -E '^check_lane_model: (SS|TT|FF): worst' "$work/good.log"
if [ $code -eq 0 ] && grep -q '^check_lane_model: PASS' "$work/good.log"; then
  echo "model_fault: unchanged models: the check passes (exit 0), as it must"
else
  echo "model_fault: FAIL: on the unchanged models the check exited $code, so this harness proves nothing" \
    "(see $work/good.log)"
  tail -3 "$work/good.log"
  status=1
fi

# Fail the late arc on its skew, not on a parse error
python3 scripts/check_lane_model.py --handoff "$work/late_lane" --lanes "$lanes" --sdc "$sdc" \
  > "$work/late_lane.log" 2>&1
code=$?
grep -E '^check_lane_model: (SS|TT|FF): worst' "$work/late_lane.log"
if [ $code -eq 1 ] && grep -q "^check_lane_model: FAIL: the models' lane skew differs" "$work/late_lane.log"; then
  echo "model_fault: late lane arc: the check fails on the skew (exit 1), as it must"
else
  echo "model_fault: FAIL: on the late lane arc the check exited $code without failing the skew" \
    "(see $work/late_lane.log)"
  tail -3 "$work/late_lane.log"
  status=1
fi

# Fail a report without the models' condition
python3 scripts/check_lane_model.py --handoff "$work/good" --lanes "$work/no_condition/lane_skew.json" \
  --sdc "$sdc" > "$work/no_condition.log" 2>&1
code=$?
if [ $code -eq 1 ] && grep -q "no figures under the models' condition" "$work/no_condition.log"; then
  echo "model_fault: report without the models' condition: the check fails (exit 1), as it must"
else
  echo "model_fault: FAIL: without the models' condition in the report the check exited $code" \
    "(see $work/no_condition.log)"
  status=1
fi
[ $status -eq 0 ] && echo "model_fault: PASS: the model check passed the good models and failed both bad inputs"
[ $status -ne 0 ] && echo "model_fault: FAIL"
exit $status
