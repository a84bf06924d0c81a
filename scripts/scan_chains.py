#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes the shift testbench's wrapper."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
TIES = re.compile(r"sg13g2_tie(lo|hi)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []               # port names in header order
        self.direction = {}           # port -> input/output
        self.width = {}               # signal -> (msb, lsb) for buses
        self.instances = []           # (master, name, {pin: [bits]})
        self.assigns = []             # (lhs bits, rhs bits)


# NETLIST READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(items):
    current = []
    for item in items:
        if item == ";":
            yield current
            current = []
        elif item == "endmodule":
            if current:
                yield current
            current = []
            yield ["endmodule"]
        else:
            current.append(item)


def bits_of(module, items):
    """Bits of an expression: a name, a bit, a part-select, a constant or a concatenation, MSB first."""
    if not items:
        return []
    if items[0] == "{":
        found, depth, part = [], 0, []
        for item in items[1:-1]:
            if item == "," and depth == 0:
                found += bits_of(module, part)
                part = []
                continue
            depth += item == "{"
            depth -= item == "}"
            part.append(item)
        return found + bits_of(module, part)
    head = items[0]
    if "'" in head:
        size, value = head.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(size)))]
    if re.fullmatch(r"\d+", head):
        return ["1'b%d" % ((int(head) >> index) & 1) for index in reversed(range(32))]
    if len(items) >= 4 and items[1] == "[":
        if items[3] == "]":
            return ["%s[%s]" % (head, items[2])]
        msb, lsb = int(items[2]), int(items[4])
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (head, index) for index in range(msb, lsb + step, step)]
    if head in module.width:
        msb, lsb = module.width[head]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (head, index) for index in range(msb, lsb + step, step)]
    return [head]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(tokens(open(path).read())):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            module.ports = [item for item in statement[3:] if item not in {",", ")", "("}]
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in {"input", "output", "inout", "wire"}:
            rest = statement[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                names = [item for item in rest[5:] if item != ","]
                for name in names:
                    module.width[name] = (msb, lsb)
            else:
                names = [item for item in rest if item != ","]
            if keyword != "wire":
                for name in names:
                    module.direction[name] = keyword
        elif keyword == "assign":
            at = statement.index("=")
            module.assigns.append((bits_of(module, statement[1:at]), bits_of(module, statement[at + 1:])))
        elif len(statement) > 2 and statement[2] == "(":
            pins, index = {}, 3
            while index < len(statement):
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, start = 0, index + 2
                    end = start
                    while True:
                        depth += statement[end] == "("
                        depth -= statement[end] == ")"
                        end += 1
                        if depth == 0:
                            break
                    pins[pin] = bits_of(module, statement[start + 1:end - 1])
                    index = end
                else:
                    index += 1
            module.instances.append((statement[0], statement[1], pins))
    return modules


def cell_outputs(model):
    """Output pins of each kit cell, from the kit's Verilog models."""
    outputs = {}
    name = None
    for line in open(model):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            name = found.group(1)
            outputs[name] = set()
        found = re.match(r"\s*output\s+(.*?);", line)
        if found and name:
            outputs[name].update(item.strip() for item in found.group(1).split(",") if item.strip())
    return outputs


# CONNECTIVITY
class Nets:
    def __init__(self, module, outputs, partitions):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.join(left, right)
        self.loads = {}
        self.driver = {}
        self.instance = {name: pins for _, name, pins in module.instances}
        self.port_of = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in bits_of(module, [port]):
                    self.port_of.setdefault(self.find(bit), []).append(bit)
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                names = self.pin_bits(master, pin, bits, partitions)
                for pin_bit, net in names:
                    net = self.find(net)
                    if self.is_output(master, pin, outputs, partitions):
                        self.driver[net] = (master, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((master, name, pin_bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    @staticmethod
    def pin_bits(master, pin, bits, partitions):
        if master in partitions and pin in partitions[master].width:
            msb, lsb = partitions[master].width[pin]
            step = -1 if msb >= lsb else 1
            return list(zip(["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)], bits))
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [("%s[%d]" % (pin, len(bits) - 1 - index), bit) for index, bit in enumerate(bits)]

    @staticmethod
    def is_output(master, pin, outputs, partitions):
        if master in partitions:
            return partitions[master].direction.get(pin) == "output"
        return pin in outputs.get(master, ()) or pin.startswith("A_DOUT")

    def tied(self, net):
        net = self.find(net)
        driver = self.driver.get(net)
        return net.startswith("1'b") or (driver is not None and TIES.match(driver[0]) is not None)


def successors(nets, net, inverted=False, seen=None):
    """Scan data pins, partition scan inputs and ports reached from a net through buffers and
    inverters, each with whether an odd number of inverters lies on the way."""
    seen = set() if seen is None else seen
    found = []
    net = nets.find(net)
    if net in seen:
        return found
    seen.add(net)
    for master, name, pin in nets.loads.get(net, []):
        if PASS_THROUGH.match(master) and pin == "A":
            found += successors(nets, nets.instance[name]["X"][0], inverted, seen)
        elif INVERTERS.match(master) and pin == "A":
            found += successors(nets, nets.instance[name]["Y"][0], not inverted, seen)
        elif pin == "SCD" or pin.startswith("scan_in["):
            found.append((master, name, pin, inverted))
    for bit in nets.port_of.get(net, []):
        if bit.startswith("scan_out["):
            found.append(("port", bit, bit, inverted))
    return found


def trace(module, outputs, partitions, partition_lengths, chains):
    nets = Nets(module, outputs, partitions)
    by_name = {name: (master, pins) for master, name, pins in module.instances}
    results, visited, problems = [], set(), []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        flops, path, inverted = 0, [], False
        while True:
            found = successors(nets, net)
            if len(found) != 1:
                problems.append("chain %d forks or stops after %d flops at net %s: %s" % (chain, flops, net, found[:4]))
                break
            master, name, pin, odd = found[0]
            inverted ^= odd
            if master == "port":
                if pin != "scan_out[%d]" % chain:
                    problems.append("chain %d ends at %s" % (chain, pin))
                break
            if name in visited and master not in partitions:
                problems.append("chain %d meets flop %s a second time" % (chain, name))
                break
            if master in partitions:
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                path.append("%s.scan_in[%d]" % (name, index))
                flops += partition_lengths[index][0]
                inverted ^= partition_lengths[index][1]
                net = dict(Nets.pin_bits(master, "scan_out", by_name[name][1]["scan_out"], partitions))["scan_out[%d]" % index]
            else:
                visited.add(name)
                flops += 1
                net = by_name[name][1]["Q"][0]
        results.append((flops, path, inverted))

    scan_flops = [(name, pins) for master, name, pins in module.instances if "SCD" in pins]
    tied = [name for name, pins in scan_flops if nets.tied(pins["SCD"][0])]
    off = [name for name, pins in scan_flops if name not in visited and name not in tied]
    if off:
        problems.append("%d scan flops with a live scan input are on no chain, %s" % (len(off), off[:3]))
    return results, len(scan_flops), len(tied), problems


# WRAPPER
def wrapper(module, chains, lengths, inverted, clock, high):
    lines = ["package scan_chains;",
             "  localparam int CHAINS = %d;" % chains,
             "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for length in lengths),
             "  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join("1'b%d" % flag for flag in inverted),
             "endpackage", "",
             "module scan_dut (",
             "  input  logic              clock,",
             "  input  logic              test_mode,",
             "  input  logic              scan_en,",
             "  input  logic [%d:0] scan_in," % (chains - 1),
             "  output logic [%d:0] scan_out" % (chains - 1),
             ");", "",
             "  %s dut (" % module.name]
    connections = []
    for port in module.ports:
        if port in {"test_mode", "scan_en", "scan_in", "scan_out"}:
            connections.append("    .%s(%s)" % (port, port))
        elif port == clock:
            connections.append("    .%s(clock)" % port)
        elif module.direction.get(port) == "output":
            connections.append("    .%s()" % port)
        else:
            value = "'1" if port in high else "'0"
            connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition", default="compositor")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition-chains", type=int, default=2)
    parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--high", default="")
    parser.add_argument("--wrapper", required=True)
    arguments = parser.parse_args()

    outputs = cell_outputs(arguments.cells)
    partitions, partition_lengths = {}, []
    failed = False
    if arguments.partition_netlist:
        inner = read_netlist(arguments.partition_netlist)[arguments.partition]
        partitions[arguments.partition] = inner
        results, count, tied, problems = trace(inner, outputs, {}, [], arguments.partition_chains)
        for index, (flops, _, inverted) in enumerate(results):
            print("scan: partition chain %d has %d flops%s" % (index, flops, ", inverting" if inverted else ""))
            partition_lengths.append((flops, inverted))
        for problem in problems:
            print("scan: partition %s" % problem)
            failed = True

    module = read_netlist(arguments.netlist)[arguments.top]
    results, count, tied, problems = trace(module, outputs, partitions, partition_lengths, arguments.chains)
    for index, (flops, path, inverted) in enumerate(results):
        print("scan: chain %d has %d flops%s%s" % (index, flops, "".join(" through " + step for step in path),
                                                  ", inverting" if inverted else ""))
        if partitions:
            expected = "u_%s_%d.scan_in[%d]" % (arguments.partition, index // 2, index % 2)
            if path != [expected]:
                print("scan: chain %d must run through %s" % (index, expected))
                failed = True
    print("scan: %d scan flops in %s, %d with the scan input tied" % (count, arguments.top, tied))
    for problem in problems:
        print("scan: %s" % problem)
        failed = True
    if failed or any(flops == 0 for flops, _, _ in results):
        print("SCAN TRACE FAIL")
        sys.exit(1)

    high = set(item for item in arguments.high.split(",") if item)
    with open(arguments.wrapper, "w") as handle:
        handle.write(wrapper(module, arguments.chains, [flops for flops, _, _ in results],
                             [inverted for _, _, inverted in results], arguments.clock, high))
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
