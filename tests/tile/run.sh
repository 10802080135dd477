#!/bin/bash
# SIM, if set, is a four-state simulator's command line (sources, --top, -G, plusargs), and the bench
# runs are repeated in it.
set -u
cd "$(dirname "$0")/../.."

out=build/tile_bench
mkdir -p "$out"
rtl="rtl/pts_pkg.sv rtl/pts_tile.sv rtl/pts_lane.sv rtl/pts_prefix_adder.sv rtl/pts_clock_gate.sv rtl/cells/ICGx1_ASAP7_75t_R.sv"
bench=tests/tile/tile_tb.sv
passed=0
failed=0

# positions of the first tile, chosen so that lags 1, 15-17, 63-64 and 127 and the pass-1 mask edge are covered
declare -A positions=([16]="0 3 6" [15]="0 4" [14]="0 4" [13]="0 1 4" [12]="0 2 5")

count() {
  local name=$1
  local log=$2
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

for lanes in 16 15 14 13 12; do
  log=$out/lint_$lanes.log
  if verilator --lint-only -Wall -GLANES=$lanes --top-module pts_tile tests/tile/lint.vlt $rtl > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS lint LANES=$lanes"
  else
    failed=$((failed + 1))
    echo "FAIL lint LANES=$lanes (see $log)"
  fi
done

for lanes in 16 15 14 13 12; do
  model=$out/verilator_$lanes
  log=$model.build.log
  if ! verilator --binary --timing -j "${THREADS:-8}" --timescale 1ns/1ps -GLANES=$lanes --top-module tile_tb \
      -Mdir "$model" -o tile_tb $bench $rtl > "$log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL build LANES=$lanes (see $log)"
    continue
  fi
  for position in ${positions[$lanes]}; do
    for seed in 1 2; do
      name="verilator LANES=$lanes tile=$position seed=$seed"
      log=$out/verilator_${lanes}_${position}_${seed}.log
      timeout 300 "$model/tile_tb" +tile=$position +seed=$seed > "$log" 2>&1
      count "$name" "$log"
    done
  done
done

if [ -n "${SIM:-}" ]; then
  for lanes in 16 15 14 13 12; do
    for position in ${positions[$lanes]}; do
      name="four-state LANES=$lanes tile=$position"
      log=$out/four_state_${lanes}_${position}.log
      (cd "$out" && timeout 600 $SIM --top tile_tb --timescale 1ns/1ps -G LANES=$lanes \
        $(for f in $bench $rtl; do echo "$OLDPWD/$f"; done) +tile=$position +seed=3) > "$log" 2>&1
      count "$name" "$log"
    done
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
