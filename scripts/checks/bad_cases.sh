#!/usr/bin/env bash
# Failing cases of the project's checks
set -uo pipefail

out=$1

# Start each case from the makefiles' defaults, not from the settings of the make that called this
unset MAKEFLAGS MFLAGS MAKELEVEL
unset $(compgen -v | grep -E '^(CHECK|FLAT|CELL_MIX|UTILIZATION)_')

rm -rf "$out"
mkdir -p "$out"

cases=(tests/cases/checks_*/)
if [ ! -d "${cases[0]}" ]; then
  echo "checks-bad: FAIL, no case under tests/cases/checks_*"
  exit 1
fi

# Run each case's check in a directory of its own, so that no case reads another's results
passed=0
failed=0
for directory in "${cases[@]}"; do
  name=$(basename "$directory")
  target=
  settings=()
  expect=()
  source "$directory/case.sh"
  if [ -z "$target" ] || [ ${#expect[@]} -eq 0 ]; then
    echo "checks-bad: $name FAILED, case.sh gives no target or no expected line"
    failed=$((failed + 1))
    continue
  fi
  log=$out/$name.log
  echo "checks-bad: $name ($target)"
  make --no-print-directory "$target" "${settings[@]}" \
    FLAT_RUN_DIR="$out/$name/flat" CELL_MIX_DIR="$out/$name/cell_mix" \
    UTILIZATION_DIR="$out/$name/utilization" > "$log" 2>&1
  status=$?
  grep -E "^(FAIL|ok  ) |^check-[a-z-]+: (PASS|FAIL)" "$log" | sed 's/^/  /'

  # The check must fail, and for the case's own reason
  problem=
  if [ $status -eq 0 ]; then
    problem="the check passed"
  fi
  for pattern in "${expect[@]}"; do
    if ! grep -qE -- "$pattern" "$log"; then
      problem="${problem:+$problem; }no line matches '$pattern'"
    fi
  done
  if [ -n "$problem" ]; then
    echo "checks-bad: $name FAILED: $problem, see $log"
    failed=$((failed + 1))
  else
    echo "checks-bad: $name failed as intended"
    passed=$((passed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "checks-bad: FAIL, $failed of $((passed + failed)) cases did not fail as intended"
  exit 1
fi
echo "checks-bad: PASS, all $passed cases failed as intended"
