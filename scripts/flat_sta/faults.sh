#!/bin/bash
set -u

lane_dir=${FLAT_STA_LANE_DIR:-build/signoff/destage_lane}
top_dir=${FLAT_STA_TOP_DIR:-build/signoff/destage_top}
out=${FLAT_STA_FAULT_OUT:-build/own_checks/flat_sta_fault}
spef=parasitics/slow_1p08V_125C.spef

for file in $lane_dir/layout/final.v $lane_dir/$spef; do
  [[ -r $file ]] || { echo "the fault runs need $file"; exit 1; }
done
rm -rf $out
mkdir -p $out/lane/layout $out/lane/parasitics

# FAULTY INPUTS
sed -f tests/cases/flat_sta_tight_clock.sed constraints/destage_top.func.sdc > $out/destage_top.func.sdc
if ! grep -q "^set core_period 6.0$" $out/destage_top.func.sdc || grep -q "info script" $out/destage_top.func.sdc; then
  echo "tests/cases/flat_sta_tight_clock.sed no longer matches constraints/destage_top.func.sdc"
  exit 1
fi
ln -s $(realpath $lane_dir/layout/final.v) $out/lane/layout/final.v
awk -f tests/cases/flat_sta_drop_nets.awk $lane_dir/$spef > $out/lane/$spef
if (( $(grep -c "^\*D_NET" $out/lane/$spef) != $(grep -c "^\*D_NET" $lane_dir/$spef) - 20 )); then
  echo "tests/cases/flat_sta_drop_nets.awk did not drop 20 nets"
  exit 1
fi

# RUNS
# The unchanged design, a tightened clock and a lane SPEF with nets missing,
# each in functional mode at the slow corner, two sessions at a time.
export FLAT_STA_MODES=func FLAT_STA_CORNERS=slow
FLAT_STA_OUT=$out/unchanged scripts/flat_sta/run.sh > $out/unchanged.log 2>&1 &
FLAT_STA_OUT=$out/tight_clock FLAT_STA_SDC_func=$out/destage_top.func.sdc \
  scripts/flat_sta/run.sh > $out/tight_clock.log 2>&1
tight_clock_status=$?
wait
FLAT_STA_OUT=$out/missing_nets FLAT_STA_LANE_DIR=$out/lane scripts/flat_sta/run.sh > $out/missing_nets.log 2>&1
missing_nets_status=$?

# JUDGEMENT
value() {
  local line
  line=$(grep -P "^$2\t" $out/$1/func_slow/results.tsv 2>/dev/null | head -n 1)
  [[ -n $line ]] && cut -f $3 <<< "$line"
}
faults=0
unchanged_setup=$(value unchanged setup 2)
unchanged_missing=$(value unchanged annotation 2)
if [[ -z $unchanged_setup || $unchanged_missing != 0 ]]; then
  echo "the unchanged design did not time cleanly enough to compare with (see $out/unchanged.log)"
  exit 1
fi

tight_setup=$(value tight_clock setup 2)
if (( tight_clock_status == 0 )); then
  echo "flat STA passed with the core clock at 6 ns"
  faults=$((faults + 1))
elif [[ -z $tight_setup ]] || ! awk -v faulty=$tight_setup -v good=$unchanged_setup 'BEGIN { exit !(faulty < 0 && faulty <= good - 2.0) }'; then
  echo "with the core clock at 6 ns flat STA failed, but not on setup 2 ns worse than $unchanged_setup ns (got '$tight_setup')"
  faults=$((faults + 1))
else
  echo "tight clock: flat STA failed as it must, setup WNS $tight_setup ns against $unchanged_setup ns"
fi

missing=$(value missing_nets annotation 2)
if (( missing_nets_status == 0 )); then
  echo "flat STA passed with 20 nets of the lane's SPEF missing"
  faults=$((faults + 1))
elif [[ -z $missing || $missing == 0 ]]; then
  echo "with 20 lane nets missing flat STA failed, but did not report them (see $out/missing_nets.log)"
  faults=$((faults + 1))
else
  echo "missing nets: flat STA failed as it must, $missing drivers without parasitics"
fi

if (( faults )); then
  echo "FLAT STA FAULT CASES FAILED: $faults of 2 were not caught"
  exit 1
fi
echo "FLAT STA FAULT CASES PASSED: both faults were caught"
