#!/bin/bash
set -u

root=$(pwd)
lane_dir=$(realpath -m ${FLAT_STA_LANE_DIR:-build/signoff/destage_lane})
top_dir=$(realpath -m ${FLAT_STA_TOP_DIR:-build/signoff/destage_top})
out=$(realpath -m ${FLAT_STA_OUT:-build/own_checks/flat_sta})
modes=${FLAT_STA_MODES:-func shift capture mbist}
corners=${FLAT_STA_CORNERS:-slow fast}
parallel=${FLAT_STA_JOBS:-2}             # sessions at once, 0.8 GB each on placement parasitics
session_limit=${FLAT_STA_TIMEOUT:-3600}  # s
script=$root/scripts/flat_sta/flat_sta.tcl

sdc_of() {
  local name=FLAT_STA_SDC_$1
  echo "${!name:-constraints/destage_top.$1.sdc}"
}

spef_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    *) echo unknown ;;
  esac
}

# INPUTS
missing=0
for file in $lane_dir/layout/final.v $top_dir/layout/final.v; do
  [[ -r $file ]] || { echo "FAIL input: $file is missing"; missing=1; }
done
for corner in $corners; do
  for dir in $lane_dir $top_dir; do
    file=$dir/parasitics/$(spef_corner $corner).spef
    [[ -r $file ]] || { echo "FAIL input: $file is missing"; missing=1; }
  done
done
for mode in $modes; do
  [[ -r $(sdc_of $mode) ]] || { echo "FAIL input: $(sdc_of $mode) is missing"; missing=1; }
done
command -v sta > /dev/null || { echo "FAIL input: sta is not on PATH"; missing=1; }
if (( missing )); then
  echo "FLAT STA FAILED: inputs missing"
  exit 1
fi

# SESSIONS
# One sta session for each mode and corner, since each holds the Liberty of one corner.
rm -rf $out
mkdir -p $out
run_session() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  mkdir -p $folder
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_SDC=$(sdc_of $mode) FLAT_ROOT=$root \
  FLAT_LANE_DIR=$lane_dir FLAT_TOP_DIR=$top_dir \
    /usr/bin/time -f "%e s, %M kB" -o $folder/time.txt \
    timeout $session_limit sta -no_init -no_splash -exit $script > $folder/sta.log 2>&1
  echo $? > $folder/status
}

started=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= parallel )); do
      wait -n
    done
    run_session $mode $corner &
  done
done
wait

# SUMMARY
field() {
  grep -P "^$1\t" $2 | head -n 1 | cut -f $3
}

failed=0
count=0
{
  printf "%-8s %-5s %-30s %-30s %-9s %-19s %s\n" mode corner "setup WNS / TNS (ends), ns" "hold WNS / TNS (ends), ns" \
    "skew, ns" "RAM - mean, ns" verdict
  for mode in $modes; do
    for corner in $corners; do
      count=$((count + 1))
      folder=$out/${mode}_$corner
      results=$folder/results.tsv
      status=$(cat $folder/status 2>/dev/null || echo none)
      if [[ $status == 124 ]]; then
        printf "%-8s %-5s FAIL timed out after %s s\n" $mode $corner $session_limit
        failed=$((failed + 1))
        continue
      fi
      if [[ ! -r $results ]] || ! grep -q "^end$" $results || [[ $status != 0 ]]; then
        reason=$(field error $results 2 2>/dev/null)
        printf "%-8s %-5s FAIL did not finish (exit %s): %s\n" $mode $corner "$status" "${reason:-see $folder/sta.log}"
        failed=$((failed + 1))
        continue
      fi
      setup="$(field setup $results 2) / $(field setup $results 3) ($(field setup $results 4))"
      hold="$(field hold $results 2) / $(field hold $results 3) ($(field hold $results 4))"
      ram="$(field ram_clock $results 3) to $(field ram_clock $results 4)"
      verdict=$(grep -P "^verdict\t" $results | cut -f 2-)
      printf "%-8s %-5s %-30s %-30s %-9s %-19s %s\n" $mode $corner "$setup" "$hold" "$(field skew $results 2)" "$ram" \
        "${verdict//$'\t'/, }"
      [[ $verdict == PASS ]] || failed=$((failed + 1))
    done
  done
  echo
  echo "skew: spread of the clk arrival over the clock pins of every flip-flop and latch in the top and the"
  echo "four lanes, each pin's active edge midway between its early and late arrival, limit 0.8 ns."
  echo "Clock gates and RAMs are not counted."
  echo "RAM - mean: arrival at the RAMs' A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK pins less the registers'"
  echo "mean arrival. Not judged, because the RAMs are clocked early by design."

  echo
  echo "worst paths and clock arrivals"
  for mode in $modes; do
    for corner in $corners; do
      results=$out/${mode}_$corner/results.tsv
      [[ -r $results ]] || continue
      for check in setup hold; do
        printf "  %-8s %-5s %-16s %9s  %s\n" $mode $corner $check "$(field $check $results 2)" "$(field $check $results 5)"
      done
      printf "  %-8s %-5s %-16s %9s  %s (%s)\n" $mode $corner "full-cycle setup" "$(field setup_full_cycle $results 2)" \
        "$(field setup_full_cycle $results 4)" "$(field setup_full_cycle $results 3)"
      grep -qP "^skew\t" $results || continue
      printf "  %-8s %-5s %-16s %9s  %s flip-flops and %s latches, %s ns at %s to %s ns at %s\n" \
        $mode $corner skew "$(field skew $results 2)" "$(field skew $results 4)" "$(field skew $results 5)" \
        "$(field skew $results 8)" "$(field skew $results 6)" "$(field skew $results 9)" "$(field skew $results 7)"
      printf "  %-8s %-5s %-16s %9s  %s pins at %s to %s ns, registers' mean %s ns\n" $mode $corner "RAM clock" "" \
        "$(field ram_clock $results 2)" "$(field ram_clock $results 5)" "$(field ram_clock $results 6)" "$(field skew $results 10)"
    done
  done
  echo
  cat $out/*/time.txt 2>/dev/null | awk -v all=$(( $(date +%s) - started )) '
    /^[0-9.]+ s, [0-9]+ kB$/ { if ($1 > seconds) seconds = $1; if ($3 > memory) memory = $3 }
    END { printf "%d s in all, longest session %d s, largest %.1f GB\n", all, seconds, memory / 1048576 }'
  if (( failed )); then
    echo "FLAT STA FAILED: $failed of $count mode and corner runs"
  else
    echo "FLAT STA PASSED: $count mode and corner runs, register skew within 0.8 ns"
  fi
} > $out/summary.txt
cat $out/summary.txt
grep -q "^FLAT STA PASSED" $out/summary.txt
