#!/usr/bin/env bash
# Stage runner
set -euo pipefail

level=$1
stage=$2
previous=$3
shift 3

root=$(pwd)
build=$root/build/$level
orfs_work=$build/orfs
results=$orfs_work/results/asap7/$level/base
mkdir -p "$build/logs"

# Find the stage script, the level's own first
script=
for candidate in flow/$level/$stage.tcl flow/common/$stage.tcl; do
  if [ -f "$candidate" ]; then
    script=$candidate
    break
  fi
done
if [ "$stage" != synth ] && [ "$stage" != gds ] && [ -z "$script" ]; then
  echo "$level $stage: no script for this stage" >&2
  exit 1
fi

# Hash what the stage reads: its script, the level's settings, the stage before it and the
# extra inputs named on the command line. File times are not used because every checkout
# lays the tree anew.
if [ "$stage" = synth ]; then
  inputs=(flow/$level/config.mk flow/common/stage.sh flow/common/cell_count.py "$@")
elif [ "$stage" = gds ]; then
  inputs=(flow/$level/config.mk flow/common/stage.sh "$@")
else
  inputs=(flow/$level/config.mk flow/common/procs.tcl "$script" "$@")
fi
for file in "${inputs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "$level $stage: input $file is missing" >&2
    exit 1
  fi
done
if [ "$previous" != - ] && [ ! -f "$build/$previous.stamp" ]; then
  echo "$level $stage: stage $previous has not run" >&2
  exit 1
fi
hash=$(
  {
    for file in "${inputs[@]}"; do
      echo "== $file"
      cat "$file"
    done
    if [ "$previous" != - ]; then
      echo "== $previous"
      cat "$build/$previous.stamp"
    fi
    echo "== settings"
    echo "$FLOW_SETTINGS"
  } | sha256sum | cut -d' ' -f1
)

stamp=$build/$stage.stamp
output=$build/$stage.odb
[ -d "$build/$stage" ] && output=$build/$stage
[ "$stage" = gds ] && output=$build/final.gds
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] && [ -e "$output" ]; then
  echo "$level $stage: up to date"
  exit 0
fi
rm -f "$stamp"

# Run ORFS with the level's configuration
unset MAKEFLAGS MFLAGS MAKELEVEL
export QT_QPA_PLATFORM=offscreen
orfs=(make --no-print-directory -C "$FLOW_HOME"
  DESIGN_CONFIG="$root/flow/$level/config.mk"
  WORK_HOME="$orfs_work"
  NUM_CORES="$FLOW_THREADS"
  DONT_USE_CELLS="$FLOW_DONT_USE"
  VERILOG_FILES="$FLOW_RTL"
  SDC_FILE="$FLOW_SDC")
if [ -n "${FLOW_TOP_PARAMS:-}" ]; then
  orfs+=(VERILOG_TOP_PARAMS="$FLOW_TOP_PARAMS")
fi

echo "$level $stage: running"
start=$(date +%s)
log=$build/logs/$stage.log
if [ "$stage" = synth ]; then
  if ! "${orfs[@]}" clean_synth synth > "$log" 2>&1; then
    tail -30 "$log"
    echo "$level synth: failed, see $log" >&2
    exit 1
  fi
  cp "$results/1_synth.odb" "$build/synth.odb"
  cp "$results/1_2_yosys.v" "$build/synth.v"
  status=0
  python3 flow/common/cell_count.py "$build/synth.v" "$level" "$FLOW_HOME"/platforms/asap7/lef/*.lef \
    $(ls "$root"/build/*/abstract/*.lef 2>/dev/null) > "$build/cells.txt" || status=$?
  cat "$build/cells.txt"
  if [ $status -ne 0 ]; then
    echo "$level synth: cell count failed" >&2
    exit 1
  fi
elif [ "$stage" = gds ]; then
  rm -f "$results/6_final.gds" "$results/6_1_merged.gds" "$build/final.gds"
  if ! "${orfs[@]}" do-gds > "$log" 2>&1; then
    tail -30 "$log"
    echo "$level gds: failed, see $log" >&2
    exit 1
  fi
  cp "$results/6_final.gds" "$build/final.gds"
else
  mkdir -p "$results"
  STAGE_IN=$build/$previous.odb RESULTS_DEF=$results/6_final.def STAGE_OUT=$build/$stage.odb BUILD_DIR=$build PROJECT_ROOT=$root \
    "${orfs[@]}" RUN_SCRIPT="$root/$script" RUN_LOG_NAME_STEM="$stage" run > "$log" 2>&1 \
    || { tail -30 "$log"; echo "$level $stage: failed, see $log" >&2; exit 1; }
  grep "^flow: " "$log" || true
fi
elapsed=$(( $(date +%s) - start ))
echo "$stage $elapsed" >> "$build/logs/times.txt"
echo "$hash" > "$stamp"
echo "$level $stage: done in ${elapsed} s"
