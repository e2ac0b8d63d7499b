#!/usr/bin/env python3
import argparse
import csv
import re
import sys

SIDES = ("south", "north", "west", "east")

# Shape offsets from the pin's placement point, for each DEF orientation.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# DEF
def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) )+);", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise Failure(f"{path}: no UNITS, DIEAREA or PINS section")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    die_box = (min(xs), min(ys), max(xs), max(ys))
    return int(units.group(1)), die_box, [parse_pin(item) for item in pins.group(1).split(";") if item.strip()]


def parse_pin(statement):
    tokens = statement.split()
    if tokens[0] != "-":
        raise Failure(f"unparsed pin statement: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "use": "SIGNAL", "shapes": [], "places": []}
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            try:
                box = tokens.index("(", index)
                numbers = [int(tokens[box + offset]) for offset in (1, 2, 5, 6)]
            except (ValueError, IndexError):
                raise Failure(f"{pin['name']}: unparsed LAYER shape")
            pin["shapes"].append((tokens[index + 1], numbers))
        elif token in ("PLACED", "FIXED", "COVER"):
            pin["places"].append((int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
        index += 1
    return pin


# Centre and side from the first port of a pin, in DEF units.
def locate(pin, die):
    if not pin["shapes"] or not pin["places"]:
        raise Failure(f"{pin['name']}: no placed shape")
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    x, y, orientation = pin["places"][0]
    corners = [ORIENTATIONS[orientation](px, py) for px, py in ((x1, y1), (x2, y2))]
    left = x + min(corner[0] for corner in corners)
    right = x + max(corner[0] for corner in corners)
    bottom = y + min(corner[1] for corner in corners)
    top = y + max(corner[1] for corner in corners)
    if bottom == die[1]:
        side = "south"
    elif top == die[3]:
        side = "north"
    elif left == die[0]:
        side = "west"
    elif right == die[2]:
        side = "east"
    else:
        raise Failure(f"{pin['name']}: not on a die edge")
    return side, layer, left + right, bottom + top


# DOCUMENTED ORDER
def documented_order(path, section):
    with open(path) as stream:
        lines = stream.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines[:-1])
                     if line.strip() == section and re.fullmatch(r"-{3,}", lines[index + 1].strip()))
    except StopIteration:
        raise Failure(f"{path}: no section '{section}'")
    borders = [index for index in range(start + 2, len(lines))
               if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise Failure(f"{path}: no table in section '{section}'")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    order = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [line[begin:end if number < len(columns) - 1 else None].strip()
                 for number, (begin, end) in enumerate(columns)]
        positions = expand_positions(cells[0], line)
        names = expand_names(cells[1], line)
        if len(positions) != len(names) or positions[0] != len(order):
            raise Failure(f"{path}: row '{line.strip()}' does not follow on")
        order.extend(names)
    if not order:
        raise Failure(f"{path}: empty table in section '{section}'")
    return order


def expand_positions(cell, line):
    single = re.fullmatch(r"(\d+)", cell)
    if single:
        return [int(single.group(1))]
    span = re.fullmatch(r"(\d+) to (\d+)", cell)
    if span and int(span.group(1)) <= int(span.group(2)):
        return list(range(int(span.group(1)), int(span.group(2)) + 1))
    raise Failure(f"unparsed position in row '{line.strip()}'")


def expand_names(cell, line):
    if re.fullmatch(r"[\w\[\]]+", cell):
        return [cell]
    span = re.fullmatch(r"(\w+)\[(\d+)\] to (\w+)\[(\d+)\]", cell)
    if span and span.group(1) == span.group(3) and int(span.group(2)) <= int(span.group(4)):
        return [f"{span.group(1)}[{bit}]" for bit in range(int(span.group(2)), int(span.group(4)) + 1)]
    raise Failure(f"unparsed pin in row '{line.strip()}'")


def compare(found, wanted, label):
    for position, (name, expected) in enumerate(zip(found, wanted)):
        if name != expected:
            raise Failure(f"receive_pin_order {label}: position {position} holds {name}, documented {expected}")
    if len(found) != len(wanted):
        raise Failure(f"receive_pin_order {label}: {len(found)} pins on the south edge, documented {len(wanted)}")
    print(f"PASS receive_pin_order {label}: {len(found)} pins west to east as documented")


# The top's receive pins carry the lane number after the lane's own port
# name (rx_data2[5] for rx_data[5] of lane 2).
def lane_of(name):
    match = re.fullmatch(r"(rx_[a-z_]+?)(\d+)(\[\d+\])?", name)
    if not match:
        return None, None
    return int(match.group(2)), match.group(1) + (match.group(3) or "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--receive-order", metavar="DOC", required=True)
    parser.add_argument("--lanes", type=int, default=0, help="receive groups on the top's south edge")
    args = parser.parse_args()

    try:
        dbu, die, pins = read_def(args.def_file)
        wanted = documented_order(args.receive_order, "Receive pin order")
        rows = []
        for pin in pins:
            if pin["use"] in ("POWER", "GROUND"):
                continue
            side, layer, x2, y2 = locate(pin, die)
            rows.append((side, pin["name"], layer, x2, y2))
        if not rows:
            raise Failure(f"{args.def_file}: no signal pins")

        # West to east along the south and north edges, south to north along
        # the west and east edges.
        rows.sort(key=lambda row: (SIDES.index(row[0]), row[3] if row[0] in ("south", "north") else row[4], row[1]))
        south = [row[1] for row in rows if row[0] == "south"]
        if args.lanes:
            groups = {}
            for name in south:
                lane, lane_name = lane_of(name)
                if lane is None:
                    raise Failure(f"receive_pin_order: {name} on the south edge is no lane's receive pin")
                groups.setdefault(lane, []).append(lane_name)
            if sorted(groups) != list(range(args.lanes)):
                raise Failure(f"receive_pin_order: south edge holds lanes {sorted(groups)}, expected 0 to {args.lanes - 1}")
            for lane, names in sorted(groups.items()):
                compare(names, wanted, f"lane {lane}")
        else:
            compare(south, wanted, "lane")
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)

    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["side", "position", "pin", "layer", "x_um", "y_um"])
        position = 0
        for number, (side, name, layer, x2, y2) in enumerate(rows):
            position = 0 if number == 0 or rows[number - 1][0] != side else position + 1
            writer.writerow([side, position, name, layer, f"{x2 / 2 / dbu:.4f}", f"{y2 / 2 / dbu:.4f}"])
    print(f"{args.output}: {len(rows)} pins")


if __name__ == "__main__":
    main()
