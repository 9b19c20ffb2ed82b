#!/bin/bash
set -u

out=${TARGETS_FAULT_OUT:-build/own_checks/targets_fault}
export TARGETS_LANE_DB=${TARGETS_LANE_DB:-build/destage_lane/final.odb}
export TARGETS_TOP_DB=${TARGETS_TOP_DB:-build/destage_top/final.odb}
export TARGETS_LANE_CHAINS=${TARGETS_LANE_CHAINS:-build/destage_lane/final_chains.txt}
export TARGETS_TOP_CHAINS=${TARGETS_TOP_CHAINS:-build/destage_top/final_chains.txt}
export TARGETS_LANE_SIGNOFF=${TARGETS_LANE_SIGNOFF:-build/signoff/destage_lane}
export TARGETS_TOP_SIGNOFF=${TARGETS_TOP_SIGNOFF:-build/signoff/destage_top}
openroad="openroad -no_init -threads 4 -exit"

for file in $TARGETS_LANE_DB $TARGETS_TOP_DB $TARGETS_LANE_CHAINS $TARGETS_TOP_CHAINS \
            $TARGETS_LANE_SIGNOFF/report.json $TARGETS_TOP_SIGNOFF/report.json; do
  [[ -r $file ]] || { echo "the fault runs need $file"; exit 1; }
done
rm -rf $out
mkdir -p $out

# FAULTY INPUTS
if ! FAULT_OUT=$out $openroad tests/cases/targets_faults.tcl > $out/plant.log 2>&1; then
  grep -E "^Error" $out/plant.log
  echo "the faults could not be planted (see $out/plant.log)"
  exit 1
fi

# RUNS
$openroad scripts/targets/targets.tcl > $out/unchanged.log 2>&1
TARGETS_IDCODE_RTL=tests/cases/targets_idcode_reserved.sv \
  TARGETS_TOP_DB=$out/destage_top.odb TARGETS_TOP_CHAINS=$out/scan_chains.txt TARGETS_LANE_CHAINS=$out/lane_chains.txt \
  TARGETS_LANE_SIGNOFF=$out/signoff_lane $openroad scripts/targets/targets.tcl > $out/faulty.log 2>&1
status=$?

# JUDGEMENT
# Each planted fault must fail its check, with a figure other than on the
# unchanged inputs. The master, port, lockup and swap faults must also appear
# among the fault lines of the log, which the unchanged inputs do not give.
line() {
  grep -E "^(PASS|FAIL|N/A) +$2 " $out/$1.log | head -n 1
}
missed=0
if (( status == 0 )); then
  echo "the targets check passed the faulty inputs"
  missed=1
fi
for named in "top: .* listed as sg13g2_sdf" "top chain 6: scan_out\[6\] comes from" "top chain 1: u_lane0 .* to top " \
             "top chain 0: .* um$" "the RTL's IDCODE 0x100010FE has bit 0 clear" \
             "the RTL's IDCODE 0x100010FE has the manufacturer field 0x7F"; do
  found=$(grep -E "^ +$named" $out/faulty.log | grep -vxFf <(grep -E "^ +$named" $out/unchanged.log) | head -n 1)
  if [[ -z $found ]]; then
    echo "not named: $named"
    missed=$((missed + 1))
  else
    echo "named: $(echo $found | cut -c1-150)"
  fi
done
for check in lanes pins-top hold-top scan-list scan-ports scan-stitches scan-lockups scan-ends scan-balance ir-VDD \
             spare-ties-top metal-bits-top; do
  faulty=$(line faulty $check)
  if [[ $faulty != FAIL* ]]; then
    echo "not caught: $check (${faulty:-no line})"
    missed=$((missed + 1))
  elif [[ $faulty == "$(line unchanged $check)" ]]; then
    echo "not shown: $check fails alike on the unchanged inputs"
    missed=$((missed + 1))
  else
    echo "caught: ${faulty:0:150}"
  fi
done

# The spare group's loss must fail the reach, or the group count where no
# single group leaves a register over 150 um.
removal=$(sed -n 's/^fault: \(spare_.*\)/\1/p' $out/plant.log | head -n 1)
if grep -q "^fault: no single spare group" $out/plant.log; then
  check=spares-top
else
  check=spare-dist-top
fi
faulty=$(line faulty $check)
if [[ -z $removal ]]; then
  echo "not planted: no spare group was removed"
  missed=$((missed + 1))
elif [[ $faulty != FAIL* ]]; then
  echo "not caught: $check (${faulty:-no line}), $removal"
  missed=$((missed + 1))
elif [[ $faulty == "$(line unchanged $check)" ]]; then
  echo "not shown: $check fails alike on the unchanged inputs"
  missed=$((missed + 1))
else
  echo "caught: $removal"
  echo "caught: ${faulty:0:150}"
fi
# Operations that name a spare the top lacks, and leave out the spares that
# the stage wired, must fail the spare ties of the unchanged top.
TARGETS_TOP_ECO=tests/cases/targets_eco_operations.tcl $openroad scripts/targets/targets.tcl > $out/operations.log 2>&1
faulty=$(line operations spare-ties-top)
if [[ $faulty != FAIL* ]] || ! grep -q "spare_99_inv in the ECO operations is no spare of the top" $out/operations.log; then
  echo "not caught: spare-ties-top with operations that do not match the top (${faulty:-no line})"
  missed=$((missed + 1))
else
  echo "caught: ${faulty:0:150}"
fi
if (( missed )); then
  echo "TARGETS FAULT CASES FAILED: $missed not caught"
  exit 1
fi
echo "TARGETS FAULT CASES PASSED: all 16 faults were caught"
