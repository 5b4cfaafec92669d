#!/usr/bin/env bash
# Slice views with the top's SPEF at SS and a Liberty view short of a pin
set -euo pipefail

good=$1
bad=$2
pin=bc_done
for file in "$good/tlb_slice/tlb_slice_SS.lib" "$good/bharal_tlb/bharal_tlb_SS.spef"; do
  if [ ! -f "$file" ]; then
    echo "views-check-bad: FAIL, $file is missing"
    exit 1
  fi
done

# Link the good views
mkdir -p "$bad/tlb_slice"
for file in "$good"/tlb_slice/*; do
  if [ -f "$file" ]; then
    ln -s "$(realpath "$file")" "$bad/tlb_slice/$(basename "$file")"
  fi
done

# Put the top's SPEF in place of the slice's
rm "$bad/tlb_slice/tlb_slice_SS.spef"
ln -s "$(realpath "$good/bharal_tlb/bharal_tlb_SS.spef")" "$bad/tlb_slice/tlb_slice_SS.spef"

# Drop one pin's group from the SS Liberty view
rm "$bad/tlb_slice/tlb_slice_SS.lib"
awk -v pin="$pin" '
  !skip && $0 ~ "^[ \t]*pin\\(\"" pin "\"\\)" { skip = 1; depth = 0 }
  skip {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth == 0 && /\}/) { skip = 0; dropped = 1 }
    next
  }
  { print }
  END { if (!dropped) exit 1 }
' "$good/tlb_slice/tlb_slice_SS.lib" > "$bad/tlb_slice/tlb_slice_SS.lib" \
  || { echo "views-check-bad: FAIL, no pin $pin in $good/tlb_slice/tlb_slice_SS.lib"; exit 1; }
echo "views-check-bad: $bad/tlb_slice has the top's SS SPEF and an SS Liberty view without $pin"
