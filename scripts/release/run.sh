#!/bin/bash
# RELEASE RUN
# One 'make signoff' in this checkout, which should be a clean one at the
# release commit, and then 'signoff run --release' on both levels. The lane's
# flow is made first so that its release run can go beside the top's flow,
# and the top's release run goes beside the rest of 'make signoff'; 'make
# signoff' then finds those targets made and goes on. Each step's wall time
# and exit status go to build/release/steps.txt, each stage's to
# build/LEVEL/logs/STAGE.time.
set -u
cd "$(dirname "$0")/../.."
out=build/release
mkdir -p $out
git rev-parse HEAD > $out/commit.txt
git status --short > $out/status.txt
: > $out/steps.txt
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "$name started $(date -u +%FT%TZ)" >> $out/steps.txt
  "$@" > $out/$name.log 2>&1
  local rc=$?
  echo "$name exit $rc after $(( $(date +%s) - start )) s" >> $out/steps.txt
  return $rc
}
failed=""
step lane-flow make lane-gds lane-abstract || failed="$failed lane-flow"
step release-lane signoff run signoff/destage_lane.toml --release --out build/signoff/release_lane &
lane_release=$!
step top-flow make top-gds top-views || failed="$failed top-flow"
# The top's run reads the lane's sign-off report for the lane's power, DRC and
# LVS. 'make signoff' empties build/signoff/destage_lane when its lane run
# starts, so the top's release run reads the lane's release run instead, once
# that has ended (revision 1.3's first release run read the emptied folder).
wait $lane_release || failed="$failed release-lane"
step release-top signoff run signoff/destage_top.toml --release -D lane_report=build/signoff/release_lane/report.json \
  --out build/signoff/release_top &
top_release=$!
step make-signoff make signoff || failed="$failed make-signoff"
wait $top_release || failed="$failed release-top"
echo "release run ended $(date -u +%FT%TZ), failed:${failed:- none}" >> $out/steps.txt
[ -z "$failed" ]
