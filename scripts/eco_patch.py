#!/usr/bin/env python3

import argparse
import random
import re
from collections import defaultdict

WIDTH = 512
MASK = (1 << WIDTH) - 1
COMPARED_PINS = ("D", "RESET_B", "SET_B")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
            if re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) or "memory" in body[:2000]:
                cell["sequential"] = True
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                direction = direction.group(1) if direction else "input"
                if direction == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction in ("output", "inout"):
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                cell["buses"][bus.group(1)] = direction.group(1) if direction else "input"
            if cell["buses"]:
                cell["sequential"] = True
            cells[name] = cell
    return cells


def block_at(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace:index + 1]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression, function, "eval")


# NETLISTS
class Netlist:
    def __init__(self):
        self.instances = {}       # name -> (master, {pin: net})
        self.ports = {}           # net -> direction
        self.location = {}        # name -> (x, y)

    def drivers_and_loads(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell and base_pin(pin) in cell["outputs"] or (cell and cell["buses"].get(base_pin(pin)) == "output"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def base_pin(pin):
    return pin.split("[")[0]


def read_def(path):
    netlist = Netlist()
    text = open(path).read()
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)(.*?);', components, re.S):
        name, master, rest = match.groups()
        netlist.instances[name] = (master, {})
        place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', rest)
        if place:
            netlist.location[name] = (int(place.group(1)), int(place.group(2)))
    pins = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S)
    if pins:
        for match in re.finditer(r'-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)', pins.group(1), re.S):
            netlist.ports[match.group(2)] = match.group(3).lower()
    nets = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S).group(1)
    for match in re.finditer(r'\n\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)', nets):
        net = match.group(1)
        for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', match.group(2)):
            if inst == "PIN":
                continue
            netlist.instances[inst][1][pin] = net
    return netlist


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].split()[0]
        # Escaped names carry their brackets; the layout database escapes them.
        return token.replace("[", "\\[").replace("]", "\\]")
    match = re.fullmatch(r'(\S+?)\s*\[\s*(\d+)\s*\]', token)
    if match:
        return "%s[%s]" % (match.group(1), match.group(2))
    return token


def read_verilog(path, library):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    widths = {}
    aliases = {}
    netlist.text = text
    netlist.spans = {}
    position = 0
    for statement in split_statements(text):
        start = text.index(statement, position) if statement else position
        position = start + len(statement)
        head = statement.split(None, 1)
        if not head:
            continue
        keyword = head[0]
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r'\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)', statement, re.S)
            names = [verilog_name(n) for n in split_names(match.group(4))]
            for name in names:
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    widths[name] = (high, low)
                    bits = ["%s[%d]" % (name, bit) for bit in range(max(high, low), min(high, low) - 1, -1)]
                else:
                    bits = [name]
                if keyword != "wire":
                    for bit in bits:
                        netlist.ports[bit] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            left_bits = expand(left, widths)
            right_bits = expand(right, widths)
            for target, source in zip(left_bits, right_bits):
                aliases[target] = source
        elif keyword in ("module", "endmodule"):
            continue
        else:
            match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                continue
            master, name, body = match.group(1), verilog_name(match.group(2)), match.group(3)
            pins = {}
            cell = library.get(master)
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                bits = expand(expression, widths)
                if cell and pin in cell["buses"] or len(bits) > 1:
                    for offset, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, offset)] = bit
                elif bits:
                    pins[pin] = bits[0]
            netlist.instances[name] = (master, pins)
            netlist.spans[name] = (start, position + 1)
    resolve = lambda net: resolve_alias(net, aliases)
    for name, (master, pins) in netlist.instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin]) if pins[pin] is not None else None
    netlist.aliases = aliases
    return netlist


def resolve_alias(net, aliases):
    seen = 0
    while net in aliases and seen < 100:
        net = aliases[net]
        seen += 1
    return net


