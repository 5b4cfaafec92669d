#!/usr/bin/env python3
# Break one scan chain link in a netlist copy

import argparse
import pathlib
import re
import sys

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*(SDF[HL]x\w+_ASAP7_75t_\w+)\s+({NAME})\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(rf"\.(\w+)\s*\(\s*({NAME}|\d+'[bh][0-9a-fA-F]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"break link: no netlist {args.netlist}")
    text = pathlib.Path(args.netlist).read_text()

    # Find the scan flops and the nets on their QN and SI pins
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "SI" not in pins or "QN" not in pins:
            sys.exit(f"break link: cannot read the pins of {match.group(2).strip()}")
        flops.append((match, pins))
    outputs = {pins["QN"] for _, pins in flops}

    # Take the middle flop by name among those fed by another flop's QN, or by any net when hold
    # buffers sit on every link
    def candidates(direct):
        return sorted((match.group(2).strip(), match, pins) for match, pins in flops
                      if not re.match(r"\d+'", pins["SI"]) and pins["SI"] != pins["QN"]
                      and (pins["SI"] in outputs) == direct)
    linked = candidates(True) or candidates(False)
    if not linked:
        sys.exit(f"break link: no scan flop in {args.netlist} has a scan input to break")
    name, match, pins = linked[len(linked) // 2]

    # Tie its scan input low, so that every bit behind it is lost
    body = match.group(3)
    edited = re.sub(rf"\.SI\s*\(\s*{re.escape(pins['SI'])}\s*\)", ".SI(1'b0)", body, count=1)
    if edited == body:
        sys.exit(f"break link: could not rewrite the SI pin of {name}")
    start, end = match.span(3)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text[:start] + edited + text[end:])
    print(f"break link: {len(flops)} scan flops, {len(linked)} candidates; "
          f"{name} ({match.group(1)}) had SI on {pins['SI']}, now tied low in {args.out}")


if __name__ == "__main__":
    main()
