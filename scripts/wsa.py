#!/usr/bin/env python3
"""Weighted switching activity of testbench runs on the hierarchical netlist, and their ranking."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


# LIBERTY PIN DIRECTIONS
def read_liberty_directions(paths):
    directions = defaultdict(dict)
    group = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)")
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        cell = name
                        pin = None
                    else:
                        pin = re.sub(r"\[.*", "", name)
                    continue
                match = direction.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                            # name -> (direction, bits)
        self.widths = {}                           # bus name -> bits, most significant first
        self.instances = []                        # (type, name, {pin: [bits]})
        self.assigns = []                          # (left bits, right bits)


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        position = 0

        def expression(module):
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    bits += expression(module)
                position += 1
                return bits
            position += 1
            if "'" in token:
                width = int(token.split("'")[0])
                return [None] * width
            if position < len(tokens) and tokens[position] == "[":
                msb = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    lsb = int(tokens[position + 3])
                    position += 5
                    return bits_of(token, msb, lsb)
                position += 3
                return [f"{token}[{msb}]"]
            return list(module.widths.get(token, [token]))

        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        bits = bits_of(name, msb, lsb) if msb is not None else [name]
                        if msb is not None:
                            module.widths[name] = bits
                        if token != "wire":
                            module.ports[name] = (token, bits)
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression(module)
                position += 1
                right = expression(module)
                module.assigns.append((left, right))
                position += 1
            elif module is not None:
                cell_type = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        if depth == 0 and tokens[position] == ")":
                            break
                    position += 1
                instance = tokens[position]
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        pins[pin] = expression(module) if tokens[position] != ")" else []
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append((cell_type, instance, pins))
            else:
                position += 1
    return modules


# FLATTENED NETS
class Nets:
    """Physical nets of the top with its partitions, each with its loads."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.loads = defaultdict(int)
        self.unknown_cells = set()
        self.pins = []                             # (scope, instance, pin, node) of every leaf cell
        top_module = modules[top]
        scopes = [("", top_module)]
        for cell_type, instance, pins in top_module.instances:
            if cell_type in modules:
                scopes.append((instance, modules[cell_type]))
                child = modules[cell_type]
                for pin, bits in pins.items():
                    inner = child.ports.get(pin, (None, [pin]))[1]
                    for outer_bit, inner_bit in zip(bits, inner):
                        if outer_bit is not None:
                            self.union(("", outer_bit), (instance, inner_bit))
        for scope, module in scopes:
            for left, right in module.assigns:
                for left_bit, right_bit in zip(left, right):
                    if left_bit is not None and right_bit is not None:
                        self.union((scope, left_bit), (scope, right_bit))
            for name, (direction, bits) in module.ports.items():
                for bit in bits:
                    self.find((scope, bit))
            for cell_type, instance, pins in module.instances:
                if cell_type in modules:
                    continue
                cell = directions.get(cell_type)
                if cell is None:
                    self.unknown_cells.add(cell_type)
                    continue
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if bit is None:
                            continue
                        self.find((scope, bit))
                        if cell.get(pin) == "input":
                            self.loads[(scope, bit)] += 1
                        name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                        self.pins.append((scope, instance, name, (scope, bit)))
        for name, (direction, bits) in top_module.ports.items():
            if direction == "output":
                for bit in bits:
                    self.loads[("", bit)] += 1
        self.groups = defaultdict(list)
        for node in self.parent:
            self.groups[self.find(node)].append(node)
        self.fanout = {root: sum(self.loads[node] for node in members) for root, members in self.groups.items()}

    def find(self, node):
        parent = self.parent.setdefault(node, node)
        if parent != node:
            root = self.find(parent)
            self.parent[node] = root
            return root
        return node

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# SAIF
def read_saif(path, scope):
    """Toggle counts of the nets under scope, keyed by (instance below scope, net)."""
    counts = {}
    duration = None
    stack = []
    prefix = scope.strip("/").split("/")
    net_line = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                match = net_line.match(line)
                if not match:
                    continue
                path_names = [name for name in stack if name is not None]
                if path_names[:len(prefix)] != prefix:
                    continue
                below = path_names[len(prefix):]
                counts[("/".join(below), match.group(1).replace("\\", ""))] = (int(match.group(4)), int(match.group(3)))
    return counts, duration


