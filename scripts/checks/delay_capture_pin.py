#!/usr/bin/env python3
import re
import sys

# A bad input for flat timing: one pin of the rx_data[5] capture flop takes
# its net through a row of delay cells. A late CLK pin skews the receive clock
# and breaks hold, a late D pin breaks setup.
source, target, pin, count = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
with open(source) as netlist:
    text = netlist.read()
flop = re.search(r"SDFHx\d_ASAP7_75t_\w+ \\u_capture\.cap_data\[5\]\S* +\([^;]*?\." + pin + r"\(([^)]*)\)", text)
if not flop:
    sys.exit(f"delay_capture_pin: no {pin} pin on the capture flop of rx_data[5] in {source}")
original = flop.group(1)
cells = []
previous = original
for index in range(count):
    net = f"capture_{pin.lower()}_delay_{index}"
    cells.append(f" wire {net};")
    cells.append(f" HB4xp67_ASAP7_75t_L capture_{pin.lower()}_delay_cell_{index} (.A({previous}), .Y({net}));")
    previous = net
body = text[:flop.start(1)] + previous + text[flop.end(1):]
end = body.rindex("endmodule")
with open(target, "w") as netlist:
    netlist.write(body[:end] + "\n".join(cells) + "\n" + body[end:])
print(f"delay_capture_pin: {original} reaches {pin} of the rx_data[5] capture flop through {count} delay cells in {target}")
