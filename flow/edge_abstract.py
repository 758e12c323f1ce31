#!/usr/bin/env python3
# ============================================================================
# edge_abstract.py
# Slice wiring near the edges drawn into its abstract
# ============================================================================

import argparse
import re
from collections import defaultdict

import klayout.db as db

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
parser.add_argument("--shapes", required=True, help="wires, vias and pins listed by views.tcl")
parser.add_argument("--margin", type=float, default=0.1,
                    help="um kept exact around a pin's own wiring, beyond the reach of the line-end rules")
options = parser.parse_args()

# ----------------------------------------------------------------------------
# Shapes in database units
# ----------------------------------------------------------------------------

corners = {}
units = 1000
macros = db.Region()
pins = defaultdict(list)
wires = defaultdict(lambda: defaultdict(db.Region))
for line in open(options.shapes):
    fields = line.split()
    if fields[0] in ("core", "die"):
        corners[fields[0]] = db.Box(*map(int, fields[1:5]))
    elif fields[0] == "units":
        units = int(fields[1])
    elif fields[0] == "macro":
        macros.insert(db.Box(*map(int, fields[1:5])))
    elif fields[2] != "-":
        box = db.Box(*map(int, fields[3:7]))
        if fields[0] == "pin":
            pins[fields[1]].append((fields[2], box))
        else:
            wires[fields[2]][fields[1]].insert(box)

# ----------------------------------------------------------------------------
# A pin's own wiring on its layer joins the pin
# ----------------------------------------------------------------------------

# The wiring that touches the pin is taken whole, to its real line ends,
# and the area around it stays exact: cut off at the blockage over the
# core, it would end against it, which the router counts as an end-of-line
# fault. Pieces of the pin's net that meet it only through other layers
# stay blockages, so that the top reaches the pin at the edge.
core = corners["core"]
outline = db.Region(corners["die"])
margin = round(options.margin * units)
exact = defaultdict(lambda: outline - db.Region(core))
ports = defaultdict(list)
for pin, pin_shapes in pins.items():
    for layer in {layer for layer, _ in pin_shapes}:
        if pin not in wires[layer]:
            continue
        pin_region = db.Region([box for pin_layer, box in pin_shapes if pin_layer == layer])
        own = wires[layer][pin].merged().interacting(pin_region)
        if own.is_empty():
            continue
        area = db.Region(own.bbox().enlarged(margin, margin)) & outline
        if not (area & macros).is_empty():
            continue
        exact[layer] += area
        ports[pin].append((layer, own - pin_region))
        wires[layer][pin] = wires[layer][pin] - own

# ----------------------------------------------------------------------------
# Blockages: the core less the exact areas, and every other shape in those
# ----------------------------------------------------------------------------

blockages = defaultdict(db.Region)
for layer, nets in wires.items():
    region = db.Region()
    for shapes in nets.values():
        region += shapes
    blockages[layer] += (region & exact[layer]).merged()


def boxes(region):
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            yield part.bbox()


def rect(box, indent):
    return (f"{indent}RECT  {box.left / units:.3f} {box.bottom / units:.3f} "
            f"{box.right / units:.3f} {box.top / units:.3f} ;")

# ----------------------------------------------------------------------------
# The abstract, rewritten
# ----------------------------------------------------------------------------

text = open(options.lef).read()
lines = []
pin = None
obs_layers = []
inside_obs = False
for line in text.split("\n"):
    match = re.match(r"  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    if inside_obs:
        layer = re.match(r"\s+LAYER (\S+) ;", line)
        if layer:
            obs_layers.append(layer.group(1))
        if line == "  END":
            inside_obs = False
            for name in obs_layers + sorted(set(blockages) - set(obs_layers)):
                lines.append(f"    LAYER {name} ;")
                area = blockages[name]
                if name in obs_layers:
                    area = area + (db.Region(core) - exact[name])
                lines.extend(rect(box, "     ") for box in boxes(area))
            lines.append(line)
        continue
    lines.append(line)
    if line == "    PORT" and pin in ports:
        for layer, region in ports.pop(pin):
            lines.append(f"      LAYER {layer} ;")
            lines.extend(rect(box, "        ") for box in boxes(region))
    elif line == "  OBS":
        inside_obs = True

open(options.lef, "w").write("\n".join(lines))
