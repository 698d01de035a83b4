#!/usr/bin/env python3
# Four-state reset runs

import argparse
import os
import subprocess
import sys
import time

from kit_cells import cell_library

# Runs of the testbench: both resets, then each alone and both again; the core
# reset alone from power-up; the APB reset alone from power-up
RUNS = {0: "both, then each alone", 1: "core reset from power-up", 2: "APB reset from power-up"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlists, partitions first")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shift-cycles", type=int, default=2000)
    parser.add_argument("--run", type=int, action="append", choices=sorted(RUNS), help="default: every run")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Build the kit's cells and compile the testbench on the netlists
    library = os.path.join(arguments.out, "cells.v")
    cell_library(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell"), ["L", "SL"], library)
    binary = os.path.join(arguments.out, "reset_x.vvp")
    print(f"reset_x: compiling {' '.join(arguments.netlist)}", flush=True)
    build = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "reset_x_tb", library, *arguments.model,
                            *arguments.netlist, arguments.bench], capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:], build.stderr[-3000:])
        print("FAIL reset_x/compile: the netlist does not compile")
        return 1

    # Start every run at once and wait for all of them
    started = time.time()
    processes = {}
    runs = arguments.run or sorted(RUNS)
    for run in runs:
        name = RUNS[run]
        log = open(os.path.join(arguments.out, f"run_{run}.log"), "w")
        processes[run] = (subprocess.Popen(["vvp", "-n", binary, f"+start={run}",
                                            f"+shift_cycles={arguments.shift_cycles}"],
                                           stdout=log, stderr=subprocess.STDOUT), log)
        print(f"reset_x: run {run} started ({name})", flush=True)
    failures = 0
    for run, (process, log) in processes.items():
        status = process.wait()
        log.close()
        with open(os.path.join(arguments.out, f"run_{run}.log")) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if line.startswith(("PASS", "FAIL", "FIGURE", "reset_x")):
                print(line)
        if status != 0 or "reset_x: every check passed" not in lines:
            print(f"FAIL reset_x/run_{run}: the run did not pass every check")
            failures += 1
    print(f"reset_x: {len(runs)} runs in {time.time() - started:.0f} s", flush=True)

    if failures:
        print(f"reset_x: {failures} runs failed")
        return 1
    print("reset_x: every run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
