#!/usr/bin/env python3
import os
import re
import sys

# A bad input for the scan trace: a spare flop drives a spare inverter, as if
# a fix had taken it, and still stands off the chains.
source, target = sys.argv[1], sys.argv[2]
prefix = os.environ["SPARE_PREFIX"]
with open(source) as netlist:
    text = netlist.read()
flop = re.search(rf"SDFHx\d_ASAP7_75t_\w+ ({prefix}\S+) \(", text)
inverter = re.search(rf"INVx\d_ASAP7_75t_\w+ ({prefix}\S+) \(\.A\(([^)]*)\)", text)
if flop is None or inverter is None:
    sys.exit(f"use_spare_flop: no spare flop and inverter in {source}")
net = "spare_fault_q"
edits = sorted([(flop.end(), flop.end(), f".QN({net}),\n    "), (inverter.start(2), inverter.end(2), net)],
               reverse=True)
for start, end, insert in edits:
    text = text[:start] + insert + text[end:]
with open(target, "w") as netlist:
    netlist.write(text)
print(f"use_spare_flop: {flop.group(1)} drives {inverter.group(1)} in {target}")
