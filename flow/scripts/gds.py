#!/usr/bin/env python3
# ==============================================================================
# gds.py
# Final DEF streamed to GDS with KLayout
# ==============================================================================

import os
import sys
from pathlib import Path

import klayout.db as db

DESIGN = "ipe_top"
VTS = ("L", "R", "SL")

# The SRAMs have no layout in the kit and stay empty cells, which sign-off
# takes as black boxes.
MACROS = ("fakeram7_256x256", "fakeram7_64x256", "fakeram_256x64")


def main(def_path, gds_path):
    kit = Path(os.environ.get("KIT_DIR", "build/kit/asap7")).resolve()

    # --------------------------------------------------------------------------
    # Technology and LEFs
    # --------------------------------------------------------------------------

    # The kit's .lyt names its LEFs relative to the DEF's folder, and a DEF in
    # any other folder then loses its vias with only a warning. The LEFs are
    # given here by absolute path instead.
    technology = db.Technology()
    technology.load(str(kit / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = [kit / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [kit / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    lefs += [kit / "lef" / f"{macro}.lef" for macro in MACROS]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        sys.exit(f"gds: no such LEF {' '.join(missing)}")
    config.lef_files = [str(path) for path in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config

    # --------------------------------------------------------------------------
    # DEF, then the cells' own layouts
    # --------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: {def_path} has no cell {DESIGN}")

    # The LEF views of the cells are cleared and filled again from the kit's
    # GDS. Vias that the DEF instantiates stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in VTS:
        layout.read(str(kit / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Only the design's own tree is written, so the libraries' unused cells
    # are left behind.
    final = db.Layout()
    final.dbu = layout.dbu
    final.create_cell(DESIGN).copy_tree(top)

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty() and cell.name not in MACROS:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != DESIGN and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {gds_path} not written")

    final.write(gds_path)
    print(f"gds: wrote {gds_path} with {final.cells()} cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    main(sys.argv[1], sys.argv[2])
