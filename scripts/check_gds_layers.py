#!/usr/bin/env python3
# ==============================================================================
# check_gds_layers.py
# No shape or via above M7 in a GDS
# ==============================================================================
# Usage: $PYTHON_EXE scripts/check_gds_layers.py GDS [--kit DIR] [--stock DIR]

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

REQUIRED = ("M8", "M9", "V7", "V8")


def layer_map(lyt):
    """{name: GDS layer number} from the LEF/DEF layer map of a .lyt."""
    text = Path(lyt).read_text()
    numbers = {}
    for entries in re.findall(r"layer_map\('(.*?)'\)", text):
        for entry in entries.split("';'"):
            name, _, target = entry.partition(" : ")
            if "." not in name and target:
                numbers[name.strip()] = int(target.split("/")[0])
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--kit", default="build/kit/asap7")
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms", "asap7"))
    arguments = parser.parse_args()

    # --------------------------------------------------------------------------
    # Layers above M7
    # --------------------------------------------------------------------------

    # The stock kit's map names every layer of the full stack, and the
    # reduced kit's map only those up to M7. What the first names and the
    # second lacks lies above M7.
    try:
        stock = layer_map(Path(arguments.stock) / "KLayout" / "asap7.lyt")
        reduced = layer_map(Path(arguments.kit) / "KLayout" / "asap7.lyt")
    except OSError as error:
        sys.exit(f"check_gds_layers: FAIL, can't read a layer map ({error})")
    above = {name: number for name, number in stock.items()
             if name not in reduced and number not in reduced.values()}
    if any(name not in above for name in REQUIRED):
        sys.exit(f"check_gds_layers: FAIL, the layer maps give no number for "
                 f"{', '.join(name for name in REQUIRED if name not in above)} above M7")

    # --------------------------------------------------------------------------
    # Shapes
    # --------------------------------------------------------------------------

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        sys.exit(f"check_gds_layers: FAIL, can't read {arguments.gds} ({error})")
    if layout.cells() == 0 or not layout.top_cells():
        sys.exit(f"check_gds_layers: FAIL, {arguments.gds} holds no cell")

    counts = {name: 0 for name in above}
    names = {number: name for name, number in above.items()}
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        if number in names:
            counts[names[number]] += sum(cell.shapes(index).size() for cell in layout.each_cell())

    print(f"{'layer':<8} {'GDS':>5} {'shapes':>10}")
    for name in sorted(counts, key=lambda name: above[name]):
        print(f"{name:<8} {above[name]:>5} {counts[name]:>10}")
    found = sum(counts.values())
    if found:
        sys.exit(f"check_gds_layers: FAIL, {found} shapes above M7 in {arguments.gds}")
    print(f"check_gds_layers: PASS, nothing above M7 in {arguments.gds} "
          f"({len(layout.layer_indexes())} layers, {layout.cells()} cells)")


if __name__ == "__main__":
    main()
