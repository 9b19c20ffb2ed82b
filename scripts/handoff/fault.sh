#!/bin/bash
set -u

lane_dir=${HANDOFF_LANE_DIR:-build/destage_lane}
out=${HANDOFF_FAULT_OUT:-build/own_checks/handoff_check_fault}

rm -rf $out
mkdir -p $out/views

# WRONG VIEW
cp $lane_dir/destage_lane.lef $lane_dir/destage_lane_{slow,typ,fast}.lib $lane_dir/destage_lane_{slow,typ,fast}.latency \
  $out/views/ || { echo "the fault run needs the lane's views in $lane_dir"; exit 1; }
awk -f tests/cases/handoff_wrong_view.awk $lane_dir/destage_lane_slow.lib > $out/views/destage_lane_slow.lib || {
  echo "tests/cases/handoff_wrong_view.awk no longer matches destage_lane_slow.lib"
  exit 1
}

# RUN
# The lane alone, in functional mode at the slow corner.
HANDOFF_LEVELS=destage_lane HANDOFF_MODES=func HANDOFF_CORNERS=slow HANDOFF_VIEWS_destage_lane=$out/views \
  HANDOFF_OUT=$out/check scripts/handoff/check.sh > $out/check.log 2>&1
status=$?

# JUDGEMENT
# The check must fail, and for the shifted arc, not for some other cause.
if (( status == 0 )); then
  echo "HANDOFF CHECK FAULT FAILED: the check passed on a lane view with lane_ready 1 ns late"
  exit 1
fi
if ! grep -q "destage_lane func slow lane_ready: setup differs by" $out/check/report.txt; then
  echo "HANDOFF CHECK FAULT FAILED: the check failed, but not on lane_ready (see $out/check.log)"
  exit 1
fi
grep -E "lane_ready|^HANDOFF CHECK" $out/check/report.txt
echo "HANDOFF CHECK FAULT PASSED: the check fails on a lane view with lane_ready 1 ns late"