def split_statements(text):
    statements = []
    current = []
    for part in re.split(r'(;)', text):
        if part == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(part)
    return statements


def split_names(text):
    names = []
    for token in re.findall(r'\\\S+|[^,\s]+', text):
        if token != ",":
            names.append(token + " " if token.startswith("\\") else token)
    return names


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search(r'[xXzZ]', digits) else 0
        return ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(size - 1, -1, -1)]
    if expression.startswith("\\"):
        return [verilog_name(expression)]
    ranged = re.fullmatch(r'(\S+?)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expression)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
    return [verilog_name(expression)]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return parts


# SIMULATION
RENAMES = []


def register_key(name):
    key = re.sub(r'\$_[A-Z0-9_]+_$', '', name)
    for pattern, replacement in RENAMES:
        match = pattern.fullmatch(key)
        if match:
            # {N} is group N, {N+M} group N plus M.
            return re.sub(r'\{(\d+)(?:\+(\d+))?\}',
                          lambda field: str(int(match.group(int(field.group(1)))) + int(field.group(2) or 0)),
                          replacement)
    return key


def simulate(netlist, library, boundary, constants):
    """Values of every net, given the boundary values by key."""
    values = {"1'b1": MASK, "1'b0": 0}
    for net, value in constants.items():
        values[net] = value
    functions = {}
    pending = []
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master)
        if cell is None:
            if any(net is not None for net in pins.values()):
                raise SystemExit("eco patch: no Liberty view of %s (%s)" % (master, name))
            continue
        for pin, net in pins.items():
            if net is None or base_pin(pin) not in cell["outputs"] and cell["buses"].get(base_pin(pin)) != "output":
                continue
            if cell["sequential"] or cell["outputs"].get(pin) is None:
                if cell["buses"]:
                    values[net] = boundary("macro:" + name + "/" + pin)
                elif pin.endswith("_N"):
                    values[net] = ~boundary("reg:" + register_key(name) + "/" + pin[:-2]) & MASK
                else:
                    values[net] = boundary("reg:" + register_key(name) + "/" + pin)
            else:
                pending.append((name, master, pin, net))
    for net, direction in netlist.ports.items():
        if direction == "input" and net not in values:
            values[net] = boundary("port:" + net)
    unresolved = {}
    for name, master, pin, net in pending:
        unresolved[net] = (name, master, pin)

    def value_of(net, stack=0):
        if net in values:
            return values[net]
        if net not in unresolved:
            values[net] = boundary("floating:" + net)
            return values[net]
        order = [net]
        result = None
        while order:
            current = order[-1]
            if current in values:
                order.pop()
                continue
            name, master, pin = unresolved[current]
            inputs = netlist.instances[name][1]
            missing = [inputs.get(p) for p in library[master]["inputs"]
                       if inputs.get(p) is not None and inputs.get(p) not in values and inputs.get(p) in unresolved]
            if missing:
                if len(order) > 200000:
                    raise SystemExit("eco patch: combinational loop at %s" % current)
                order.extend(missing)
                continue
            variables = {}
            for input_pin in library[master]["inputs"]:
                input_net = inputs.get(input_pin)
                if input_net is None:
                    variables[input_pin] = 0
                elif input_net in values:
                    variables[input_pin] = values[input_net]
                elif input_net in unresolved:
                    raise SystemExit("eco patch: combinational loop at %s" % input_net)
                else:
                    variables[input_pin] = value_of(input_net)
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(library[master]["outputs"][pin])
            values[current] = eval(functions[key], {}, {"v": variables}) & MASK
            order.pop()
        return values[net]

    for net in list(unresolved):
        value_of(net)
    return values


