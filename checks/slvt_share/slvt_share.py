#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the standard cells in a netlist
# ============================================================================
import argparse
import collections
import re
import sys

LIMIT = 32.0

# Kit cells end in their threshold voltage: _R, _L or _SL.
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def cannot(level, message):
    print(f"SLVT {level} cannot measure: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("netlist")
arguments = parser.parse_args()
level = arguments.level

try:
    text = open(arguments.netlist).read()
except OSError as error:
    cannot(level, str(error))

# ----------------------------------------------------------------------------
# Instances of the level's own module
# ----------------------------------------------------------------------------

module = re.search(rf"^\s*module\s+{re.escape(level)}\b(.*?)^\s*endmodule", text, re.S | re.M)
if not module:
    cannot(level, f"{arguments.netlist} holds no module {level}")

by_vt = collections.Counter()
physical = 0
other = collections.Counter()
for line in module.group(1).splitlines():
    found = INSTANCE.match(line)
    if not found or found.group(1) in KEYWORDS:
        continue
    master = found.group(1)
    vt = KIT_CELL.search(master)
    if not vt:
        other[master] += 1
    elif PHYSICAL.match(master):
        physical += 1
    else:
        by_vt[vt.group(1)] += 1

cells = sum(by_vt.values())
if cells == 0:
    cannot(level, f"no standard cells in {level}")

# ----------------------------------------------------------------------------
# Share against the limit
# ----------------------------------------------------------------------------

share = 100.0 * by_vt["SL"] / cells
verdict = "MET" if share <= LIMIT else "MISSED"
others = ", ".join(f"{count} {master}" for master, count in sorted(other.items()))
print(f"SLVT {level}: {by_vt['SL']} of {cells} cells ({share:.2f}%), LVT {by_vt['L']}, RVT {by_vt['R']}; "
      f"at most {LIMIT:.0f}%: {verdict}")
print(f"SLVT {level}: left out {physical} tap, fill and decap cells" + (f", and {others}" if others else ""))
sys.exit(0 if verdict == "MET" else 1)
