#!/usr/bin/env python3
# Views slack against sign-off's figures

import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

SLACK = re.compile(r"^(\S+) (\S+) (\S+) (setup|hold) (-?\d+\.\d+) ns$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--read", nargs="*", default=[])
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    level = args.level
    failures = []

    def fail(message):
        print(f"FAIL views-check {level} slack: {message}")
        failures.append(message)

    for path in (args.slack, args.report, args.config, args.manifest):
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    if failures:
        return 1

    # Read the sign-off report and the database it judged
    try:
        report = json.loads(pathlib.Path(args.report).read_text())
        config = tomllib.loads(pathlib.Path(args.config).read_text())
    except (json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the report or the configuration: {error}")
        return 1
    figures = report.get("figures")
    inputs = report.get("inputs")
    database = config.get("files", {}).get("odb")
    if not isinstance(figures, dict) or not isinstance(inputs, dict):
        fail(f"{args.report} has no 'figures' or no 'inputs' section")
        return 1
    if database not in inputs:
        fail(f"{args.report} lists no hash of {database}, the database that {args.config} names")
        return 1

    # The views must come from the database that sign-off judged
    manifest = {}
    for line in pathlib.Path(args.manifest).read_text().splitlines():
        key, _, value = line.partition(" ")
        manifest.setdefault(key, value)
    match = re.fullmatch(r"(\S+) sha256 ([0-9a-f]{64})", manifest.get("database", ""))
    if not match:
        fail(f"{args.manifest} has no database line")
        return 1
    if match.group(2) != inputs[database]:
        fail(f"the views come from {match.group(1)}, which is not the {database} that sign-off judged")
    else:
        print(f"ok   views-check {level} slack: the views come from the database that sign-off judged")

    # So must the slice views that the top reads
    signed = {}
    for path, digest in inputs.items():
        signed.setdefault(pathlib.Path(path).name, []).append((path, digest))
    for path in sorted(set(args.read)):
        name = pathlib.Path(path).name
        if name not in signed:
            continue
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
        elif all(digest != sha256(path) for _, digest in signed[name]):
            fail(f"{path} is not the {signed[name][0][0]} that sign-off read")
        else:
            print(f"ok   views-check {level} slack: {path} is the view that sign-off read")

    # Read the views' figures, every line of them
    measured = {}
    for number, line in enumerate(pathlib.Path(args.slack).read_text().splitlines(), 1):
        found = SLACK.match(line)
        if not found or found.group(1) != level:
            fail(f"{args.slack} line {number} cannot be read: '{line}'")
            continue
        _, mode, corner, side, slack = found.groups()
        measured[(mode, corner, side)] = float(slack)

    # Compare each mode's worst setup and hold with sign-off's
    tolerance = args.tolerance_ps
    compared = 0
    for mode in args.modes:
        for side, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            figure = f"{side}_slack_{mode}_{corner}_ns"
            if figure not in figures:
                fail(f"{args.report} has no figure {figure}")
                continue
            if (mode, corner, side) not in measured:
                fail(f"no {side} slack of the views in {mode} at {corner}")
                continue
            views = measured[(mode, corner, side)]
            signoff = float(figures[figure])
            apart = abs(views - signoff) * 1000.0
            line = f"{mode} {corner} {side}: views {views * 1000.0:.1f} ps, sign-off {signoff * 1000.0:.1f} ps, {apart:.1f} ps apart"
            if apart > tolerance:
                fail(f"{line}, more than {tolerance:g} ps")
            else:
                print(f"ok   views-check {level} slack: {line}")
                compared += 1
    if not compared and not failures:
        fail("nothing was compared")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
