#!/usr/bin/env python3
"""Print the spare-cell clusters of a run as a reStructuredText table for the integration notes.

Reads the listing that flow/spares.tcl writes (reports/spare_cells.txt: cell, master, lower-left x and y in
um) and prints one row per cluster: its name, the span of its cells' lower-left corners, and its cells by
master. Any line that does not parse, or a cluster whose cells differ from the first cluster's, stops it
with an error.
"""

import argparse
import collections
import re
import sys


def read_listing(path):
    clusters = collections.OrderedDict()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(spare_\d+)_(\S+)\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)", text)
            if not match:
                sys.exit(f"spare_table: {path}:{number}: cannot read '{text}'")
            cluster, _, master, x, y = match.groups()
            clusters.setdefault(cluster, []).append((master, float(x), float(y)))
    if not clusters:
        sys.exit(f"spare_table: {path} lists no spare cell")
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="reports/spare_cells.txt of a run")
    parser.add_argument("--run", required=True, help="the run that wrote the listing, named in the caption")
    args = parser.parse_args()
    clusters = read_listing(args.listing)

    contents = None
    for name, cells in clusters.items():
        counted = collections.Counter(master for master, _, _ in cells)
        if contents is None:
            contents = counted
        elif counted != contents:
            sys.exit(f"spare_table: {name} holds {dict(counted)}, not the first cluster's {dict(contents)}")

    total = sum(len(cells) for cells in clusters.values())
    print(f".. Printed by scripts/spare_table.py from {args.run}'s reports/spare_cells.txt. Do not edit.")
    print()
    print(f"{len(clusters)} clusters, {total} cells. Every cluster holds the same cells:")
    print(", ".join(f"{count} {master}" for master, count in sorted(contents.items())) + ".")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Cluster")
    print("     - Lower-left corners, x (um)")
    print("     - Lower-left corners, y (um)")
    for name, cells in clusters.items():
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        print(f"   * - {name}")
        print(f"     - {min(xs):.3f} to {max(xs):.3f}")
        print(f"     - {min(ys):.3f} to {max(ys):.3f}")


if __name__ == "__main__":
    main()