# PATCH
# Both netlists are simulated on the same random register, macro and port values. A register
# input whose value differs has a changed cone, which is copied from the new netlist down to the
# first nets that the target already carries with the same values.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", help="routed DEF, patched by the Tcl commands that --tcl names")
    parser.add_argument("--base-netlist", help="netlist of the released RTL, patched into --out-netlist")
    parser.add_argument("--out-netlist")
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held during the comparison")
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl")
    parser.add_argument("--list", required=True)
    parser.add_argument("--names", help="lines of PATTERN REPLACEMENT that map the new netlist's register names to the layout's")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    global RENAMES
    if arguments.names:
        for line in open(arguments.names):
            if line.strip() and not line.startswith("#"):
                pattern, replacement = line.split()
                RENAMES.append((re.compile(pattern), replacement))
    library = read_liberty(arguments.liberty)
    netlist_mode = arguments.base_netlist is not None
    layout = read_verilog(arguments.base_netlist, library) if netlist_mode else read_def(arguments.layout)
    new = read_verilog(arguments.netlist, library)
    layout.drivers_and_loads(library)
    new.drivers_and_loads(library)

    generator = random.Random(arguments.seed)
    drawn = {}

    def boundary(key):
        if key not in drawn:
            drawn[key] = generator.getrandbits(WIDTH)
        return drawn[key]

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if int(value) else 0
    layout_values = simulate(layout, library, boundary, held)
    new_values = simulate(new, library, boundary, held)

    # Registers on both sides, matched by name.
    layout_registers = {}
    for name, (master, pins) in layout.instances.items():
        cell = library.get(master)
        if cell and cell["sequential"] and not cell["buses"] and "CLK" in cell["inputs"]:
            layout_registers[register_key(name)] = name
    changed = []
    unmatched = []
    for name, (master, pins) in sorted(new.instances.items()):
        cell = library[master]
        if not cell["sequential"] or cell["buses"] or "CLK" not in cell["inputs"]:
            continue
        key = register_key(name)
        if key not in layout_registers:
            unmatched.append(name)
            continue
        layout_pins = layout.instances[layout_registers[key]][1]
        for pin in COMPARED_PINS:
            if pin not in cell["inputs"]:
                continue
            new_net = pins.get(pin)
            layout_net = layout_pins.get(pin)
            new_value = new_values.get(new_net, 0) if new_net else 0
            layout_value = layout_values.get(layout_net, 0) if layout_net else 0
            if new_value != layout_value:
                changed.append((layout_registers[key], name, pin))
    if unmatched:
        raise SystemExit("eco patch: %d registers of the new netlist have no match in the layout, such as %s"
                         % (len(unmatched), unmatched[0]))

    # Layout nets by value, for reuse. Nets on a port stay with their port buffer.
    by_value = defaultdict(list)
    for net, value in layout_values.items():
        if (net in layout.ports and not netlist_mode) or net.startswith("1'b"):
            continue
        if net in layout.driver or (netlist_mode and layout.ports.get(net) == "input"):
            by_value[value].append(net)
    if netlist_mode:
        for nets in by_value.values():
            nets.sort(key=lambda net: net not in layout.ports)

    commands = []
    added_cells = []
    added_nets = []
    attachments = defaultdict(list)   # value -> new loads on nets the layout already has
    placed = {}
    built = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s_%s_%d" % (arguments.prefix, kind, counter[0])

    def position(item):
        name = item[0]
        return layout.location.get(name) or placed.get(name, (0, 0))

    def build(net, load):
        """Layout net that carries the new netlist's net, or None when the load waits for a buffer."""
        value = MASK if net == "1'b1" else 0 if net == "1'b0" else new_values[net]
        if value in by_value:
            attachments[value].append(load)
            return None
        if net in built:
            return built[net]
        instance, pin = new.driver[net]
        master, pins = new.instances[instance]
        name = new_name("cell")
        output = new_name("net")
        placed[name] = position(load)
        added_cells.append((name, master))
        added_nets.append(output)
        commands.append("eco_cell %s %s" % (name, master))
        commands.append("eco_net %s" % output)
        commands.append("eco_connect %s %s %s" % (name, pin, output))
        built[net] = output
        for input_pin in library[master]["inputs"]:
            target = build(pins.get(input_pin), (name, input_pin))
            if target is not None:
                commands.append("eco_connect %s %s %s" % (name, input_pin, target))
        return output

    disconnected = defaultdict(list)
    for layout_name, new_register, pin in changed:
        old_net = layout.instances[layout_name][1].get(pin)
        commands.append("eco_disconnect {%s} %s" % (layout_name, pin))
        if old_net:
            disconnected[old_net].append((layout_name, pin))
        target = build(new.instances[new_register][1][pin], (layout_name, pin))
        if target is not None:
            commands.append("eco_connect {%s} %s %s" % (layout_name, pin, target))

    # New loads on signals that the layout already carries go under buffers of their own, in
    # groups of at most the fanout limit. The top of each such tree takes a free load on the net of
    # that signal with the fewest buffers ahead of it, the nearest of those, because the new tree
    # itself adds levels.
    spare = {}
    for nets in by_value.values():
        for net in nets:
            spare[net] = arguments.max_fanout - len(layout.loads.get(net, []))
    attached = []
    for value, items in sorted(attachments.items(), key=lambda entry: -len(entry[1])):
        candidates = by_value[value]
        if netlist_mode:
            # A netlist takes the signal at its first net, and layout buffers it.
            for item in items:
                attached.append(candidates[0])
                commands.append("eco_connect {%s} %s {%s}" % (item[0], item[1], candidates[0]))
            continue
        while True:
            capacity = sum(max(spare[net], 0) for net in candidates)
            if len(items) <= min(capacity, arguments.max_fanout):
                break
            if len(items) == 1:
                raise SystemExit("eco patch: no free load on any net of the signal at %s" % (items[0],))
            next_items = []
            for group in split_groups(items, arguments.max_fanout, position):
                name = new_name("buffer")
                output = new_name("net")
                xs = [position(item)[0] for item in group]
                ys = [position(item)[1] for item in group]
                placed[name] = (sum(xs) // len(xs), sum(ys) // len(ys))
                added_cells.append((name, arguments.buffer))
                added_nets.append(output)
                commands.append("eco_cell %s %s" % (name, arguments.buffer))
                commands.append("eco_net %s" % output)
                commands.append("eco_connect %s X %s" % (name, output))
                for item in group:
                    commands.append("eco_connect {%s} %s %s" % (item[0], item[1], output))
                next_items.append((name, "A"))
            items = next_items
        levels = buffer_levels(layout, library, candidates)
        for item in items:
            x, y = position(item)
            usable = [net for net in candidates if spare[net] > 0]
            net = min(usable, key=lambda candidate: (levels[candidate], distance(layout, candidate, x, y)))
            spare[net] -= 1
            attached.append(net)
            commands.append("eco_connect {%s} %s {%s}" % (item[0], item[1], net))

    # Layout cells left without a load go, and so do their inputs' drivers in turn.
    removed = []
    loads = {net: list(items) for net, items in layout.loads.items()}
    for net, items in disconnected.items():
        loads[net] = [item for item in loads.get(net, []) if item not in items]
    pending = list(disconnected)
    while pending:
        net = pending.pop()
        if loads.get(net) or net in layout.ports or net not in layout.driver:
            continue
        instance = layout.driver[net][0]
        master, pins = layout.instances[instance]
        cell = library[master]
        if cell["sequential"] or instance in removed:
            continue
        if any(loads.get(pins.get(output)) for output in cell["outputs"] if pins.get(output)):
            continue
        removed.append(instance)
        for input_pin in cell["inputs"]:
            source = pins.get(input_pin)
            if source:
                loads[source] = [item for item in loads.get(source, []) if item[0] != instance]
                pending.append(source)
    for instance in removed:
        commands.append("eco_remove {%s}" % instance)
    for name, master in added_cells:
        x, y = placed[name]
        commands.append("eco_place %s %d %d" % (name, x, y))

    changed_nets = sorted(set(disconnected) | set(added_nets) | set(attached))
    if netlist_mode:
        write_netlist(layout, commands, arguments.out_netlist)
    else:
        with open(arguments.tcl, "w") as out:
            out.write("\n".join(commands) + "\n")
    with open(arguments.list, "w") as out:
        for layout_name, new_register, pin in changed:
            out.write("register %s %s\n" % (layout_name, pin))
        for name, master in added_cells:
            out.write("added %s %s\n" % (name, master))
        for instance in removed:
            out.write("removed %s %s\n" % (instance, layout.instances[instance][0]))
        for net in changed_nets:
            out.write("net %s\n" % net)
    registers = {item[0] for item in changed}
    print("eco patch: %d register pins changed on %d registers, %d cells added, %d removed, %d nets changed"
          % (len(changed), len(registers), len(added_cells), len(removed), len(changed_nets)))


def verilog_token(name):
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r'[A-Za-z_]\w*(\[\d+\])?', plain) and "\\" not in name:
        return plain
    return "\\" + plain + " "


