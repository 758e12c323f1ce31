#!/usr/bin/env python3
# ============================================================================
# chains.py
# Scan chains traced through a netlist against the flow's record
# ============================================================================
"""Scan chains of a placed netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_CELL = re.compile(r"^(BUF|HB\d|INV)")
SCAN_CELL = re.compile(r"^SDF")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []


def bits(name, widths):
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, widths):
    """Bits of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        result, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                result += parse_expression(part, widths)
                part = []
            else:
                part.append(token)
        return result + parse_expression(part, widths)
    if re.match(r"\d+'", tokens[0]):
        size = int(tokens[0].split("'")[0])
        return ["<const>"] * size
    name = tokens[0].lstrip("\\")
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [f"{name}[{tokens[2]}]"]
    return bits(name, widths)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == "module" and module is None:
            statement = ["module"]
            continue
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            module = Module(statement[1].lstrip("\\"))
            modules[module.name] = module
        elif module is not None:
            take_statement(module, statement[:-1])
        statement = []
    return modules


def take_statement(module, words):
    if not words:
        return
    head = words[0]
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for word in rest:
            if word == ",":
                continue
            name = word.lstrip("\\")
            if width is not None or name not in module.widths:
                module.widths[name] = width
            if head == "input":
                module.inputs.add(name)
            elif head == "output":
                module.outputs.add(name)
        return
    if head == "assign":
        equal = words.index("=")
        left = parse_expression(words[1:equal], module.widths)
        right = parse_expression(words[equal + 1:], module.widths)
        module.assigns += list(zip(left, right))
        return
    cell, name = head.lstrip("\\"), words[1].lstrip("\\")
    pins = {}
    index = 3
    while index < len(words):
        if words[index] == ".":
            pin = words[index + 1]
            depth, start = 0, index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = words[start:end]
            index = end + 1
        else:
            index += 1
    module.instances.append((cell, name, pins))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    """Loads and pass cells of one module, and its blocks' pins by bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = defaultdict(list)
        self.stage_output = {}
        self.block_pins = {}
        self.scan_flops = []
        for cell, name, pins in module.instances:
            if cell in blocks:
                block = blocks[cell]
                for pin, words in pins.items():
                    nets = parse_expression(words, module.widths)
                    ports = bits(pin, block.module.widths)
                    for port, net in zip(ports, nets):
                        if pin in block.module.inputs:
                            self.loads[net].append(("block", name, port))
                        else:
                            self.block_pins[(name, port)] = net
                continue
            nets = {pin: parse_expression(words, module.widths) for pin, words in pins.items()}
            single = {pin: values[0] for pin, values in nets.items() if len(values) == 1}
            if SCAN_CELL.match(cell):
                self.scan_flops.append(name)
                if "SI" in single:
                    self.loads[single["SI"]].append(("stage", name, None))
                self.stage_output[name] = single.get("QN")
            elif PASS_CELL.match(cell) and "A" in single and "Y" in single:
                kind = "invert" if cell.startswith("INV") else "buffer"
                self.loads[single["A"]].append((kind, name, single["Y"]))
        for left, right in module.assigns:
            self.loads[right].append(("buffer", "assign", left))

    def follow(self, net):
        """Scan endpoints that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and "scan_out" in self.module.outputs:
                found.append(("port", current, inversions))
            for kind, name, extra in self.loads.get(current, []):
                if kind == "stage":
                    found.append(("stage", name, inversions))
                elif kind == "block":
                    if extra.startswith("scan_in"):
                        found.append(("block", (name, extra), inversions))
                else:
                    pending.append((extra, inversions + (kind == "invert")))
        return found


def bit_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


def trace(level, start, block_chains, block_cells, limit):
    """Stages, inversions and end port of the chain that starts at a net."""
    stages = []
    inversions = 0
    net = start
    source = start
    while True:
        found = level.follow(net)
        if not found:
            return stages, inversions, None, \
                f"broken after {len(stages)} stages: {source} reaches neither a stage nor scan_out"
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            return stages, inversions, None, f"forks after {len(stages)} stages into {names}"
        kind, what, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return stages, inversions, what, None
        if kind == "stage":
            stages.append(what)
            inversions += 1
            net = level.stage_output.get(what)
            source = f"{what}/QN"
            if net is None:
                return stages, inversions, None, f"stage {what} has no QN net"
        else:
            instance, port = what
            chain = block_chains.get((block_cells[instance], bit_index(port)))
            if chain is None or chain["error"]:
                return stages, inversions, None, f"enters {instance}/{port}, whose chain is broken"
            stages += [f"{instance}/{name}" for name in chain["stages"]]
            inversions += chain["inversions"]
            source = f"{instance}/scan_out[{chain['out']}]"
            net = level.block_pins.get((instance, f"scan_out[{chain['out']}]"))
            if net is None:
                return stages, inversions, None, f"{source} is not connected"
        if len(stages) > limit:
            return stages, inversions, None, "loops"


