import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_gds.py TOP.gds OUT.gds BLOCK.gds...")
    top_gds, out_gds, block_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    layout = db.Layout()
    layout.read(top_gds)

    # The top was streamed with each block as an empty cell. Marked as a ghost,
    # such a cell takes the block's own layout, while library cells that both
    # files hold stay as the top has them.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for block_file in block_files:
        block = db.Layout()
        block.read(block_file)
        name = block.top_cell().name
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"merge_gds: the top has no cell {name}")
        if not cell.is_empty():
            sys.exit(f"merge_gds: cell {name} of the top is not empty")
        cell.ghost_cell = True
        layout.read(block_file, options)
        if layout.cell(name).is_empty():
            sys.exit(f"merge_gds: cell {name} is still empty after reading {block_file}")
        print(f"merged {name} from {block_file}")

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells after the merge: {tops}")
    layout.write(out_gds)


if __name__ == "__main__":
    main()
