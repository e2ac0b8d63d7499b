"""Draws a placed or routed DEF into a PNG with KLayout's layout view."""
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    definition, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ.get("MACRO_LEFS", "").split()
    if not os.path.exists(definition):
        sys.exit(f"no layout at {definition}")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.load_layout(definition, options, True)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, height)
    if not os.path.exists(picture):
        sys.exit(f"no picture written to {picture}")


if __name__ == "__main__":
    main()
