"""Draws a routed DEF with its clock gates and the registers behind them marked in colour."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

NAME_PROPERTY = 1
# Gates are drawn larger than registers, so that each stands out of its group.
GATE_SIZE = 2.4
REGISTER_SIZE = 0.6
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("picture")
    parser.add_argument("--gate", default=r"^ICG", help="master of the clock gates")
    parser.add_argument("--group", action="append", default=[], metavar="REGEX=RRGGBB",
                        help="registers whose instance name matches REGEX, drawn in that colour")
    parser.add_argument("--size", type=int, nargs=2, default=(450, 1075))
    arguments = parser.parse_args()
    if not os.path.exists(arguments.definition):
        sys.exit(f"no layout at {arguments.definition}")
    groups = []
    for entry in arguments.group:
        pattern, _, colour = entry.rpartition("=")
        if not pattern or not re.fullmatch(r"[0-9A-Fa-f]{6}", colour):
            sys.exit(f"bad --group {entry}: give REGEX=RRGGBB")
        groups.append((re.compile(pattern), int(colour, 16)))
    gate = re.compile(arguments.gate)

    lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.instance_property_name = NAME_PROPERTY

    view = lay.LayoutView()
    index = view.load_layout(arguments.definition, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cells()[0]

    # MARKS
    layers = [layout.layer(db.LayerInfo(1000 + number, 0)) for number in range(len(groups))]
    gate_layer = layout.layer(db.LayerInfo(1100, 0, "clock gates"))
    counts = [0] * len(groups)
    gates = 0
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None:
            continue
        box = instance.bbox()
        centre = box.center()
        if gate.search(instance.cell.name):
            grow = int(GATE_SIZE / layout.dbu / 2)
            top.shapes(gate_layer).insert(db.Box(centre.x - grow, centre.y - grow, centre.x + grow, centre.y + grow))
            gates += 1
            continue
        if not REGISTER.search(instance.cell.name):
            continue
        for number, (pattern, _) in enumerate(groups):
            if pattern.search(name):
                grow = int(REGISTER_SIZE / layout.dbu / 2)
                top.shapes(layers[number]).insert(db.Box(centre.x - grow, centre.y - grow, centre.x + grow, centre.y + grow))
                counts[number] += 1
                break
    if gates == 0:
        sys.exit(f"no clock gate matches {arguments.gate} in {arguments.definition}")
    for count, entry in zip(counts, arguments.group):
        if count == 0:
            sys.exit(f"no register matches {entry} in {arguments.definition}")

    view.max_hier()
    for layer, colour in [(layer, colour) for layer, (_, colour) in zip(layers, groups)] + [(gate_layer, 0xFFFFFF)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(arguments.picture, *arguments.size)
    if not os.path.exists(arguments.picture):
        sys.exit(f"no picture written to {arguments.picture}")
    print(f"{arguments.picture}: {gates} clock gates in white, "
          + ", ".join(f"{count} of {entry}" for count, entry in zip(counts, arguments.group)))


if __name__ == "__main__":
    main()
