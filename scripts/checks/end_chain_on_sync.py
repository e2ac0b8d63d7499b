#!/usr/bin/env python3
import re
import sys

import netlist
import scan_chains

# A bad input for the chain end check: a synchronizer's first stage trades
# names with the last flop of its own chain, as if stitching had put it last.
source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]
modules = netlist.read([source])
module = modules[top]
for index, port in enumerate(netlist.bits("scan_in", module.port_width["scan_in"])[::-1]):
    members = set()
    state = {"root": None, "latches": 0, "crossings": 0, "faults": []}
    _, _, _, last = scan_chains.follow(modules, module, port, f"{top}:{port}", "", members, state)
    stages = sorted(name for _, name in members if scan_chains.SYNC_FIRST_STAGE.search(name))
    if stages and last not in stages:
        break
else:
    sys.exit(f"end_chain_on_sync: no chain of {source} holds a synchronizer's first stage")

with open(source) as stream:
    text = stream.read()
names = {stages[0]: "end_chain_on_sync_a", last: "end_chain_on_sync_b"}
for name, placeholder in names.items():
    text, count = re.subn(rf"(SDFH\S+ )\\{re.escape(name)} ", rf"\g<1>{placeholder} ", text)
    if count != 1:
        sys.exit(f"end_chain_on_sync: {name} declared {count} times in {source}")
text = text.replace("end_chain_on_sync_a ", f"\\{last} ").replace("end_chain_on_sync_b ", f"\\{stages[0]} ")
with open(target, "w") as stream:
    stream.write(text)
print(f"end_chain_on_sync: chain {index} ends on {stages[0]}, which trades names with {last}, in {target}")
