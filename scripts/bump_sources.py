#!/usr/bin/env python3
"""Feed points of the top's supplies at the bump array of the integration
notes, as the [power] sources of the top's sign-off configuration.

Each bump is a 16 um pad over one M9 strap of its rail and feeds that strap
at three points, 6 um apart. The bump columns of each rail stand 34.56 um
apart, on the rail's straps that leave the most even margins at the west and
east edges, so that both rails cover each slice alike. VDD bumps stand in
rows 50 um apart from y = 25 um, VSS bumps in rows from y = 50 um.
"""

import re
import sys

COLUMN_PITCH = 34.56


def straps(def_path):
    found = {"VDD": set(), "VSS": set()}
    net = None
    inside = False
    width = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", line)
            if match:
                width = (int(match.group(2)) - int(match.group(1))) / 1000.0
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (?:\1|\*) \d+ \)", line)
            if match and net in found:
                found[net].add(int(match.group(1)) / 1000.0)
    for name, xs in found.items():
        if len(xs) < 6:
            sys.exit(f"bump_sources: {len(xs)} M9 straps of {name} in {def_path}")
    if width is None:
        sys.exit(f"bump_sources: no DIEAREA in {def_path}")
    return {name: sorted(xs) for name, xs in found.items()}, width


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py DEF DIE_HEIGHT_UM")
    lines, width = straps(sys.argv[1])
    height = float(sys.argv[2])
    print("[power]")
    for name, y0 in (("VDD", 25.0), ("VSS", 50.0)):
        xs = lines[name]
        stride = round(COLUMN_PITCH / (xs[1] - xs[0]))
        columns = min((xs[start::stride] for start in range(stride)),
                      key=lambda cols: (-len(cols), abs(cols[0] - (width - cols[-1]))))
        points = []
        for x in columns:
            y = y0
            while y + 8.0 <= height:
                points.extend(f'["M9", {x:.2f}, {y + step:.1f}]' for step in (-6.0, 0.0, 6.0))
                y += 50.0
        print(f"sources.{name} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
