#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))
import netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SWAPPABLE = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")


class Patch(Exception):
    pass


# LEF PIN DIRECTIONS
def read_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
    return directions


# LIBERTY FUNCTIONS
PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def pattern(name):
    digest = b""
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            operand = primary()
            node = lambda values: MASK ^ operand(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise Patch(f"function {text!r} not understood")
        elif token in ("0", "1"):
            constant = MASK if token == "1" else 0
            node = lambda values: constant
        elif re.match(r"[A-Za-z_]", token):
            node = lambda values: values[token]
        else:
            raise Patch(f"function {text!r} not understood")
        while peek() == "'":
            take()
            inner = node
            node = lambda values, inner=inner: MASK ^ inner(values)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, primary()
            node = lambda values, left=left, right=right: left(values) & right(values)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            left, right = node, both()
            node = lambda values, left=left, right=right: left(values) ^ right(values)
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            left, right = node, exclusive()
            node = lambda values, left=left, right=right: left(values) | right(values)
        return node

    node = either()
    if peek() is not None:
        raise Patch(f"function {text!r} not understood")
    return node


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[cell][pin] = compile_function(found.group(1))
    return functions


class Design:
    def __init__(self, path, top, directions, functions):
        modules = netlist.read([path])
        if top not in modules:
            raise Patch(f"{path} has no module {top}")
        self.module = modules[top]
        self.directions = directions
        self.drivers = {}
        for instance, (master, pins) in self.module.instances.items():
            if master not in directions:
                raise Patch(f"{path}: {instance} is a {master}, which no LEF describes")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        raise Patch(f"{path}: net {net} has several drivers")
                    self.drivers[net] = (instance, pin)
        self.signatures = {}
        self.functions = functions

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return self.directions[master].get(pin, self.directions[master].get(base))

    def boundary(self, instance):
        master = self.module.instances[instance][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(CELL_SUFFIXES)

    def registers(self):
        return {name: master for name, (master, _) in self.module.instances.items() if SEQUENTIAL.match(master)}

    def macros(self):
        return {name: master for name, (master, _) in self.module.instances.items()
                if not master.endswith(CELL_SUFFIXES)}

    def inputs(self, instance):
        master, pins = self.module.instances[instance]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "input")

    # Synthesis restructures logic well away from a change, so cones are
    # compared by their function: every register output, port and macro pin
    # gets the same random patterns in both netlists, named by its name.
    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net in ("1'b0", "1'h0"):
            value = 0
        elif net in ("1'b1", "1'h1"):
            value = MASK
        elif net in self.drivers and not self.boundary(self.drivers[net][0]):
            instance, pin = self.drivers[net]
            master = self.module.instances[instance][0]
            if master not in self.functions or pin not in self.functions[master]:
                raise Patch(f"no function for {master} pin {pin}")
            self.signatures[net] = None
            values = {input_pin: self.signature(input_net) for input_pin, input_net in self.inputs(instance)}
            if None in values.values():
                raise Patch(f"combinational loop through {instance}")
            value = self.functions[master][pin](values)
        elif net in self.drivers:
            value = pattern("pin " + " ".join(self.drivers[net]))
        elif self.module.ports.get(net) == "input":
            value = pattern(f"port {net}")
        else:
            value = pattern("undriven")
        self.signatures[net] = value
        return value

    def cone(self, nets):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.drivers:
                continue
            instance = self.drivers[net][0]
            if instance in cells or self.boundary(instance):
                continue
            cells.add(instance)
            stack.extend(input_net for _, input_net in self.inputs(instance))
        return cells


def pin_signatures(design, instance):
    return {pin: design.signature(net) for pin, net in design.inputs(instance)}


# DATABASE NAMES
# The database keeps the brackets of a bus bit escaped within a flat name.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(item):
    if isinstance(item, (list, tuple)):
        return "{" + " ".join(tcl(part) for part in item) + "}"
    text = str(item)
    if re.search(r"[\s{}\"]", text):
        raise Patch(f"name {text!r} can not be written as a Tcl word")
    return "{" + text + "}" if text else "{}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="netlist synthesized from the RTL of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--max-registers", type=int, default=32)
    parser.add_argument("--max-cells", type=int, default=400)
    parser.add_argument("--output", required=True, help="Tcl patch for the layout script")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.lib)
    old = Design(arguments.old, arguments.top, directions, functions)
    new = Design(arguments.new, arguments.top, directions, functions)

    # REGISTERS BY CONE
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    changed = []
    for name in sorted(set(old_registers) & set(new_registers)):
        if old_registers[name] != new_registers[name]:
            raise Patch(f"register {name} changes from {old_registers[name]} to {new_registers[name]}")
        before = pin_signatures(old, name)
        after = pin_signatures(new, name)
        if before == after:
            continue
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        if pins != ["D"]:
            raise Patch(f"register {name} changes at {' '.join(pins)}, only D cones are patched")
        changed.append(name)

    # The patch only replaces register cones: ports and macros must see the
    # same logic as before.
    for name in sorted(set(old.macros()) | set(new.macros())):
        if old.macros().get(name) != new.macros().get(name):
            raise Patch(f"macro {name} differs between the netlists")
        if name in old_registers:
            continue
        if pin_signatures(old, name) != pin_signatures(new, name):
            raise Patch(f"the logic into macro {name} changes")
    outputs = sorted(net for net, direction in new.module.ports.items() if direction == "output")
    if outputs != sorted(net for net, direction in old.module.ports.items() if direction == "output"):
        raise Patch("the output ports differ")
    for net in outputs:
        if old.signature(net) != new.signature(net):
            raise Patch(f"the logic into output {net} changes")

    for name in added:
        if not SWAPPABLE.match(new_registers[name]):
            raise Patch(f"new register {name} is a {new_registers[name]}, which has no scan twin")
    for name in removed:
        if not SWAPPABLE.match(old_registers[name]):
            raise Patch(f"removed register {name} is a {old_registers[name]}, not a scan flop")
    touched = removed + added + changed
    if not touched:
        raise Patch("the netlists have the same registers and cones")
    if len(touched) > arguments.max_registers:
        raise Patch(f"{len(touched)} registers change, the patch takes {arguments.max_registers} at most")

    # NEW CONES
    roots = {}
    for name in added + changed:
        for pin, net in new.inputs(name):
            if pin != "CLK":
                roots[(name, pin)] = net
    cells = sorted(new.cone(roots.values()))
    if len(cells) > arguments.max_cells:
        raise Patch(f"the new cones hold {len(cells)} cells, the patch takes {arguments.max_cells} at most")
    for name in added:
        for pin, net in new.module.instances[name][1].items():
            if pin not in ("D", "CLK", "QN"):
                raise Patch(f"new register {name} has pin {pin}, which the patch does not connect")

    internal = {}
    for cell in cells:
        for pin, net in new.module.instances[cell][1].items():
            if new.direction(new.module.instances[cell][0], pin) == "output":
                internal[net] = f"eco_net_{len(internal)}"

    def reference(net):
        if net in internal:
            return ["net", internal[net]]
        if "'" in net:
            raise Patch(f"constant {net} on a cone input is not handled")
        if net in new.drivers:
            instance, pin = new.drivers[net]
            return ["pin", db_name(instance), pin]
        if new.module.ports.get(net) == "input":
            return ["port", db_name(net)]
        raise Patch(f"net {net} of the new cones has no driver")

    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(cells)}
    patch_cells = []
    for cell in cells:
        master, pins = new.module.instances[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output":
                connections.append([pin, ["net", internal[net]]])
            else:
                connections.append([pin, reference(net)])
        patch_cells.append([cell_names[cell], master, connections])
    register_inputs = [[db_name(name), pin, reference(net)] for (name, pin), net in sorted(roots.items())]
    new_flops = []
    for name in added:
        size, flavour = SWAPPABLE.match(new_registers[name]).groups()
        new_flops.append([db_name(name), f"SDFHx{size}_ASAP7_75t_{flavour}"])

    # OLD CONES
    old_cells = sorted(old.cone(net for name in removed + changed for pin, net in old.inputs(name) if pin != "CLK"))

    with open(arguments.output, "w") as out:
        out.write(f"# Written by scripts/eco/cone_patch.py from {arguments.old} and {arguments.new}\n")
        out.write(f"set eco_removed {tcl([db_name(name) for name in removed])}\n")
        out.write(f"set eco_changed {tcl([db_name(name) for name in changed])}\n")
        out.write(f"set eco_new_flops {tcl(new_flops)}\n")
        out.write(f"set eco_cells {tcl(patch_cells)}\n")
        out.write(f"set eco_register_inputs {tcl(register_inputs)}\n")
    summary = {
        "registers_removed": removed,
        "registers_added": added,
        "registers_changed": changed,
        "old_cone_cells": len(old_cells),
        "new_cone_cells": len(cells),
        "new_cone_masters": sorted({new.module.instances[cell][0] for cell in cells}),
        "new_cells": {cell_names[cell]: cell for cell in cells},
    }
    pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"registers: {len(removed)} removed, {len(added)} added, {len(changed)} with a changed cone")
    for kind, names in (("removed", removed), ("added", added), ("changed", changed)):
        for name in names:
            print(f"  {kind:8s} {name}")
    print(f"cones: {len(old_cells)} cells in the old netlist, {len(cells)} in the new")


if __name__ == "__main__":
    try:
        main()
    except (Patch, netlist.NetlistError, OSError) as error:
        print(f"FAIL patch: {error}")
        sys.exit(1)
