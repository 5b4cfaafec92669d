#!/usr/bin/env bash
# Flat timing runner
set -uo pipefail

out=$FLAT_OUT_DIR
threads=$CHECK_THREADS
for tool in sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "check-flat: FAIL, $tool is not on PATH"
    exit 1
  fi
done
if [ "$threads" -gt 4 ] || [ "$threads" -lt 1 ]; then
  echo "check-flat: FAIL, CHECK_THREADS is $threads, allowed 1 to 4"
  exit 1
fi
for file in "$FLAT_SLICE_NETLIST" "$FLAT_TOP_NETLIST" "$FLAT_SDC"; do
  if [ ! -f "$file" ]; then
    echo "check-flat: FAIL, $file is missing"
    exit 1
  fi
done
if [ "$FLAT_DEV" = 1 ]; then
  echo "check-flat: development run on $FLAT_TOP_NETLIST and $FLAT_SLICE_NETLIST"
fi

rm -rf "$out"
mkdir -p "$out"

# Run one session for each corner and mode
failed=0
sessions=0
for corner in $FLAT_CORNERS; do
  case $corner in
    slow) libraries=$FLAT_LIBS_SLOW; slice_spef=$FLAT_SLICE_SPEF_SLOW; top_spef=$FLAT_TOP_SPEF_SLOW ;;
    fast) libraries=$FLAT_LIBS_FAST; slice_spef=$FLAT_SLICE_SPEF_FAST; top_spef=$FLAT_TOP_SPEF_FAST ;;
    *) echo "check-flat: FAIL, unknown corner $corner"; exit 1 ;;
  esac

  # Join the slice side of each boundary net to the top's SPEF. read_spef -path annotates the
  # nets inside each slice, but OpenSTA times a boundary net from the top's network alone.
  top_read=$top_spef
  stitch_failed=0
  if [ -n "$slice_spef" ] && [ -f "$slice_spef" ] && [ -n "$top_spef" ] && [ -f "$top_spef" ]; then
    top_read=$out/$corner/bharal_tlb_stitched.spef
    mkdir -p "$out/$corner"
    echo "check-flat: $corner: joining $slice_spef to $top_spef"
    python3 scripts/checks/stitch_spef.py --top "$top_spef" --slice "$slice_spef" \
      --instances $FLAT_SLICES --out "$top_read" > "$out/$corner/stitch.log" 2>&1 || stitch_failed=1
    cat "$out/$corner/stitch.log"
  fi

  for mode in $FLAT_MODES; do
    if [ $stitch_failed -ne 0 ]; then
      echo "check-flat: $corner $mode FAILED, the SPEFs could not be joined"
      failed=$((failed + 1))
      sessions=$((sessions + 1))
      continue
    fi
    session=$out/$corner/$mode
    mkdir -p "$session"
    echo "check-flat: $corner $mode"
    start=$(date +%s)
    FLAT_CORNER=$corner SIGNOFF_MODE=$mode FLAT_OUT=$session FLAT_LIBS="$libraries" \
      FLAT_SLICE_SPEF="$slice_spef" FLAT_TOP_SPEF="$top_read" \
      sta -exit -no_init -threads "$threads" scripts/checks/flat_timing.tcl > "$session/sta.log" 2>&1
    status=$?
    grep -E "^(ok  |FAIL) flat|^flat .*(missing|development|parasitics|linked|timed in)|^Error" "$session/sta.log"
    sessions=$((sessions + 1))

    # Take the figures only from a session that ended and wrote both sides
    lines=$(grep -cE "^$corner $mode (setup|hold) wns" "$session/summary.txt" 2>/dev/null)
    if [ "${lines:-0}" -ne 2 ]; then
      echo "check-flat: $corner $mode FAILED, the session ended (exit $status) before judging both sides, see $session/sta.log"
      failed=$((failed + 1))
    elif [ "$status" -ne 0 ]; then
      echo "check-flat: $corner $mode FAILED, negative slack, see $session/setup.rpt and hold.rpt"
      failed=$((failed + 1))
    fi
    if [ -f "$session/summary.txt" ]; then
      cat "$session/summary.txt" >> "$out/summary.txt"
    fi
    echo "check-flat: $corner $mode took $(( $(date +%s) - start )) s"
  done
done

# Print the table and the verdict
echo "check-flat: summary"
if [ -f "$out/summary.txt" ]; then
  sed 's/^/  /' "$out/summary.txt"
fi
note=""
if [ "$FLAT_DEV" = 1 ]; then
  note=" (development run with ideal clocks, not a sign-off result)"
fi
if [ "$sessions" -eq 0 ]; then
  echo "check-flat: FAIL, no corner or mode was run$note"
  exit 1
elif [ "$failed" -ne 0 ]; then
  echo "check-flat: FAIL, $failed of $sessions sessions failed$note"
  exit 1
fi
echo "check-flat: PASS, $sessions sessions without negative slack$note"
