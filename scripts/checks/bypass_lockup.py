#!/usr/bin/env python3
import re
import sys

# A bad input for the lockup check: the first lockup latch becomes a buffer,
# so that its chain passes from one clock tree to the next without a latch.
source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
latch = re.search(r"DLLx\d_ASAP7_75t_\w+ (\S+) +\(([^;]*)\);", text)
if latch is None:
    sys.exit(f"bypass_lockup: no lockup latch in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", latch.group(2)))
if "D" not in pins or "Q" not in pins:
    sys.exit(f"bypass_lockup: {latch.group(1)} has no D or Q connection")
buffer = f"BUFx2_ASAP7_75t_L {latch.group(1)} (.A({pins['D']}),\n    .Y({pins['Q']}));"
with open(target, "w") as netlist:
    netlist.write(text[:latch.start()] + buffer + text[latch.end():])
print(f"bypass_lockup: {latch.group(1)} is a buffer in {target}")
