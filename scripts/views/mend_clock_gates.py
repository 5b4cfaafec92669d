#!/usr/bin/env python3
# Kit sequential Liberty with the clock gates' fall arcs mended

import pathlib
import re
import sys

# The kit gives each clock gate's CLK to GCLK fall arc the condition ENA or SE. In a mode that holds
# SE, OpenSTA then disables the gate's default arc, and the registers behind it lose their clock.
# Sign-off drops the condition, and so do the views.
CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    source, out = map(pathlib.Path, sys.argv[1:3])
    if not source.is_file():
        sys.exit(f"views: FAIL, {source} is missing")
    text, count = CONDITION.subn(r"\1", source.read_text(errors="replace"))
    if not count:
        sys.exit(f"views: FAIL, {source} has no clock gate arc to mend")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"views: {out.name} with {count} clock gate arcs mended")


if __name__ == "__main__":
    main()
