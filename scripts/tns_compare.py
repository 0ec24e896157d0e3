#!/usr/bin/env python3
# ==============================================================================
# tns_compare.py
# Side-by-side table of the setup-miss groups that tns_groups.tcl writes
# ==============================================================================

"""Usage: tns_compare.py [--rows N] [--side end|start] LABEL=FILE LABEL=FILE ...

Prints, for the endpoint (or startpoint) groups of several reports of
scripts/tns_groups.tcl, each report's count of failing endpoints and total
slack in ps, the groups with the largest spread of totals first. A report
without its header line or with an unparsed group line is an error."""

import argparse
import re
import sys

ROW = re.compile(r"^(?P<key>.+?)\s+(?P<n>\d+)\s+(?P<worst>-?\d+\.\d)\s+(?P<total>-?\d+\.\d)$")
HEAD = re.compile(r"^failing endpoints (\d+), total (-?\d+\.\d) ps, worst (-?\d+\.\d) ps$")


def load(path):
    groups = {"end": {}, "start": {}}
    head = None
    side = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("endpoint group"):
                side = "end"
                continue
            if line.startswith("startpoint group"):
                side = "start"
                continue
            match = HEAD.match(line)
            if match:
                head = (int(match.group(1)), float(match.group(2)), float(match.group(3)))
                continue
            if side is None or not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                sys.exit(f"tns_compare: unparsed line in {path}: {line}")
            groups[side][match.group("key")] = (int(match.group("n")), float(match.group("total")))
    if head is None or not groups["end"] and head[0] > 0:
        sys.exit(f"tns_compare: {path} has no header or no endpoint groups")
    return head, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--side", choices=["end", "start"], default="end")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    labels = []
    data = []
    for item in args.reports:
        if "=" not in item:
            sys.exit(f"tns_compare: {item} is not LABEL=FILE")
        label, path = item.split("=", 1)
        labels.append(label)
        data.append(load(path))
    width = 52
    print(f"{'':{width}s}" + "".join(f" {label:>17s}" for label in labels))
    print(f"{'all failing endpoints':{width}s}"
          + "".join(f" {head[0]:6d} {head[1] / 1000:8.1f} ns" for head, _ in data))
    keys = set()
    for _, groups in data:
        keys |= set(groups[args.side])
    def spread(key):
        totals = [groups[args.side].get(key, (0, 0.0))[1] for _, groups in data]
        return max(totals) - min(totals)
    for key in sorted(keys, key=spread, reverse=True)[: args.rows]:
        cells = []
        for _, groups in data:
            n, total = groups[args.side].get(key, (0, 0.0))
            cells.append(f" {n:6d} {total / 1000:8.1f} ns")
        print(f"{key[:width]:{width}s}" + "".join(cells))


if __name__ == "__main__":
    main()
