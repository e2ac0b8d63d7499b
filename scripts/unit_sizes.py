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
