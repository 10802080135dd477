#!/bin/sh
# usage: run.sh SOURCE [pass|fail]
# With "fail" the bench must run to its end and report a failure, as on release 2.0. Exit 1 on another
# outcome, 2 when the bench was not built or gave no verdict.
set -u
here=$(cd "$(dirname "$0")" && pwd)
source=$(cd "${1:?usage: run.sh SOURCE [pass|fail]}" && pwd)
expect=${2:-pass}
build=${BUILD_DIR:-$source/build/regfile/verilator}
threads=${THREADS:-4}
[ -f "$source/rtl/pts_register_file.sv" ] || { echo "regfile bench: NO VERDICT (no rtl/ in $1)"; exit 2; }
mkdir -p "$build"
log="$build/run.log"

rtl="$source/rtl/cells/ICGx1_ASAP7_75t_R.sv $source/rtl/pts_clock_gate.sv $source/rtl/pts_event_counter.sv
  $source/rtl/pts_register_file.sv"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --top-module pts_regfile_tb \
    -Mdir "$build" -o pts_regfile_tb $rtl "$here/pts_regfile_tb.sv" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "regfile bench on $source/rtl: NO VERDICT (build failed)"
  exit 2
fi

start=$(date +%s.%N)
timeout 120 "$build/pts_regfile_tb" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -v '^- ' "$log" | grep -v '^%' | tail -8

verdict=$(grep -E '^REGFILE (PASS|FAIL)' "$log" | tail -1 | cut -d' ' -f2)
if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && ! grep -q -E '^ERROR|%Error' "$log"; then
  outcome=pass
elif [ "$verdict" = FAIL ]; then
  outcome=fail
else
  printf 'regfile bench on %s/rtl: NO VERDICT (exit %s, %.1f s)\n' "$source" "$status" "$seconds"
  exit 2
fi

if [ "$outcome" = "$expect" ]; then
  printf 'regfile bench on %s/rtl: %s as expected (%.1f s)\n' "$source" "$(echo $outcome | tr a-z A-Z)" "$seconds"
  exit 0
fi
printf 'regfile bench on %s/rtl: %s, expected %s (%.1f s)\n' "$source" "$(echo $outcome | tr a-z A-Z)" \
  "$(echo $expect | tr a-z A-Z)" "$seconds"
exit 1
