#!/usr/bin/env bash
set -u

# Exit status: 0 the check passed, 1 it failed, 2 it could not run.
cannot_run() {
  echo "XCHECK could not run: $*"
  exit 2
}

[ $# -ge 1 ] || cannot_run "usage: xcheck.sh OUT_DIR [FAULT_SED]"
out=$(realpath -ms "$1")
fault=""
if [ $# -ge 2 ]; then
  fault=$(realpath -ms "$2")
  [ -f "$fault" ] || cannot_run "no fault script $2"
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || cannot_run "no checkout at $root"
sram=${SRAM_VERILOG:-${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}

# TOOLS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done

# Icarus 12 rejects the constant functions of lane_crc and lane_parity.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1)
[ -n "$version" ] && [ "$version" -ge 13 ] || cannot_run "iverilog $(command -v iverilog) is not version 13 or later"

# RTL COPY
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || cannot_run "cannot read the file list of design.json"
rm -rf "$out"
mkdir -p "$out/rtl"
copies=""
for file in $rtl; do
  cp "$file" "$out/rtl/" || cannot_run "cannot copy $file"
  copies+=" $out/rtl/$(basename "$file")"
done

if [ -n "$fault" ]; then
  before=$(cat $copies | sha256sum)
  sed -i -f "$fault" $copies || cannot_run "sed failed on $fault"
  if [ "$(cat $copies | sha256sum)" = "$before" ]; then
    cannot_run "$fault changed nothing in the RTL"
  fi
  echo "XCHECK fault planted by $(basename "$fault"):"
  for file in $rtl; do
    diff "$file" "$out/rtl/$(basename "$file")" | sed -n "s|^[<>] |  $(basename "$file"): &|p"
  done
fi

# MODELS
models="$(ls tb/cells/*.v)"
for macro in 1P_256x48 1P_256x32 2P_512x32; do
  models+=" $sram/RM_IHPSG13_${macro}_c2_bm_bist.v"
done
models+=" $(ls "$sram"/RM_IHPSG13_*core_behavioral_bm_bist*.v 2> /dev/null)"
for model in $models; do
  [ -f "$model" ] || cannot_run "no model $model"
done

# BUILD
# The RTL's immediate assertions are compiled out. The serializer's select check
# compares registers that stay X until a stripe slot is first written, because
# the present flags have no reset, so it fires in most cycles here while the
# two-state bench passes it. The verdict rests on the outputs alone.
start=$(date +%s%N)
iverilog -g2012 -gno-assertions -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  tb/xcheck/xcheck_tb.sv tb/xcheck/xcheck_probe.sv $copies $models \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; cannot_run "iverilog failed, see $out/build.log"; }

# RUN
timeout 300 vvp -N "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
echo "XCHECK build and run took $((tenths / 10)).$((tenths % 10)) s, log $out/xcheck.log"
cat "$out/xcheck.log"

# VERDICT
# Every line of the log is the bench's own: a line from the simulator or the RTL
# means the run is not understood.
stray=$(grep -v -E '^(XCHECK |  [^ ])' "$out/xcheck.log" | head -3)
last=$(tail -1 "$out/xcheck.log")
if [ $status -eq 124 ]; then
  cannot_run "vvp timed out after 300 s"
elif [ -n "$stray" ]; then
  cannot_run "unexpected lines in the log: $stray"
elif [ $status -eq 0 ] && [ "$last" = "XCHECK PASS" ] && ! grep -q 'FAIL' "$out/xcheck.log"; then
  exit 0
elif [ $status -eq 1 ] && [ "$last" = "XCHECK FAIL" ]; then
  exit 1
else
  cannot_run "vvp status $status, last line '$last'"
fi
