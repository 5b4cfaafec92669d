#!/usr/bin/env bash
# Failed shift run check

set -u

log=$1

# Chains that must have lost bits
expected=$2
name=$3

if ! grep -q "^SCAN SHIFT FAIL" "$log" 2>/dev/null; then
  echo "$name: FAIL, no failing verdict in $log"
  exit 1
fi
lost=$(grep -c "^chain .*: FAIL$" "$log")
if [ "$lost" -ne "$expected" ]; then
  echo "$name: FAIL, $lost chains lost bits, expected $expected"
  exit 1
fi
echo "$name: pass, the check failed on the broken chain as expected"
