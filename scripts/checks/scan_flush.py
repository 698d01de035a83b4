#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

from kit_cells import cell_library

PERIOD_NS = 10.0
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# Timing repair may put a chain link behind a functional inverter and a clock
# inverter (CKINVDCx20 in the release of 22:15), so both kinds count
INVERTERS = re.compile(r"^(INV|CKINV)")
BUFFERS = re.compile(r"^(BUF|HB)")


def say(text):
    print(f"scan_flush: {text}", flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},;.:=#]")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return pattern.findall(text)


def parse_netlist(path):
    """Read a structural netlist into modules of ports, instances and assigns."""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0

    def expression():
        nonlocal position
        if words[position] == "{":
            position += 1
            bits = []
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                bits.extend(expression())
            position += 1
            return bits
        name = words[position].rstrip()
        position += 1
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return [name]

    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            while words[position] != ";":
                position += 1
            position += 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            kind = word
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position].rstrip()
                    if kind != "wire":
                        module.ports[name] = (kind, width)
                position += 1
            position += 1
        elif word == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            module.assigns.extend(zip(left, right))
            position += 1
        elif module is not None:
            cell = word
            name = words[position + 1].rstrip()
            position += 2
            connections = {}
            position += 1
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    bits = [] if words[position] == ")" else expression()
                    position += 1
                    connections[pin] = bits
                else:
                    position += 1
            position += 2
            module.instances.append((cell, name, connections))
        else:
            position += 1
    return modules


