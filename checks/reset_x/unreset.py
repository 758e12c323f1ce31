#!/usr/bin/env python3
# ============================================================================
# unreset.py
# Netlist copy with one register's reset cut
# ============================================================================
"""Ties a flip-flop's data input to its own output in a netlist copy.

The register then never takes a known value, as if its reset were lost.
"""

import re
import sys


def main():
    path, pattern = sys.argv[1], sys.argv[2]
    text = open(path).read()

    cell = re.compile(r"^\s*((?:DFF|SDF)\w+)\s+(\\?\S*" + pattern + r"\S*)\s*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
    found = cell.search(text)
    if not found:
        sys.exit(f"unreset: no flip-flop matching '{pattern}' in {path}")

    pins = found.group(3)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        sys.exit(f"unreset: {found.group(2)} has no QN or D connection")

    # QN feeds D, so the stage toggles and an unknown start stays unknown.
    new_pins = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    text = text[:found.start(3)] + new_pins + text[found.end(3):]
    open(path, "w").write(text)
    print(f"unreset: {found.group(2).strip()} ({found.group(1)}) D tied to {output.group(1).strip()}")


if __name__ == "__main__":
    main()
