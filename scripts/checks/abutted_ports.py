#!/usr/bin/env python3
import argparse
import re
import sys

RECEIVE_PORTS = re.compile(r"(rx_data|rx_valid|rx_rst_n|rx_clk)(\d+)(\[\d+\])?")
LANE_INSTANCE = re.compile(r"u_lane(\d+)")


class Failure(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


# TOP DEF
def read_top(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    dbu = int(units.group(1))

    lanes = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                             section(text, "COMPONENTS", path), re.M):
        name, master, x, y, orientation = match.groups()
        if master == "trg_lane":
            if orientation != "N":
                raise Failure(f"{name}: orientation {orientation}, only N is handled")
            lanes[name] = (int(x) / dbu, int(y) / dbu)
    if not lanes:
        raise Failure(f"{path}: no trg_lane instance")

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*- (\S+)", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name:
            raise Failure(f"unparsed pin statement: {statement.strip()[:60]}")
        if not (shape and place):
            continue
        if place.group(3) != "N":
            raise Failure(f"{name.group(1)}: pin orientation {place.group(3)}, only N is handled")
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in shape.group(2, 3, 4, 5))
        pins[name.group(1)] = (shape.group(1), ((x + x1) / dbu, (y + y1) / dbu, (x + x2) / dbu, (y + y2) / dbu))

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        if not statement.strip():
            continue
        head = statement.split("+", 1)[0]
        name = re.match(r"\s*- (\S+)", head)
        if not name:
            raise Failure(f"unparsed net statement: {statement.strip()[:60]}")
        nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return lanes, pins, nets


# LANE LEF
def read_lane_pins(path):
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        shape = re.search(r"LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))
        if shape:
            pins[match.group(1)] = (shape.group(1), tuple(float(value) for value in shape.group(2, 3, 4, 5)))
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


# LANE NETLIST
# Loads of each input port: every cell pin that the port's net reaches by name.
def read_lane_loads(path, ports):
    with open(path) as stream:
        text = stream.read()
    loads = {port: [] for port in ports}
    for match in re.finditer(r"^\s*(\w+) (\S+) \((.*?)\);", text, re.M | re.S):
        master, instance, connections = match.groups()
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net in loads:
                loads[net].append((master, instance, pin))
    return loads


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("lane_lef")
    parser.add_argument("lane_netlist")
    args = parser.parse_args()

    failures = 0
    try:
        lanes, top_pins, nets = read_top(args.top_def)
        lane_pins = read_lane_pins(args.lane_lef)

        # TOP: each receive port meets one lane pin, shape on shape
        abutted = 0
        for name in sorted(top_pins):
            match = RECEIVE_PORTS.fullmatch(name)
            if not match:
                continue
            lane = f"u_lane{match.group(2)}"
            lane_pin = match.group(1) + (match.group(3) or "")
            connections = nets.get(name)
            if connections is None:
                raise Failure(f"{name}: no net")
            others = [item for item in connections if item != ("PIN", name)]
            if others != [(lane, lane_pin)]:
                print(f"FAIL abutted_port {name}: meets {others}, expected only {lane}/{lane_pin}")
                failures += 1
                continue
            if lane not in lanes or lane_pin not in lane_pins:
                raise Failure(f"{name}: no {lane} or no lane pin {lane_pin}")
            layer, box = top_pins[name]
            lane_layer, lane_box = lane_pins[lane_pin]
            x, y = lanes[lane]
            placed = (lane_box[0] + x, lane_box[1] + y, lane_box[2] + x, lane_box[3] + y)
            if layer != lane_layer or not overlaps(box, placed):
                print(f"FAIL abutted_port {name}: {layer} {box} does not lie on {lane}/{lane_pin} {lane_layer} {placed}")
                failures += 1
                continue
            abutted += 1
        expected = 131 * len(lanes)
        if abutted + failures != expected:
            print(f"FAIL abutted_ports: {abutted + failures} receive ports found, expected {expected}")
            failures += 1
        print(f"{'PASS' if failures == 0 else 'FAIL'} abutted_ports: {abutted} of {expected} receive ports "
              f"lie on their lane pin with no other load")

        # LANE: each receive input but the clock meets one buffer or delay cell
        ports = [name for name in lane_pins if RECEIVE_PORTS.fullmatch(name + "0") and name != "rx_clk"]
        ports += [name for name in lane_pins if re.fullmatch(r"rx_data\[\d+\]", name)]
        ports = sorted(set(ports))
        loads = read_lane_loads(args.lane_netlist, ports)
        buffered = 0
        for port in ports:
            cells = loads[port]
            if len(cells) == 1 and re.match(r"(BUF|HB)", cells[0][0]):
                buffered += 1
            else:
                print(f"FAIL lane_port_buffer {port}: loads {cells}")
                failures += 1
        if len(ports) != 130:
            print(f"FAIL lane_port_buffers: {len(ports)} receive inputs besides rx_clk, expected 130")
            failures += 1
        print(f"{'PASS' if buffered == len(ports) == 130 else 'FAIL'} lane_port_buffers: {buffered} of "
              f"{len(ports)} receive inputs of the lane meet one buffer or delay cell")
    except (Failure, OSError) as failure:
        print(f"FAIL abutted_ports: {failure}")
        sys.exit(1)
    print(f"abutted ports: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