def measure(nets, counts):
    weighted = 0
    partition_weighted = 0
    toggled = 0
    found = 0
    for root, members in nets.groups.items():
        toggles = [counts[node][0] for node in members if node in counts]
        if not toggles:
            continue
        found += 1
        toggle_count = max(toggles)
        if toggle_count == 0:
            continue
        toggled += 1
        weight = toggle_count * (nets.fanout[root] + 1)
        weighted += weight
        if all(node[0] for node in members):
            partition_weighted += weight
    return weighted, partition_weighted, toggled, found


# PIN ACTIVITY
# Power analysis takes activity on cell pins, not on nets, so every pin of a leaf cell gets the
# toggles and high time of its net.
def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_pin_saif(path, nets, counts, duration, scope):
    values = {}
    for root, members in nets.groups.items():
        found = [counts[node] for node in members if node in counts]
        if found:
            values[root] = max(found)
    by_scope = defaultdict(lambda: defaultdict(list))
    for pin_scope, instance, pin, node in nets.pins:
        value = values.get(nets.find(node))
        if value is not None:
            by_scope[pin_scope][instance].append((pin, value))
    written = 0
    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                     f"(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        names = scope.strip("/").split("/")
        for name in names:
            handle.write(f"(INSTANCE {escape(name)}\n")
        for pin_scope in sorted(by_scope):
            if pin_scope:
                handle.write(f"(INSTANCE {escape(pin_scope)}\n")
            for instance, entries in by_scope[pin_scope].items():
                handle.write(f"(INSTANCE {escape(instance)}\n(PORT\n")
                for pin, (toggles, high) in entries:
                    handle.write(f"({escape(pin)} (T0 {max(duration - high, 0)}) (T1 {high}) (TX 0) (TC {toggles}))\n")
                    written += 1
                handle.write("))\n")
            if pin_scope:
                handle.write(")\n")
        handle.write(")" * len(names) + "\n)\n")
    return written


# COMMANDS
def command_measure(arguments):
    directions = read_liberty_directions(arguments.liberty)
    modules = parse_netlist(arguments.netlist)
    nets = Nets(modules, arguments.top, directions)
    if nets.unknown_cells:
        print(f"wsa: cells in no Liberty file: {' '.join(sorted(nets.unknown_cells))}")
        return 1
    print(f"wsa: {len(nets.groups)} nets, {sum(nets.fanout.values())} loads")
    rows = []
    status = 0
    for run in arguments.run:
        name, window, saif = run.split(",")
        with open(window) as handle:
            _, start_ns, end_ns, period_ns = handle.read().split()
        cycles = (float(end_ns) - float(start_ns)) / float(period_ns)
        counts, duration = read_saif(saif, arguments.scope)
        weighted, partition_weighted, toggled, found = measure(nets, counts)
        coverage = found / len(nets.groups)
        if coverage < arguments.min_coverage:
            print(f"wsa: {name} trace names {found} of {len(nets.groups)} nets ({100 * coverage:.1f}%)")
            status = 1
        pins = 0
        if arguments.pins:
            pins = write_pin_saif(f"{arguments.pins}/{name}.saif", nets, counts, duration, arguments.scope)
        rows.append((name, float(start_ns), float(end_ns), cycles, weighted / cycles,
                     100 * partition_weighted / max(weighted, 1), toggled, 100 * coverage, pins))
    with open(arguments.out, "w") as handle:
        handle.write("run\tstart_ns\tend_ns\tcycles\twsa_per_cycle\tpartition_pct\tnets_toggled\tnets_traced_pct\tpins\n")
        for row in rows:
            handle.write("%s\t%.1f\t%.1f\t%.0f\t%.1f\t%.1f\t%d\t%.1f\t%d\n" % row)
    for row in sorted(rows, key=lambda row: -row[4]):
        print("wsa: %-20s %10.1f per cycle over %6.0f cycles, %4.1f%% in the partitions" % (row[0], row[4], row[3], row[5]))
    return status


