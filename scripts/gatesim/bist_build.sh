#!/usr/bin/env bash
# Unit bench build on the netlists

set -u

out=$1
cells=$2
top_netlist=$3
slice_netlist=$4
threads=$5

fail() {
  echo "BIST GATE FAIL: $*"
  exit 1
}

# Check the tools, then copy the netlists, since the flow may rewrite them while Verilator reads
command -v verilator > /dev/null || fail "no verilator on PATH"
mkdir -p "$out/inputs"
for pair in "$cells:cells.v" "$top_netlist:top.v" "$slice_netlist:slice.v"; do
  file=${pair%:*}
  [ -s "$file" ] || fail "missing or empty input $file"
  cp "$file" "$out/inputs/${pair##*:}.new" || fail "cannot copy $file"
  echo "input $file: $(cksum < "$file" | cut -d' ' -f1)"
done
sources=(tb/tlb_fault_pkg.sv tb/macros/*.sv model/tlb_ref_pkg.sv "$out/inputs/top.v" "$out/inputs/slice.v" tb/bharal_tlb_tb.sv)

# Skip the build, about ten minutes, when no input has changed since the last one
cksum "$out/inputs/"*.new tb/tlb_fault_pkg.sv tb/macros/*.sv model/tlb_ref_pkg.sv tb/bharal_tlb_tb.sv \
  | awk '{print $1, $2}' > "$out/inputs.new"
if [ -x "$out/obj/bharal_tlb_tb" ] && cmp -s "$out/inputs.new" "$out/inputs.txt"; then
  echo "unit bench up to date for these inputs"
  exit 0
fi
rm -f "$out/inputs.txt"
for name in cells top slice; do
  mv "$out/inputs/$name.v.new" "$out/inputs/$name.v"
done

echo "building the unit bench on $top_netlist and $slice_netlist"
start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$threads" \
  --top-module bharal_tlb_tb -v "$out/inputs/cells.v" --Mdir "$out/obj" -o bharal_tlb_tb "${sources[@]}" \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; fail "build, see $out/build.log"; }
mv "$out/inputs.new" "$out/inputs.txt"
echo "built in $(( $(date +%s) - start )) s"
