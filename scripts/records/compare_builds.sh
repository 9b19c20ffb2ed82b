#!/bin/bash
# COMPARE TWO BUILDS
# Usage: scripts/records/compare_builds.sh BUILD_A BUILD_B OUT
#
# Says whether two build folders hold the same layout, stage by stage, for a
# run record: every stage database of both levels written out as DEF, the
# netlists, Liberty and LEF views, latency files and chain lists, the SPEF
# files, and the GDS by KLayout's layout comparison. The DEF's and SPEF's
# date lines are left out of the comparison. A file that is in one build and
# not in the other, or a tool that fails, is reported and fails the script.
# One line a file goes to OUT/compare.txt: same, differs or missing.
# COMPARE_LEVELS limits the levels, COMPARE_JOBS the sessions at once (4).
set -u
a=$(realpath "$1")
b=$(realpath "$2")
out=$(realpath -m "$3")
mkdir -p "$out"
: > "$out/compare.txt"
status=0
levels=${COMPARE_LEVELS:-destage_lane destage_top}

# Stage databases as DEF, four sessions at a time.
jobs=$out/def_jobs.txt
: > "$jobs"
for level in $levels; do
  for odb in "$a"/$level/*.odb; do
    name=$(basename "$odb" .odb)
    for side in a b; do
      dir=${!side}
      mkdir -p "$out/$side/$level"
      echo "$dir/$level/$name.odb $out/$side/$level/$name.def" >> "$jobs"
    done
  done
done
cat > "$out/write_def.tcl" <<'EOF'
read_db $::env(ODB)
write_def $::env(DEF)
EOF
xargs -P ${COMPARE_JOBS:-4} -L 1 sh -c 'if [ -f "$0" ]; then ODB=$0 DEF=$1 openroad -no_init -threads 1 -exit '"$out"'/write_def.tcl > "$1.log" 2>&1 || echo "openroad failed on $0" >> "$1.log"; fi' < "$jobs"

# Text files minus their date lines.
strip() {
  grep -v -E '^(DESIGN_DATE|\*DATE|# Date|Date:)|^ *date *:|"Date"' "$1"
}

compare() {
  local kind=$1 left=$2 right=$3 label=$4
  if [ ! -f "$left" ] || [ ! -f "$right" ]; then
    echo "missing  $kind  $label" >> "$out/compare.txt"
    status=1
    return
  fi
  if [ "$kind" = def ] && { grep -q "openroad failed" "$left.log" "$right.log" 2>/dev/null; }; then
    echo "failed   $kind  $label" >> "$out/compare.txt"
    status=1
    return
  fi
  if cmp -s <(strip "$left") <(strip "$right"); then
    echo "same     $kind  $label" >> "$out/compare.txt"
  else
    echo "differs  $kind  $label" >> "$out/compare.txt"
    status=1
  fi
}

for level in $levels; do
  for odb in "$a"/$level/*.odb; do
    name=$(basename "$odb" .odb)
    compare def "$out/a/$level/$name.def" "$out/b/$level/$name.def" "$level/$name.odb"
  done
  for file in "$a"/$level/*.v "$a"/$level/*.lib "$a"/$level/*.lef "$a"/$level/*.latency \
              "$a"/$level/*chains.txt "$a"/$level/*.spef; do
    [ -e "$file" ] || continue
    compare text "$file" "$b/$level/$(basename "$file")" "$level/$(basename "$file")"
  done
  for file in "$b"/$level/*.odb "$b"/$level/*.v "$b"/$level/*.lib "$b"/$level/*.lef "$b"/$level/*.latency \
              "$b"/$level/*chains.txt "$b"/$level/*.spef; do
    [ -e "$file" ] || continue
    [ -e "$a/$level/$(basename "$file")" ] || { echo "missing  only in B  $level/$(basename "$file")" >> "$out/compare.txt"; status=1; }
  done
  gds=$level/final.gds
  if [ -f "$a/$gds" ] && [ -f "$b/$gds" ]; then
    if "$PYTHON_EXE" - "$a/$gds" "$b/$gds" > "$out/${level}_gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db
left, right = db.Layout(), db.Layout()
left.read(sys.argv[1])
right.read(sys.argv[2])
same = db.LayoutDiff().compare(left, right, 0)
print("same" if same else "differs")
sys.exit(0 if same else 1)
EOF
    then
      echo "same     gds   $gds" >> "$out/compare.txt"
    else
      echo "differs  gds   $gds ($(tail -1 "$out/${level}_gds.log"))" >> "$out/compare.txt"
      status=1
    fi
  else
    echo "missing  gds   $gds" >> "$out/compare.txt"
    status=1
  fi
done
cat "$out/compare.txt"
echo "compare_builds: $(grep -c '^same' "$out/compare.txt") same, $(grep -vc '^same' "$out/compare.txt") not"
exit $status
