#!/bin/sh
# the testbench with cfg_phase.patch applied, in a copy under the build folder, test=cfg_reset at both periods;
# RTL_DIR runs it on another copy of rtl/
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/locked_bench}
threads=${THREADS:-4}
rm -rf "$build/tb"
mkdir -p "$build/tb"
cp tb/pts_tb.sv tb/pts_tb_model.svh "$build/tb/"
patch -s -d "$build" -p1 < tests/locked_bench/cfg_phase.patch || { echo "patch does not apply"; exit 1; }

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/pts_top.json"))["files"]))' | sed "s#rtl/#$rtl/#g")
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY \
  --top-module pts_tb -Mdir "$build/verilator" -I"$build/tb" -o pts_tb \
  "$rtl/cells/ICGx1_ASAP7_75t_R.sv" "$rtl/macros/fakeregfile_128x64.sv" $files "$build/tb/pts_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }

failed=0
for period in 1.0 0.833; do
  log="$build/test=cfg_reset,period_ns=$period.log"
  timeout 120 "$build/verilator/pts_tb" +test=cfg_reset +period_ns=$period > "$log" 2>&1
  last=$(grep -v "^- " "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^ERROR|%Error' "$log"; then
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-32s %s  %s\n' "test=cfg_reset,period_ns=$period" "$verdict" "$(grep -m1 "^clk_cfg rises" "$log" || true)"
done
[ "$failed" -eq 0 ]
