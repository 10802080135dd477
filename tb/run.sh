#!/bin/sh
# Builds the testbench once with Verilator and runs every line of tb/runs.txt from the repository root.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/bench/verilator}
threads=${THREADS:-4}
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pts_top.json"))["files"]))')
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module pts_tb -Mdir "$build" -Itb -o pts_tb \
  rtl/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeregfile_128x64.sv $files tb/pts_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }

passed=0
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/pts_tb" $plusargs +period_ns=1 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR|%Error' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-28s %s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 "FIGURE search_cycles" "$log" || true)"
done < tb/runs.txt
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
