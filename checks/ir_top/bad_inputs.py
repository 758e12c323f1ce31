#!/usr/bin/env python3
# ============================================================================
# bad_inputs.py
# Broken grids and bump files for the drop check
# ============================================================================
import argparse
import re
import sys


def slice_span(text, instance, lef_path):
    """x range of a placed block, in database units."""
    placed = re.search(rf"^\s*-\s+{re.escape(instance)}\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not placed:
        sys.exit(f"{instance} is not placed in the DEF")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef = open(lef_path).read()
    size = re.search(rf"MACRO\s+{placed.group(1)}\b.*?SIZE\s+([\d.]+)\s+BY", lef, re.S)
    left = int(placed.group(2))
    return left, left + round(float(size.group(1)) * units)


def cut_straps(arguments):
    """Cut every M6 strap over one slice, with the vias that land on M6 there."""
    text = open(arguments.def_path).read()
    left, right = slice_span(text, arguments.instance, arguments.lef)
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    stripe = re.compile(r"^(\s*NEW M6 (\d+) \+ SHAPE STRIPE) \( (-?\d+) (-?\d+) \) \( (-?\d+) (\*|-?\d+) \)$")
    via = re.compile(r"^\s*NEW M[56] 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S*(56|6_7)\S*)$")
    lines, cut, dropped = [], 0, 0
    for line in text[start:end].split("\n"):
        match = stripe.match(line)
        if match and min(int(match.group(3)), int(match.group(5))) < right \
                and max(int(match.group(3)), int(match.group(5))) > left:
            head, _, x0, y, x1, _ = match.groups()
            x0, x1 = sorted((int(x0), int(x1)))
            if x0 < left:
                lines.append(f"{head} ( {x0} {y} ) ( {left} {y} )")
            if x1 > right:
                lines.append(f"{head} ( {right} {y} ) ( {x1} {y} )")
            cut += 1
            continue
        match = via.match(line)
        if match and left <= int(match.group(1)) <= right:
            dropped += 1
            continue
        lines.append(line)
    if cut == 0:
        sys.exit(f"no M6 strap crosses {arguments.instance}")
    open(arguments.out, "w").write(text[:start] + "\n".join(lines) + text[end:])
    print(f"cut {cut} M6 straps over {arguments.instance} and dropped {dropped} vias onto M6")


def shift_bumps(arguments):
    """Move every feed point of the bump file by a distance in x."""
    text = open(arguments.bumps).read()
    count = 0

    def move(match):
        nonlocal count
        count += 1
        return f'["{match.group(1)}", {float(match.group(2)) + arguments.dx:.3f}, {match.group(3)}]'

    text = re.sub(r'\["(M\d)", ([\d.]+), ([\d.]+)\]', move, text)
    open(arguments.out, "w").write(text)
    print(f"moved {count} feed points by {arguments.dx} um in x")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
cut = commands.add_parser("cut")
cut.add_argument("--def", dest="def_path", required=True)
cut.add_argument("--lef", required=True)
cut.add_argument("--instance", required=True)
cut.add_argument("--out", required=True)
shift = commands.add_parser("shift")
shift.add_argument("--bumps", required=True)
shift.add_argument("--dx", type=float, required=True)
shift.add_argument("--out", required=True)
arguments = parser.parse_args()
if arguments.command == "cut":
    cut_straps(arguments)
else:
    shift_bumps(arguments)
