#!/usr/bin/env bash
# Views check runner, one level
set -uo pipefail

level=$VIEWS_LEVEL
dir=$VIEWS_LEVEL_DIR
out=$VIEWS_CHECK_DIR
threads=$VIEWS_THREADS
for tool in openroad sta python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL views-check $level: $tool is not on PATH"
    exit 1
  fi
done
if [ -z "$VIEWS_MODES" ]; then
  echo "FAIL views-check $level: no mode to time"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
echo "views-check: $level from $dir"

# Compare the LEF's pins with each Liberty view's
failed=0
libraries=
for corner in $VIEWS_CORNERS; do
  libraries="$libraries $dir/${level}_$corner.lib"
done
VIEWS_LEVEL=$level VIEWS_VIEW_LEF=$dir/$level.lef VIEWS_VIEW_LIBS="$libraries" \
  nice openroad -exit -no_init -no_splash -threads "$threads" scripts/views/check_pins.tcl > "$out/pins.log" 2>&1
status=$?
grep -E "^(ok  |FAIL) views-check|^views-check $level pins:|^Error" "$out/pins.log"
if [ $status -ne 0 ] || ! grep -qE "^ok   views-check $level pins:" "$out/pins.log"; then
  echo "FAIL views-check $level pins: the session failed (exit $status), see $out/pins.log"
  failed=1
fi

# Time each mode, setup at the slow corner and hold at the fast one
: > "$out/slack.txt"
for mode in $VIEWS_MODES; do
  for side in setup hold; do
    if [ $side = setup ]; then
      corner=$VIEWS_SETUP_CORNER
      libraries=$VIEWS_LIBS_SETUP
    else
      corner=$VIEWS_HOLD_CORNER
      libraries=$VIEWS_LIBS_HOLD
    fi
    log=$out/${mode}_$corner.log
    start=$(date +%s)
    VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_SIDE=$side VIEWS_LIBS="$libraries" \
      VIEWS_NETLIST=$dir/$level.v VIEWS_SPEF=$dir/${level}_$corner.spef VIEWS_SDC=$dir/${level}_$mode.sdc \
      VIEWS_REPORT=$out/${mode}_${corner}_$side.rpt \
      nice sta -exit -no_init -no_splash -threads "$threads" scripts/views/check_timing.tcl > "$log" 2>&1
    status=$?
    grep -E "^FAIL views-check|^views-check $level $mode $corner:? |^Error" "$log"
    line=$(grep -E "^views-check $level $mode $corner $side -?[0-9]+\.[0-9]+ ns$" "$log")
    if [ $status -ne 0 ] || [ -z "$line" ]; then
      echo "FAIL views-check $level $mode $corner: the session ended (exit $status) without a $side figure, see $log"
      failed=1
      continue
    fi
    echo "$line" | cut -d' ' -f2- >> "$out/slack.txt"
    echo "views-check: $level $mode $corner took $(( $(date +%s) - start )) s"
  done
done

# Compare the figures with sign-off's
python3 scripts/views/compare.py --level "$level" --slack "$out/slack.txt" --modes $VIEWS_MODES \
  --setup-corner "$VIEWS_SETUP_CORNER" --hold-corner "$VIEWS_HOLD_CORNER" \
  --report "$VIEWS_REPORT" --config "$VIEWS_CONFIG" --manifest "$dir/manifest.txt" \
  --read $VIEWS_LIBS_SETUP $VIEWS_LIBS_HOLD --tolerance-ps "$VIEWS_SLACK_TOLERANCE_PS" || failed=1

if [ $failed -ne 0 ]; then
  echo "views-check: $level FAIL"
  exit 1
fi
echo "views-check: $level PASS"
