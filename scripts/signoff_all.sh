#!/usr/bin/env bash
# every level from its sources to GDS, then the sign-off command and the project's own checks
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
log_dir=build/signoff_all
mkdir -p "$log_dir"
start_all=$SECONDS

# each step's verdict goes to a file, since the project's checks run in a group of their own beside
# the release bars
results=$log_dir/steps.txt
: > "$results"
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# a level passes only on SIGNOFF PASS; OPEN is reported as a failure here
# SIGNOFF_RECORD=1 writes the whole runs' figures to runs/signoff.csv
record=${SIGNOFF_RECORD:+--record}
signoff_level() {
  signoff run "$1" -j "$THREADS" $record | tee "$log_dir/$(basename "$1" .toml).verdict"
  tail -1 "$log_dir/$(basename "$1" .toml).verdict" | grep -q "^SIGNOFF PASS"
}

# the release bars, in a folder of their own, so that the whole run's reports stay
release_level() {
  local name
  name=$(basename "$1" .toml)
  signoff run "$1" -j "$THREADS" --release --out "build/signoff/$name.release" | tee "$log_dir/$name.release.verdict"
  tail -1 "$log_dir/$name.release.verdict" | grep -q "^SIGNOFF PASS"
}

# layout of both levels and the hand-off views
step tile_layout make finish-tile THREADS="$THREADS"
step tile_views make views-tile THREADS="$THREADS"
step top_layout make place-top cts-top grt-top route-top eco-top finish-top THREADS="$THREADS"
step handoff make handoff THREADS="$THREADS"

# sign-off at both grades, each tile first, since the top's levels check reads its tile's run
step signoff_tile signoff_level signoff/pts_tile.toml
step signoff_top signoff_level signoff/pts_top.toml
step signoff_tile_fast signoff_level signoff/pts_tile_fast.toml
step signoff_top_fast signoff_level signoff/pts_top_fast.toml

# the project's own checks, on half the threads, beside the release bars on the layouts just signed off
# hold-classes reads the whole runs' extractions of pts_top_fast and pts_tile_fast
checks_threads=$(((THREADS + 1) / 2))
(
  step floorplan_tile make floorplan-check
  step floorplan_top make floorplan-check-top THREADS="$checks_threads"
  step floorplan_abstract make floorplan-check-abstract floorplan-case-abstract THREADS="$checks_threads"
  step scan_shift_tile make scan-shift-tile THREADS="$checks_threads"
  step scan_shift_top make scan-shift-top THREADS="$checks_threads"
  step fourstate make fourstate
  step vt_mix_tile make vt-mix-tile THREADS="$checks_threads"
  step vt_mix_top make vt-mix-top THREADS="$checks_threads"
  step flat_timing make flat-timing THREADS="$checks_threads"
  step flat_timing_case make flat-timing-case
  step hold_classes make hold-classes THREADS="$checks_threads"
  step hold_classes_case make hold-classes-case
  step clock_report make clock-report
  step picture make picture-gds
) &
checks=$!

step release_tile release_level signoff/pts_tile.toml
step release_top release_level signoff/pts_top.toml
step release_tile_fast release_level signoff/pts_tile_fast.toml
step release_top_fast release_level signoff/pts_top_fast.toml
wait $checks

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "failed steps: $(grep '^FAIL ' "$results" | awk '{print $2}' | tr '\n' ' ')"
echo "run time: $(((SECONDS - start_all) / 60)) min"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
