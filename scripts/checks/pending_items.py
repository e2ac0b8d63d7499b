import argparse
import json
import os
import re
import sys

RECEIVE_INPUT = re.compile(r"^(rx_data[0-3]\[\d+\]|rx_valid[0-3]|rx_rst_n[0-3])$")
RECEIVE_CLOCK = re.compile(r"^rx_clk[0-3]$")
CLOCK_PORTS = {"core_clk", "ring_clk", "scan_clk"}
BUFFER_CELL = re.compile(r"^(BUFx|INVx|HB\dxp|HB\dx)")
CORNERS = ("SS", "TT", "FF")
RECEIVE_NETS = 524
RECEIVE_INPUTS = 520
PARASITICS_TEXT = re.compile(r"^(\d+) of (\d+) loaded nets have no or partial parasitics [^:]*: (.*?)(?: and (\d+) more)?$")
PORT_BUFFERS_TEXT = re.compile(r"^(\d+) ports meet logic with no buffer or pad between: (.*?)(?: and (\d+) more)?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


# NETLIST
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path):
    """Returns the ports as {bit name: direction} and, for each net bit, the cells on it."""
    words = tokens(open(path).read())
    ports = {}
    widths = {}
    cells_on = {}
    index = 0
    module_seen = False

    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)]

    def expression(start):
        """Net bits of one connection, and the index after it."""
        found = []
        position = start
        if words[position] == "{":
            position += 1
            while words[position] != "}":
                part, position = expression(position)
                found.extend(part)
                if words[position] == ",":
                    position += 1
            return found, position + 1
        word = words[position]
        position += 1
        if re.match(r"^\d+'", word) or word.isdigit():
            return [], position
        name = word[1:] if word.startswith("\\") else word
        if position < len(words) and words[position] == "[":
            high = int(words[position + 1])
            if words[position + 2] == ":":
                low = int(words[position + 3])
                return bits(name, (high, low)), position + 5
            return [f"{name}[{high}]"], position + 3
        return bits(name, widths.get(name)), position

    while index < len(words):
        word = words[index]
        if word == "module":
            if module_seen:
                raise ValueError(f"{path} holds more than one module")
            module_seen = True
            while words[index] != ";":
                index += 1
            index += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            index += 1
            width = None
            if words[index] == "[":
                width = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            while True:
                name = words[index]
                name = name[1:] if name.startswith("\\") else name
                widths[name] = width
                if word != "wire":
                    for bit in bits(name, width):
                        ports[bit] = word
                index += 1
                if words[index] == ";":
                    break
                index += 1
            index += 1
            continue
        if word in ("endmodule", "assign"):
            if word == "assign":
                raise ValueError(f"{path} has an assign statement, which this check does not read")
            index += 1
            continue
        # instance: CELL NAME ( .PIN(expr), ... );
        cell = word
        instance = words[index + 1]
        if words[index + 2] != "(":
            raise ValueError(f"{path}: unexpected '{' '.join(words[index:index + 4])}'")
        index += 3
        while words[index] != ")":
            if words[index] != ".":
                raise ValueError(f"{path}: unexpected '{words[index]}' in {instance}")
            pin = words[index + 1]
            index += 3
            nets = []
            if words[index] != ")":
                nets, index = expression(index)
            index += 1
            for net in nets:
                cells_on.setdefault(net, []).append((cell, instance, pin))
            if words[index] == ",":
                index += 1
        index += 2
    if not module_seen:
        raise ValueError(f"{path} holds no module")
    return ports, cells_on


def loaded_nets(ports, cells_on):
    """Nets with at least two ends, a port counting as one."""
    return {net for net, cells in cells_on.items() if len(cells) + (net in ports) >= 2}


def spef_nets(path):
    names = {}
    nets = set()
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name).replace("\\", "")
                nets.add(name)
    if not nets:
        raise ValueError(f"{path} holds no *D_NET")
    return nets


# SIGN-OFF REPORT
def items(report, check):
    entry = report["checks"].get(check)
    if entry is None:
        raise KeyError(f"the report has no check {check}")
    return entry["items"]


def listed(text, pattern):
    match = pattern.match(text)
    if not match:
        return None
    groups = match.groups()
    names = [name.strip() for name in groups[-2].split(",") if name.strip()]
    more = int(groups[-1]) if groups[-1] else 0
    return int(groups[0]), names, more, groups


