#!/usr/bin/env bash
# Views manifest of one level
set -euo pipefail

level=$VIEWS_LEVEL
dir=$VIEWS_LEVEL_DIR
database=$VIEWS_DB
sdc=constraints/$level.sdc

# Check that every view is there before listing it
if [ -z "$VIEWS_MODES" ]; then
  echo "views $level: FAIL, signoff/$level.toml gives no mode"
  exit 1
fi
views=($level.gds $level.lef $level.v $level.pg.v)
for corner in $VIEWS_CORNERS; do
  views+=(${level}_$corner.lib ${level}_$corner.spef)
done
for mode in $VIEWS_MODES; do
  views+=(${level}_$mode.sdc)
done
for view in "${views[@]}"; do
  if [ ! -s "$dir/$view" ]; then
    echo "views $level: FAIL, $dir/$view is missing or empty"
    exit 1
  fi
done

run=$(cat "$VIEWS_RUN_FILE")
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

# List each view with its source
{
  echo "level $level"
  if [ -n "$run" ]; then
    echo "run $run"
  fi
  echo "commit $commit"
  echo "database $database sha256 $(sha256sum "$database" | cut -d' ' -f1)"
  echo "view $level.gds $VIEWS_GDS"
  echo "view $level.lef $database"
  echo "view $level.v $database"
  echo "view $level.pg.v $database"
  slice_libs=($VIEWS_SLICE_LIBS)
  index=0
  for corner in $VIEWS_CORNERS; do
    echo "view ${level}_$corner.spef $database"
    echo "view ${level}_$corner.lib $database $sdc mode $VIEWS_MODEL_MODE${slice_libs[$index]:+ ${slice_libs[$index]}}"
    index=$((index + 1))
  done
  for mode in $VIEWS_MODES; do
    echo "view ${level}_$mode.sdc $sdc mode $mode"
  done
} > "$dir/manifest.txt.new"
mv "$dir/manifest.txt.new" "$dir/manifest.txt"
echo "views $level: wrote $dir/manifest.txt"
