#!/usr/bin/env python3
# Credit register without its reset, in a netlist copy

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts/checks"))
from scan_flush import parse_netlist

source, target = sys.argv[1], sys.argv[2]
module = parse_netlist(source)["mrigal_aff"]
drivers = {}
for cell, name, connections in module.instances:
    for pin in ("Y", "QN"):
        if connections.get(pin):
            drivers[connections[pin][0]] = (cell, name, connections)

# Walk back from lnk0_crd_valid through buffers and inverters to its register
net = "lnk0_crd_valid"
for _ in range(16):
    cell, name, connections = drivers[net]
    if cell.startswith("SDF"):
        break
    net = connections["A"][0]
else:
    sys.exit("credit_reset_removed: no register behind lnk0_crd_valid")

# Feed the register its own output, so that it keeps its power-up value
with open(source) as handle:
    text = handle.read()
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start()
end = text.index(";", start)
block = re.sub(r"\.D\([^)]*\)", f".D({connections['QN'][0]} )", text[start:end])
text = text[:start] + block + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"credit_reset_removed: {name} now holds its power-up value in {target}")
