#!/usr/bin/env bash
# Scan shift run

set -u

out=$1
cells=$2
slice_netlist=$3
slice_chains=$4
# Given a top netlist, the unit's 68 chains are shifted through the TAP
top_netlist=${5:-}
top_chains=${6:-}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# Check the tools, then copy the inputs, since the flow may rewrite them while the bench compiles
for tool in iverilog vvp python3 cksum; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$out/inputs"
rm -f "$out/inputs/"*
copy() {
  [ -s "$1" ] || fail "missing or empty input $1"
  cp "$1" "$out/inputs/$2" || fail "cannot copy $1"
  echo "input $1: $(cksum < "$1" | cut -d' ' -f1)"
}
copy "$cells" cells.v
copy "$slice_netlist" slice.v
copy "$slice_chains" slice_chains.txt
if [ -n "$top_netlist" ]; then
  copy "$top_netlist" top.v
  copy "$top_chains" top_chains.txt
fi

# Tabulate the chains
python3 scripts/gatesim/chain_table.py --slice "$out/inputs/slice_chains.txt" \
  ${top_chains:+--top "$out/inputs/top_chains.txt"} --out "$out/chains.svh" || fail "chain table"

# Compile the netlists with the cell and macro models
if [ -n "$top_netlist" ]; then
  level=unit
  netlists=("$out/inputs/top.v" "$out/inputs/slice.v")
  defines=(-DSCAN_TOP)
else
  level=slice
  netlists=("$out/inputs/slice.v")
  defines=()
fi
echo "compiling the $level bench"
start=$(date +%s)
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
  "$out/inputs/cells.v" tb/tlb_fault_pkg.sv tb/macros/*.sv "${netlists[@]}" tb/gate/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -v "sorry" "$out/build.log" | tail -n 20; fail "compile, see $out/build.log"; }
echo "compiled in $(( $(date +%s) - start )) s"

# Shift, printing the bench's progress and summary, and the verdict last
start=$(date +%s)
vvp -n "$out/scan_shift.vvp" 2>&1 | tee "$out/scan_shift.log" | grep --line-buffered -v "\$finish called\|^SCAN SHIFT"
echo "simulated in $(( $(date +%s) - start )) s, log $out/scan_shift.log"
verdict=$(grep "^SCAN SHIFT \(PASS\|FAIL\)" "$out/scan_shift.log" | tail -n 1)
[ -n "$verdict" ] || fail "the bench ended without a verdict"
echo "$verdict"
[ "${verdict#SCAN SHIFT PASS}" != "$verdict" ]
