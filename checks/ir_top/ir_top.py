#!/usr/bin/env python3
# ============================================================================
# ir_top.py
# Top's static drop with the slices' power spread
# ============================================================================
import argparse
import csv
import glob
import gzip
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

import numpy

NETS = ("VDD", "VSS")
LABEL = "IR_TOP"


def cannot(message):
    print(f"{LABEL} cannot run: {message}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        cannot(f"{path}: {error}")


def read_power_table(path):
    """Instance and total watts from a power table of the sign-off."""
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        cannot(str(error))
    if not rows or "total_w" not in rows[0]:
        cannot(f"{path} has no total_w column")
    return [(row["instance"].replace("\\", ""), row["cell"], float(row["total_w"])) for row in rows]


# ----------------------------------------------------------------------------
# Supply and feed points
# ----------------------------------------------------------------------------

def supply_volts(platform):
    """Nominal voltage of the kit's typical corner, at which power is given."""
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib*"))
    if not paths:
        cannot(f"no typical Liberty under {platform}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as file:
        for line in file:
            match = re.search(r"nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    cannot(f"{paths[0]} gives no nom_voltage")


def write_points(bumps, volts, path):
    sources = bumps.get("power", {}).get("sources", {})
    with open(path, "w") as file:
        for net in NETS:
            if not sources.get(net):
                cannot(f"the bump file gives no sources for {net}")
            for layer, x, y in sources[net]:
                level = volts if net == "VDD" else 0.0
                file.write(f"{net}\t{layer}\t{x}\t{y}\t{level}\n")


# ----------------------------------------------------------------------------
# Slice current map
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        pattern = r"^\s*MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def def_placements(path):
    """Lower-left corner, master and orientation of each placed component."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placements = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, section, re.M):
        placements[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return placements


def slice_loads(power_path, def_path, macro_mw, platform):
    """Points of the slice in its own coordinates with the watts drawn there.

    A standard cell draws at its centre. A macro draws evenly over its area,
    sampled every micron, since its supply pins run across it.
    """
    table = read_power_table(power_path)
    placements = def_placements(def_path)
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef")
    lefs += [f"{platform}/lef/{name}.lef" for name in macro_mw]
    sizes = lef_sizes(lefs)

    points, watts, unplaced = [], [], 0.0
    for name, cell, power in table:
        power += macro_mw.get(cell, 0.0) / 1000.0
        if power <= 0:
            continue
        if name not in placements or placements[name][0] not in sizes:
            unplaced += power
            continue
        master, x, y, orient = placements[name]
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width * height < 10.0:
            points.append((x + width / 2, y + height / 2))
            watts.append(power)
            continue
        columns = numpy.arange(x + 0.5, x + width, 1.0)
        rows = numpy.arange(y + 0.5, y + height, 1.0)
        for column in columns:
            for row in rows:
                points.append((column, row))
                watts.append(power / (len(columns) * len(rows)))
    total = sum(watts) + unplaced
    if total <= 0 or unplaced > 0.01 * total:
        cannot(f"{unplaced * 1000:.2f} of {total * 1000:.2f} mW in {power_path} name no placed cell of {def_path}")
    return numpy.array(points), numpy.array(watts)


def crossing_shares(crossings, loads):
    """Share of the slice's current that enters at each crossing.

    Each load is drawn from its nearest crossing, or, without a map, every
    crossing takes an equal share.
    """
    if loads is None:
        return numpy.full(len(crossings), 1.0 / len(crossings))
    points, watts = loads
    shares = numpy.zeros(len(crossings))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = ((chunk[:, None, :] - crossings[None, :, :]) ** 2).sum(axis=2)
        numpy.add.at(shares, distance.argmin(axis=1), watts[start:start + 20000])
    return shares / shares.sum()


# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------

def run_router(phase, arguments, environment):
    log = os.path.join(arguments.work, f"{phase}.log")
    environment = dict(environment, IR_PHASE=phase)
    command = shlex.split(arguments.router) + [os.path.join(os.path.dirname(__file__), "ir_top.tcl")]
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
    text = open(log).read()
    refusal = re.search(rf"^{LABEL} cannot run: .*$", text, re.M)
    if refusal:
        print(refusal.group(0))
        sys.exit(1)
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.M):
        tail = "\n".join(text.strip().splitlines()[-5:])
        cannot(f"the {phase} session ended with status {status}:\n{tail}")
    return text


def worst(path, net, volts, sinks):
    """Worst drop on a net among the top's own instances and among the sinks."""
    rows = []
    try:
        with open(path) as file:
            for row in csv.DictReader(file):
                voltage = float(row["Voltage"])
                drop = volts - voltage if net == "VDD" else voltage
                rows.append((drop, row["Instance"], float(row["X location"]), float(row["Y location"])))
    except (OSError, KeyError, ValueError) as error:
        cannot(f"{path}: {error}")
    own = [row for row in rows if not row[1].startswith("ir_sink_") and row[1] not in sinks["slices"]]
    pins = [row for row in rows if row[1].startswith("ir_sink_")]
    if len(pins) != sinks["count"][net]:
        cannot(f"{len(pins)} of the {sinks['count'][net]} sinks of {net} have a voltage")
    return max(own), max(pins) if pins else None


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static drop of the top's grid from its bumps.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block", default="wbu_slice")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--power", required=True, help="the top's power table by instance")
    parser.add_argument("--slice-mw", type=float, help="power of one slice; else the slice's report")
    parser.add_argument("--slice-report")
    parser.add_argument("--slice-standin", type=float, default=62.4)
    parser.add_argument("--slice-power", help="the slice's power table, for its current map")
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-limits")
    parser.add_argument("--work", required=True)
    parser.add_argument("--router", required=True)
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    os.makedirs(arguments.work, exist_ok=True)
    for stale in glob.glob(os.path.join(arguments.work, "*")):
        os.remove(stale)
    limits = read_toml(arguments.limits)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        cannot(f"{arguments.limits} sets no ir_drop_pct")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    volts = supply_volts(platform)
    write_points(read_toml(arguments.bumps), volts, os.path.join(arguments.work, "points.tsv"))

    environment = dict(os.environ, IR_WORK=arguments.work, IR_DEF=arguments.def_path,
                       IR_BLOCK=arguments.block, IR_BLOCK_LEF=arguments.block_lef,
                       IR_SUPPLY=str(volts), PLATFORM_DIR=platform)
    run_router("crossings", arguments, environment)

    # slice power and its map
    if arguments.slice_mw is not None:
        slice_mw, slice_source = arguments.slice_mw, "given"
    elif arguments.slice_report and os.path.exists(arguments.slice_report):
        report = json.load(open(arguments.slice_report))
        if "power_mw" not in report.get("figures", {}):
            cannot(f"{arguments.slice_report} has no power_mw")
        slice_mw = report["figures"]["power_mw"]
        slice_source = f"{arguments.slice_report}, {report.get('verdict', 'no verdict')}"
    else:
        slice_mw, slice_source = arguments.slice_standin, "stand-in, no report of the slice"

    loads, map_source = None, "uniform over the crossings"
    if arguments.slice_power and os.path.exists(arguments.slice_power):
        slice_limits = read_toml(arguments.slice_limits) if arguments.slice_limits else {}
        loads = slice_loads(arguments.slice_power, arguments.slice_def,
                            slice_limits.get("power", {}).get("macro_mw", {}), platform)
        map_source = f"{arguments.slice_power} on {arguments.slice_def}, nearest crossing"

    crossings = {}
    for line in open(os.path.join(arguments.work, "crossings.tsv")):
        net, inst, x, y, local_x, local_y = line.split("\t")
        crossings.setdefault((net, inst), []).append((float(x), float(y), float(local_x), float(local_y)))
    sinks = {"slices": {inst for _, inst in crossings}, "count": dict.fromkeys(NETS, 0)}
    known = {}
    with open(os.path.join(arguments.work, "sinks.tsv"), "w") as file:
        for (net, inst), points in sorted(crossings.items()):
            local = tuple(point[2:] for point in points)
            if local not in known:
                known[local] = crossing_shares(numpy.array(local), loads)
            shares = known[local]
            for (x, y, _, _), share in zip(points, shares):
                file.write(f"{net}\t{inst}\t{x:.4f}\t{y:.4f}\t{slice_mw / 1000.0 * share:.6e}\n")
                sinks["count"][net] += 1

    # the top's own instances
    top_watts = 0.0
    with open(os.path.join(arguments.work, "power.tsv"), "w") as file:
        for name, cell, power in read_power_table(arguments.power):
            if cell == arguments.block:
                continue
            power += macro_mw.get(cell, 0.0) / 1000.0
            top_watts += power
            file.write(f"{name}\t{power:.6e}\n")

    text = run_router("solve", arguments, environment)
    solver = dict(zip(NETS, re.findall(r"Percentage drop\s*:\s*([\d.]+)", text)))
    if set(solver) != set(NETS):
        cannot("the solver reported no drop for each net")

    slices = sorted(sinks["slices"])
    added = ", ".join(f"{name} +{value:g} mW" for name, value in macro_mw.items())
    print(f"{LABEL} power: top {top_watts * 1000:.1f} mW ({arguments.power}; {added}),"
          f" {len(slices)} slices at {slice_mw:.1f} mW each ({slice_source}), spread {map_source};"
          f" {volts:.2f} V")
    failed = 0
    for net in NETS:
        own, pin = worst(os.path.join(arguments.work, f"{net}.voltage.csv"), net, volts, sinks)
        figure = max(own[0], pin[0] if pin else 0.0) / volts * 100.0
        figure = max(figure, float(solver[net]))
        verdict = "MET" if figure <= limit else "MISSED"
        failed += verdict != "MET"
        pin_text = "no slice pin"
        if pin:
            inside = next(inst for inst in slices if any(
                abs(x - pin[2]) < 1e-3 and abs(y - pin[3]) < 1e-3 for x, y, _, _ in crossings[(net, inst)]))
            pin_text = (f"slice pins {pin[0] / volts * 100:.2f}% ({pin[0] * 1000:.2f} mV) in {inside}"
                        f" at ({pin[2]:.2f}, {pin[3]:.2f})")
        print(f"{LABEL} {net}: {figure:.2f}% worst; top {own[0] / volts * 100:.2f}%"
              f" ({own[0] * 1000:.2f} mV) at {own[1]} ({own[2]:.2f}, {own[3]:.2f}); {pin_text};"
              f" limit {limit}%: {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
