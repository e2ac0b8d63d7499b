#!/usr/bin/env python3
import re
import sys

import netlist

# A bad input for the four-state run: the flops named by a prefix lose their
# synchronous reset and hold their value while the reset is asserted, as the
# RTL does with the reset branch taken out. Synthesis merges the reset into
# the enable logic, so no single gate input carries it, and a multiplexer is
# put in front of D instead: D = rst ? Q : D.
source, target, top, prefix, synchronizer = sys.argv[1:6]

module = netlist.read([source]).get(top)
if module is None:
    netlist.fail(f"cut_flop_reset: no module {top} in {source}")


def text_net(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net):
        return net
    return "\\" + net + " "


reset_flops = [name for name in module.instances if name.startswith(synchronizer)]
if len(reset_flops) != 1 or "QN" not in module.instances[reset_flops[0]][1]:
    netlist.fail(f"cut_flop_reset: {len(reset_flops)} synchronizer flops named {synchronizer}* with QN in {source}")
reset_low = text_net(module.instances[reset_flops[0]][1]["QN"])

flops = sorted(name for name, (master, pins) in module.instances.items()
               if name.startswith(prefix) and re.match(r"S?DF", master) and "D" in pins and "QN" in pins)
if not flops:
    netlist.fail(f"cut_flop_reset: no flop named {prefix}* with D and QN in {source}")

with open(source) as text_file:
    text = text_file.read()

cells = ["  INVx1_ASAP7_75t_L cut_reset_inverter (.A(" + reset_low + "), .Y(cut_reset));"]
wires = ["  wire cut_reset;"]
for index, flop in enumerate(flops):
    master, pins = module.instances[flop]
    found = re.search(re.escape(master) + r"\s+\\?" + re.escape(flop) + r"\s*\(.*?\);", text, flags=re.S)
    if found is None:
        netlist.fail(f"cut_flop_reset: {flop} not found in the text of {source}")
    cell = re.sub(r"\.D\([^()]*\)", f".D(cut_d{index})", found.group(0), count=1)
    text = text[:found.start()] + cell + text[found.end():]

    wires += [f"  wire cut_q{index};", f"  wire cut_d{index};"]
    cells += [f"  INVx1_ASAP7_75t_L cut_hold{index} (.A({text_net(pins['QN'])}), .Y(cut_q{index}));",
              f"  AO22x1_ASAP7_75t_L cut_mux{index} (.A1(cut_reset), .A2(cut_q{index}), .B1({reset_low}), "
              f".B2({text_net(pins['D'])}), .Y(cut_d{index}));"]
    print(f"cut_flop_reset: {flop} holds its value in reset")

start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).end()
header_end = text.index(";", start) + 1
end = start + re.search(r"\bendmodule\b", text[start:]).start()
text = text[:header_end] + "\n" + "\n".join(wires) + text[header_end:end] + "\n".join(cells) + "\n" + text[end:]

with open(target, "w") as text_file:
    text_file.write(text)
