#!/usr/bin/env python3
# ============================================================================
# pins.py
# Pin plan of the slice and the top from bus names
# ============================================================================

import argparse
import bisect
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
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or "[" in match.group(2):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        self.tracks = defaultdict(list)
        for match in re.finditer(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.pins = {}
        section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
        for entry in (section.group(1).split(";") if section else []):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            pin = {"layer": None, "at": None, "rect": None}
            layer = re.search(r"\+ LAYER (\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if layer:
                pin["layer"] = layer.group(1)
                pin["rect"] = [int(value) for value in layer.groups()[1:]]
            placed = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if placed:
                pin["at"] = (int(placed.group(1)), int(placed.group(2)))
            if "+ USE POWER" in entry or "+ USE GROUND" in entry or "+ SPECIAL" in entry:
                continue
            self.pins[unescape(name.group(1))] = pin
        self.components = {}
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
        for entry in (section.group(1).split(";") if section else []):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, int(x), int(y), orient)

    def track_positions(self, layer, axis):
        positions = []
        for start, count, step in self.tracks[(layer, axis)]:
            positions.extend(start + step * index for index in range(count))
        return sorted(set(positions))


def unescape(name):
    return name.replace("\\", "")


def split_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_widths(names):
    widths = defaultdict(int)
    for name in names:
        base, index = split_bit(name)
        if index is not None:
            widths[base] = max(widths[base], index + 1)
    return widths


def starts_with_any(name, prefixes):
    return any(name == prefix or name.startswith(prefix) for prefix in prefixes)


# ----------------------------------------------------------------------------
# Placement along one edge
# ----------------------------------------------------------------------------

class Edge:
    """Free tracks of each layer along one edge, taken nearest first."""

    def __init__(self, layout, layers, axis, low, high):
        self.free = {}
        for layer in layers:
            self.free[layer] = [position for position in layout.track_positions(layer, axis)
                                if low <= position <= high]

    def take(self, layer, position):
        tracks = self.free[layer]
        if not tracks:
            raise SystemExit(f"pins.py: no track left on {layer}")
        index = bisect.bisect_left(tracks, position)
        if index == len(tracks) or (index > 0 and position - tracks[index - 1] < tracks[index] - position):
            index -= 1
        return tracks.pop(index)


def lane_key(name, widths):
    """Fraction along a data edge: a bus of a power-of-two width is spread by
    bit over the whole edge, so byte j of every bus meets the same column."""
    base, index = split_bit(name)
    width = widths.get(base, 0)
    if index is not None and width >= 16 and width & (width - 1) == 0:
        return (index + 0.5) / width, base
    return 0.5, name


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

def slice_plan(layout, settings):
    units = layout.units
    _, _, width, height = [value * units for value in layout.die]
    margin = float(settings["core_margin"]) * units
    keepout = float(settings["pin_corner_keepout"]) * units
    length = float(settings["pin_length"])
    north_band = float(settings["north_band"]) * units
    edge_layers = settings["edge_layers"].split()
    side_layers = settings["side_layers"].split()
    names = sorted(layout.pins)
    widths = bus_widths(names)
    lines = []
    done = set()

    def group(prefixes):
        return [name for name in names if starts_with_any(name, prefixes)]

    for side, prefixes in (("north", settings["north_pins"].split()),
                           ("south", settings["south_pins"].split())):
        members = sorted(group(prefixes), key=lambda name: (lane_key(name, widths), split_bit(name)[1] or 0))
        edge = Edge(layout, edge_layers, "X", keepout, width - keepout)
        pitch = (width - 2 * keepout) / max(len(members), 1)
        y = height - length * units / 2 if side == "north" else length * units / 2
        for slot, name in enumerate(members):
            layer = edge_layers[slot % len(edge_layers)]
            x = edge.take(layer, keepout + (slot + 0.5) * pitch)
            lines.append(place(name, layer, x / units, y / units, layer_width(layer), length))
            done.add(name)

    members = group(settings["west_pins"].split())
    order = {prefix: rank for rank, prefix in enumerate(settings["west_pins"].split())}
    members.sort(key=lambda name: (min(rank for prefix, rank in order.items() if starts_with_any(name, [prefix])),
                                   split_bit(name)[0], split_bit(name)[1] or 0))
    low = height - margin - north_band + keepout
    high = height - keepout
    edge = Edge(layout, side_layers, "Y", low, high)
    pitch = (high - low) / max(len(members), 1)
    for slot, name in enumerate(members):
        layer = side_layers[slot % len(side_layers)]
        y = edge.take(layer, high - (slot + 0.5) * pitch)
        lines.append(place(name, layer, length / 2, y / units, length, layer_width(layer)))
        done.add(name)

    missing = sorted(set(names) - done)
    if missing:
        raise SystemExit(f"pins.py: no side for {', '.join(missing[:8])}")
    return lines


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def top_plan(layout, block, settings):
    units = layout.units
    _, _, width, height = [value * units for value in layout.die]
    keepout = float(settings["pin_corner_keepout"]) * units
    length = float(settings["pin_length"])
    side_layers = settings["side_layers"].split()
    block_master = settings["block_master"]
    slices = sorted(((name, at) for name, at in layout.components.items() if at[0] == block_master),
                    key=lambda item: item[1][1])
    block_widths = bus_widths(block.pins)
    block_height = block.die[3] * block.units
    names = sorted(layout.pins)
    lines = []
    done = set()

    # die pins over the matching slice pins
    for name in names:
        base, index = split_bit(name)
        if index is None:
            continue
        if base in block.pins:
            instance, inner = index, block.pins[base]
        elif base in block_widths:
            instance, bit = divmod(index, block_widths[base])
            inner = block.pins.get(f"{base}[{bit}]")
        else:
            continue
        if inner is None or inner["at"] is None or instance >= len(slices):
            continue
        low = inner["at"][1] + inner["rect"][1]
        high = inner["at"][1] + inner["rect"][3]
        if low > 0 and high < block_height:
            continue
        origin_x = slices[instance][1][1]
        x = origin_x + inner["at"][0] * units // block.units
        north = high >= block_height
        y = height - length * units / 2 if north else length * units / 2
        lines.append(place(name, inner["layer"], x / units, y / units, layer_width(inner["layer"]), length))
        done.add(name)

    # clock and reset between the middle slices
    middle = [name for name in names if starts_with_any(name, settings["north_middle_pins"].split())]
    if middle:
        left = slices[len(slices) // 2 - 1][1][1] + block.die[2] * units
        right = slices[len(slices) // 2][1][1]
        edge = Edge(layout, [settings["middle_layer"]], "X", left, right)
        pitch = (right - left) / (len(middle) + 1)
        for slot, name in enumerate(middle):
            x = edge.take(settings["middle_layer"], left + (slot + 1) * pitch)
            lines.append(place(name, settings["middle_layer"], x / units, height / units - length / 2,
                               layer_width(settings["middle_layer"]), length))
            done.add(name)

    # west and east edges
    for side, prefixes in (("west", settings["west_pins"].split()), ("east", settings["east_pins"].split())):
        members = [name for name in names if name not in done and starts_with_any(name, prefixes)]
        members.sort(key=lambda name: (split_bit(name)[0], split_bit(name)[1] or 0))
        edge = Edge(layout, side_layers, "Y", keepout, height - keepout)
        pitch = (height - 2 * keepout) / max(len(members), 1)
        x = length / 2 if side == "west" else width / units - length / 2
        for slot, name in enumerate(members):
            layer = side_layers[slot % len(side_layers)]
            y = edge.take(layer, height - keepout - (slot + 0.5) * pitch)
            lines.append(place(name, layer, x, y / units, length, layer_width(layer)))
            done.add(name)

    missing = sorted(set(names) - done)
    if missing:
        raise SystemExit(f"pins.py: no side for {', '.join(missing[:8])}")
    return lines


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# least widths of the kit's routing layers (um)
MIN_WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def layer_width(layer):
    return MIN_WIDTH[layer]


def place(name, layer, x, y, width, height):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--block-def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = Def(args.layout)
    if args.level == "slice":
        lines = slice_plan(layout, settings)
    else:
        lines = top_plan(layout, Def(args.block_def), settings)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pins.py: {len(lines)} pins planned for {args.level}")


if __name__ == "__main__":
    sys.exit(main())
