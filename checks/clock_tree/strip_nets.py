#!/usr/bin/env python3
# ============================================================================
# strip_nets.py
# SPEF copy without the nets matching a pattern
# ============================================================================
import re
import sys

source, target, pattern = sys.argv[1:4]
match = re.compile(pattern)
names = {}
dropped = 0
keep = True
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2 and line[1].isdigit():
            index, name = line.split()
            names[index] = name
        if line.startswith("*D_NET"):
            net = line.split()[1]
            keep = not match.search(names.get(net, net))
            dropped += not keep
        if keep:
            out.write(line)
        if line.startswith("*END"):
            keep = True
print(f"{dropped} nets matching {pattern} left out of {target}")
sys.exit(0 if dropped else 1)
