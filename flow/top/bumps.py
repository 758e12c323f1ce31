#!/usr/bin/env python3
# ============================================================================
# bumps.py
# Bump feed points of swamphen_wbu for sign-off
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Plain `set name value` lines of a settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_layout(path, layer):
    """Die box and the supply straps on one layer, in um, from a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in box.groups()]

    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = defaultdict(list)
    for net_text in re.split(r"\n\s*- ", section)[1:]:
        net = net_text.split()[0]
        pattern = (r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE\s+STRIPE"
                   r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
        for width, x0, y0, x1, y1 in re.findall(pattern, net_text):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            width, x0, y0, x1, y1 = (int(value) / units for value in (width, x0, y0, x1, y1))
            straps[net].append((x0, min(y0, y1), max(y0, y1), width))
    return die, straps


# ----------------------------------------------------------------------------
# Bumps and feed points
# ----------------------------------------------------------------------------

def bump_centres(die, pitch, pad, shift):
    """Centres of one rail's bumps whose pads lie whole over the die.

    The two rails' lattices together are centred on the die, each rail's
    own lattice shifted by `shift` (plus or minus a quarter pitch) in both
    directions.
    """
    x0, y0, x1, y1 = die
    centre_x = (x0 + x1) / 2 + shift
    centre_y = (y0 + y1) / 2 + shift
    centres = []
    for axis_low, axis_high, centre in ((x0, x1, centre_x), (y0, y1, centre_y)):
        first = centre - pitch * int((centre - axis_low - pad / 2) // pitch)
        positions = []
        position = first
        while position + pad / 2 <= axis_high + 1e-6:
            if position - pad / 2 >= axis_low - 1e-6:
                positions.append(position)
            position += pitch
        centres.append(positions)
    return [(x, y) for x in centres[0] for y in centres[1]]


def feed_points(bumps, straps, pad, step):
    """Points along every strap of the rail that runs whole under a pad.

    Sign-off feeds a square as wide as the strap at each point, so every
    square is kept inside the pad and the strap. A pad with no strap under
    it would drop out of the model unseen, so it stops the script.
    """
    points = []
    for bump_x, bump_y in bumps:
        under = [strap for strap in straps if abs(strap[0] - bump_x) <= (pad - strap[3]) / 2]
        if not under:
            sys.exit(f"no strap runs under the pad at ({bump_x:.3f}, {bump_y:.3f})")
        for strap_x, strap_low, strap_high, width in under:
            low = max(bump_y - pad / 2, strap_low) + width / 2
            high = min(bump_y + pad / 2, strap_high) - width / 2
            count = int((high - low) // step + 1e-6)
            start = (low + high - count * step) / 2
            for index in range(count + 1):
                points.append((round(strap_x, 3), round(start + index * step, 3)))
    return sorted(set(points))


# ----------------------------------------------------------------------------
# TOML section
# ----------------------------------------------------------------------------

def toml_list(layer, points, per_line=4):
    items = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points]
    lines = [", ".join(items[start:start + per_line]) for start in range(0, len(items), per_line)]
    return "[\n  " + ",\n  ".join(lines) + "\n]"


def main():
    parser = argparse.ArgumentParser(description="Write the [power] sources of the top's bumps.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the top with its grid")
    parser.add_argument("--settings", required=True, help="the top's settings.tcl")
    parser.add_argument("--out", help="TOML file to write, standard output if left out")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    step = float(settings["bump_point_step"])
    layer = settings["bump_layer"]
    die, straps = read_layout(arguments.def_path, layer)

    sections = {}
    for net, shift in (("VDD", -pitch / 4), ("VSS", pitch / 4)):
        bumps = bump_centres(die, pitch, pad, shift)
        points = feed_points(bumps, straps[net], pad, step)
        sections[net] = (bumps, points)

    width, height = die[2] - die[0], die[3] - die[1]
    rule = "# " + "=" * 76
    name = os.path.basename(arguments.out) if arguments.out else "bumps.toml"
    text = [
        rule,
        f"# {name}",
        "# Bump feed points of swamphen_wbu for sign-off",
        rule,
        "",
        "# Generated by flow/top/bumps.py from the top's grid; rerun it after",
        "# a change of the die, the grid or the bumps, and do not edit by hand.",
        f"# Die {width:.3f} x {height:.3f} um. Each rail has a {pad:g} um pad on a {pitch:g} um",
        f"# pitch, VSS offset from VDD by {pitch / 2:g} um in both directions, the lattice",
        "# centred on the die and only pads that lie whole over it. Each pad feeds",
        f"# every {layer} strap of its rail that runs under it, every {step:g} um.",
        f"# VDD: {len(sections['VDD'][0])} bumps, {len(sections['VDD'][1])} points."
        f" VSS: {len(sections['VSS'][0])} bumps, {len(sections['VSS'][1])} points.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        text.append(f"sources.{net} = " + toml_list(layer, sections[net][1]))
    output = "\n".join(text) + "\n"

    if arguments.out:
        open(arguments.out, "w").write(output)
    else:
        sys.stdout.write(output)


if __name__ == "__main__":
    main()
