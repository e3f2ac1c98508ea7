#!/usr/bin/env python3
# ============================================================================
# feed_points.py
# Bump feed points of the top's power grid
# ============================================================================
"""Print the [power] table of the top's sign-off configuration.

The bumps lie on a square array centred on the die, with VDD and VSS in a
checkerboard. Each bump feeds the M9 strap of its own net that lies nearest
to it, at the bump's height.

    scripts/feed_points.py build/pnr/neverset_bin/2_pdn.def [--pitch 43.2]
"""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------


def read_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    nets = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    straps = {}
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        if name not in ("VDD", "VSS"):
            continue
        wires = re.findall(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( \S+ \S+ \)", block)
        straps[name] = sorted({int(x) / units for x in wires})

    for name in ("VDD", "VSS"):
        if not straps.get(name):
            sys.exit(f"feed_points: no M9 strap of {name} in {path}")
    return die, straps


# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------


def centred(length, pitch):
    count = int(length // pitch)
    first = (length - (count - 1) * pitch) / 2.0
    return [first + index * pitch for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2)
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    columns = centred(die[2] - die[0], args.pitch)
    rows = centred(die[3] - die[1], args.pitch)

    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(rows):
        for column, x in enumerate(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            strap = min(straps[net], key=lambda position: abs(position - x))
            points[net].append((strap, y))

    print(f"# Written by scripts/feed_points.py from the power grid, bump pitch {args.pitch} um")
    print("[power]")
    for net in ("VDD", "VSS"):
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        print(f"sources.{net} = [{listed}]")


if __name__ == "__main__":
    main()