def check_run(folder):
    failures = []
    notes = []
    report = json.load(open(os.path.join(folder, "report.json")))
    ports, cells_on = read_netlist(os.path.join(folder, "layout", "final.v"))
    receive_nets = {name for name in ports if RECEIVE_INPUT.match(name) or RECEIVE_CLOCK.match(name)}
    receive_inputs = {name for name in ports if RECEIVE_INPUT.match(name)}
    if len(receive_nets) != RECEIVE_NETS or len(receive_inputs) != RECEIVE_INPUTS:
        failures.append(f"the netlist has {len(receive_nets)} receive nets and {len(receive_inputs)} receive inputs, "
                        f"expected {RECEIVE_NETS} and {RECEIVE_INPUTS}")
    loaded = loaded_nets(ports, cells_on)

    # PARASITICS
    for item in items(report, "parasitics"):
        corner = item["name"]
        if corner not in CORNERS:
            failures.append(f"parasitics item {corner} is not a corner")
            continue
        without = loaded - spef_nets(os.path.join(folder, "parasitics", f"{corner}.spef"))
        if without != receive_nets:
            extra = sorted(without - receive_nets)[:5]
            lost = sorted(receive_nets - without)[:5]
            failures.append(f"parasitics {corner}: {len(without)} loaded nets have no parasitics in sign-off's SPEF, "
                            f"not the {RECEIVE_NETS} receive nets (others {extra}, receive nets with parasitics {lost})")
        if item["status"] == "pass":
            failures.append(f"parasitics {corner} passed, so its pending row covers nothing")
            continue
        parsed = listed(item["text"], PARASITICS_TEXT)
        if parsed is None:
            failures.append(f"parasitics {corner}: text not read: {item['text']}")
            continue
        count, names, more, groups = parsed
        total = int(groups[1])
        notes.append(f"parasitics {corner} {item['status']}: {count} of {total} loaded nets")
        if count != RECEIVE_NETS or count != len(names) + more or not set(names) <= receive_nets:
            failures.append(f"parasitics {corner}: {item['text']}")
        if total != len(loaded):
            failures.append(f"parasitics {corner}: sign-off counts {total} loaded nets, the netlist {len(loaded)}")

    # PORT BUFFERS
    # An input meets buffers or inverters alone, and an output is driven by
    # one, whatever else its net feeds inside the top.
    unbuffered = set()
    for port, direction in ports.items():
        if port in CLOCK_PORTS or RECEIVE_CLOCK.match(port):
            continue
        cells = cells_on.get(port, [])
        if direction == "input":
            buffered = bool(cells) and all(BUFFER_CELL.match(cell) for cell, _, _ in cells)
        else:
            buffered = any(BUFFER_CELL.match(cell) and pin == "Y" for cell, _, pin in cells)
        if not buffered:
            unbuffered.add(port)
    if unbuffered != receive_inputs:
        extra = sorted(unbuffered - receive_inputs)[:5]
        lost = sorted(receive_inputs - unbuffered)[:5]
        failures.append(f"port_buffers: {len(unbuffered)} ports meet no buffer alone in the netlist, not the "
                        f"{RECEIVE_INPUTS} receive inputs (others {extra}, receive inputs with a buffer {lost})")
    found = False
    for item in items(report, "electrical"):
        if item["name"] != "port_buffers":
            if item["status"] != "pass":
                failures.append(f"electrical {item['name']} is {item['status']}: {item['text']}")
            continue
        found = True
        if item["status"] == "pass":
            failures.append("port_buffers passed, so its pending row covers nothing")
            continue
        parsed = listed(item["text"], PORT_BUFFERS_TEXT)
        if parsed is None:
            failures.append(f"port_buffers: text not read: {item['text']}")
            continue
        count, names, more, _ = parsed
        notes.append(f"port_buffers {item['status']}: {count} ports")
        if count != RECEIVE_INPUTS or count != len(names) + more or not set(names) <= receive_inputs:
            failures.append(f"port_buffers: {item['text']}")
    if not found:
        failures.append("the report has no port_buffers item")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Holds the top's pending parasitics and port_buffers items to the "
                                                 "receive nets and inputs.")
    parser.add_argument("runs", nargs="+", help="folders of the top's whole sign-off runs")
    arguments = parser.parse_args()
    status = 0
    for folder in arguments.runs:
        try:
            failures, notes = check_run(folder)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failures, notes = [f"not read: {error}"], []
        for note in notes:
            print(f"NOTE {folder}: {note}")
        for failure in failures:
            print(f"FAIL pending_items {folder}: {failure}")
        if failures:
            status = 1
        else:
            print(f"PASS pending_items {folder}: the open items are the {RECEIVE_NETS} receive nets and the "
                  f"{RECEIVE_INPUTS} receive inputs")
    return status


if __name__ == "__main__":
    sys.exit(main())
