#!/usr/bin/env python3
# Slice boundary nets joined into the top's SPEF

import argparse
import re
import sys


def fail(message):
    print(f"FAIL stitch: {message}")
    sys.exit(1)


def read_spef(path):
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # Split into the header, the name map and the nets
    header, names, nets = [], {}, []
    section = "header"
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "*NAME_MAP":
            section = "names"
            continue
        if words[0] in ("*PORTS", "*D_NET", "*R_NET", "*D_PNET", "*R_PNET"):
            section = "nets"
        if section == "header":
            header.append(line)
        elif section == "names":
            if not re.fullmatch(r"\*\d+", words[0]) or len(words) != 2:
                fail(f"{path}: unexpected line in the name map: {line}")
            names[words[0]] = words[1]
        else:
            nets.append(words)
    if not any(line.startswith("*SPEF") for line in header):
        fail(f"{path} is not a SPEF file")
    return header, names, nets


def units(header, path):
    found = {}
    for line in header:
        words = line.split()
        if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
            found[words[0]] = " ".join(words[1:])
    for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER", "*DELIMITER"):
        if key not in found:
            fail(f"{path} has no {key}")
    # The sign-off command's extraction writes divider | where names keep their hierarchy as a
    # literal /; an older one wrote /
    if found["*DIVIDER"] not in ("/", "|") or found["*DELIMITER"] != ":":
        fail(f"{path} uses divider {found['*DIVIDER']} and delimiter {found['*DELIMITER']}, expected / or | and :")
    return found


def expand(word, names):
    if not word.startswith("*"):
        return word
    head, colon, tail = word.partition(":")
    if head in names:
        return names[head] + colon + tail
    return word


def split_nets(words_list, names, path):
    # Group the lines of each net, with the name map expanded
    ports, nets, current = [], [], None
    for words in words_list:
        key = words[0]
        if key == "*PORTS":
            current = None
            continue
        if key in ("*R_NET", "*D_PNET", "*R_PNET"):
            fail(f"{path}: {key} is not supported")
        if key == "*D_NET":
            current = {"name": expand(words[1], names), "total": float(words[2]), "conn": [], "cap": [], "res": []}
            nets.append(current)
            section = None
            continue
        if current is None:
            ports.append(words)
            continue
        if key in ("*CONN", "*CAP", "*RES"):
            section = key[1:].lower()
            continue
        if key == "*END":
            current = None
            continue
        if section is None:
            fail(f"{path}: line outside a section in net {current['name']}: {' '.join(words)}")
        if section == "conn":
            current["conn"].append([words[0], expand(words[1], names)] + words[2:])
        else:
            current[section].append([words[0]] + [expand(word, names) for word in words[1:]])
    return ports, nets


def plain(name):
    return name.replace("\\", "")


def escape_divider(name):
    return re.sub(r"(?<!\\)/", r"\\/", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--instances", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top_header, top_names, top_words = read_spef(arguments.top)
    slice_header, slice_names, slice_words = read_spef(arguments.slice)
    top_units = units(top_header, arguments.top)
    slice_units = units(slice_header, arguments.slice)
    for key in ("*C_UNIT", "*R_UNIT", "*DIVIDER"):
        if top_units[key] != slice_units[key]:
            fail(f"{key} differs: {top_units[key]} in the top, {slice_units[key]} in the slice")
    divider = top_units["*DIVIDER"]
    _, slice_nets = split_nets(slice_words, slice_names, arguments.slice)
    top_ports, top_nets = split_nets(top_words, top_names, arguments.top)
    print(f"stitch: {len(top_nets)} top nets, {len(slice_nets)} slice nets")

    # Index the slice nets that reach a port. A net on two ports would join two top nets.
    port_nets = {}
    for net in slice_nets:
        net_ports = [words[1] for words in net["conn"] if words[0] == "*P"]
        if len(net_ports) > 1:
            fail(f"slice net {net['name']} reaches {len(net_ports)} ports, which this script cannot join")
        if net_ports:
            port_nets[plain(net_ports[0])] = (net_ports[0], net)

    # Append each boundary net's slice segment to the top net that reaches the slice pin
    instances = set(arguments.instances)
    joined = 0
    segments = 0
    added = 0.0
    with open(arguments.out, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for words in top_ports:
            out.write(" ".join(words) + "\n")
        for net in top_nets:
            conn, cap, res = list(net["conn"]), list(net["cap"]), list(net["res"])
            total = net["total"]
            node = 1 + max([int(m.group(1)) for words in cap + res for word in words[1:]
                            for m in [re.fullmatch(re.escape(net["name"]) + r":(\d+)", word)] if m] + [0])
            for words in net["conn"]:
                instance, _, pin = words[1].rpartition(":")
                if words[0] != "*I" or instance not in instances:
                    continue
                if plain(pin) not in port_nets:
                    continue
                port, inner = port_nets[plain(pin)]
                mapping = {}

                def rename(word):
                    nonlocal node
                    if word == port:
                        return words[1]
                    if word.startswith(inner["name"] + ":") and word[len(inner["name"]) + 1:].isdigit():
                        if word not in mapping:
                            mapping[word] = f"{net['name']}:{node}"
                            node += 1
                        return mapping[word]
                    owner, _, terminal = word.rpartition(":")
                    if not owner:
                        fail(f"slice net {inner['name']}: cannot place node {word}")
                    if divider == "|":
                        return f"{instance}|{owner}:{terminal}"
                    return f"{instance}/{escape_divider(owner)}:{terminal}"

                for entry in inner["conn"]:
                    if entry[0] == "*I":
                        conn.append(["*I", rename(entry[1])] + entry[2:])
                for entry in inner["cap"]:
                    # Ground coupling capacitors on this net's node, as read_spef does by default
                    if len(entry) == 4:
                        local = entry[1] if entry[1].startswith(inner["name"] + ":") or entry[1] == port else entry[2]
                        cap.append(["0", rename(local), entry[3]])
                    else:
                        cap.append(["0", rename(entry[1]), entry[2]])
                for entry in inner["res"]:
                    res.append(["0", rename(entry[1]), rename(entry[2]), entry[3]])
                total += inner["total"]
                added += inner["total"]
                segments += 1
            if len(conn) != len(net["conn"]) or len(cap) != len(net["cap"]):
                joined += 1
            out.write(f"\n*D_NET {net['name']} {total:g}\n*CONN\n")
            for words in conn:
                out.write(" ".join(words) + "\n")
            out.write("*CAP\n")
            for index, words in enumerate(cap, 1):
                out.write(" ".join([str(index)] + words[1:]) + "\n")
            out.write("*RES\n")
            for index, words in enumerate(res, 1):
                out.write(" ".join([str(index)] + words[1:]) + "\n")
            out.write("*END\n")
    if segments == 0:
        fail("no top net reaches a slice pin that has a net in the slice SPEF")
    print(f"stitch: joined {segments} slice segments into {joined} top nets, {added:.1f} of capacitance added")
    print(f"stitch: wrote {arguments.out}")


main()