def port_bits(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Level:
    """Connectivity of one module, with its partitions as sub-levels."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)
        for cell, name, connections in module.instances:
            sub = modules.get(cell)
            for pin, bits in connections.items():
                if sub is not None:
                    pin_bits = port_bits(sub, pin)
                    output = sub.ports[pin][0] == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                    output = pin in OUTPUT_PINS or pin.startswith("rd_out")
                for pin_bit, net in zip(pin_bits, bits):
                    entry = (cell, name, pin_bit)
                    if output:
                        self.drivers[net] = entry
                    else:
                        self.loads.setdefault(net, []).append(entry)
        self.instances = {name: (cell, connections) for cell, name, connections in module.instances}

    def output_net(self, name):
        cell, connections = self.instances[name]
        for pin in ("QN", "Q", "Y"):
            if pin in connections and connections[pin]:
                return connections[pin][0]
        return None


def trace(level, modules, index, levels):
    """Follow chain index from scan_in to scan_out; return its elements."""
    elements = []
    start = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    net = start
    for _ in range(100000):
        found = None
        frontier = [(net, [])]
        for _depth in range(16):
            following = []
            for current, inversions in frontier:
                for alias in level.alias.get(current, []):
                    if alias == end:
                        return elements + inversions, None
                    following.append((alias, inversions))
                if current == end:
                    return elements + inversions, None
                for cell, name, pin in level.loads.get(current, []):
                    if cell in modules and pin.startswith("scan_in["):
                        found = (cell, name, pin, inversions)
                    elif pin == "SI" and cell.startswith("SDF"):
                        found = (cell, name, pin, inversions)
                    elif pin == "D" and re.match(r"^D[HL]Lx", cell):
                        found = (cell, name, pin, inversions)
                    elif pin == "A" and (INVERTERS.match(cell) or BUFFERS.match(cell)):
                        output = level.output_net(name)
                        if output is not None:
                            extra = ["invert"] if INVERTERS.match(cell) else []
                            following.append((output, inversions + extra))
                    if found:
                        break
                if found:
                    break
            if found:
                break
            frontier = following
        if found is None:
            return elements, f"chain {index} stops after {count_flops(elements)} flops at net {net}"
        cell, name, pin, inversions = found
        elements.extend(inversions)
        if cell in modules:
            inner_index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner, problem = trace(levels[cell], modules, inner_index, levels)
            elements.extend(inner)
            if problem:
                return elements, f"inside {name}: {problem}"
            _, connections = level.instances[name]
            sub = modules[cell]
            bits = port_bits(sub, "scan_out")
            net = connections["scan_out"][bits.index(f"scan_out[{inner_index}]")]
            continue
        if cell.startswith("SDFH"):
            elements.append("rise")
        elif cell.startswith("SDFL"):
            elements.append("fall")
        elif cell.startswith("DLL"):
            elements.append("latch_low")
        else:
            elements.append("latch_high")
        net = level.output_net(name)
        if cell.startswith("SDF"):
            elements.append("invert")
    return elements, f"chain {index} does not end"


def count_flops(elements):
    return sum(1 for element in elements if element in ("rise", "fall"))


def model(elements, stimulus):
    """Shift the stimulus through the chain's elements, half a cycle at a time,
    and return scan_out as sampled a quarter period before each rising edge."""
    state = [None] * len(elements)

    def settle(value, high):
        for position, element in enumerate(elements):
            if element == "invert":
                value = None if value is None else 1 - value
            elif element in ("rise", "fall"):
                value = state[position]
            else:
                transparent = (element == "latch_high") == high
                if transparent:
                    state[position] = value
                value = state[position]
        return value

    def edge(value, kind):
        sampled = []
        for position, element in enumerate(elements):
            if element == "invert":
                value = None if value is None else 1 - value
            elif element in ("rise", "fall", "latch_low", "latch_high"):
                if element == kind:
                    sampled.append((position, value))
                value = state[position]
        for position, captured in sampled:
            state[position] = captured

    outputs = []
    value = None
    for bit in stimulus:
        edge(value, "rise")
        settle(value, True)
        edge(value, "fall")
        settle(value, False)
        outputs.append(settle(value, False))
        value = bit
        settle(value, False)
    return outputs


def testbench(path, top, chains, cycles, has_apb_clock, stimulus_path, result_path):
    clocks = "  always #5 clk = ~clk;\n"
    declare = "  reg clk = 1'b0;\n"
    connect = "    .clk(clk),\n"
    if has_apb_clock:
        clocks += "  always #5 pclk = ~pclk;\n"
        declare += "  reg pclk = 1'b0;\n"
        connect += "    .pclk(pclk),\n"
    with open(path, "w") as handle:
        handle.write(f"""// Scan shift testbench
`timescale 1ns / 10ps
module scan_flush_tb;
{declare}  reg [{chains - 1}:0] scan_in = 0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer result;

{clocks}
  {top} dut (
{connect}    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold the resets released and every other input low
  initial begin
    $readmemb("{stimulus_path}", pattern);
    result = $fopen("{result_path}", "w");
    #2.5;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5;
      $fdisplay(result, "%b", scan_out);
      scan_in = pattern[cycle];
      #5;
    end
    $fclose(result);
    $finish;
  end
endmodule
""")


def tie_inputs(module, skip):
    """Connections that hold the resets released and other inputs low."""
    lines = []
    for port, (direction, width) in module.ports.items():
        if direction != "input" or port in skip:
            continue
        bits = 1 if width is None else abs(width[0] - width[1]) + 1
        value = "1'b1" if port in ("rst_n", "presetn") else f"{bits}'b0"
        lines.append(f"    .{port}({value}),\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, partitions first")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    failures = 0

    # Read the netlists and trace every chain
    modules = {}
    for path in arguments.netlist:
        say(f"reading {path}")
        modules.update(parse_netlist(path))
    if arguments.level not in modules:
        print(f"FAIL scan/{arguments.level}/netlist: no module {arguments.level}")
        return 1
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[arguments.level]
    chains = len(port_bits(top, "scan_in")) if "scan_in" in top.ports else 0
    if chains != arguments.chains:
        print(f"FAIL scan/{arguments.level}/chains: {chains} chains, expected {arguments.chains}")
        failures += 1
    traced = []
    for index in range(chains):
        elements, problem = trace(levels[arguments.level], modules, index, levels)
        traced.append(elements)
        if problem:
            print(f"FAIL scan/{arguments.level}/trace_{index}: {problem}")
            failures += 1
        else:
            say(f"chain {index}: {count_flops(elements)} flops, "
                f"{elements.count('latch_low') + elements.count('latch_high')} lockup latches, "
                f"{elements.count('invert')} inversions")
    longest = max((len(elements) - elements.count("invert") for elements in traced), default=0)
    cycles = longest + 128

    # Draw a random pattern for every chain and predict scan_out
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    expected = [model(elements, stimulus[index]) for index, elements in enumerate(traced)]
    stimulus_path = os.path.join(arguments.out, "stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[index][cycle]) for index in reversed(range(chains))) + "\n")

    # Build the kit's cells and the testbench, and simulate
    flavours = sorted({match for module in modules.values() for cell, _, _ in module.instances
                       for match in re.findall(r"_ASAP7_75t_([A-Z]+)$", cell)})
    library = os.path.join(arguments.out, "cells.v")
    cell_library(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell"), flavours, library)
    bench = os.path.join(arguments.out, "scan_flush_tb.v")
    result_path = os.path.join(arguments.out, "scan_out.txt")
    testbench(bench, arguments.level, chains, cycles, "pclk" in top.ports, stimulus_path, result_path)
    with open(bench) as handle:
        text = handle.read()
    text = text.replace("    .scan_en(1'b1),\n", "    .scan_en(1'b1),\n" + tie_inputs(top, {"clk", "pclk", "scan_en", "scan_in"}))
    with open(bench, "w") as handle:
        handle.write(text)
    binary = os.path.join(arguments.out, "scan_flush.vvp")
    say(f"compiling {arguments.level} with the kit's cells ({', '.join(flavours)})")
    started = time.time()
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_flush_tb", library,
                            *arguments.model, *arguments.netlist, bench],
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print(f"FAIL scan/{arguments.level}/simulation: the netlist does not compile")
        return 1
    say(f"compiled in {time.time() - started:.0f} s, shifting {cycles} cycles")
    started = time.time()
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(result_path):
        print(run.stdout[-3000:], run.stderr[-3000:])
        print(f"FAIL scan/{arguments.level}/simulation: the simulation did not finish")
        return 1
    say(f"simulated in {time.time() - started:.0f} s")
    with open(result_path) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        print(f"FAIL scan/{arguments.level}/simulation: {len(samples)} samples, expected {cycles}")
        return 1

    # Compare each chain's output with the prediction once it is filled
    for index in range(chains):
        flops = count_flops(traced[index])
        known = [cycle for cycle in range(cycles) if expected[index][cycle] is not None]
        fill = known[0] if known else cycles
        mismatches = 0
        unknown = 0
        first = None
        for cycle in known:
            seen = samples[cycle][chains - 1 - index]
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected[index][cycle]:
                mismatches += 1
            else:
                continue
            if first is None:
                first = cycle
        print(f"FIGURE scan_chain_flops/{arguments.level}/{index} {flops}")
        print(f"FIGURE scan_chain_shift_cycles/{arguments.level}/{index} {fill}")
        compared = len(known)
        if compared < 128:
            print(f"FAIL scan/{arguments.level}/chain_{index}: only {compared} bits could be compared")
            failures += 1
        elif mismatches or unknown:
            print(f"FAIL scan/{arguments.level}/chain_{index}: {mismatches} wrong and {unknown} unknown "
                  f"of {compared} bits, first at cycle {first}")
            failures += 1
        else:
            print(f"PASS scan/{arguments.level}/chain_{index}: {compared} bits out as predicted, "
                  f"{flops} flops, {fill} shift cycles")

    if failures:
        say(f"{arguments.level}, {failures} items failed")
        return 1
    say(f"{arguments.level}, every chain shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
