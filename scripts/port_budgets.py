#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

# CONDITIONS
# Tables are read at one clock and one data transition, near what the budget's sg13g2_buf_4
# gives into a port pin, and outputs at the budget's load.
TRANSITION_NS = 0.1

TOKEN = re.compile(
    r"\s*(?:(?P<group>\w+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>[^;]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<complex_args>[^;]*?)\)\s*;)",
    re.S,
)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", path)
    stack = [root]
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise SystemExit(f"PORT BUDGET FAIL: {path}: unparsed text at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group("group"):
            group = Group(match.group("group"), match.group("group_args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("attribute"):
            stack[-1].attributes[match.group("attribute")] = match.group("value").strip().strip('"')
        else:
            stack[-1].attributes.setdefault(match.group("complex"), []).append(match.group("complex_args"))
    if len(stack) != 1:
        raise SystemExit(f"PORT BUDGET FAIL: {path}: unbalanced braces")
    return root.groups[0]


def numbers(argument):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", argument)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0], values[0], 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    weight = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index], values[index + 1], weight


def table_value(table, templates, conditions):
    template = templates.get(table.name, {})
    variables = [template.get(f"variable_{number}") for number in (1, 2)]
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        source = table.attributes.get(key) or template.get(key)
        if source:
            axes.append(numbers(source[0]))
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table.attributes["values"][0])]
    if table.name == "scalar" or not axes:
        return rows[0][0]
    point = [conditions[variable] for variable in variables[:len(axes)]]
    if len(axes) == 1:
        low, high, weight = interpolate(axes[0], rows[0], point[0])
        return low + weight * (high - low)
    row_low, row_high, row_weight = interpolate(axes[0], range(len(rows)), point[0])
    column = []
    for row in (rows[row_low], rows[row_high]):
        low, high, weight = interpolate(axes[1], row, point[1])
        column.append(low + weight * (high - low))
    return column[0] + row_weight * (column[1] - column[0])


# Per pin: setup and hold constraints, late and early clock to output with the launching edge,
# and the clock tree paths of clock pins.
def pin_timing(cell, templates, loads):
    pins = {}
    for group in cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]:
        entry = pins.setdefault(group.name, {"direction": group.attributes.get("direction"), "arcs": {}})
        for timing in group.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            sense = timing.attributes.get("timing_sense", "positive_unate")
            conditions = {
                "related_pin_transition": TRANSITION_NS,
                "constrained_pin_transition": TRANSITION_NS,
                "input_net_transition": TRANSITION_NS,
                "total_output_net_capacitance": loads.get(group.name, 0.0),
            }
            values = {}
            for table in timing.groups:
                if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values[table.kind] = table_value(table, templates, conditions)
            if not values:
                continue
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                entry["arcs"].setdefault((kind.split("_")[0], related), []).append(max(values.values()))
            elif kind in ("rising_edge", "falling_edge"):
                side = "early" if "sdf_cond" in timing.attributes else "late"
                entry["arcs"].setdefault((side, related, kind), []).append(values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and sense == "positive_unate":
                entry["arcs"].setdefault((kind, group.name), []).append(values["cell_rise"])
    return pins


# CONSTRAINTS
# The resolved functional constraints name the clocks, each port's budget clock, the ports held
# by case analysis and the asynchronous inputs bounded by set_max_delay.
def read_constraints(path):
    text = open(path).read()
    text = text.replace("\\\n", " ")
    clocks = {port: name for name, port in re.findall(r"create_clock -name (\S+) .*?\[get_ports \{([^}]*)\}\]", text)}
    budget_clocks = {port: name for name, port in re.findall(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^}]*)\}\]\s*$", text, re.M)}
    constants = set(re.findall(r"set_case_analysis \S+ \[get_ports \{([^}]*)\}\]", text))
    bounded = set()
    for command in re.findall(r"^set_max_delay[^\n]*", text, re.M):
        start = re.search(r"-from (.*?)(?: -to |\s[0-9.]+\s*$)", command)
        if start:
            bounded.update(re.findall(r"\[get_ports \{([^}]*)\}\]", start.group(1)))
    return clocks, budget_clocks, constants, bounded


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^module {re.escape(module)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise SystemExit(f"PORT BUDGET FAIL: no module {module} in {path}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in [name.strip() for name in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# BUDGETS
# The first [[timing.port]] entry whose name and modes match binds, as in sign-off.
def budget_for(port, direction, entries, clock_period):
    for entry in entries:
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"]):
            continue
        key = "input" if direction == "input" else "output"
        if f"{key}_ns" in entry:
            low, high = entry[f"{key}_ns"]
        elif f"{key}_pct" in entry:
            low, high = (value * clock_period / 100.0 for value in entry[f"{key}_pct"])
        else:
            continue
        return entry, low, high
    return None, None, None


def clock_limits(name, clocks):
    for entry in clocks:
        if "modes" in entry and "func" not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry["name"]):
            hold, setup = entry["uncertainty_ns"]
            return entry["period_ns"], setup, hold
    raise SystemExit(f"PORT BUDGET FAIL: no [[timing.clock]] limit for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="lourmarin_vr")
    parser.add_argument("--pins", required=True, help="pin lists that the read-back session wrote")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="resolved functional SDC")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--config", help="sign-off configuration, for its unread inputs")
    parser.add_argument("--def", dest="layout", help="DEF whose die the abstract must match")
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--table", help="results as a table for the run record")
    args = parser.parse_args()

    limits = tomllib.load(open(args.limits, "rb"))
    entries = limits["timing"]["port"]
    failures = []

    # PORTS
    ports = netlist_ports(args.netlist, args.cell)
    clocks, budget_clocks, constants, bounded = read_constraints(args.constraints)
    clock_ports = {name: port for port, name in clocks.items()}
    unread = set()
    if args.config:
        for allowed in tomllib.load(open(args.config, "rb")).get("allow", []):
            if allowed.get("what") == "unread_input":
                unread.update(allowed["names"])
    lef_pins, lib_pins, size = {}, {}, None
    for line in open(args.pins):
        fields = line.split()
        if fields[0] == "size":
            size = tuple(map(float, fields[1:3]))
        elif fields[0] == "lef" and fields[3] == "signal":
            lef_pins[fields[1]] = fields[2]
        elif fields[0] == "lib":
            lib_pins.setdefault(fields[1], {})[fields[2]] = fields[3]
    for corner, names in lib_pins.items():
        buses = {name.split("[")[0] for name in names if "[" in name}
        lib_pins[corner] = {name: direction for name, direction in names.items() if name not in buses}
    for port, direction in sorted(ports.items()):
        if lef_pins.get(port) != direction:
            failures.append(f"{port}: {direction} in the netlist, {lef_pins.get(port, 'missing')} in the abstract")
        for corner in lib_pins:
            if lib_pins[corner].get(port) != direction:
                failures.append(f"{port}: {direction} in the netlist, {lib_pins[corner].get(port, 'missing')} in the {corner} view")
    for port in set(lef_pins) - set(ports):
        failures.append(f"{port}: in the abstract, not in the netlist")
    if args.layout:
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.layout).read(), re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.layout).read(), re.M)
        if not die or not units or not size:
            failures.append("abstract size: no die area in the DEF or no size in the abstract")
        else:
            width, height = ((int(die.group(3)) - int(die.group(1))) / int(units.group(1)), (int(die.group(4)) - int(die.group(2))) / int(units.group(1)))
            print(f"abstract {size[0]:.2f} x {size[1]:.2f} um, die {width:.2f} x {height:.2f} um")
            if abs(size[0] - width) > 0.01 or abs(size[1] - height) > 0.01:
                failures.append(f"abstract size {size} differs from the die {width} x {height}")

    # FIGURES
    # Budgets count from the mean clock arrival at the port registers, which a timing view does
    # not give. Each figure takes the end of the view's clock insertion (min or max clock tree
    # path) that leaves it less room, so the check is stricter than sign-off.
    rows = []
    for item in args.liberty:
        corner, path = item.split("=", 1)
        library = parse_liberty(path)
        templates = {}
        for template in library.find("lu_table_template"):
            templates[template.name] = {key: value for key, value in template.attributes.items()}
        cells = [cell for cell in library.find("cell") if cell.name == args.cell]
        if not cells:
            failures.append(f"{corner}: no cell {args.cell} in {path}")
            continue
        loads = {}
        for port, direction in ports.items():
            entry, _, _ = budget_for(port, direction, entries, 10.0)
            loads[port] = (entry or {}).get("load_ff", 0.0) / 1000.0
        timing = pin_timing(cells[0], templates, loads)

        insertion = {}
        for clock_port in clocks:
            arcs = timing.get(clock_port, {}).get("arcs", {})
            low = arcs.get(("min_clock_tree_path", clock_port))
            high = arcs.get(("max_clock_tree_path", clock_port))
            if not low or not high:
                failures.append(f"{clock_port}: no clock tree path in the {corner} view")
                continue
            insertion[clock_port] = (min(low), max(high))

        groups = {}
        crossings = set()
        for port, direction in sorted(ports.items()):
            if port in clocks or port in constants or port in bounded:
                continue
            arcs = timing.get(port, {}).get("arcs", {})
            if port in unread and not arcs:
                continue
            if port not in budget_clocks:
                failures.append(f"{port}: no port delay in {args.constraints}")
                continue
            clock_port = clock_ports[budget_clocks[port]]
            related = {key[1] for key in arcs}
            if clock_port not in related:
                if related:
                    crossings.add(port)
                else:
                    failures.append(f"{port}: no clocked arc in the {corner} view")
                continue
            if clock_port not in insertion:
                continue
            period, setup_uncertainty, hold_uncertainty = clock_limits(budget_clocks[port], limits["timing"]["clock"])
            entry, budget_min, budget_max = budget_for(port, direction, entries, period)
            if entry is None:
                failures.append(f"{port}: no port budget in {args.limits}")
                continue
            early_insertion, late_insertion = insertion[clock_port]
            if direction == "input":
                setup = arcs.get(("setup", clock_port))
                hold = arcs.get(("hold", clock_port))
                if not setup or not hold:
                    failures.append(f"{port}: no {'setup' if not setup else 'hold'} arc in the {corner} view")
                    continue
                allowed = period - setup_uncertainty - late_insertion - max(setup)
                needed = max(hold) + hold_uncertainty - early_insertion
            else:
                launches = [key for key in arcs if key[0] == "late" and key[1] == clock_port]
                early = [key for key in arcs if key[0] == "early" and key[1] == clock_port] or launches
                if not launches:
                    failures.append(f"{port}: no clock-to-output arc in the {corner} view")
                    continue
                offset = 0.5 * period if launches[0][2] == "falling_edge" else 0.0
                late = max(max(values.values()) for key in launches for values in arcs[key])
                soon = min(min(values.values()) for key in early for values in arcs[key])
                allowed = period - offset - setup_uncertainty + early_insertion - late
                needed = late_insertion + hold_uncertainty - soon - offset
            name = "/".join(entry["name"])
            group = groups.setdefault((name, direction, clocks[clock_port]), {"ports": 0, "allowed": None, "needed": None,
                                                          "budget": (budget_min, budget_max), "clock": clocks[clock_port]})
            group["ports"] += 1
            if group["allowed"] is None or allowed < group["allowed"][0]:
                group["allowed"] = (allowed, port)
            if group["needed"] is None or needed > group["needed"][0]:
                group["needed"] = (needed, port)

        for (name, direction, _), group in sorted(groups.items()):
            budget_min, budget_max = group["budget"]
            allowed, worst_setup = group["allowed"]
            needed, worst_hold = group["needed"]
            verdict = "PASS" if allowed >= budget_max and needed <= budget_min else "FAIL"
            rows.append((name, direction, group["ports"], group["clock"], corner, budget_max, allowed, worst_setup, budget_min, needed, worst_hold, verdict))
            if verdict == "FAIL":
                failures.append(f"{name} {direction}s at {corner}: outside may take {allowed:.3f} ns (budget {budget_max:.3f}), must give {needed:.3f} ns (budget {budget_min:.3f})")

    # REPORT
    heading = ("ports", "dir", "bits", "clock", "corner", "budget max", "allowed max", "worst", "budget min", "needed min", "worst", "result")
    print(" ".join(f"{text:>11}" for text in heading))
    for row in rows:
        print(f"{row[0]:>11} {row[1]:>11} {row[2]:>11} {row[3]:>11} {row[4]:>11} {row[5]:11.3f} {row[6]:11.3f} {row[7]:>11} "
              f"{row[8]:11.3f} {row[9]:11.3f} {row[10]:>11} {row[11]:>11}")
    print(f"clocks: {' '.join(sorted(clocks))}")
    print(f"held by case analysis: {' '.join(sorted(constants))}")
    print(f"asynchronous, bounded by set_max_delay: {' '.join(sorted(bounded))}")
    print(f"unread, allowed by the sign-off configuration: {' '.join(sorted(unread & set(ports)))}")
    print(f"captured by another clock than their budget's, bounded as crossings: {' '.join(sorted(crossings))}")
    if args.table:
        with open(args.table, "w") as table:
            table.write("\t".join(heading) + "\n")
            for row in rows:
                table.write("\t".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not rows:
        print(f"PORT BUDGET FAIL ({len(failures)} faults{', no figures' if not rows else ''})")
        return 1
    print(f"PORT BUDGET PASS ({len(rows)} groups and corners)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
