#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL|ASYNC_DFF)")
ICG = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CLOCK_NAME = re.compile(
    r"^(clkbuf_|clknet_|rx_clock_|sram_clock_|u_history_.*_clock$|u_\w*(clk|clock)_mux\.)")
PORT_BUFFER_NAME = re.compile(r"^(port_buffer_|scan_out_buffer_|rx_delay_)")
SPARE_NAME = re.compile(r"^spare_")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|endmodule)\b")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


class Failure(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# INPUT FILES

def read_instances(path):
    instances = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
            instances[fields[0]] = {
                "cell": fields[1], "internal": internal, "switching": switching,
                "leakage": leakage, "total": total}
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    module = None
    cells = {}
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if DECLARATION.match(statement):
            if statement.startswith("module"):
                module = statement.split()[1].split("(")[0]
            # endmodule has no semicolon and leads the statement after it
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            else:
                continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"{path}: cannot parse statement {statement[:120]!r}")
        cell, name, body = match.groups()
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        if body.strip() and not pins:
            raise Failure(f"{path}: cannot parse pins of {name}")
        cells[unescape(name)] = {"cell": cell, "pins": pins}
    if module is None:
        raise Failure(f"{path}: no module")
    return module, cells


def read_activity(path):
    activity = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY_LINE.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                try:
                    activity[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line!r}")
            elif line not in ACTIVITY_TRAILER:
                raise Failure(f"{path}:{number}: cannot parse {line!r}")
    if "core_clk" not in activity:
        raise Failure(f"{path}: no activity for core_clk")
    return activity


def pairs(values, what):
    result = {}
    for value in values:
        key, _, figure = value.partition("=")
        if not figure:
            raise Failure(f"{what} {value!r} is not CELL=VALUE")
        result[key] = figure
    return result


# CLASSIFICATION

def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot and head.startswith("u_") else "own"


def classify(name, cell):
    if PHYSICAL.match(cell):
        return "physical", None
    if not STD_CELL.search(cell):
        return "macro", cell
    if SPARE_NAME.match(name):
        return "spare", None
    if ICG.match(cell) or CLOCK_NAME.match(name):
        return "clock", None
    if PORT_BUFFER_NAME.match(name):
        return "port", None
    if SEQUENTIAL.match(cell):
        return "flops", unit_of(name)
    return "logic", unit_of(name) if unit_of(name) != "own" else None


def assign_logic_units(kinds, cells):
    drivers = {}
    sinks = defaultdict(list)
    for name, entry in cells.items():
        for pin, net in entry["pins"].items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append(name)

    pending = {name for name, (kind, unit) in kinds.items() if kind == "logic" and unit is None}

    # Backward from the flops' inputs, so logic counts with the nearest flop it feeds.
    queue = deque()
    for name in sorted(kinds):
        kind, unit = kinds[name]
        if kind in ("flops", "logic") and unit is not None:
            queue.append((name, unit))
    while queue:
        name, unit = queue.popleft()
        for pin, net in cells.get(name, {"pins": {}})["pins"].items():
            if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                continue
            source = drivers.get(net)
            if source in pending:
                pending.discard(source)
                kinds[source] = ("logic", unit)
                queue.append((source, unit))

    # Forward from the flops' outputs for logic that only reaches ports or macros.
    queue = deque(sorted((name, unit) for name, (kind, unit) in kinds.items()
                         if kind in ("flops", "logic") and unit is not None))
    while queue and pending:
        name, unit = queue.popleft()
        for pin, net in cells.get(name, {"pins": {}})["pins"].items():
            if pin not in OUTPUT_PINS:
                continue
            for sink in sinks.get(net, ()):
                if sink in pending:
                    pending.discard(sink)
                    kinds[sink] = ("logic", unit)
                    queue.append((sink, unit))

    for name in pending:
        kinds[name] = ("logic", "own")


def clock_gate(name, cells, kinds, drivers):
    net = cells[name]["pins"].get("CLK")
    for _ in range(64):
        source = drivers.get(net)
        if source is None:
            return None
        if ICG.match(cells[source]["cell"]):
            return source
        if not PASS_CELL.match(cells[source]["cell"]) and kinds.get(source, ("",))[0] != "clock":
            return None
        inputs = [value for pin, value in cells[source]["pins"].items() if pin not in OUTPUT_PINS]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


