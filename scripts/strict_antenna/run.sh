#!/bin/bash
set -u

if (( $# != 3 )); then
  echo "usage: run.sh GDS TOPCELL OUTDIR"
  exit 2
fi
gds=$(realpath -m $1)
top_cell=$2
out=$(realpath -m $3)
here=$(dirname $(realpath $0))
time_limit=${STRICT_ANTENNA_TIMEOUT:-7200}  # s, the top takes about 11 minutes
threads=${STRICT_ANTENNA_THREADS:-4}

mkdir -p $out
rm -f $out/strict_antenna.drc $out/antenna.lyrdb $out/klayout.log $out/klayout.time $out/summary.txt
summary=$out/summary.txt

give_up() {
  { echo "GDS: $gds"; echo "top cell: $top_cell"; echo "$1"; echo; echo "VERDICT: ERROR, $1"; } > $summary
  echo "strict antenna: ERROR, $1 (see $summary)"
  exit 2
}

# INPUTS
[[ -r $gds ]] || give_up "$gds cannot be read"
command -v klayout > /dev/null || give_up "klayout is not on PATH"
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[[ -r $decks/antenna.drc ]] || give_up "the kit's antenna.drc is not under $decks"

# STRICT DECK
# The kit's deck gives a gate the diode limit when a diffusion is anywhere on
# its net, which lets a driver that only a higher metal reaches protect the
# lower metals. This copy zeroes a layer's ratio only where a diffusion is on
# the net at that layer, and never applies the diode limits.
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $deck
if (( $(grep -c "put('has_diode', 0)" $deck) != 1 \
   || $(grep -c '{ "d" => diode, var => eval' $deck) != 1 \
   || $(grep -cF "area(d) > 0.16 ? 0 : area(#{var}) / area" $deck) != 1 \
   || $(grep -c "^script_dir = '$decks'$" $deck) != 1 )); then
  give_up "the kit's antenna.drc no longer takes the strict edits"
fi

# KLAYOUT
report=$out/antenna.lyrdb
/usr/bin/time -f "%e s elapsed, %M kB" -o $out/klayout.time \
  timeout $time_limit klayout -b -r $deck -rd input=$gds -rd topcell=$top_cell \
  -rd report=$report -rd threads=$threads > $out/klayout.log 2>&1
status=$?
(( status == 124 )) && give_up "klayout ran past $time_limit s"
(( status != 0 )) && give_up "klayout stopped with status $status (see $out/klayout.log)"
[[ -s $report ]] || give_up "klayout wrote no report"

# SUMMARY
{ echo "GDS: $gds"; echo "deck: $deck"; echo "klayout: $(tail -n 1 $out/klayout.time)"; } > $summary
${PYTHON_EXE:-python3} $here/summarize.py $report $top_cell $summary
case $? in
  0) status=0 ;;
  3) status=1 ;;
  4) status=2 ;;
  *) echo "VERDICT: ERROR, the summary script stopped" >> $summary
     status=2 ;;
esac
echo "strict antenna: $(grep '^VERDICT' $summary | tail -n 1) (see $summary)"
exit $status
