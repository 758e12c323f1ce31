#!/usr/bin/env python3
# ============================================================================
# cut_link.py
# Netlist copy with one scan chain link cut
# ============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import read_record  # noqa: E402


def main():
    netlist, record, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    stages = read_record(record).get(chain, {}).get("stages", [])
    if len(stages) < 2:
        sys.exit(f"cut_link: chain {chain} is not in {record}")
    victim = stages[len(stages) // 2]

    # The stage's scan input goes to a net that nothing drives.
    text = open(netlist).read()
    name = re.escape(victim)
    cell = re.compile(r"(\bSDF\w+\s+\\?" + name + r"\s*\()(.*?)(\);)", re.DOTALL)
    found = cell.search(text)
    if not found:
        sys.exit(f"cut_link: stage {victim} is not in {netlist}")
    pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(scan_link_cut)", found.group(2))
    if count != 1:
        sys.exit(f"cut_link: stage {victim} has no SI connection")
    text = text[:found.start(2)] + pins + text[found.end(2):]
    open(netlist, "w").write(text)
    print(f"cut_link: chain {chain} cut before stage {len(stages) // 2} ({victim})")


if __name__ == "__main__":
    main()
