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

# each configuration is judged with the release bars, in its default folder, where the top's levels check
# finds its tile's run; a release compares its figures with runs/signoff.csv and cannot write it
release_level() {
  local name
  name=$(basename "$1" .toml)
  signoff run "$1" -j "$2" --release | tee "$log_dir/$name.verdict"
  tail -1 "$log_dir/$name.verdict" | grep -q "^SIGNOFF PASS"
}

# SIGNOFF_RECORD=1 first writes each configuration's figures to runs/signoff.csv in a whole run of its own,
# one at a time, since every run rewrites that file
record_level() {
  local name
  name=$(basename "$1" .toml)
  signoff run "$1" -j "$THREADS" --record | tee "$log_dir/$name.record.verdict"
  tail -1 "$log_dir/$name.record.verdict" | grep -q "^SIGNOFF PASS"
}

# two configurations side by side, each on half the threads
half=$(((THREADS + 1) / 2))
pair() {
  step "signoff_$(basename "$1" .toml)" release_level "$1" "$half" &
  local first=$!
  step "signoff_$(basename "$2" .toml)" release_level "$2" "$half"
  wait $first
}

# layout of both levels and the hand-off views, whose abstracts must keep release 3.0's pin plan and equal
# release 4.0's own, and whose Vt-mix reports must give the tile's figures before its Vt recovery
# The layout runs on the thread count that built the release, so that it repeats it exactly.
layout_threads=${LAYOUT_THREADS:-8}
step tile_layout make finish-tile THREADS="$layout_threads"
step tile_views make views-tile THREADS="$layout_threads"
step top_layout make place-top cts-top grt-top route-top eco-top finish-top THREADS="$layout_threads"
step handoff make handoff THREADS="$layout_threads"
step abstract_compare_case make abstract-compare-case
step vt_report_case make vt-report-case

# sign-off, the tiles first, since each top's levels check reads its tile's run
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  for config in pts_tile pts_tile_fast pts_top pts_top_fast; do
    step "record_$config" record_level "signoff/$config.toml"
  done
fi
pair signoff/pts_tile.toml signoff/pts_tile_fast.toml
pair signoff/pts_top.toml signoff/pts_top_fast.toml

# the project's own checks, once both tops are signed off, since hold-classes reads the runs' extractions
# of pts_top_fast and pts_tile_fast
(
  step floorplan_tile make floorplan-check
  step floorplan_top make floorplan-check-top floorplan-case-top THREADS="$THREADS"
  step floorplan_abstract make floorplan-check-abstract floorplan-case-abstract THREADS="$THREADS"
  step scan_shift_tile make scan-shift-tile THREADS="$THREADS"
  step scan_shift_top make scan-shift-top THREADS="$THREADS"
  step fourstate make fourstate
  step vt_mix_tile make vt-mix-tile THREADS="$THREADS"
  step vt_mix_top make vt-mix-top THREADS="$THREADS"
  step flat_timing make flat-timing THREADS="$THREADS"
  step flat_timing_case make flat-timing-case
  step hold_classes make hold-classes THREADS="$THREADS"
  step hold_classes_case make hold-classes-case
  step clock_report make clock-report
  step power_breakdown make power-breakdown
  step power_tile_3 make power-tile TILE=3 THREADS="$THREADS"
  step area_breakdown make area-breakdown area-breakdown-case
  step picture make picture-gds
)

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "failed steps: $(grep '^FAIL ' "$results" | awk '{print $2}' | tr '\n' ' ')"
echo "run time: $(((SECONDS - start_all) / 60)) min on $THREADS threads"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
