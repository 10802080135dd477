#!/bin/sh
# extra testbench, each test at both clock periods; RTL_DIR builds it on another copy of rtl/
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/extra_bench/verilator}
threads=${THREADS:-4}
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pts_top.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module pts_extra_tb -Mdir "$build" -o pts_extra_tb \
  "$rtl/cells/ICGx1_ASAP7_75t_R.sv" "$rtl/macros/fakeregfile_128x64.sv" $files tests/extra/pts_extra_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }

passed=0
failed=0
for period in 1.0 0.833; do
  for test in pending_request cancelled_write cfg_reset_phase tree_carry turning_spans negative_saturation; do
    name="test=$test,period_ns=$period"
    log="$build/$name.log"
    start=$(date +%s.%N)
    timeout 60 "$build/pts_extra_tb" +test=$test +period_ns=$period > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v "^- " "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR|%Error' "$log"; then
      passed=$((passed + 1))
      verdict=pass
    else
      failed=$((failed + 1))
      verdict=FAIL
    fi
    printf '%-40s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 "^$test:" "$log" || true)"
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