def command_parasitics(arguments):
    with open(arguments.layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    reports = sorted(glob.glob(f"{arguments.build}/signoff_*/report.json"), key=os.path.getmtime, reverse=True)
    for report in reports:
        spef = os.path.join(os.path.dirname(report), "parasitics", f"{arguments.corner}.spef")
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        # A run still going has new parasitics beside the report of the run before.
        if inputs.get(arguments.layout) == digest and os.path.isfile(spef) and os.path.getmtime(spef) <= os.path.getmtime(report):
            print(spef)
            return 0
    return 0


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return {fields[0]: dict(zip(header, fields)) for fields in (line.rstrip("\n").split("\t") for line in handle) if fields[0]}


def command_rank(arguments):
    activity = read_table(arguments.wsa)
    power = read_table(arguments.power)
    runs = sorted(activity, key=lambda name: -float(activity[name]["wsa_per_cycle"]))
    top_wsa = float(activity[runs[0]]["wsa_per_cycle"])
    print("%-4s %-20s %11s %8s %7s %10s %10s" % ("rank", "run", "window_ns", "cycles", "wsa", "wsa_pct", "power_mw"))
    for rank, name in enumerate(runs, 1):
        row = activity[name]
        watts = power.get(name, {}).get("total_mw", "-")
        print("%-4d %-20s %11s %8s %7.0f %10.1f %10s" % (
            rank, name, "%.0f-%.0f" % (float(row["start_ns"]), float(row["end_ns"])), row["cycles"],
            float(row["wsa_per_cycle"]), 100 * float(row["wsa_per_cycle"]) / top_wsa, watts))

    failures = []
    for name in [arguments.virus, arguments.workload]:
        if name not in activity:
            failures.append(f"no activity for {name}")
        if name not in power:
            failures.append(f"no power for {name}")
    if not failures:
        by_wsa = runs
        by_power = sorted(power, key=lambda name: -float(power[name]["total_mw"]))
        for name in power:
            annotated = int(power[name]["annotated_pins"] or 0)
            written = int(activity.get(name, {}).get("pins", 0))
            if written == 0 or annotated < 0.95 * written:
                failures.append(f"power of {name} took the activity of {annotated} of {written} pins")
        missing = set(activity) ^ set(power)
        if missing:
            failures.append(f"runs ranked in one measure only: {' '.join(sorted(missing))}")
        # Power is what sign-off's IR analysis takes, so the virus must lead there. Weighted
        # switching activity counts toggles by loads and not by capacitance, so stimuli that trade
        # stream toggles against sampler toggles swap places in it within about a percent; the
        # virus must come within the margin of the first.
        shortfall = 100 * (1 - float(activity[arguments.virus]["wsa_per_cycle"]) / top_wsa)
        if shortfall > arguments.wsa_margin:
            failures.append(f"{arguments.virus} is {shortfall:.1f}% below {by_wsa[0]} in weighted switching activity, over the {arguments.wsa_margin}% margin")
        if by_power[0] != arguments.virus:
            failures.append(f"{arguments.virus} ranks {by_power.index(arguments.virus) + 1} in power, below {by_power[0]}")
    for failure in failures:
        print(f"wsa: {failure}")
    print("VIRUS RANK FAIL" if failures else "VIRUS RANK PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    measure_parser = commands.add_parser("measure", help="weighted switching activity of each run")
    measure_parser.add_argument("--netlist", nargs="+", required=True)
    measure_parser.add_argument("--top", required=True)
    measure_parser.add_argument("--liberty", nargs="+", required=True)
    measure_parser.add_argument("--scope", default="lourmarin_vr_tb/dut")
    measure_parser.add_argument("--run", action="append", required=True, help="NAME,WINDOW_FILE,SAIF")
    measure_parser.add_argument("--min-coverage", type=float, default=0.95)
    measure_parser.add_argument("--out", required=True)
    measure_parser.add_argument("--pins", help="folder for each run's activity on cell pins, as SAIF")

    rank_parser = commands.add_parser("rank", help="ranked table and the virus check")
    rank_parser.add_argument("--wsa", required=True)
    rank_parser.add_argument("--power", required=True)
    rank_parser.add_argument("--virus", default="virus")
    rank_parser.add_argument("--workload", default="workload")
    rank_parser.add_argument("--wsa-margin", type=float, default=2.0,
                             help="percent by which the virus may fall below the first in weighted switching activity")

    parasitics_parser = commands.add_parser("parasitics", help="sign-off's extracted file for a layout, if any")
    parasitics_parser.add_argument("--layout", required=True, help="the layout's DEF, as sign-off was given it")
    parasitics_parser.add_argument("--corner", default="typ_1p20V_25C")
    parasitics_parser.add_argument("--build", default="build")

    arguments = parser.parse_args()
    commands_by_name = {"measure": command_measure, "rank": command_rank, "parasitics": command_parasitics}
    return commands_by_name[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
