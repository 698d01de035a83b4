#!/usr/bin/env python3
"""Functional patch of a netlist: the cones of new and changed registers.

Reads the netlist of the routed database and the synthesized netlist of the patched
design, finds every register that is new or whose input cone differs, and writes the
cells and connections that bring those cones into the routed database. Leaves of a
cone are named by what the database keeps: a register by its name, a port or a
partition pin.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SEGMENT_BITS = 16384
# Share of ones in each segment of a leaf's word, as the number of random words
# combined by AND (above 0) or OR (below 0). Decodes and wide ANDs differ from
# their neighbours only where most inputs agree, which even words rarely reach.
SEGMENTS = [1, 2, -2, 3, -3, 4, -4, 5]
WORD_BITS = SEGMENT_BITS * len(SEGMENTS)
MASK = (1 << WORD_BITS) - 1


# Read each output pin's function from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    for cell in functions:
        if cell.startswith("TIEHI"):
            functions[cell]["H"] = "1"
        if cell.startswith("TIELO"):
            functions[cell]["L"] = "0"
    return functions


# Evaluate a Liberty function on words
def evaluate(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = dict(inputs)
    names["MASK"] = MASK
    return eval(expression, {"__builtins__": {}}, names) & MASK


# Read the output pins of every cell from LEF
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


# Split a connection into bits, most significant first
def expand(expr, widths):
    expr = expr.strip()
    if expr == "":
        return []
    if expr.startswith("{"):
        bits = []
        for part in split_concat(expr[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expr)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return ["const:%d" % ((value >> index) & 1) for index in reversed(range(width))]
    if expr.startswith("\\"):
        match = re.match(r"^(\\\S+)\s*(\[(\d+)(:(\d+))?\])?$", expr)
    else:
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\s*(\[(\d+)(:(\d+))?\])?$", expr)
    if not match:
        raise ValueError("cannot read connection %r" % expr)
    name = strip_escape(match.group(1))
    if match.group(2) is None:
        msb, lsb = widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    if match.group(4) is None:
        return ["%s[%s]" % (name, match.group(3))]
    msb, lsb = int(match.group(3)), int(match.group(5))
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


class Netlist:
    def __init__(self, path, outputs, partitions):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, name = declaration.group(1), strip_escape(declaration.group(5))
                if declaration.group(2):
                    self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if kind != "wire":
                    self.ports[name] = kind
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ValueError("cannot read statement %r" % statement[:80])
            master, name, pins = instance.group(1), strip_escape(instance.group(2)), instance.group(3)
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins, flags=re.S):
                connections[pin] = expand(expr, self.widths)
            self.cells[name] = (master, connections)

        # Index drivers and loads by bit
        for name, (master, connections) in self.cells.items():
            if master in partitions:
                out_pins = partitions[master]
            else:
                if master not in outputs:
                    raise ValueError("no LEF for cell %s" % master)
                out_pins = outputs[master]
            for pin, bits in connections.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and master not in partitions else "%s[%d]" % (pin, width - 1 - position)
                    if master in partitions and width == 1:
                        pin_bit = pin
                    if pin in out_pins:
                        self.drivers[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))
        for name, kind in self.ports.items():
            for bit in expand(name, self.widths):
                if kind == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition-lef", nargs="*", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--database-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    functions = read_functions(args.lib)
    partition_outputs = read_lef_outputs(args.partition_lef)
    partitions = {name: pins for name, pins in partition_outputs.items()}
    # Compare with the routed database's own netlist, since repair rebuilt some of
    # the synthesized logic under the same net names
    print("eco_cones: reading %s and %s" % (args.database_netlist, args.patched))
    frozen = Netlist(args.database_netlist, outputs, partitions)
    patched = Netlist(args.patched, outputs, partitions)

    def is_sequential(netlist, cell):
        return cell in netlist.cells and SEQUENTIAL.match(netlist.cells[cell][0])

    # Give each net the value of its cone under random words on the leaves, the same
    # word for a register, port or partition pin in both netlists
    def simulator(netlist):
        memo = {}

        def leaf_word(key):
            generator = random.Random(key)
            word = 0
            for index, count in enumerate(SEGMENTS):
                part = generator.getrandbits(SEGMENT_BITS)
                for _ in range(abs(count) - 1):
                    other = generator.getrandbits(SEGMENT_BITS)
                    part = part & other if count > 0 else part | other
                word |= part << (index * SEGMENT_BITS)
            return word

        def value(bit):
            if bit in memo:
                return memo[bit]
            if bit.startswith("const:"):
                return MASK if bit.endswith("1") else 0
            driver = netlist.drivers.get(bit)
            if driver is None:
                result = leaf_word("open:" + bit)
            elif driver[0] == "port":
                result = leaf_word("port:" + driver[1])
            elif netlist.cells[driver[0]][0] in partitions:
                result = leaf_word("part:%s:%s" % (driver[0], driver[1]))
            elif is_sequential(netlist, driver[0]):
                result = leaf_word("reg:%s:%s" % (register_base(driver[0]), driver[1]))
            else:
                master, connections = netlist.cells[driver[0]]
                if master not in functions or driver[1] not in functions[master]:
                    sys.exit("eco_cones: no function for %s/%s" % (master, driver[1]))
                memo[bit] = 0
                inputs = {pin: value(bits[0]) for pin, bits in connections.items()
                          if pin not in outputs[master]}
                result = evaluate(functions[master][driver[1]], inputs)
            memo[bit] = result
            return result

        return value

    frozen_signature = simulator(frozen)
    patched_signature = simulator(patched)

    # Compare every register and every sink that is not a register
    frozen_registers = {register_base(name): name for name in frozen.cells if is_sequential(frozen, name)}
    patched_registers = {register_base(name): name for name in patched.cells if is_sequential(patched, name)}
    removed = sorted(set(frozen_registers) - set(patched_registers))
    if removed:
        sys.exit("eco_cones: the patch removes registers, which this script does not handle: %s" % removed[:5])

    new, changed = [], []
    for base, name in sorted(patched_registers.items()):
        master, connections = patched.cells[name]
        if base not in frozen_registers:
            new.append(name)
            continue
        frozen_master, frozen_connections = frozen.cells[frozen_registers[base]]
        for pin, bits in connections.items():
            if pin in outputs[master]:
                continue
            if patched_signature(bits[0]) != frozen_signature(frozen_connections[pin][0]):
                changed.append(name)
                break
    print("eco_cones: %d registers new, %d changed, %d unchanged"
          % (len(new), len(changed), len(patched_registers) - len(new) - len(changed)))

    # Every other sink must keep its cone, the scan pins aside, which the
    # database joins into chains
    sinks = []
    for name, (master, connections) in patched.cells.items():
        if master in partitions:
            for pin, bits in connections.items():
                if pin in partitions[master] or pin.startswith("scan_"):
                    continue
                frozen_bits = frozen.cells[name][1][pin]
                for bit, frozen_bit in zip(bits, frozen_bits):
                    sinks.append(("%s/%s" % (name, pin), patched_signature(bit), frozen_signature(frozen_bit)))
    for name, kind in patched.ports.items():
        if kind == "output" and not name.startswith("scan_"):
            for bit in expand(name, patched.widths):
                driver_bit = bit
                sinks.append((bit, patched_signature(driver_bit), frozen_signature(driver_bit)))
    differing = [sink for sink, after, before in sinks if after != before]
    if differing:
        sys.exit("eco_cones: outputs or partition inputs change, which this script does not handle: %s"
                 % differing[:5])

    # Collect the gates of the new and changed registers' cones
    gates, leaves = [], set()
    seen = set()

    def collect(bit):
        if bit.startswith("const:"):
            leaves.add(bit)
            return
        driver = patched.drivers.get(bit)
        if driver is None:
            sys.exit("eco_cones: net %s has no driver" % bit)
        cell = driver[0]
        if cell == "port" or patched.cells[cell][0] in partitions or is_sequential(patched, cell):
            leaves.add(bit)
            return
        if cell in seen:
            return
        seen.add(cell)
        master, connections = patched.cells[cell]
        for pin, bits in connections.items():
            if pin not in outputs[master]:
                collect(bits[0])
        gates.append(cell)

    # Copy every gate of the cones, those of the changed registers first. Reusing
    # the database's nets that matched a cone's nets on every pattern gave read
    # data that sign-off's equivalence check refused, so no net is reused.
    def collect_cones(names):
        for name in names:
            master, connections = patched.cells[name]
            for pin, bits in connections.items():
                if pin in outputs[master] or pin == "CLK":
                    continue
                collect(bits[0])

    collect_cones(changed)
    changed_gates = set(gates)
    collect_cones(new)

    # Name each leaf as the database knows it
    def leaf_reference(bit):
        if bit.startswith("const:"):
            return bit
        driver = patched.drivers[bit]
        if driver[0] == "port":
            return "port:" + driver[1]
        master = patched.cells[driver[0]][0]
        if master in partitions:
            return "part:%s:%s" % (driver[0], driver[1])
        base = register_base(driver[0])
        if base in frozen_registers:
            return "reg:%s:%s" % (frozen_registers[base], driver[1])
        return "reg:%s:%s" % (driver[0], driver[1])

    # Name the new nets and write the edit list
    net_names = {}

    def reference(bit):
        driver = patched.drivers.get(bit)
        if driver and driver[0] in seen:
            if bit not in net_names:
                net_names[bit] = "eco_net_%d" % len(net_names)
            return "new:" + net_names[bit]
        return leaf_reference(bit)

    lines = []
    cell_names = {}
    for index, cell in enumerate(gates):
        cell_names[cell] = "eco_cell_%d" % index
        cone = "changed" if cell in changed_gates else "new"
        lines.append("cell %s %s %s" % (cell_names[cell], patched.cells[cell][0], cone))
    for name in new:
        lines.append("register %s %s" % (name, patched.cells[name][0]))
    for cell in gates:
        master, connections = patched.cells[cell]
        for pin, bits in sorted(connections.items()):
            lines.append("connect %s %s %s" % (cell_names[cell], pin, reference(bits[0])))
    for name in new:
        master, connections = patched.cells[name]
        for pin, bits in sorted(connections.items()):
            if pin == "CLK":
                lines.append("clock %s %s %s" % (name, pin, bits[0]))
            else:
                lines.append("connect %s %s %s" % (name, pin, reference(bits[0])))
    for name in changed:
        master, connections = patched.cells[name]
        for pin, bits in sorted(connections.items()):
            if pin in outputs[master] or pin == "CLK":
                continue
            lines.append("rewire %s %s %s" % (frozen_registers[register_base(name)], pin, reference(bits[0])))

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    kinds = defaultdict(int)
    for leaf in leaves:
        kinds[leaf_reference(leaf).split(":")[0]] += 1
    print("eco_cones: %d gates, %d new nets, leaves %s" % (len(gates), len(net_names), dict(kinds)))
    for name in changed:
        print("eco_cones: changed %s" % name)
    print("eco_cones: edit list in %s" % args.out)


if __name__ == "__main__":
    main()