def write_netlist(netlist, commands, path):
    """The netlist with the patch's commands applied to its text."""
    connections = defaultdict(dict)
    created = {}
    wires = []
    removed = set()
    for command in commands:
        words = [word.strip("{}") for word in command.split()]
        if words[0] == "eco_cell":
            created[words[1]] = (words[2], {})
        elif words[0] == "eco_net":
            wires.append(words[1])
        elif words[0] == "eco_connect":
            target = created[words[1]][1] if words[1] in created else connections[words[1]]
            target[words[2]] = words[3]
        elif words[0] == "eco_disconnect":
            connections[words[1]].setdefault(words[2], None)
        elif words[0] == "eco_remove":
            removed.add(words[1])
    text = netlist.text
    edits = []
    for name in set(connections) | removed:
        start, end = netlist.spans[name]
        statement = text[start:end]
        if name in removed:
            statement = ""
        else:
            for pin, net in connections[name].items():
                value = verilog_token(net) if net else ""
                statement, count = re.subn(r'\.%s\s*\(((?:[^()]|\([^()]*\))*)\)' % pin,
                                           lambda match: ".%s(%s)" % (pin, value), statement)
                if count != 1:
                    raise SystemExit("eco patch: no pin %s on %s in the netlist" % (pin, name))
        edits.append((start, end, statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    added = "".join("  wire %s;\n" % verilog_token(wire) for wire in wires)
    for name, (master, pins) in created.items():
        added += "  %s %s (%s);\n" % (master, verilog_token(name),
                                     ", ".join(".%s(%s)" % (pin, verilog_token(net)) for pin, net in pins.items()))
    end = text.rindex("endmodule")
    with open(path, "w") as out:
        out.write(text[:end] + added + text[end:])


def buffer_levels(layout, library, nets):
    """Buffers between each net and the first net of the same signal."""
    members = set(nets)
    levels = {}

    def level(net):
        if net not in levels:
            levels[net] = 0
            driver = layout.driver.get(net)
            if driver:
                master, pins = layout.instances[driver[0]]
                inputs = [pins.get(pin) for pin in library[master]["inputs"]]
                if len(inputs) == 1 and inputs[0] in members:
                    levels[net] = level(inputs[0]) + 1
        return levels[net]

    for net in nets:
        level(net)
    return levels


def distance(layout, net, x, y):
    location = layout.location.get(layout.driver[net][0], (0, 0))
    return abs(location[0] - x) + abs(location[1] - y)


def split_groups(items, size, position):
    if len(items) <= size:
        return [items]
    xs = [position(item)[0] for item in items]
    ys = [position(item)[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(items, key=lambda item: position(item)[axis])
    groups = -(-len(items) // size)
    half = (groups // 2) * size
    return split_groups(ordered[:half], size, position) + split_groups(ordered[half:], size, position)


if __name__ == "__main__":
    main()
