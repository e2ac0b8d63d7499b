#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

# Clock ports of the units, by the clock that drives them in the level.
CLOCK_PORTS = {"clk": "core_clk", "core_clk": "core_clk", "rx_clk": "rx_clk", "ring_clk": "ring_clk"}
PERIODS_PS = {"core_clk": 1000, "rx_clk": 1000, "ring_clk": 10000}
SETUP_UNCERTAINTY = 0.03
HOLD_UNCERTAINTY_PS = 10
CROSSING_PS = 1000

MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\b(.*?)\);", re.MULTILINE | re.DOTALL)
PORT = re.compile(r"\b(input|output)\s+(?:logic\s+|rect_t\s+)?(?:\[[^\]]*\]\s*)*(\w+)")
SECTION_LINE = re.compile(r"^=== (.+) ===$")
TOTAL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+cells$")
CELL_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REGISTERS_LINE = re.compile(r"^registers (\d+)$")
SYNTH_INSTANCE = re.compile(r"^\s+(\w+)\s+(\\?\S+)\s*\(", re.MULTILINE)
INSTANCE = re.compile(r"^\s+(\w+)\s+\\?\S+\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
HIERARCHY = "design hierarchy"
KEPT_FOLDER = "kept"


class Failure(Exception):
    pass


# UNIT CONSTRAINTS
def ports(module, files):
    for name in files:
        with open(name) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.DOTALL)
        for match in MODULE_HEADER.finditer(text):
            if match.group(1) == module:
                found = {"input": [], "output": []}
                for direction, port in PORT.findall(match.group(2)):
                    found[direction].append(port)
                declared = len(re.findall(r"\b(?:input|output|inout)\b", match.group(2)))
                if declared != len(found["input"]) + len(found["output"]):
                    raise Failure(f"{name}: read {len(found['input']) + len(found['output'])} of the "
                                  f"{declared} ports of {module}")
                return found
    raise Failure(f"module {module} is in none of the RTL files")


def write_sdc(module, files, output):
    found = ports(module, files)
    clocks = {}
    for port in found["input"]:
        if port in CLOCK_PORTS:
            clocks[CLOCK_PORTS[port]] = port
    inputs = [port for port in found["input"] if port not in CLOCK_PORTS]
    if not clocks:
        raise Failure(f"{module} has none of the clock ports {' '.join(CLOCK_PORTS)}")

    lines = ["# CLOCKS"]
    for clock, port in clocks.items():
        period = PERIODS_PS[clock]
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {port}]")
        lines.append(f"set_clock_uncertainty -setup {round(SETUP_UNCERTAINTY * period)} [get_clocks {clock}]")
    lines.append(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY_PS} [all_clocks]")

    lines += ["", "# DRIVERS AND LOADS",
              "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]",
              "set_load 4 [all_outputs]"]

    # A register of the neighbouring unit is taken to stand at each port, so a
    # port gets a whole cycle of each clock of the unit.
    lines += ["", "# PORTS"]
    for number, clock in enumerate(clocks):
        together = " -add_delay" if number else ""
        if inputs:
            lines.append(f"set_input_delay 0 -clock {clock}{together} [get_ports {{{' '.join(inputs)}}}]")
        if found["output"]:
            lines.append(f"set_output_delay 0 -clock {clock}{together} [get_ports {{{' '.join(found['output'])}}}]")

    lines += ["", "# DERATES",
              "set_timing_derate -early -cell_delay 0.95",
              "set_timing_derate -late -cell_delay 1.05",
              "set_timing_derate -early -net_delay 0.95",
              "set_timing_derate -late -net_delay 1.05"]

    if len(clocks) > 1:
        lines += ["", "# CLOCK CROSSINGS"]
        for source in clocks:
            for target in clocks:
                if source != target:
                    lines.append(f"set_max_delay {CROSSING_PS} -ignore_clock_latency "
                                 f"-from [get_clocks {source}] -to [get_clocks {target}]")
                    lines.append(f"set_false_path -hold -from [get_clocks {source}] -to [get_clocks {target}]")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# REPORTS
