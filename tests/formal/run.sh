#!/bin/sh
# usage: run.sh SOURCE [pass|fail]
# With "fail" the hold proofs (counter_hold, register_file) must end in a counterexample and the rest pass, as
# on release 2.0. Exit 1 on another outcome, 2 on an error, a time-out (120 s a task) or no answer.
set -u
here=$(cd "$(dirname "$0")" && pwd)
source=$(cd "${1:?usage: run.sh SOURCE [pass|fail]}" && pwd)
expect=${2:-pass}
build=${BUILD_DIR:-$source/build/formal}
threads=${THREADS:-4}
tasks="counter_hold counter_wrap counter_cover register_file register_file_cover"

[ -f "$source/rtl/pts_register_file.sv" ] || { echo "counter proofs: NO VERDICT (no rtl/ in $1)"; exit 2; }
mkdir -p "$build"
cd "$build"
rm -rf pts_counters pts_counters_* formal rtl
ln -s "$here" formal
ln -s "$source/rtl" rtl

# release 2.0's counter has no HOLD parameter, so it is proved as it stands
if grep -q 'parameter bit HOLD' rtl/pts_event_counter.sv; then
  cp "$here/pts_counters.sby" pts_counters.sby
else
  echo "$source/rtl/pts_event_counter.sv has no HOLD parameter: proved as it stands"
  sed 's/read_verilog -sv -formal/read_verilog -sv -formal -DCOUNTER_WITHOUT_HOLD/' "$here/pts_counters.sby" > pts_counters.sby
fi

start=$(date +%s.%N)
timeout 900 sby -j "$threads" -f pts_counters.sby $tasks > sby.log 2>&1
seconds=$(echo "$(date +%s.%N) - $start" | bc)

undecided=0
wrong=0
for task in $tasks; do
  status=$(cut -d' ' -f1 "pts_counters_$task/status" 2>/dev/null)
  [ -n "$status" ] || status=NONE
  elapsed=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))$/\1/p' \
    "pts_counters_$task/logfile.txt" 2>/dev/null)
  printf '  %-20s %-8s %s s\n' "$task" "$status" "${elapsed:-?}"
  grep -h 'failed assertion' "pts_counters_$task/logfile.txt" 2>/dev/null | sed 's/.*summary: */    /' | head -5
  wanted=PASS
  if [ "$expect" = fail ] && { [ "$task" = counter_hold ] || [ "$task" = register_file ]; }; then
    wanted=FAIL
  fi
  case "$status" in
    PASS|FAIL) [ "$status" = "$wanted" ] || wrong=1 ;;
    *) undecided=1 ;;
  esac
done

if [ "$undecided" -ne 0 ]; then
  printf 'counter proofs on %s/rtl: NO VERDICT (a task ended in an error, a time-out or no answer; %.1f s)\n' \
    "$source" "$seconds"
  exit 2
fi
if [ "$wrong" -eq 0 ]; then
  printf 'counter proofs on %s/rtl: outcome %s as expected (%.1f s)\n' "$source" "$(echo $expect | tr a-z A-Z)" \
    "$seconds"
  exit 0
fi
printf 'counter proofs on %s/rtl: outcome not the expected %s (%.1f s)\n' "$source" "$(echo $expect | tr a-z A-Z)" \
  "$seconds"
exit 1
