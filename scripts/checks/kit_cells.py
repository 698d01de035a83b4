#!/usr/bin/env python3
# Kit cell models for simulation

import argparse
import os
import re


def cell_library(stdcell_dir, flavours, path):
    """Build the kit's models for each threshold flavour, with a small
    clock-to-output delay on every flop and latch."""
    files = sorted(name for name in os.listdir(stdcell_dir) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    text = []
    for name in files:
        with open(os.path.join(stdcell_dir, name)) as handle:
            body = handle.read()
        if "_SEQ_" in name:
            # Delay Q and QN by 10 ps, so that a flop behind more clock buffers
            # still samples the old value in a zero-delay simulation.
            body = re.sub(r"\bbuf \((QN?),", r"buf #0.01 (\1,", body)

            # Drop the timing checks and the gates that only feed them, which
            # take most of the run time, and tie each delayed input to its pin.
            def untimed(match):
                delayed = re.findall(r"\bdelayed_([A-Za-z0-9]+)\b", match.group(1))
                ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(delayed)))
                return match.group(1) + ties + "endmodule"
            body = re.sub(r"(module .*?)\t// Timing.*?endmodule", untimed, body, flags=re.S)
        text.append(body)
    library = "\n".join(text)
    with open(path, "w") as handle:
        for flavour in flavours:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", library))
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flavour", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    stdcell = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    cell_library(stdcell, arguments.flavour, arguments.out)
    print(f"kit_cells: wrote {arguments.out} ({', '.join(arguments.flavour)})")


if __name__ == "__main__":
    main()