def read_sections(path):
    """Standard cells, their area and the macros or boxes of each module of a cell report."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    sections = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip()
            header = SECTION_LINE.match(line)
            if header:
                current = {"total": None, "listed": 0, "cells": 0, "area": 0.0, "macros": {}}
                sections[header.group(1)] = current
                continue
            if current is None:
                continue
            match = TOTAL_LINE.match(line)
            if match:
                current["total"] = int(match.group(1))
                continue
            match = CELL_LINE.match(line)
            if not match or current["total"] is None:
                continue
            count, cell_area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
            current["listed"] += count
            if STANDARD_CELL.search(cell):
                current["cells"] += count
                current["area"] += cell_area
            else:
                current["macros"][cell] = current["macros"].get(cell, 0) + count
    if not sections:
        raise Failure(f"{path} names no module")
    for name, section in sections.items():
        if section["total"] is None:
            raise Failure(f"{path} has no cell count for {name}")
        if section["listed"] != section["total"]:
            raise Failure(f"{path} lists {section['listed']} cells of {name} under a count of {section['total']}")
    return sections


def read_registers(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        for line in stream:
            match = REGISTERS_LINE.match(line.strip())
            if match:
                return int(match.group(1))
    raise Failure(f"{path} has no register count")


def read_single(folder):
    """Counts of a synthesis of one module, flattened."""
    path = os.path.join(folder, "cells.rpt")
    sections = read_sections(path)
    if len(sections) != 1:
        raise Failure(f"{path} holds {len(sections)} modules, expected one")
    counts = next(iter(sections.values()))
    counts["registers"] = read_registers(os.path.join(folder, "results.rpt"))
    return counts


def read_kept(folder, level, units):
    """Cells of each unit and of the level's own logic in one synthesis with the unit borders kept."""
    path = os.path.join(folder, "cells.rpt")
    sections = read_sections(path)
    missing = [name for name in units + [level, HIERARCHY] if name not in sections]
    if missing:
        raise Failure(f"{path} has no section for {' '.join(missing)}")
    extra = [name for name in sections if name not in units + [level, HIERARCHY]]
    if extra:
        raise Failure(f"{path} has modules that are not units: {' '.join(extra)}")
    kept = {name: sections[name]["cells"] for name in units + [level]}
    if sum(kept.values()) != sections[HIERARCHY]["cells"]:
        raise Failure(f"{path}: the modules add up to {sum(kept.values())} cells, the hierarchy to "
                      f"{sections[HIERARCHY]['cells']}")
    return kept


def read_inverters(folder, cells):
    """Flops, inverters and the inverters on a flop's inverted output in a flat netlist."""
    path = os.path.join(folder, "1_synth.v")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        instances = INSTANCE.findall(stream.read())
    standard = [(cell, pins) for cell, pins in instances if STANDARD_CELL.search(cell)]
    if len(standard) != cells:
        raise Failure(f"{path}: {len(standard)} standard cells read, {cells} in its cell report")
    flop_outputs = set()
    inverter_inputs = []
    for cell, pins in standard:
        connections = dict(PIN.findall(pins))
        if cell.startswith("DFF") and "QN" in connections:
            flop_outputs.add(connections["QN"].strip())
        elif cell.startswith("INV"):
            inverter_inputs.append(connections.get("A", "").strip())
    return {"flops": sum(cell.startswith("DFF") for cell, _ in standard),
            "inverters": len(inverter_inputs),
            "on_flops": sum(net in flop_outputs for net in inverter_inputs)}


def macro_text(macros, units=()):
    boxes = sum(count for cell, count in macros.items() if cell in units)
    parts = [f"{boxes} units as boxes"] if boxes else []
    parts += [f"{count} {cell}" for cell, count in sorted(macros.items()) if cell not in units]
    return ", ".join(parts)


