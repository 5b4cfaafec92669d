#!/usr/bin/env python3
"""Choose the top's hold cells that flat timing of the unit leaves surplus, in every mode at both
corners. Driver of the hold_trim stage.

Each session is scripts/checks/flat_timing.tcl (the flat check's own session: the top netlist with
the slice netlist in each slice instance, both sides' parasitics, the mode's constraints) with
flow/bharal_tlb/hold_trim_session.tcl as its edit. Three rounds of sessions, one session per mode
and corner in each, run side by side:

  probe   the worst hold slack through each hold cell and its delay
  greedy  the cells whose spare slack (slack less delay) is at least the margin in every session
          are taken in one order, most spare first; each session takes a cell where, with the
          cells taken before it gone, the worst path through it keeps the margin without it
  verify  the cells that every session took go at once in each session: the least hold slack
          through them must keep the margin

A cell that one session lets go and another keeps stays. Removing fewer cells only lengthens
paths, so the cells that every session took keep the margin in each; the verify round shows it.

Writes OUT/remove.txt (one cell a line) and OUT/summary.txt; exits non-zero on any failure.
"""

import argparse
import concurrent.futures
import math
import os
import subprocess
import sys
import time


def run_session(args, corner, mode, phase, extra):
    """Run one flat session; return the path of its output."""
    folder = os.path.join(args.out, phase, corner, mode)
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, phase + ".txt")
    env = dict(os.environ)
    env.update({
        "FLAT_CORNER": corner,
        "SIGNOFF_MODE": mode,
        "FLAT_OUT": folder,
        "FLAT_LIBS": env["TRIM_LIBS_" + corner.upper()],
        "FLAT_SLICE_SPEF": env["TRIM_SLICE_SPEF_" + corner.upper()],
        "FLAT_TOP_SPEF": env["TRIM_TOP_SPEF_" + corner.upper()],
        "FLAT_DEV": "0",
        "FLAT_PATHS": "1",
        "FLAT_EDIT": os.path.abspath(args.session),
        "TRIM_PHASE": phase,
        "TRIM_OUT": out,
        "TRIM_MARGIN_PS": str(args.margin),
    })
    env.update(extra)
    if os.path.exists(out):
        os.remove(out)
    log = os.path.join(folder, phase + ".log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-exit", "-no_init", "-threads", "1", args.flat_script],
                                env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out):
        raise RuntimeError(f"{phase} {corner} {mode}: session failed (exit {status}), see {log}")
    print(f"flow: {phase} {corner} {mode} done in {time.time() - start:.0f} s", flush=True)
    return out


def run_round(args, phase, extra):
    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_session, args, corner, mode, phase, extra): (corner, mode)
                   for corner, mode in sessions}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--margin", type=float, required=True, help="hold slack kept, ps")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--flat-script", required=True)
    parser.add_argument("--session", required=True)
    args = parser.parse_args()
    for corner in args.corners:
        for name in ("TRIM_LIBS_", "TRIM_SLICE_SPEF_", "TRIM_TOP_SPEF_"):
            if not os.environ.get(name + corner.upper()):
                sys.exit(f"hold_trim: {name + corner.upper()} is not set")
    os.makedirs(args.out, exist_ok=True)

    # Probe: spare slack of each cell in each session
    probes = run_round(args, "probe", {})
    spare = {}
    for (corner, mode), path in probes.items():
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3:
                    raise RuntimeError(f"unread line in {path}: {line!r}")
                name, slack, delay = fields
                value = math.inf if slack == "-" else float(slack) - float(delay)
                spare[name] = min(spare.get(name, math.inf), value)
    counts = {len(read_names(path)) for path in probes.values()}
    if len(counts) != 1 or counts.pop() != len(spare):
        raise RuntimeError("the sessions found different hold cells")
    order = sorted((name for name, value in spare.items() if value >= args.margin),
                   key=lambda name: (-spare[name] if spare[name] != math.inf else -1e30, name))
    print(f"flow: {len(spare)} hold cells, {len(order)} with {args.margin} ps to spare in every session",
          flush=True)
    order_path = os.path.join(args.out, "order.txt")
    with open(order_path, "w") as handle:
        handle.write("".join(name + "\n" for name in order))

    # Greedy: each session takes what it can in that order; the cells that all take go
    greedy = run_round(args, "greedy", {"TRIM_ORDER": os.path.abspath(order_path)})
    taken = None
    for (corner, mode), path in sorted(greedy.items()):
        names = set(read_names(path))
        print(f"flow: {corner} {mode} lets {len(names)} cells go", flush=True)
        taken = names if taken is None else taken & names
    remove = [name for name in order if name in taken]
    remove_path = os.path.join(args.out, "remove.candidates.txt")
    with open(remove_path, "w") as handle:
        handle.write("".join(name + "\n" for name in remove))
    print(f"flow: {len(remove)} cells go in every session", flush=True)

    # Verify: all of them at once in each session
    verify = run_round(args, "verify", {"TRIM_REMOVE": os.path.abspath(remove_path)})
    failed = 0
    lines = []
    for (corner, mode), path in sorted(verify.items()):
        with open(path) as handle:
            fields = handle.read().split()
        if len(fields) != 9 or fields[0] != "cells":
            raise RuntimeError(f"unread verify output {path}")
        least = fields[7]
        line = (f"{corner} {mode}: {fields[1]} cells gone, worst hold {float(fields[3]):.1f} ps before, "
                f"{float(fields[5]):.1f} ps after, least through the gone cells {least} ps ({fields[8] if len(fields) > 8 else '-'})")
        ok = least == "-" or float(least) >= args.margin - 0.5
        ok = ok and float(fields[5]) >= min(float(fields[3]), args.margin) - 0.5
        if not ok:
            failed += 1
            line = "FAIL " + line
        print("flow: " + line, flush=True)
        lines.append(line)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in lines))
    if failed:
        sys.exit(f"hold_trim: {failed} sessions lose the margin with the chosen cells gone")
    with open(os.path.join(args.out, "remove.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in remove))


if __name__ == "__main__":
    main()
