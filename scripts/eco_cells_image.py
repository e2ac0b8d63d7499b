"""Draws a routed DEF with the cells that an ECO added marked in colour."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

NAME_PROPERTY = 1
# Fill and taps are placed anew by every routing, so they never count as ECO cells.
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL)")
# Cells are a few hundred nanometres wide, so each mark is drawn at least this wide (um).
MARK_SIZE = 0.8


def component_names(path):
    names = set()
    inside = False
    with open(path) as definition:
        for line in definition:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside and line.lstrip().startswith("- "):
                # KLayout reads the DEF's escapes away, as in bus\[3\].
                names.add(line.split()[1].replace("\\", ""))
    sys.exit(f"no COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("definition")
    parser.add_argument("before", help="DEF of the release before")
    parser.add_argument("picture")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--size", type=int, nargs=2, default=(450, 1075))
    arguments = parser.parse_args()
    for path in (arguments.definition, arguments.before):
        if not os.path.exists(path):
            sys.exit(f"no layout at {path}")
    before = component_names(arguments.before)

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
    spare_layer = layout.layer(db.LayerInfo(1000, 0, "spare cells"))
    eco_layer = layout.layer(db.LayerInfo(1001, 0, "other ECO cells"))
    grow = int(MARK_SIZE / layout.dbu / 2)
    counts = {spare_layer: 0, eco_layer: 0}
    for instance in top.each_inst():
        name = instance.property(NAME_PROPERTY)
        if name is None or name in before or LEFT_OUT.match(instance.cell.name):
            continue
        layer = spare_layer if name.startswith(arguments.prefix) else eco_layer
        box = instance.bbox()
        centre = box.center()
        mark = db.Box(centre.x - grow, centre.y - grow, centre.x + grow, centre.y + grow) + box
        top.shapes(layer).insert(mark)
        counts[layer] += 1
    if counts[spare_layer] == 0:
        sys.exit(f"no cell named {arguments.prefix}* in {arguments.definition}")

    view.max_hier()
    for layer, colour in ((spare_layer, 0xFFFFFF), (eco_layer, 0xFF2020)):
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
    print(f"{arguments.picture}: {counts[spare_layer]} spare cells in white, {counts[eco_layer]} other ECO cells in red")


if __name__ == "__main__":
    main()