# TABLE
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_table(level, flat_folder, unit_root, units):
    kept = read_kept(os.path.join(unit_root, KEPT_FOLDER), level, units)
    flat = read_single(flat_folder)
    inverters = read_inverters(flat_folder, flat["cells"])
    rows = []
    records = []
    total = {"cells": 0, "registers": 0, "area": 0.0, "kept": 0}
    alone = {unit: read_single(os.path.join(unit_root, unit)) for unit in units + [level]}
    for unit in units + [level]:
        counts = alone[unit]
        for key in ("cells", "registers", "area"):
            total[key] += counts[key]
        total["kept"] += kept[unit]
    for unit in units + [level]:
        counts = alone[unit]
        rows.append([f"{unit} (rest)" if unit == level else unit, f"{counts['cells']:,}",
                     f"{counts['registers']:,}", f"{counts['area']:,.1f}", f"{kept[unit]:,}",
                     f"{100.0 * counts['cells'] / total['cells']:.1f}%", macro_text(counts["macros"], units)])
        records.append([level, "rest" if unit == level else "unit", unit, counts["cells"], counts["registers"],
                        f"{counts['area']:.3f}", kept[unit]])
    rows.append(["sum", f"{total['cells']:,}", f"{total['registers']:,}", f"{total['area']:,.1f}",
                 f"{total['kept']:,}", "100.0%", ""])
    rows.append([f"{level}, flat", f"{flat['cells']:,}", f"{flat['registers']:,}", f"{flat['area']:,.1f}", "",
                 f"{100.0 * flat['cells'] / total['cells']:.1f}%", macro_text(flat["macros"])])
    records.append([level, "sum", "", total["cells"], total["registers"], f"{total['area']:.3f}", total["kept"]])
    records.append([level, "flat", level, flat["cells"], flat["registers"], f"{flat['area']:.3f}", ""])

    alone_difference = flat["cells"] - total["cells"]
    kept_difference = flat["cells"] - total["kept"]
    summary = (f"PASS unit_sizes {level}: flat {flat['cells']:,} cells and {flat['registers']:,} registers, "
               f"units alone {total['cells']:,} (flat {alone_difference:+,}) and {total['registers']:,}, "
               f"borders kept {total['kept']:,} (flat {kept_difference:+,}); flat {inverters['flops']:,} flops and "
               f"{inverters['inverters']:,} inverters, {inverters['on_flops']:,} of them on a flop output")
    return rows, records, summary


def write_table(levels, rst_path, csv_path):
    header = ["Module", "Cells alone", "Registers", "Area (um2)", "Cells, borders kept", "Share",
              "Macros and boxes aside"]
    text = []
    records = []
    summaries = []
    for level, flat_folder, unit_root, units in levels:
        rows, level_records, summary = level_table(level, flat_folder, unit_root, units)
        text += [level, "-" * len(level), ""] + rst_table(header, rows) + [""]
        records += level_records
        summaries.append(summary)
    with open(rst_path, "w") as stream:
        stream.write("\n".join(text))
    with open(csv_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "kind", "module", "cells_alone", "registers", "area_um2", "cells_kept"])
        writer.writerows(records)
    return text, summaries


