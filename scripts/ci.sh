#!/usr/bin/env bash
# continuous integration: each step runs, is counted, and its log is kept under build/ci
set -u
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-python3}
THREADS=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

declare -a order=()
declare -A quarters=() needs=() command=() threads_of=() started=() state=() step_of=()

# step NAME QUARTERS NEEDS COMMAND
# A step gets QUARTERS quarters of THREADS (at least one thread), and starts once every step in NEEDS
# has ended, passed or failed. COMMAND runs with THREADS set to that share.
step() {
  order+=("$1")
  quarters[$1]=$2
  needs[$1]=$3
  command[$1]=$4
}

# a sign-off run passes on PASS, PARTIAL or OPEN (every miss listed in signoff/pending)
signoff_step() {
  signoff run "$@" -j "$THREADS"
}

# mutants of the top, apart from the other function checks, since they take most of the time
step signoff_top_mutants 2 "" \
  'signoff_step signoff/pts_top.toml --only mutants --out build/signoff/ci_top_mutants'

# tile function
step signoff_tile_function 1 "" \
  'signoff_step signoff/pts_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_function'

# tile flow through placement, its checks and equivalence
step place_tile 1 "" 'make place-tile THREADS=$THREADS'

# top function without the mutants
step signoff_top_function 1 "" \
  'signoff_step signoff/pts_top.toml --only lock,design,bench,coverage --out build/signoff/ci_top_function'

# constraints of every level before routing
# The top's synthesis reads provisional tile views, which come from the tile's placed database.
step early_tile 1 "place_tile" \
  'signoff_step signoff/pts_tile.toml --early build/pts_tile/results/asap7/pts_tile/base/3_place.def'
step early_tile_fast 1 "place_tile" \
  'signoff_step signoff/pts_tile_fast.toml --early build/pts_tile/results/asap7/pts_tile/base/3_place.def'
step synth_top 1 "place_tile" 'make synth-top THREADS=$THREADS'
step early_top 1 "synth_top" 'signoff_step signoff/pts_top.toml --early build/pts_top/synth/pts_top.v'
step early_top_fast 1 "synth_top" 'signoff_step signoff/pts_top_fast.toml --early build/pts_top/synth/pts_top.v'
step equivalence_tile 1 "place_tile" 'make equivalence-tile THREADS=$THREADS'
step floorplan_tile 1 "place_tile" 'make floorplan-check floorplan-case'

# model and tile unit bench
step model 1 "" '"$PYTHON" -m pytest -q -p no:cacheprovider model'
step tile_bench 1 "" 'tests/tile/run.sh'

# the 1.2 GHz grade: the same RTL and bench at its clock
step signoff_top_fast_bench 1 "" \
  'signoff_step signoff/pts_top_fast.toml --only lock,design,bench --out build/signoff/ci_top_fast_bench'
step signoff_tile_fast_bench 1 "" \
  'signoff_step signoff/pts_tile_fast.toml --only lock,design,bench --out build/signoff/ci_tile_fast_bench'

# functional ECO tooling: the cone list must find the one changed gate of a netlist case
step eco_cones_case 1 "synth_top" 'make eco-cones-case THREADS=$THREADS'

# the error counters: register-file bench and counter proofs, each also failing on release 2.0's RTL
step regfile 1 "" 'make regfile regfile-sim THREADS=$THREADS'
step formal 1 "" 'make formal THREADS=$THREADS'

# abstract bands and supply feed points, on their cases
step floorplan_abstract 1 "" 'make floorplan-case-abstract'
step bump_sources_case 1 "" 'make bump-sources-case'

# the hold-class check on its failing tables
step hold_classes_case 1 "" 'make hold-classes-case'

# hand-off Vt-mix reports against their level's Vt recovery, on their cases
step vt_report_case 1 "" 'make vt-report-case'

# scheduling
# Steps start in the order above as their needs end and threads free up, and never hold more than
# THREADS threads together. Each runs in a process group of its own, so that an interrupt can end it.
set -m
free=$THREADS
passed=0
failed=0
failed_steps=""
start=$SECONDS

stop_steps() {
  local pid
  for pid in "${!step_of[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  exit 130
}
trap stop_steps INT TERM

ready() {
  local need
  for need in ${needs[$1]}; do
    case ${state[$need]:-} in
      PASS | FAIL) ;;
      *) return 1 ;;
    esac
  done
}

launch() {
  local name=$1
  local threads=$((quarters[$name] * THREADS / 4))
  [ "$threads" -ge 1 ] || threads=1
  [ "$threads" -le "$THREADS" ] || threads=$THREADS
  [ "$threads" -le "$free" ] || return 1
  (
    export THREADS=$threads OMP_NUM_THREADS=$threads
    eval "${command[$name]}"
  ) < /dev/null > "$log_dir/$name.log" 2>&1 &
  step_of[$!]=$name
  threads_of[$name]=$threads
  started[$name]=$SECONDS
  state[$name]=RUN
  free=$((free - threads))
}

remaining=${#order[@]}
while [ "$remaining" -gt 0 ]; do
  for name in "${order[@]}"; do
    if [ -z "${state[$name]:-}" ] && ready "$name"; then
      launch "$name" || true
    fi
  done

  if [ "${#step_of[@]}" -eq 0 ]; then
    echo "FAIL ci: no step can start, check the needs of those left"
    exit 1
  fi
  wait -n -p pid
  status=$?
  name=${step_of[$pid]}
  unset "step_of[$pid]"
  free=$((free + threads_of[$name]))
  remaining=$((remaining - 1))
  took="$((SECONDS - started[$name])) s, ${threads_of[$name]} of $THREADS threads"
  if [ "$status" -eq 0 ]; then
    state[$name]=PASS
    passed=$((passed + 1))
    echo "PASS $name ($took)"
  else
    state[$name]=FAIL
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "FAIL $name ($took), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done

echo "failed steps:${failed_steps:- none}"
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
