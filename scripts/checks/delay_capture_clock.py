#!/usr/bin/env python3
import re
import sys

# A bad input for flat timing: the capture flop of rx_data[5] takes its clock
# through three delay cells more than the other 128 capture flops.
source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()
flop = re.search(r"SDFHx\d_ASAP7_75t_\w+ \\u_capture\.cap_data\[5\]\S* +\(\.CLK\(([^)]*)\)", text)
if not flop:
    sys.exit(f"delay_capture_clock: no capture flop of rx_data[5] in {source}")
clock = flop.group(1)
cells = [" wire capture_clock_delay_0;"]
previous = clock
for index in range(3):
    net = f"capture_clock_delay_{index}"
    if index:
        cells.append(f" wire {net};")
    cells.append(f" HB4xp67_ASAP7_75t_L capture_clock_delay_cell_{index} (.A({previous}), .Y({net}));")
    previous = net
body = text[:flop.start(1)] + previous + text[flop.end(1):]
end = body.rindex("endmodule")
with open(target, "w") as netlist:
    netlist.write(body[:end] + "\n".join(cells) + "\n" + body[end:])
print(f"delay_capture_clock: {clock} reaches the rx_data[5] capture flop through 3 delay cells in {target}")
