"""Compares the base layers and the cell placement of two GDS files of a level."""
import argparse
import collections
import sys

import klayout.db as db

# Layers of the kit's DRC deck below M1 (19/0): wells, fins, gates,
# diffusion, selects, threshold implants and the local interconnect up to V0.
# A metal-only fix may change M1 and everything above it, since the router's
# V1 drops land on the M1 pins.
BASE_LAYERS = {
    "NWELL": (1, 0), "FIN": (2, 0), "GATE": (7, 0), "DUMMY": (8, 0), "GCUT": (10, 0), "ACTIVE": (11, 0),
    "NSELECT": (12, 0), "PSELECT": (13, 0), "LIG": (16, 0), "LISD": (17, 0), "V0": (18, 0), "SDT": (88, 0),
    "SLVT": (97, 0), "LVT": (98, 0), "SRAMDRC": (99, 0), "SRAMVT": (110, 0),
}


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL base_layers: {path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL base_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def base_shapes(layout):
    """Gives each cell's own base-layer shapes, as sorted text, by cell name."""
    indexes = {name: layout.find_layer(*number) for name, number in BASE_LAYERS.items()}
    shapes = {}
    for cell in layout.each_cell():
        own = {}
        for name, index in indexes.items():
            if index is None:
                continue
            region = db.Region(cell.shapes(index))
            if not region.is_empty():
                own[name] = region.merged()
        shapes[cell.name] = own
    return shapes


def holds_base(layout, shapes):
    """Names the cells that hold base-layer shapes themselves or below."""
    found = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        if shapes[cell.name] or any(layout.cell(child).name in found for child in cell.each_child_cell()):
            found.add(cell.name)
    return found


def placement(layout, top, based):
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in based:
            placed[(name, str(instance.dcplx_trans), instance.size())] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before, before_top = read(arguments.before)
    after, after_top = read(arguments.after)
    before_shapes = base_shapes(before)
    after_shapes = base_shapes(after)
    before_based = holds_base(before, before_shapes)
    after_based = holds_base(after, after_shapes)
    failures = 0

    # CELL CONTENTS
    differing = []
    for name in sorted(before_based | after_based):
        if name in (before_top.name, after_top.name):
            continue
        own_before = before_shapes.get(name, {})
        own_after = after_shapes.get(name, {})
        for layer in set(own_before) | set(own_after):
            old = own_before.get(layer, db.Region())
            new = own_after.get(layer, db.Region())
            if not (old ^ new).is_empty():
                differing.append(f"{name}/{layer}")
    result = "FAIL" if differing else "PASS"
    failures += bool(differing)
    print(f"{result} base_cells {len(before_based | after_based)} cells with base layers, "
          f"{len(differing)} differ {' '.join(differing[:5])}")

    # TOP-LEVEL SHAPES
    differing = []
    for layer in set(before_shapes[before_top.name]) | set(after_shapes[after_top.name]):
        old = before_shapes[before_top.name].get(layer, db.Region())
        new = after_shapes[after_top.name].get(layer, db.Region())
        if not (old ^ new).is_empty():
            differing.append(layer)
    result = "FAIL" if differing else "PASS"
    failures += bool(differing)
    print(f"{result} base_top_shapes layers that differ in the top cell: {' '.join(differing) or 'none'}")

    # PLACEMENT
    old = placement(before, before_top, before_based)
    new = placement(after, after_top, after_based)
    gone = old - new
    added = new - old
    result = "FAIL" if gone or added else "PASS"
    failures += bool(gone or added)
    examples = [f"-{name} {trans}" for name, trans, _ in list(gone)[:3]]
    examples += [f"+{name} {trans}" for name, trans, _ in list(added)[:3]]
    print(f"{result} cell_placement {sum(old.values())} cells before, {sum(new.values())} after, "
          f"{sum(gone.values())} gone, {sum(added.values())} new {' '.join(examples)}")

    print(f"base layers: {len(BASE_LAYERS)} layers and the placement compared, {failures} failed")
    if failures:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
