#!/usr/bin/env python3
# ASAP7 cell library for gate-level runs

import argparse
import os
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
COMBINATIONAL = ("AO", "INVBUF", "OA", "SIMPLE")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\b.*?^\s*endmodule\b", re.S | re.M)


def modules(path):
    text = re.sub(r"^\s*`timescale.*$", "", path.read_text(), flags=re.M)
    return {match.group(1): match.group(0) for match in MODULE.finditer(text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's stdcell model folder")
    parser.add_argument("--sequential", required=True, help="the project's sequential models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = pathlib.Path(args.kit)

    # Collect the kit's combinational, tie and physical cells
    cells = {}
    for group in COMBINATIONAL:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell library: expected one {group} model file in {kit}, found {len(found)}")
        cells.update(modules(found[0]))
    if not (kit / "empty.v").is_file():
        sys.exit(f"cell library: no empty.v (tap, fill and decap cells) in {kit}")
    cells.update(modules(kit / "empty.v"))

    # Take every sequential cell from the project's models, and check none is left out
    sequential = modules(pathlib.Path(args.sequential))
    kit_sequential = sorted(kit.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if len(kit_sequential) != 1:
        sys.exit(f"cell library: expected one SEQ model file in {kit}, found {len(kit_sequential)}")
    missing = sorted(set(modules(kit_sequential[0])) - set(sequential))
    if missing:
        sys.exit(f"cell library: no project model for the kit's sequential cells {' '.join(missing)}")
    cells.update(sequential)

    # Check the cells that the chains, ties and rows use
    for name in ("TIEHIx1", "TIELOx1", "TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "SDFHx1", "SDFLx1", "DLLx1", "ICGx1"):
        if name not in cells:
            sys.exit(f"cell library: {name} has no model")

    # Write each cell once per threshold flavour. Replace the file in one step, so that a run that
    # is compiling from it at the same time reads either the old file or the new one.
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(f"{out.name}.{os.getpid()}")
    with partial.open("w") as stream:
        stream.write("`timescale 1ns/1ps\n\n")
        for flavour in FLAVOURS:
            for name in sorted(cells):
                body = re.sub(rf"\b{name}_ASAP7_75t_R\b", f"{name}_ASAP7_75t_{flavour}", cells[name], count=1)
                stream.write(body + "\n\n")
    os.replace(partial, out)
    print(f"cell library: {len(cells)} cells in {len(FLAVOURS)} flavours, {len(sequential)} sequential from "
          f"{args.sequential}, written to {out}")


if __name__ == "__main__":
    main()
