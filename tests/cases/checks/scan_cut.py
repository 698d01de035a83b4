#!/usr/bin/env python3
# Scan chain cut in a netlist copy

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the scan input of the first scan flop low, which cuts its chain there
pattern = re.compile(r"(\.SI\()([^)]*)(\))")
match = pattern.search(text)
if match is None:
    sys.exit("scan_cut: no scan input in " + source)
text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_cut: tied the scan input on net {match.group(2).strip()} low in {target}")
