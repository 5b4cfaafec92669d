#!/usr/bin/env bash
# Database check runner, one OpenROAD session a level
set -uo pipefail

check=$1
script=$2
out=$CHECK_OUT
threads=$CHECK_THREADS
if ! command -v openroad > /dev/null; then
  echo "check-$check: FAIL, openroad is not on PATH"
  exit 1
fi
if [ "$threads" -gt 4 ] || [ "$threads" -lt 1 ]; then
  echo "check-$check: FAIL, CHECK_THREADS is $threads, allowed 1 to 4"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Run each level with its own database and limits
failed=0
levels=0
for level in $CHECK_LEVELS; do
  database=CHECK_DB_$level
  limit=UTILIZATION_MAX_$level
  echo "check-$check: $level"
  CHECK_LEVEL=$level CHECK_DB=${!database} UTILIZATION_MAX=${!limit:-} \
    openroad -exit -no_init -no_splash -threads "$threads" "$script" > "$out/$level.log" 2>&1
  status=$?
  grep -E "^(ok  |FAIL) |^$check $level:|^Error" "$out/$level.log"
  levels=$((levels + 1))

  # A session that stopped early, or ended without judging, fails
  if [ "$status" -ne 0 ] || ! grep -qE "^(ok  |FAIL) $check $level" "$out/$level.log"; then
    echo "check-$check: $level FAILED (exit $status), see $out/$level.log"
    failed=$((failed + 1))
  fi
done

if [ "$levels" -eq 0 ]; then
  echo "check-$check: FAIL, no level was checked"
  exit 1
elif [ "$failed" -ne 0 ]; then
  echo "check-$check: FAIL, $failed of $levels levels failed"
  exit 1
fi
echo "check-$check: PASS, $levels levels within their limits"
