#!/usr/bin/env python3
"""Bump map sync: the sign-off sources against the ones the top's power stage wrote."""
import sys

BEGIN = "# bump map begin"
END = "# bump map end"


def block(path):
    with open(path) as source:
        lines = [line.rstrip() for line in source]
    if BEGIN not in lines or END not in lines:
        raise ValueError(f"{path} has no '{BEGIN}' ... '{END}' block")
    start, stop = lines.index(BEGIN), lines.index(END)
    if stop < start:
        raise ValueError(f"{path}: '{END}' comes before '{BEGIN}'")
    return lines[start + 1:stop]


def main():
    if len(sys.argv) != 3:
        print("usage: bump_map_sync.py SIGNOFF_TOML GENERATED_SOURCES")
        return 2
    config, generated = sys.argv[1:]
    try:
        committed = block(config)
        with open(generated) as source:
            fresh = [line.rstrip() for line in source if line.strip()]
    except (OSError, ValueError) as error:
        print(f"FAIL bump-map: {error}")
        return 1
    committed = [line for line in committed if line.strip()]
    if not fresh or not any(line.startswith("sources.") for line in fresh):
        print(f"FAIL bump-map: {generated} holds no sources")
        return 1
    for number, (old, new) in enumerate(zip(committed, fresh), 1):
        if old != new:
            print(f"FAIL bump-map: line {number} of the block differs\n  {config}: {old}\n  {generated}: {new}")
            return 1
    if len(committed) != len(fresh):
        print(f"FAIL bump-map: {config} has {len(committed)} lines in its block, {generated} {len(fresh)}")
        return 1
    points = sum(line.count('["M9"') for line in fresh)
    print(f"ok   bump-map: {config} holds the {points} feed points of {generated}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
