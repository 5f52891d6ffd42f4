#!/usr/bin/env python3
"""Draw a placed nextpnr netlist (--write) as a small PNG, each tile in the colour of the unit that has most cells there, and print where each unit lies."""
import argparse
import collections
import json
import re
import sys

import numpy as np

from placement_png import write_png

BEL = re.compile(r"X(\d+)/Y(\d+)/")
PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
           (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128),
           (128, 128, 128), (0, 0, 0)]


def unit_of(name, groups):
    top = name.split(".")[0] if "." in name else ""
    for label, pattern in groups:
        if re.fullmatch(pattern, top):
            return label
    return top or None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="netlist written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=REGEX",
                        help="merge the top-level instances that match REGEX under LABEL")
    args = parser.parse_args()
    groups = [tuple(g.split("=", 1)) for g in args.group]

    design = json.load(open(args.placed))
    modules = list(design["modules"].values())
    if len(modules) != 1:
        sys.exit("placement_units: expected one flattened module")
    count = collections.defaultdict(collections.Counter)
    where = collections.defaultdict(list)
    unplaced = 0
    for name, cell in modules[0]["cells"].items():
        match = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if not match:
            unplaced += 1
            continue
        unit = unit_of(name, groups)
        if unit is None:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        count[(x, y)][unit] += 1
        where[unit].append((x, y))
    if not count:
        sys.exit("placement_units: no placed cell found")

    units = sorted(where, key=lambda u: -len(where[u]))
    colour = {u: PALETTE[i] if i < len(PALETTE) - 1 else PALETTE[-2] for i, u in enumerate(units)}
    columns = max(x for x, _ in count) + 1
    rows = max(y for _, y in count) + 1
    size = max(1, 640 // max(rows, columns))
    image = np.full((rows * size, columns * size, 3), 255, np.uint8)
    for (x, y), units_here in count.items():
        unit = units_here.most_common(1)[0][0]
        image[y * size:(y + 1) * size, x * size:(x + 1) * size] = colour[unit]
    write_png(args.png, image)

    print(f"{'unit':24s} {'cells':>7s} {'colour':>13s} {'x mean':>7s} {'y mean':>7s} {'x sd':>6s} {'y sd':>6s}")
    for unit in units:
        p = np.array(where[unit])
        print(f"{unit:24s} {len(p):7d} {str(colour[unit]):>13s} {p[:, 0].mean():7.1f} {p[:, 1].mean():7.1f} "
              f"{p[:, 0].std():6.1f} {p[:, 1].std():6.1f}")
    print(f"placement_units: {sum(len(v) for v in where.values())} cells drawn, {unplaced} without a site")


if __name__ == "__main__":
    main()
