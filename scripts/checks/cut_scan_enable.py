#!/usr/bin/env python3
import re
import sys

# A bad input for the shift check: one scan flop of a long chain loses its
# scan enable and takes D in shift as well.
source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+ (\S+) +\([^;]*?\.SE\(([^)]*)\)", text))
if len(flops) < 2001:
    sys.exit(f"cut_scan_enable: only {len(flops)} scan flops in {source}")
flop = flops[2000]
with open(target, "w") as netlist:
    netlist.write(text[:flop.start(2)] + "1'b0" + text[flop.end(2):])
print(f"cut_scan_enable: {flop.group(1)} has SE tied low in {target}")
