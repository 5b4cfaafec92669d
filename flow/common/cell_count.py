#!/usr/bin/env python3
"""Cell count by unit"""

import re
import sys
from collections import defaultdict

SLVT_LIMIT = 32.0


def base_name(module):
    # The front end names each specialized copy MODULE$PATH
    return module.lstrip(chr(92)).split("$")[0]


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                modules[current].append((match.group(1), match.group(2)))
    return modules


def main():
    netlist, top, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lefs)
    modules = read_netlist(netlist)
    if top not in modules:
        sys.exit(f"cell_count: top module {top} not found in {netlist}")

    # Sum each module's own leaf cells
    own = {}
    for name, cells in modules.items():
        count = defaultdict(float)
        for master, _ in cells:
            if master in modules:
                continue
            if sizes.get(master, 0.0) > 20.0 or master.startswith("fakeram"):
                count["macros"] += 1
                continue
            count["cells"] += 1
            count["area"] += sizes.get(master, 0.0)
            if re.match(r"(S?DFF|SDF|DFF|DHL|DLL)", master):
                count["flops"] += 1
            vt = master.rsplit("_", 1)[-1]
            count["vt_" + vt] += 1
        own[name] = count

    # Roll up from the top
    def total(name):
        result = defaultdict(float, own[name])
        for master, _ in modules[name]:
            if master in modules:
                for key, value in total(master).items():
                    result[key] += value
        return result

    # List the units two levels down, with repeated instances of one module on one row
    rows = []

    def walk(name, path, copies, depth):
        rows.append((path, name, copies, total(name)))
        if depth == 2:
            return
        children = {}
        for master, inst in modules[name]:
            if master in modules:
                children.setdefault(base_name(master), []).append((master, inst.lstrip(chr(92))))
        for group in children.values():
            master, inst = group[0]
            walk(master, f"{path}/{inst}", len(group), depth + 1)

    walk(top, top, 1, 0)
    print(f"{'unit':44} {'module':20} {'copies':>6} {'cells':>7} {'flops':>6} {'area um2':>9} {'macros':>6}")
    for path, name, copies, rolled in rows:
        module = base_name(name)
        print(f"{path[:44]:44} {module[:20]:20} {copies:6d} {copies * int(rolled['cells']):7d} "
              f"{copies * int(rolled['flops']):6d} {copies * rolled['area']:9.1f} "
              f"{copies * int(rolled['macros']):6d}")

    grand = total(top)
    cells = grand["cells"] or 1
    shares = {vt: 100.0 * grand["vt_" + vt] / cells for vt in ("L", "R", "SL")}
    print(f"Vt mix: LVT {shares['L']:.1f}%, RVT {shares['R']:.1f}%, SLVT {shares['SL']:.1f}% "
          f"of {int(grand['cells'])} cells")
    if shares["SL"] > SLVT_LIMIT:
        print(f"SLVT share {shares['SL']:.1f}% is over the limit of {SLVT_LIMIT:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
