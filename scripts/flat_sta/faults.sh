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
# The unchanged design, a tightened clock, a lane SPEF with nets missing and a
# late lane clock, each in functional mode at the slow corner, two sessions at
# a time.
export FLAT_STA_MODES=func FLAT_STA_CORNERS=slow
FLAT_STA_OUT=$out/unchanged scripts/flat_sta/run.sh > $out/unchanged.log 2>&1 &
FLAT_STA_OUT=$out/tight_clock FLAT_STA_SDC_func=$out/destage_top.func.sdc \
  scripts/flat_sta/run.sh > $out/tight_clock.log 2>&1
tight_clock_status=$?
wait
FLAT_STA_OUT=$out/late_lane FLAT_STA_SDC_func=tests/cases/flat_sta_late_lane.sdc \
  scripts/flat_sta/run.sh > $out/late_lane.log 2>&1 &
late_lane_pid=$!
FLAT_STA_OUT=$out/missing_nets FLAT_STA_LANE_DIR=$out/lane scripts/flat_sta/run.sh > $out/missing_nets.log 2>&1
missing_nets_status=$?
wait $late_lane_pid
late_lane_status=$?

# JUDGEMENT
value() {
  local line
  line=$(grep -P "^$2\t" $out/$1/func_slow/results.tsv 2>/dev/null | head -n 1)
  [[ -n $line ]] && cut -f $3 <<< "$line"
}
faults=0
unchanged_setup=$(value unchanged setup_full_cycle 2)
unchanged_missing=$(value unchanged annotation 2)
unchanged_skew=$(value unchanged skew 2)
unchanged_lane=$(value unchanged "registers\tu_lane2" 4)
if [[ -z $unchanged_setup || -z $unchanged_skew || -z $unchanged_lane || $unchanged_missing != 0 ]]; then
  echo "the unchanged design did not time cleanly enough to compare with (see $out/unchanged.log)"
  exit 1
fi

# A full-cycle check moves with the capture edge alone, so its slack drops by
# exactly 8.333 - 6.0 ns. The 0.01 ns allows for the four-decimal figures,
# and a half-cycle path, which drops by 1.17 ns, still misses it.
tight_setup=$(value tight_clock setup_full_cycle 2)
if (( tight_clock_status == 0 )); then
  echo "flat STA passed with the core clock at 6 ns"
  faults=$((faults + 1))
elif [[ -z $tight_setup ]] || ! awk -v faulty=$tight_setup -v good=$unchanged_setup \
    'BEGIN { exit !(good - faulty >= 8.333 - 6.0 - 0.01) }'; then
  echo "with the core clock at 6 ns flat STA failed, but the full-cycle setup slack went from $unchanged_setup to '$tight_setup' ns, not 2.333 ns worse"
  faults=$((faults + 1))
else
  echo "tight clock: flat STA failed as it must, full-cycle setup slack $tight_setup ns against $unchanged_setup ns"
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

# The 5 ns assigned to the lane's clock input cells replace their own delay
# of a few tenths of a nanosecond, so the lane's registers must move by 4 ns
# at least.
late_skew=$(value late_lane skew 2)
late_last=$(value late_lane skew 7)
late_lane=$(value late_lane "registers\tu_lane2" 4)
if (( late_lane_status == 0 )); then
  echo "flat STA passed with the clock of u_lane2 5 ns late"
  faults=$((faults + 1))
elif ! grep -qP "^verdict\t.*\tregister skew " $out/late_lane/func_slow/results.tsv 2>/dev/null \
    || [[ $late_last != u_lane2/* ]] \
    || ! awk -v faulty=$late_lane -v good=$unchanged_lane 'BEGIN { exit !(faulty - good >= 4.0) }'; then
  echo "with the clock of u_lane2 5 ns late flat STA failed, but not on skew that it traced to u_lane2 (skew '$late_skew' ns, latest register '$late_last', lane's earliest register '$late_lane' against $unchanged_lane ns)"
  faults=$((faults + 1))
else
  echo "late lane clock: flat STA failed as it must, register skew $late_skew ns against $unchanged_skew ns, latest register $late_last"
fi

if (( faults )); then
  echo "FLAT STA FAULT CASES FAILED: $faults of 3 were not caught"
  exit 1
fi
echo "FLAT STA FAULT CASES PASSED: all three faults were caught"