# ROUTED CELLS
# Cells that the layout adds are told apart by the names the flow gives them.
ADDED_GROUPS = [
    ("hold repair", re.compile(r"^hold")),
    ("clock trees", re.compile(r"^(clkbuf|clkload|rx_clock)|_macro_clock$")),
    ("receive delay cells", re.compile(r"^rx_delay")),
    ("port buffers", re.compile(r"^(port_buffer|scan_out_buffer)")),
    ("other repair", re.compile(r"^(rebuffer|load_slew|max_length|remap|split|wire|gate_clone)")),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def synthesized_names(folder):
    path = os.path.join(folder, "1_synth.v")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        return {name.replace("\\", "") for cell, name in SYNTH_INSTANCE.findall(stream.read())
                if STANDARD_CELL.search(cell)}


def routed_groups(level, synth_folder, definition):
    synthesized = synthesized_names(synth_folder)
    if not os.path.isfile(definition):
        raise Failure(f"{definition} is missing")
    groups = {"from synthesis": 0, "tie cells": 0}
    groups.update({label: 0 for label, _ in ADDED_GROUPS})
    others = {}
    declared = None
    found = 0
    inside = False
    with open(definition) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.strip() or line.lstrip().startswith("+"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"{definition}:{number}: line not understood: {line.strip()}")
            found += 1
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if PHYSICAL_ONLY.match(master) or not STANDARD_CELL.search(master):
                continue
            if name in synthesized:
                groups["from synthesis"] += 1
            elif master.startswith("TIE"):
                groups["tie cells"] += 1
            else:
                label = next((label for label, pattern in ADDED_GROUPS if pattern.search(name)), None)
                if label:
                    groups[label] += 1
                else:
                    prefix = re.sub(r"\d+$", "", name)
                    others[prefix] = others.get(prefix, 0) + 1
    if declared is None or found != declared:
        raise Failure(f"{definition}: {found} components read, {declared} declared")
    routed = sum(groups.values()) + sum(others.values())
    lines = [f"{level}: {len(synthesized):,} cells synthesized, {routed:,} routed "
             f"({routed - len(synthesized):+,}), {len(synthesized) - groups['from synthesis']:,} "
             f"synthesized cells gone"]
    for label, count in groups.items():
        lines.append(f"  {label:<22} {count:>7,}")
    for prefix, count in sorted(others.items(), key=lambda item: -item[1]):
        lines.append(f"  other: {prefix:<15} {count:>7,}")
    return lines


# ROUTED AREA
KINDS = ["flops", "inverters on flops", "other inverters", "other logic", "hold cells", "repair cells",
         "clock tree", "clock gates", "port buffers", "spare cells", "tie cells"]
APART_KINDS = [("taps", re.compile(r"^TAPCELL")), ("fill", re.compile(r"^FILLER")),
               ("decap", re.compile(r"^DECAP")), ("SRAMs", re.compile(r"^fakeram")),
               ("lanes", re.compile(r"^trg_lane$"))]
MACRO_KINDS = ("SRAMs", "lanes")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
INVERTER = re.compile(r"^(INV|CKINV)")

# A cell that synthesis did not write and that matches none of these names
# fails the run, so that a new kind of added cell is sorted before it is
# counted.
ADDED_KINDS = [
    ("hold cells", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|rx_clock_|sram_clock_trunk_)|_macro_clock$")),
    ("port buffers", re.compile(r"^(port_buffer_|scan_out_buffer_|rx_delay_)")),
    ("spare cells", re.compile(r"^spare_")),
    ("repair cells", re.compile(r"^(rebuffer|load_slew|max_length|remap|split|wire|gate_clone)\d+$")),
]

# Instances of a level that are no unit of the table
# Spare cells drive nothing until an ECO uses them, so they form a row of
# their own.
SPARE_ROW = "spare cells"
LEVEL_GROUPS = [("reset syncs", re.compile(r"^u_\w+_sync$")),
                ("clock muxes and gates", re.compile(r"^u_\w+_(clk_mux|clock_mux|gate)$"))]

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_PORT = re.compile(r"^\s*-\s+(\S+)\s.*\+\s+DIRECTION\s+(\w+)")


def read_lefs(paths):
    """Area in nm2 and pin directions of every macro of the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        macro = pin = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    macro = {"area": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["area"] = round(float(words[1]) * 1000) * round(float(words[3]) * 1000)
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    else:
                        macro = None
    unsized = sorted(name for name, macro in macros.items() if macro["area"] is None)
    if unsized:
        raise Failure(f"the LEF files give no SIZE for {' '.join(unsized)}")
    return macros


def read_routed(definition, macros):
    """Components, port directions and the pins of each signal net of a routed DEF."""
    if not os.path.isfile(definition):
        raise Failure(f"{definition} is missing")
    components = []
    ports = {}
    nets = []
    declared = None
    section = None
    collecting = False
    with open(definition) as stream:
        for number, line in enumerate(stream, 1):
            if line[:1].isalpha():
                section = None if line.startswith("END ") else line.split()[0]
                if section == "COMPONENTS":
                    declared = int(line.split()[1])
                continue
            if section == "COMPONENTS":
                if not line.strip() or line.lstrip().startswith("+"):
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise Failure(f"{definition}:{number}: line not understood: {line.strip()}")
                name, master = match.group(1).replace("\\", ""), match.group(2)
                if master not in macros:
                    raise Failure(f"{definition}:{number}: {name} is a {master}, which is in none of the LEFs")
                components.append((name, master))
            elif section == "PINS":
                match = DEF_PORT.match(line)
                if match:
                    ports[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "NETS":
                # The pins of a net come before its first property. The
                # routing after it holds points that read like pins.
                if line.startswith("    - "):
                    nets.append([])
                    line = "".join(line.split(None, 2)[2:])
                    collecting = True
                if collecting:
                    text = line.split("+", 1)[0]
                    nets[-1] += [(instance.replace("\\", ""), pin.replace("\\", ""))
                                 for instance, pin in CONNECTION.findall(text)]
                    collecting = "+" not in line and ";" not in line
    if declared is None or len(components) != declared:
        raise Failure(f"{definition}: {len(components)} components read, {declared} declared")
    return components, ports, nets


def named_unit(name, units, level):
    """Unit of the instance that a cell name starts with, None for a name without hierarchy."""
    if "." not in name:
        return None
    prefix = name.split(".", 1)[0]
    if prefix in units:
        return prefix
    group = next((group for group, pattern in LEVEL_GROUPS if pattern.match(prefix)), None)
    if group is None:
        raise Failure(f"{level}: {name} is in {prefix}, which is no unit")
    return group


def cell_kind(name, master, synthesized, on_flop_output):
    kind = next((label for label, pattern in APART_KINDS if pattern.match(master)), None)
    if kind:
        return kind
    if not STANDARD_CELL.search(master):
        return None
    if SEQUENTIAL.match(master):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith("TIE"):
        return "tie cells"
    if name not in synthesized:
        return next((label for label, pattern in ADDED_KINDS if pattern.search(name)), None)
    if INVERTER.match(master):
        return "inverters on flops" if on_flop_output else "other inverters"
    return "other logic"


def area_level(level, synth_folder, definition, units, macros):
    synthesized = synthesized_names(synth_folder)
    components, ports, nets = read_routed(definition, macros)
    index = {name: number for number, (name, _) in enumerate(components)}
    masters = [master for _, master in components]

    # Drivers and loads of each net
    def is_driver(instance, pin):
        if instance == "PIN":
            if pin not in ports:
                raise Failure(f"{definition}: port {pin} is on a net but not among the pins")
            return ports[pin] == "INPUT"
        if instance not in index:
            raise Failure(f"{definition}: {instance} is on a net but not among the components")
        direction = macros[masters[index[instance]]]["pins"].get(pin)
        if direction is None:
            raise Failure(f"{definition}: {instance} is a {masters[index[instance]]}, which has no pin {pin}")
        return direction == "OUTPUT"

    loads = [[] for _ in components]
    on_flop_output = set()
    for pins in nets:
        drivers, sinks = [], []
        for instance, pin in pins:
            (drivers if is_driver(instance, pin) else sinks).append((instance, pin))
        cells = [index[instance] for instance, _ in drivers if instance != "PIN"]
        for cell in cells:
            loads[cell] += sinks
        if any(SEQUENTIAL.match(masters[cell]) for cell in cells):
            on_flop_output.update(index[instance] for instance, _ in sinks if instance != "PIN")

    kinds = []
    for number, (name, master) in enumerate(components):
        kind = cell_kind(name, master, synthesized, number in on_flop_output)
        if kind is None:
            raise Failure(f"{definition}: {name} ({master}) is no cell of a known kind and not from synthesis")
        kinds.append(kind)

    # Registers, clock gates and macros belong to the unit in their name, or
    # to the level itself if the name has no hierarchy. So do the output ports.
    level_row = f"{level} itself"
    order = list(units) + [group for group, _ in LEVEL_GROUPS] + [level_row, SPARE_ROW]
    physical = {label for label, _ in APART_KINDS} - set(MACRO_KINDS)
    endpoint_kinds = {"flops", "clock gates"} | set(MACRO_KINDS)
    unit_of = [None] * len(components)
    for number, (name, _) in enumerate(components):
        if kinds[number] not in physical:
            unit_of[number] = named_unit(name, units, level)
        if unit_of[number] is None and kinds[number] in endpoint_kinds:
            unit_of[number] = level_row

    # Endpoint pins numbered by unit, so that each unit is a range of bits
    endpoints = {}
    for sinks in loads:
        for instance, pin in sinks:
            if instance == "PIN":
                endpoints[(instance, pin)] = level_row
            elif kinds[index[instance]] in endpoint_kinds:
                endpoints[(instance, pin)] = unit_of[index[instance]]
    ordered = sorted(endpoints, key=lambda key: order.index(endpoints[key]))
    bit = {key: number for number, key in enumerate(ordered)}
    ranges = []
    for row in order:
        members = [bit[key] for key, unit in endpoints.items() if unit == row]
        if members:
            ranges.append((row, min(members), (1 << len(members)) - 1))

    # Endpoints reached forward through combinational cells, as bit masks
    reach = [None] * len(components)
    for start in range(len(components)):
        if kinds[start] in physical or kinds[start] in endpoint_kinds or reach[start] is not None:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            cell, finished = stack.pop()
            if finished:
                mask = 0
                for key in loads[cell]:
                    mask |= (1 << bit[key]) if key in bit else reach[index[key[0]]]
                reach[cell] = mask
                open_cells.discard(cell)
                continue
            if reach[cell] is not None:
                continue
            if cell in open_cells:
                raise Failure(f"{definition}: combinational loop through {components[cell][0]}")
            open_cells.add(cell)
            stack.append((cell, True))
            for key in loads[cell]:
                if key not in bit and reach[index[key[0]]] is None:
                    stack.append((index[key[0]], False))

    # A cell without hierarchy in its name goes to the unit whose endpoint
    # pins it reaches most, and on a tie to the unit listed first. Hold cells,
    # repair buffers and the clock tree are assigned the same way. A cell so
    # assigned that reaches endpoints of more than one unit counts as shared.
    shared = [False] * len(components)
    for number in range(len(components)):
        if unit_of[number] is not None or not reach[number]:
            continue
        reached = [(((reach[number] >> first) & mask).bit_count(), -position, row)
                   for position, (row, first, mask) in enumerate(ranges)]
        reached = [item for item in reached if item[0]]
        unit_of[number] = max(reached)[2]
        shared[number] = len(reached) > 1

    for number in range(len(components)):
        if unit_of[number] is None and kinds[number] == "spare cells":
            unit_of[number] = SPARE_ROW

    # Tallies
    table = {row: {kind: [0, 0, 0] for kind in KINDS} for row in order}
    apart = {label: [0, 0] for label, _ in APART_KINDS}
    total_area = 0
    for number, (name, master) in enumerate(components):
        area = macros[master]["area"]
        total_area += area
        if kinds[number] in apart:
            apart[kinds[number]][0] += 1
            apart[kinds[number]][1] += area
            continue
        if unit_of[number] is None:
            raise Failure(f"{definition}: {name} ({master}) reaches no register or port and has no unit")
        entry = table[unit_of[number]][kinds[number]]
        entry[0] += 1
        entry[1] += area
        entry[2] += shared[number]
    entries = [entry for row in table.values() for entry in row.values()] + list(apart.values())
    counted_cells = sum(entry[0] for entry in entries)
    counted_area = sum(entry[1] for entry in entries)
    if (counted_cells, counted_area) != (len(components), total_area):
        raise Failure(f"{definition}: the tables hold {counted_cells} cells in {counted_area / 1e6:.3f} um2, "
                      f"the components are {len(components)} in {total_area / 1e6:.3f} um2")
    return [row for row in order if any(entry[0] for entry in table[row].values())], table, apart


def um2(area):
    return f"{area / 1e6:,.1f}"


def area_tables(level, rows, table, apart):
    present = [kind for kind in KINDS if any(table[row][kind][0] for row in rows)]
    header = ["Unit", "Registers", "Shared"]
    for kind in present:
        header += [kind.capitalize(), "um2"]
    header += ["Cells", "Area (um2)", "Share"]
    cells_total = sum(table[row][kind][0] for row in rows for kind in KINDS)
    area_total = sum(table[row][kind][1] for row in rows for kind in KINDS)
    lines = []
    records = []
    sums = {kind: [0, 0, 0] for kind in KINDS}
    for row in rows:
        cells = sum(table[row][kind][0] for kind in KINDS)
        area = sum(table[row][kind][1] for kind in KINDS)
        line = [row, f"{table[row]['flops'][0]:,}", f"{sum(table[row][kind][2] for kind in KINDS):,}"]
        for kind in present:
            line += [f"{table[row][kind][0]:,}", um2(table[row][kind][1])]
        line += [f"{cells:,}", um2(area), f"{100.0 * area / area_total:.1f}%"]
        lines.append(line)
        for kind in KINDS:
            for position in range(3):
                sums[kind][position] += table[row][kind][position]
            if table[row][kind][0]:
                records.append([level, row, kind, table[row][kind][0], table[row][kind][2],
                                f"{table[row][kind][1] / 1e6:.3f}"])
    line = ["sum", f"{sums['flops'][0]:,}", f"{sum(entry[2] for entry in sums.values()):,}"]
    for kind in present:
        line += [f"{sums[kind][0]:,}", um2(sums[kind][1])]
    line += [f"{cells_total:,}", um2(area_total), "100.0%"]
    lines.append(line)

    apart_rows = [[label, f"{count:,}", um2(area)] for label, (count, area) in apart.items() if count]
    for label, (count, area) in apart.items():
        if count:
            records.append([level, "", label, count, "", f"{area / 1e6:.3f}"])
    components = cells_total + sum(count for count, _ in apart.values())
    area_all = area_total + sum(area for _, area in apart.values())
    apart_rows.append(["all components", f"{components:,}", um2(area_all)])
    text = [level, "-" * len(level), ""] + rst_table(header, lines) + [""]
    text += rst_table(["Apart", "Cells", "Area (um2)"], apart_rows) + [""]
    summary = (f"PASS unit_sizes area {level}: {components:,} components in {area_all / 1e6:,.1f} um2, "
               f"{cells_total:,} cells in {area_total / 1e6:,.1f} um2 over {len(rows)} units, "
               f"{sums['flops'][0]:,} registers, {sum(entry[2] for entry in sums.values()):,} cells shared")
    return text, records, sums, summary


def write_area(levels, lefs, rst_path, csv_path):
    macros = read_lefs(lefs)
    text = []
    records = []
    summaries = []
    kind_sums = []
    for level, synth_folder, definition, units in levels:
        rows, table, apart = area_level(level, synth_folder, definition, units, macros)
        level_text, level_records, sums, summary = area_tables(level, rows, table, apart)
        text += level_text
        records += level_records
        summaries.append(summary)
        kind_sums.append((level, sums, apart))

    header = ["Kind"]
    for level, _, _ in kind_sums:
        header += [f"{level} cells", "um2", "Share"]
    rows = []
    for kind in KINDS:
        row = [kind]
        for _, sums, _ in kind_sums:
            total = sum(entry[1] for entry in sums.values())
            row += [f"{sums[kind][0]:,}", um2(sums[kind][1]), f"{100.0 * sums[kind][1] / total:.1f}%"]
        rows.append(row)
    row = ["standard cells"]
    for _, sums, _ in kind_sums:
        row += [f"{sum(entry[0] for entry in sums.values()):,}", um2(sum(entry[1] for entry in sums.values())),
                "100.0%"]
    rows.append(row)
    for label, _ in APART_KINDS:
        if any(level_apart[label][0] for _, _, level_apart in kind_sums):
            row = [label]
            for _, _, level_apart in kind_sums:
                row += [f"{level_apart[label][0]:,}", um2(level_apart[label][1]), ""]
            rows.append(row)
    text += ["Kinds", "-----", "",
             "Shares are of the standard cells of each level, without taps, fill, decap and macros.", ""]
    text += rst_table(header, rows) + [""]

    with open(rst_path, "w") as stream:
        stream.write("\n".join(text))
    with open(csv_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "unit", "kind", "cells", "shared_cells", "area_um2"])
        writer.writerows(records)
    return text, summaries


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="clock constraints of one unit")
    sdc.add_argument("--module", required=True)
    sdc.add_argument("--output", required=True)
    sdc.add_argument("files", nargs="+")
    table = commands.add_parser("table", help="cells of each unit against the flat synthesis")
    table.add_argument("--level", nargs="+", action="append", required=True,
                       metavar="LEVEL FLAT_FOLDER UNIT_FOLDER UNIT",
                       help="the rest is in UNIT_FOLDER/LEVEL and the run with kept borders in UNIT_FOLDER/kept")
    table.add_argument("--rst", required=True)
    table.add_argument("--csv", required=True)
    routed = commands.add_parser("routed", help="cells of the routed levels by where they came from")
    routed.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "SYNTH_FOLDER", "DEF"))
    routed.add_argument("--output", required=True)
    area = commands.add_parser("area", help="routed cells and their area by unit and by kind")
    area.add_argument("--level", nargs="+", action="append", required=True,
                      metavar="LEVEL SYNTH_FOLDER DEF UNIT",
                      help="each UNIT is an instance of the level")
    area.add_argument("--lef", nargs="+", required=True)
    area.add_argument("--rst", required=True)
    area.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "sdc":
            write_sdc(arguments.module, arguments.files, arguments.output)
            return
        if arguments.command == "routed":
            lines = []
            for level, synth_folder, definition in arguments.level:
                lines += routed_groups(level, synth_folder, definition)
            with open(arguments.output, "w") as stream:
                stream.write("\n".join(lines) + "\n")
            print("\n".join(lines))
            return
        if arguments.command == "area":
            levels = []
            for entry in arguments.level:
                if len(entry) < 4:
                    raise Failure(f"--level {' '.join(entry)} names no unit")
                levels.append((entry[0], entry[1], entry[2], entry[3:]))
            text, summaries = write_area(levels, arguments.lef, arguments.rst, arguments.csv)
            print("\n".join(text))
            print("\n".join(summaries))
            return
        levels = []
        for entry in arguments.level:
            if len(entry) < 4:
                raise Failure(f"--level {' '.join(entry)} names no unit")
            levels.append((entry[0], entry[1], entry[2], entry[3:]))
        text, summaries = write_table(levels, arguments.rst, arguments.csv)
    except (OSError, Failure) as error:
        print(f"FAIL unit_sizes: {error}")
        sys.exit(1)
    print("\n".join(text))
    print("\n".join(summaries))


if __name__ == "__main__":
    main()