def trace_module(level, block_chains, block_cells):
    chains = {}
    width = level.module.widths.get("scan_in")
    ports = bits("scan_in", level.module.widths) if width else []
    limit = len(level.scan_flops) + sum(len(chain["stages"]) for chain in block_chains.values()) + 1
    for port in ports:
        stages, inversions, end, error = trace(level, port, block_chains, block_cells, limit)
        if error is None and end != port.replace("scan_in", "scan_out"):
            error = f"ends at {end}"
        chains[bit_index(port)] = {"stages": stages, "inversions": inversions,
                                   "out": bit_index(end) if end else None, "error": error}
    return chains


# ----------------------------------------------------------------------------
# The flow's chain record
# ----------------------------------------------------------------------------

def read_record(path):
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("chain "):
            fields = line.split()
            values = dict(zip(fields[2::2], fields[3::2]))
            current = {"stages": [], "length": int(values["stages"]),
                       "inversions": int(values["inversions"])}
            chains[int(fields[1])] = current
        elif line.startswith("  ") and current is not None:
            current["stages"].append(line.strip().replace("\\", ""))
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", action="append", default=[])
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    modules = {}
    for path in options.netlist:
        try:
            modules.update(read_netlist(path))
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"scan chains: cannot read {path}: {error}")
    if options.top not in modules:
        sys.exit(f"scan chains: no module {options.top} in the netlists")
    records = {}
    for item in options.record:
        name, path = item.split("=", 1)
        try:
            records[name] = read_record(path)
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"scan chains: cannot read the chain record {path}: {error}")

    # Blocks are traced first, then the level that instantiates them.
    top = modules[options.top]
    used = {cell for cell, _, _ in top.instances}
    block_levels = {name: Level(module, {}) for name, module in modules.items()
                    if name != options.top and name in used}
    block_chains = {}
    for name, block in block_levels.items():
        for index, chain in trace_module(block, {}, {}).items():
            block_chains[(name, index)] = chain
    block_cells = {instance: cell for cell, instance, _ in top.instances if cell in block_levels}
    level = Level(top, block_levels)
    chains = trace_module(level, block_chains, block_cells)

    failures = []
    for (name, index), chain in sorted(block_chains.items()):
        failures += compare(f"{name} chain {index}", chain, records.get(name, {}).get(index))

    # A top chain that only passes through a block is held to the block's
    # record: chain c of block copy b is the top's chain b * width + c.
    own = records.get(options.top, {})
    block_width = max((index + 1 for _, index in block_chains), default=0)
    block_record = records.get(next(iter(block_levels), ""), {})
    expected = {}
    for index, chain in sorted(chains.items()):
        label = f"{options.top} chain {index}"
        if index in own:
            record = own[index]
        elif block_width:
            record = block_record.get(index % block_width)
        else:
            record = None
        failures += compare(label, chain, record)
        if record:
            expected[index] = (record["length"], record["inversions"])
        elif chain["error"] is None:
            expected[index] = (len(chain["stages"]), chain["inversions"])
    for index in sorted(set(own) - set(chains)):
        failures.append(f"{options.top} chain {index}: in the record, but the netlist has no scan_in[{index}]")

    # Scan flip-flops that no chain passes through
    stages_of = {options.top: {stage for chain in chains.values() for stage in chain["stages"]}}
    for (name, _), chain in block_chains.items():
        stages_of.setdefault(name, set()).update(chain["stages"])
    for name, traced in [(options.top, level)] + list(block_levels.items()):
        off = [flop for flop in traced.scan_flops if flop not in stages_of.get(name, set())]
        if off:
            failures.append(f"{name}: {len(off)} scan flip-flops on no chain, first {off[0]}")

    for failure in failures:
        print(f"FAIL {failure}")

    # Length and overall inversion of each chain for the shift bench; zero
    # length where no figure is known.
    with open(options.table, "w") as table:
        for index in range(max(chains, default=-1) + 1):
            length, inversions = expected.get(index, (0, 0))
            table.write(f"{length:08x} {inversions % 2:08x}\n")

    whole = [len(chain["stages"]) for chain in chains.values() if not chain["error"]]
    print(f"scan chains: {options.top}, {len(chains)} chains traced, {len(whole)} whole, "
          f"lengths {min(whole, default=0)} to {max(whole, default=0)}, {len(failures)} failures")
    sys.exit(1 if failures or not chains else 0)


def compare(label, chain, record):
    """Failures of a traced chain against its record."""
    if chain["error"]:
        return [f"{label}: {chain['error']}"]
    if record is None:
        return [f"{label}: not in the chain record"]
    traced = [name.split("/", 1)[-1] for name in chain["stages"]]
    # Repair after stitching puts inverter pairs into some links, so a routed
    # chain holds the recorded inversions plus an even number.
    if len(traced) != record["length"] or chain["inversions"] < record["inversions"] \
            or (chain["inversions"] - record["inversions"]) % 2:
        return [f"{label}: {len(traced)} stages and {chain['inversions']} inversions traced, "
                f"the record has {record['length']} and {record['inversions']}"]
    for position, (name, recorded) in enumerate(zip(traced, record["stages"])):
        if name != recorded:
            return [f"{label}: stage {position} is {name}, the record has {recorded}"]
    return []


if __name__ == "__main__":
    main()
