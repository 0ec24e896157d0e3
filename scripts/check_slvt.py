#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the standard cells of a netlist
# ==============================================================================
# Usage: scripts/check_slvt.py NETLIST.v|LAYOUT.def [--limit PERCENT]

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 28.0

# Taps, fillers and decaps carry no logic and are left out, so a netlist and
# the layout it came from give the same share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")


def masters(path):
    """Master name of every instance in a Verilog netlist or a DEF."""
    text = path.read_text()
    if path.suffix == ".def":
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            return []
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limit", type=float, default=LIMIT)
    arguments = parser.parse_args()

    try:
        found = masters(arguments.netlist)
    except OSError as error:
        sys.exit(f"check_slvt: FAIL, can't read {arguments.netlist} ({error})")

    flavours = Counter()
    for master in found:
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"check_slvt: FAIL, no standard cells in {arguments.netlist}")

    print(f"{'flavour':<8} {'cells':>9} {'share':>8}")
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"{flavour + 'VT':<8} {flavours[flavour]:>9,} {100.0 * flavours[flavour] / total:>7.2f}%")
    print(f"{'all':<8} {total:>9,}")

    share = 100.0 * flavours["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"check_slvt: {verdict}, SLVT {share:.2f}% of {total:,} cells "
          f"(limit {arguments.limit:g}%) in {arguments.netlist}")
    sys.exit(verdict == "FAIL")


if __name__ == "__main__":
    main()
