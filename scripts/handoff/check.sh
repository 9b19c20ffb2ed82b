#!/bin/bash
set -u

root=$(pwd)
lane_dir=$(realpath -m ${HANDOFF_LANE_DIR:-build/destage_lane})
top_dir=$(realpath -m ${HANDOFF_TOP_DIR:-build/destage_top})
out=$(realpath -m ${HANDOFF_OUT:-build/own_checks/handoff_check})
levels=${HANDOFF_LEVELS:-destage_lane destage_top}
modes=${HANDOFF_MODES:-func shift capture mbist}
corners=${HANDOFF_CORNERS:-slow fast}
parallel=${HANDOFF_JOBS:-4}              # sta sessions at once, one thread each
session_limit=${HANDOFF_TIMEOUT:-900}    # s
python=${PYTHON_EXE:-/opt/eda/bin/python3}
scripts=$root/scripts/handoff

level_dir() {
  [[ $1 == destage_lane ]] && echo $lane_dir || echo $top_dir
}

# The views of a level can be taken from elsewhere than its build folder.
view_dir() {
  local name=HANDOFF_VIEWS_$1
  realpath -m "${!name:-$(level_dir $1)}"
}

rm -rf $out
mkdir -p $out
started=$(date +%s)

# INPUTS
# A view older than the routed database that it models is stale, since the
# database may have changed after it was written.
{
  for tool in openroad sta tclsh; do
    command -v $tool > /dev/null || echo "FAIL input: $tool is not on PATH"
  done
  [[ -x $python ]] || echo "FAIL input: $python is missing"
  for level in $levels; do
    dir=$(level_dir $level)
    views=$(view_dir $level)
    files="$dir/final.v $dir/final.gds $dir/final.odb"
    for corner in $corners; do
      files="$files $dir/final_$corner.spef"
    done
    if [[ $level == destage_top ]]; then
      files="$files $lane_dir/final.v"
      for corner in $corners; do
        files="$files $lane_dir/final_$corner.spef"
      done
    fi
    for mode in $modes; do
      files="$files constraints/$level.$mode.sdc"
    done
    view_files="$views/$level.lef $views/${level}_slow.lib $views/${level}_typ.lib $views/${level}_fast.lib"
    if [[ $level == destage_lane ]]; then
      view_files="$view_files $views/destage_lane_slow.latency $views/destage_lane_typ.latency $views/destage_lane_fast.latency"
    fi
    for file in $files $view_files; do
      [[ -r $file ]] || echo "FAIL input: $file is missing"
    done
    for file in $view_files; do
      if [[ -r $file && -r $dir/final.odb && $file -ot $dir/final.odb ]]; then
        echo "FAIL input: $file ($(date -r $file '+%F %T')) is older than $dir/final.odb ($(date -r $dir/final.odb '+%F %T'))"
      fi
    done
  done
} > $out/inputs.txt
cat $out/inputs.txt
if grep -q "is missing\|not on PATH" $out/inputs.txt; then
  echo "HANDOFF CHECK FAILED: inputs missing"
  exit 1
fi

# WRAPPERS AND TOPMETAL2
for level in $levels; do
  mkdir -p $out/$level
  awk -v level=$level -f $scripts/wrapper.awk $(level_dir $level)/final.v > $out/$level/wrapper.v \
    || echo "FAIL input: no wrapper of $level" >> $out/inputs.txt
  $python $scripts/topmetal2.py $(level_dir $level)/final.gds > $out/$level/topmetal2.tsv 2> $out/$level/topmetal2.log
  echo "status	$?" >> $out/$level/topmetal2.tsv
done

# ABSTRACT IN A CHIP
# One openroad session a corner, with four threads, one after the other.
for level in $levels; do
  for corner in slow typ fast; do
    HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_SESSION=$out/$level HANDOFF_VIEW_DIR=$(view_dir $level) \
    HANDOFF_WRAPPER=$out/$level/wrapper.v \
      timeout $session_limit openroad -no_init -threads 4 -exit $scripts/abstract.tcl \
      > $out/$level/abstract_$corner.log 2>&1
    echo "status	$?" >> $out/$level/abstract_$corner.tsv
  done
done

# NETLIST AND VIEW TIMING
# For each mode and corner the netlist session resolves the constraints and
# the view session then applies them to the view in its wrapper.
run_pair() {
  local level=$1 mode=$2 corner=$3
  local session=$out/$level/${mode}_$corner
  mkdir -p $session
  HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SESSION=$session HANDOFF_ROOT=$root \
  HANDOFF_LANE_DIR=$lane_dir HANDOFF_LEVEL_DIR=$(level_dir $level) HANDOFF_SDC=constraints/$level.$mode.sdc \
    /usr/bin/time -f "%e s, %M kB" -o $session/netlist.time \
    timeout $session_limit sta -no_init -no_splash -exit $scripts/netlist.tcl > $session/netlist.log 2>&1
  echo "status	$?" >> $session/netlist.tsv
  HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_SESSION=$session HANDOFF_ROOT=$root \
  HANDOFF_VIEW_DIR=$(view_dir $level) HANDOFF_WRAPPER=$out/$level/wrapper.v HANDOFF_RESOLVED_SDC=$session/resolved.sdc \
    timeout $session_limit sta -no_init -no_splash -exit $scripts/view.tcl > $session/view.log 2>&1
  echo "status	$?" >> $session/view.tsv
}

for level in $(tr ' ' '\n' <<< "$levels" | sort -r); do
  for mode in $modes; do
    for corner in $corners; do
      while (( $(jobs -rp | wc -l) >= parallel )); do
        wait -n
      done
      run_pair $level $mode $corner &
    done
  done
done
wait

# COMPARISON
tclsh $scripts/compare.tcl $out "$levels" "$modes" "$corners" > $out/report.txt 2> $out/compare.log
status=$?
echo "$(( $(date +%s) - started )) s in all" >> $out/report.txt
[[ $status == 0 ]] || grep -q "^HANDOFF CHECK" $out/report.txt || echo "HANDOFF CHECK FAILED: the comparison did not finish" >> $out/report.txt
cat $out/report.txt
grep -q "^HANDOFF CHECK PASSED" $out/report.txt
