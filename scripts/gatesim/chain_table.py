#!/usr/bin/env python3
# Scan chain table for the shift bench

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)$")
SLICES = 8
SLICE_CHAINS = 8
TOP_CHAINS = range(64, 68)


def fail(text):
    sys.exit(f"chain table: {text}")


def read_chains(path, ports):
    """Return {port: (flops, latches)} for a chain file whose chains must use exactly these ports."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no chain file {path}")
    chains = {}
    indices = set()
    for number, raw in enumerate(path.read_text().splitlines(), start=1):
        line = raw.strip()
        if line.startswith("#") or not line:
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{raw}'")
        index, port_in, port_out, flops, latches = map(int, match.groups())
        if port_in != port_out:
            fail(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
        if port_in not in ports:
            fail(f"{path}:{number}: chain {index} on scan_in[{port_in}], expected one of {min(ports)} to {max(ports)}")
        if port_in in chains or index in indices:
            fail(f"{path}:{number}: chain {index} on scan_in[{port_in}] is listed twice")
        if flops == 0:
            fail(f"{path}:{number}: chain {index} has no flops")
        chains[port_in] = (flops, latches)
        indices.add(index)
    missing = sorted(set(ports) - set(chains))
    if missing:
        fail(f"{path}: no chain on scan_in{missing}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's chain file")
    parser.add_argument("--top", help="the top's chain file, for the whole unit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the chains by scan port
    slice_chains = read_chains(args.slice, range(SLICE_CHAINS))
    table = []
    if args.top:
        top_chains = read_chains(args.top, TOP_CHAINS)
        for port in range(SLICES * SLICE_CHAINS):
            flops, latches = slice_chains[port % SLICE_CHAINS]
            table.append((port, flops, latches, f"u_slice{port // SLICE_CHAINS} chain {port % SLICE_CHAINS}"))
        for port in TOP_CHAINS:
            table.append((port, *top_chains[port], f"top chain {port - TOP_CHAINS[0]}"))
    else:
        for port in range(SLICE_CHAINS):
            table.append((port, *slice_chains[port], f"tlb_slice chain {port}"))

    # Write the table as bench variables, since Icarus takes no unpacked array parameters
    lines = [f"localparam int CHAINS = {len(table)};",
             f"localparam int LONGEST = {max(row[1] for row in table)};",
             "int chain_port [CHAINS];",
             "int chain_flops [CHAINS];",
             "int chain_latches [CHAINS];",
             "string chain_name [CHAINS];",
             "",
             "task automatic load_chains();"]
    for chain, (port, flops, latches, name) in enumerate(table):
        lines.append(f"  chain_port[{chain}] = {port}; chain_flops[{chain}] = {flops}; "
                     f"chain_latches[{chain}] = {latches}; chain_name[{chain}] = \"{name}\";")
    lines.append("endtask")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    flops = sum(row[1] for row in table)
    print(f"chain table: {len(table)} chains, {flops} flops, longest {max(row[1] for row in table)}, "
          f"written to {out}")


if __name__ == "__main__":
    main()
