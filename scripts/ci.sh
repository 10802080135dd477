#!/usr/bin/env bash
# continuous integration: each step runs, is counted, and its log is kept under build/ci
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes on PASS, PARTIAL or OPEN (every miss listed in signoff/pending)
signoff_step() {
  signoff run "$@" -j "$THREADS"
}

# model and tile unit bench
step model "$PYTHON" -m pytest -q -p no:cacheprovider model
step tile_bench tests/tile/run.sh

# function at both levels: bench, coverage, mutants
step signoff_top_function signoff_step signoff/pts_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step signoff_tile_function signoff_step signoff/pts_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_function

# tile flow through placement, its checks and equivalence
step place_tile make place-tile THREADS="$THREADS"
step floorplan_tile make floorplan-check floorplan-case
step floorplan_abstract make floorplan-case-abstract
step equivalence_tile make equivalence-tile THREADS="$THREADS"

# constraints of every level before routing
step early_tile signoff_step signoff/pts_tile.toml --early build/pts_tile/results/asap7/pts_tile/base/3_place.def
step synth_top make synth-top THREADS="$THREADS"
step early_top signoff_step signoff/pts_top.toml --early build/pts_top/synth/pts_top.v

# the 1.2 GHz grade: the same RTL and bench at its clock, and its constraints before routing
step signoff_top_fast_bench signoff_step signoff/pts_top_fast.toml --only lock,design,bench --out build/signoff/ci_top_fast_bench
step signoff_tile_fast_bench signoff_step signoff/pts_tile_fast.toml --only lock,design,bench --out build/signoff/ci_tile_fast_bench
step early_tile_fast signoff_step signoff/pts_tile_fast.toml --early build/pts_tile/results/asap7/pts_tile/base/3_place.def
step early_top_fast signoff_step signoff/pts_top_fast.toml --early build/pts_top/synth/pts_top.v

# functional ECO tooling: the cone list must find the one changed gate of a netlist case
step eco_cones_case make eco-cones-case THREADS="$THREADS"

# supply feed points: release 1.0's die must still give release 1.0's points
step bump_sources_case make bump-sources-case

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