# REPORT

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def exact(value):
    return f"{value * 1e3:.6g}"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule,
             "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    print("\n".join(line.rstrip() for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Power of one level by group, from the power check's outputs.")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist of the level")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--grade", default="", help="label of the grade, for the titles and the CSV")
    parser.add_argument("--macro-report", action="append", default=[],
                        help="CELL=report.json whose power_mw counts for each instance of CELL")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="CELL=MW added to each instance of CELL, as power.macro_mw does")
    parser.add_argument("--registers", type=int, default=0, help="register groups per unit, 0 for all")
    parser.add_argument("--csv", help="append the group figures to this CSV file")
    args = parser.parse_args()

    instances = read_instances(args.instances)
    level, cells = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    cycles_per_second = activity["core_clk"][0] / 2

    macro_watts = {}
    for cell, path in pairs(args.macro_report, "--macro-report").items():
        try:
            figures = json.load(open(path))["figures"]
            macro_watts[cell] = {figure: figures[f"{figure}_power_mw"] / 1e3
                                 for figure in ("internal", "switching", "leakage")}
            macro_watts[cell]["total"] = figures["power_mw"] / 1e3
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"{path}: no power figures ({error})")
    added_watts = {cell: float(value) / 1e3 for cell, value in pairs(args.macro_mw, "--macro-mw").items()}

    # CLASSIFY
    kinds = {}
    for name, entry in instances.items():
        if name not in cells and not PHYSICAL.match(entry["cell"]):
            raise Failure(f"{name} ({entry['cell']}) is not in the netlist")
        if name in cells and cells[name]["cell"] != entry["cell"]:
            raise Failure(f"{name} is {entry['cell']} in the power report, {cells[name]['cell']} in the netlist")
        kinds[name] = classify(name, entry["cell"])
    for name, (kind, cell) in kinds.items():
        if kind == "macro" and not cell.startswith("fakeram") and cell not in macro_watts:
            raise Failure(f"cannot classify {name} ({cell}): not an SRAM, and no --macro-report {cell}=REPORT")
        if kind not in ("physical", "macro", "spare") and not OUTPUT_PINS & set(cells[name]["pins"]):
            raise Failure(f"cannot classify {name} ({instances[name]['cell']}): no known output pin")
    missing = [name for name in cells if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, first {missing[0]}")
    assign_logic_units(kinds, cells)

    # MACRO POWER
    for name, entry in instances.items():
        kind, cell = kinds[name]
        if kind != "macro":
            continue
        if cell in macro_watts:
            for figure, watts in macro_watts[cell].items():
                entry[figure] += watts
            entry["model"] = macro_watts[cell]["total"]
        elif entry["total"] == 0.0:
            raise Failure(f"{name} ({cell}) has no power: give --macro-report {cell}=REPORT")
        entry["liberty"] = entry["total"] - entry.get("model", 0.0)
        entry["added"] = added_watts.get(cell, 0.0)
        entry["total"] += entry["added"]

    # GROUPS
    groups = defaultdict(lambda: {"count": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0})
    leakage = defaultdict(lambda: [0, 0.0])
    for name, entry in instances.items():
        kind, unit = kinds[name]
        if kind == "physical":
            continue
        key = (kind, unit or "")
        group = groups[key]
        group["count"] += 1
        for figure in ("internal", "switching", "leakage", "total"):
            group[figure] += entry[figure]
        if kind == "macro":
            leakage["macro " + unit][0] += 1
            leakage["macro " + unit][1] += entry["leakage"]
        else:
            flavour = VT_NAMES[STD_CELL.search(entry["cell"]).group(1)]
            leakage[flavour][0] += 1
            leakage[flavour][1] += entry["leakage"]

    total = sum(group["total"] for group in groups.values())
    titles = {"flops": "flops", "clock": "clock tree and clock gates", "logic": "logic",
              "port": "port buffers", "spare": "spare cells", "macro": "macro"}
    order = ["flops", "clock", "logic", "port", "spare", "macro"]
    suffix = f" at {args.grade}" if args.grade else ""
    rows = []
    csv_rows = []
    for kind in order:
        for (group_kind, unit), group in sorted(groups.items()):
            if group_kind != kind:
                continue
            label = titles[kind] + (f" {unit}" if unit else "")
            if kind == "macro":
                label = f"{unit} macros"
            rows.append([label, group["count"], milliwatts(group["internal"]), milliwatts(group["switching"]),
                         milliwatts(group["leakage"]), milliwatts(group["total"]),
                         f"{100 * group['total'] / total:.1f}"])
            csv_rows.append([level, args.grade, "group", kind, unit, group["count"],
                             exact(group["internal"]), exact(group["switching"]),
                             exact(group["leakage"]), exact(group["total"]), "", "", ""])
    rows.append(["total", sum(group["count"] for group in groups.values()),
                 milliwatts(sum(group["internal"] for group in groups.values())),
                 milliwatts(sum(group["switching"] for group in groups.values())),
                 milliwatts(sum(group["leakage"] for group in groups.values())), milliwatts(total), "100.0"])
    csv_rows.append([level, args.grade, "total", "", "", rows[-1][1],
                     exact(sum(group["internal"] for group in groups.values())),
                     exact(sum(group["switching"] for group in groups.values())),
                     exact(sum(group["leakage"] for group in groups.values())), exact(total), "", "", ""])
    table(f"{level} power by group{suffix}",
          ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], rows)

    macros = defaultdict(list)
    for name, entry in instances.items():
        if kinds[name][0] == "macro":
            macros[kinds[name][1]].append(entry)
    if macros:
        rows = []
        for cell, entries in sorted(macros.items()):
            count = len(entries)
            rows.append([cell, count, milliwatts(sum(entry["liberty"] + entry.get("model", 0.0) for entry in entries) / count),
                         milliwatts(sum(entry["added"] for entry in entries) / count),
                         milliwatts(sum(entry["total"] for entry in entries) / count),
                         milliwatts(sum(entry["total"] for entry in entries))])
        table(f"{level} macros{suffix}",
              ["Macro", "Instances", "Model mW each", "Added mW each", "Total mW each", "Total mW"], rows)

    rows = []
    for flavour in ["LVT", "RVT", "SLVT"] + sorted(key for key in leakage if key.startswith("macro")):
        if flavour in leakage:
            count, watts = leakage[flavour]
            rows.append([flavour, count, f"{watts * 1e6:.2f}"])
            csv_rows.append([level, args.grade, "leakage", flavour, "", count, "", "", exact(watts),
                             "", "", "", ""])
    table(f"{level} leakage by threshold flavour{suffix}", ["Flavour", "Cells", "Leakage uW"], rows)

    # REGISTER GROUPS
    drivers = {}
    for name, entry in cells.items():
        for pin, net in entry["pins"].items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    registers = defaultdict(lambda: {"bits": 0, "total": 0.0, "rates": [], "gates": set()})
    for name, (kind, unit) in kinds.items():
        if kind != "flops":
            continue
        stripped = REGISTER_SUFFIX.sub("", name)
        if stripped == name and not cells[name]["cell"].startswith("DLL"):
            raise Failure(f"{name}: no register suffix in the flop's name")
        register = BIT_INDEX.sub("", stripped)
        group = registers[(unit, register)]
        group["bits"] += 1
        group["total"] += instances[name]["total"]
        rate = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if rate is None:
            raise Failure(f"{name}: no Q or QN activity")
        group["rates"].append(rate[0] / cycles_per_second)
        gate = clock_gate(name, cells, kinds, drivers)
        if gate is not None:
            group["gates"].add(gate)

    by_unit = defaultdict(list)
    for (unit, register), group in registers.items():
        by_unit[unit].append((register, group))
    for unit in sorted(by_unit):
        entries = sorted(by_unit[unit], key=lambda item: (-item[1]["total"], item[0]))
        rows = []
        for register, group in entries:
            lower = max(group["rates"])
            upper = min(1.0, sum(group["rates"]))
            enable = ""
            if group["gates"]:
                probabilities = sorted(activity.get(f"{gate}.ENA", (0.0, float("nan")))[1] for gate in group["gates"])
                enable = f"{probabilities[0]:.4f}" if len(probabilities) == 1 else \
                    f"{probabilities[0]:.4f} to {probabilities[-1]:.4f} ({len(probabilities)} gates)"
            csv_rows.append([level, args.grade, "register", register, unit, group["bits"], "", "", "",
                             exact(group["total"]), f"{lower:.5f}", f"{upper:.5f}", enable])
            rows.append([register, group["bits"], milliwatts(group["total"]), f"{lower:.4f}", f"{upper:.4f}",
                         enable or "none"])
        shown = rows[:args.registers] if args.registers else rows
        table(f"{level} {unit} register groups{suffix}",
              ["Register", "Flops", "Power mW", "Load share, at least", "Load share, at most", "Enable high"], shown)

    if args.csv:
        with open(args.csv, "a", newline="") as stream:
            writer = csv.writer(stream)
            if stream.tell() == 0:
                writer.writerow(["level", "grade", "table", "group", "unit", "cells", "internal_mw",
                                 "switching_mw", "leakage_mw", "total_mw", "load_share_min", "load_share_max",
                                 "enable_high"])
            writer.writerows(csv_rows)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
