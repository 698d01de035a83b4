#!/usr/bin/env python3
# Plain hand-off SDC against its source

import argparse
import collections
import os
import re
import sys

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_timing_derate",
    "set_case_analysis", "set_driving_cell", "set_load", "set_input_transition",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_input_delay",
    "set_output_delay", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_disable_timing", "set_clock_groups",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}
SHOWN = ("setup_wns_ps", "setup_tns_ps", "hold_worst_ps")

failures = 0


def verdict(name, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {name} {detail}")


def commands(path):
    """Commands of an SDC file, continuation lines joined, comments left out."""
    found = []
    current = ""
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not current and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                current += line[:-1] + " "
                continue
            current += line
            found.append(" ".join(current.split()))
            current = ""
    if current:
        found.append(" ".join(current.split()))
    return found


def figures(path):
    values = {}
    if not os.path.exists(path):
        return None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    if values.get("complete") != "1":
        return None
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="figures and timer SDC of the source sessions")
    parser.add_argument("--written", required=True, help="figures and timer SDC of the plain SDC's sessions")
    parser.add_argument("--plain", required=True, help="folder of the plain SDC files")
    parser.add_argument("cases", nargs="+", help="LEVEL.MODE.CORNER")
    arguments = parser.parse_args()

    rows = []
    used = collections.Counter()
    for case in arguments.cases:
        level, mode, corner = case.split(".")
        tag = f"{level}/{mode}/{corner}"
        print(f"compare_sdc {tag}")

        # Compare every figure of the two sessions
        source = figures(os.path.join(arguments.source, f"{case}.txt"))
        written = figures(os.path.join(arguments.written, f"{case}.txt"))
        if source is None or written is None:
            missing = [name for name, value in (("source", source), ("written", written)) if value is None]
            verdict(f"handoff_sdc/figures/{tag}", False, f"no complete figures of the {' and '.join(missing)} session")
        else:
            keys = sorted(set(source) | set(written))
            absent = [key for key in keys if key not in source or key not in written]
            differ = [key for key in keys if key in source and key in written and source[key] != written[key]]
            for key in absent[:5]:
                print(f"  {key} only in the {'source' if key in source else 'written'} session")
            for key in differ[:10]:
                print(f"  {key}: source {source[key]}, written {written[key]}")
            shown = [key for key in SHOWN if key not in source or key not in written]
            verdict(f"handoff_sdc/figures/{tag}", not absent and not differ and not shown,
                    f"{len(keys)} figures, {len(absent)} missing, {len(differ)} different")
            for key in SHOWN:
                print(f"FIGURE {key}/{tag} source {source.get(key)} written {written.get(key)}")
            rows.append((level, mode, corner, source, written))

        # Compare the constraints as the timer holds them after each SDC
        paths = [os.path.join(folder, f"{case}.raw.sdc") for folder in (arguments.source, arguments.written)]
        if not all(os.path.exists(path) for path in paths):
            verdict(f"handoff_sdc/round_trip/{tag}", False, "a timer SDC is missing")
        else:
            before, after = (collections.Counter(commands(path)) for path in paths)
            lost = before - after
            gained = after - before
            for command in list(lost)[:3]:
                print(f"  only after the source: {command[:160]}")
            for command in list(gained)[:3]:
                print(f"  only after the plain SDC: {command[:160]}")
            verdict(f"handoff_sdc/round_trip/{tag}", not lost and not gained,
                    f"{sum(before.values())} commands, {sum(lost.values())} lost, {sum(gained.values())} gained")

        # Check that the plain SDC holds SDC commands and object queries only
        path = os.path.join(arguments.plain, f"{case}.sdc")
        if not os.path.exists(path):
            verdict(f"handoff_sdc/plain/{tag}", False, f"{path} is missing")
            continue
        faults = []
        for command in commands(path):
            name = command.split()[0]
            used[name] += 1
            if name not in SDC_COMMANDS:
                faults.append(f"command {name}")
            if "$" in re.sub(r"\{[^{}]*\}", "", command) or "{*}" in command:
                faults.append(f"a variable in {command[:80]}")
            for query in re.findall(r"\[\s*([A-Za-z_]\w*)", re.sub(r"\{[^{}]*\}", "", command)):
                if query not in QUERIES:
                    faults.append(f"query {query}")
        for fault in sorted(set(faults))[:5]:
            print(f"  not plain SDC: {fault}")
        verdict(f"handoff_sdc/plain/{tag}", not faults, f"{len(commands(path))} commands")

    # Check that the files of one level and mode differ only in their reference pins
    groups = collections.defaultdict(list)
    for case in arguments.cases:
        level, mode, corner = case.split(".")
        path = os.path.join(arguments.plain, f"{case}.sdc")
        if os.path.exists(path):
            groups[(level, mode)].append(path)
    for (level, mode), paths in sorted(groups.items()):
        if len(paths) < 2:
            print(f"note: one corner of {level}/{mode}, so its corners are not compared")
            continue
        texts = []
        for path in paths:
            texts.append([re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin PIN", command)
                          for command in commands(path)])
        same = all(text == texts[0] for text in texts[1:])
        verdict(f"handoff_sdc/corners/{level}/{mode}", same,
                f"{len(paths)} corners {'differ only in reference pins' if same else 'differ beyond reference pins'}")

    # Print the figures side by side
    if rows:
        print("compare_sdc: setup WNS, setup TNS and worst hold (ps), source / plain SDC")
        for level, mode, corner, source, written in rows:
            cells = [f"{source.get(key)} / {written.get(key)}" for key in SHOWN]
            print(f"  {level:12s} {mode:6s} {corner:3s} " + "   ".join(f"{cell:>20s}" for cell in cells))
    print("compare_sdc: commands in the plain SDC: "
          + ", ".join(f"{name} {count}" for name, count in sorted(used.items())))
    if failures:
        print(f"compare_sdc: {failures} items failed")
        return 1
    print("compare_sdc: every item passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
