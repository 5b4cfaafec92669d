#!/usr/bin/env bash
# One run of the unit bench

set -u

binary=$1
log=$2
period=$3
shift 3

if [ ! -x "$binary" ]; then
  echo "$* FAIL: no bench binary $binary"
  exit 1
fi

echo "running $* on the netlists"
start=$(date +%s.%N)
"$binary" "$@" +period_ns=$period > "$log" 2>&1
took=$(echo "$(date +%s.%N) - $start" | bc)

# Judge the run as make sim does: BENCH PASS last before Verilator's own closing lines, and no
# error or failed assertion anywhere
if [ "$(grep -v '^- \|^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -q "BENCH FAIL\|%Error\|%Fatal\|Assertion failed" "$log"; then
  printf "%-48s pass  %7.1f s\n" "$*" "$took"
else
  printf "%-48s FAIL  %7.1f s  %s\n" "$*" "$took" "$(grep -m 1 "MISMATCH\|%Error\|BENCH FAIL" "$log")"
  echo "log $log"
  exit 1
fi
