#!/usr/bin/env python3
"""Tables of the integration notes, from the hand-off views: the pins of
each level by interface with side, layer and order, the supply pins, and the
clock arrivals that scripts/clock_arrival.tcl measured at each corner. The
slack of the slice's port groups comes from the flat timing of the same
release.
"""

import argparse
import re
import sys

from port_group_table import TableError, port_group_part


SLICE_GROUPS = [
    ("hop_", "hop bus"),
    ("cfg_", "configuration"),
    ("clk", "clock"),
    ("rst_n", "reset"),
    ("scan_en", "test"),
    ("test_mode", "test"),
    ("sts_", "status"),
    ("scan_", "scan chains"),
    ("est_", "record bus"),
]

TOP_GROUPS = [
    ("s_axis_srs_", "ingest stream"),
    ("m_axis_csi_", "egress stream"),
    ("s_axil_", "AXI4-Lite"),
    ("clk", "clocks"),
    ("clk_reg", "clocks"),
    ("rst_", "resets"),
    ("scan_", "test"),
    ("test_mode", "test"),
]

CORNERS = ("ss", "tt", "ff")


def fail(message):
    sys.exit(f"integration_tables: {message}")


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if match:
                if layer is None:
                    fail(f"pin {name} in {path} has a shape before its layer")
                shapes.append((layer, *map(float, match.groups())))
        if not shapes or not direction or not use:
            fail(f"pin {name} in {path} has no shape, direction or use")
        pins.append({"name": name, "direction": direction.group(1).lower(),
                     "use": use.group(1), "shapes": shapes})
    if not pins:
        fail(f"no pin in {path}")
    return width, height, pins


def side_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= 1e-3:
        edges.append("west")
    if x1 >= width - 1e-3:
        edges.append("east")
    if y0 <= 1e-3:
        edges.append("south")
    if y1 >= height - 1e-3:
        edges.append("north")
    if len(edges) != 1:
        fail(f"a pin shape at ({x0}, {y0}) touches {len(edges)} edges")
    return edges[0]


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def interface_of(name, groups):
    for prefix, label in groups:
        if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
            return label
    fail(f"pin {name} belongs to no interface")


def signal_rows(path, groups, along):
    """Runs of consecutive pins of one bus, in the order along each edge."""
    width, height, pins = read_lef(path)
    placed = []
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = side_of(shape, width, height)
        layer, x0, y0, x1, y1 = shape
        centre = (x0 + x1) / 2 if side in ("north", "south") else (y0 + y1) / 2
        placed.append((side, centre, layer, pin))
    order = {side: rank for rank, side in enumerate(along)}
    for side, _, _, pin in placed:
        if side not in order:
            fail(f"pin {pin['name']} stands on the {side} edge")
    # north-to-south on the side edges, west-to-east on the others
    placed.sort(key=lambda item: (order[item[0]], -item[1] if item[0] in ("east", "west") else item[1]))
    rows = []
    for index, (side, centre, layer, pin) in enumerate(placed, start=1):
        bus, bit = bus_of(pin["name"])
        row = rows[-1] if rows else None
        if row and row["bus"] == bus and row["side"] == side and bit is not None and row["last_bit"] is not None \
                and abs(bit - row["last_bit"]) == 1 and (row["step"] in (None, bit - row["last_bit"])):
            row["step"] = bit - row["last_bit"]
            row["last_bit"] = bit
            row["last"] = index
            row["to"] = centre
            row["layers"].add(layer)
            row["count"] += 1
            continue
        rows.append({"bus": bus, "interface": interface_of(pin["name"], groups), "direction": pin["direction"],
                     "side": side, "first": index, "last": index, "from": centre, "to": centre,
                     "first_bit": bit, "last_bit": bit, "step": None, "layers": {layer}, "count": 1})
    return width, height, rows, len(placed)


def supply_rows(path):
    width, height, pins = read_lef(path)
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer in sorted(by_layer, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
            shapes = by_layer[layer]
            across = [s for s in shapes if s[2] - s[0] >= 0.9 * width]
            down = [s for s in shapes if s[3] - s[1] >= 0.9 * height]
            if down:
                centres = sorted((s[0] + s[2]) / 2 for s in down)
                form = f"{len(down)} north-south straps {down[0][2] - down[0][0]:.3f} um wide"
            elif across:
                centres = sorted((s[1] + s[3]) / 2 for s in across)
                form = f"{len(across)} east-west straps {across[0][3] - across[0][1]:.3f} um wide"
            else:
                rows.append((pin["name"], layer, f"{len(shapes)} shapes", ""))
                continue
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            pitch = f"{steps[0]:.2f} um" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f} um"
            rows.append((pin["name"], layer, form, f"first at {centres[0]:.2f} um, pitch {pitch}"))
    if not rows:
        fail(f"no supply pin in {path}")
    return rows


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bits(row):
    if row["first_bit"] is None:
        return row["bus"]
    if row["count"] == 1:
        return f"{row['bus']}[{row['first_bit']}]"
    return f"{row['bus']}[{row['first_bit']}:{row['last_bit']}]"


def pin_table(rows, position):
    body = []
    for row in rows:
        layers = ", ".join(sorted(row["layers"]))
        if row["count"] > 1 and len(row["layers"]) > 1:
            layers += " by turns"
        order = str(row["first"]) if row["first"] == row["last"] else f"{row['first']} to {row['last']}"
        span = f"{row['from']:.3f}" if row["count"] == 1 else f"{row['from']:.3f} to {row['to']:.3f}"
        body.append([row["interface"], f"``{bits(row)}``", row["direction"], row["side"], layers, order, span])
    return table(["Interface", "Pins", "Dir", "Side", "Layer", "Order", position], body)


def read_arrivals(path):
    figures = {"slices": {}, "registers": {}, "crossing": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                figures["corner"] = words[1]
            elif words[0] == "registers" and len(words) == 6:
                figures["registers"][words[1]] = (int(words[2]), *map(float, words[3:6]))
            elif words[0] == "slice_pin" and len(words) == 5:
                figures["slices"][words[1]] = tuple(map(float, words[2:5]))
            elif words[0] == "crossing" and len(words) == 6:
                figures["crossing"][(words[1], words[2], words[3])] = (float(words[4]), words[5])
            else:
                fail(f"unread line in {path}: {line.strip()}")
    if len(figures["slices"]) != 4 or len(figures["registers"]) != 2 or len(figures["crossing"]) != 4:
        fail(f"{path} lacks figures")
    return figures


def interpolate(points, values, x):
    if x <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return values[-1]


def liberty_pin(path, name):
    with open(path) as handle:
        text = handle.read()
    templates = {template: [float(v) for v in index.split(",")]
                 for template, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
    pin = re.search(r'pin\("' + re.escape(name) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        fail(f"no pin {name} in {path}")
    return templates, pin.group(1)


def clock_tree_paths(path, name="clk"):
    """Earliest and latest clock arrival inside a model, against the slew at its clock pin."""
    templates, body = liberty_pin(path, name)
    paths = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"", body)
        if not match or match.group(1) not in templates:
            fail(f"no {kind}_clock_tree_path on {name} in {path}")
        paths[kind] = (templates[match.group(1)], [float(v) for v in match.group(2).split(",")])
    return paths


def minimum_period(path, name="clk"):
    templates, body = liberty_pin(path, name)
    match = re.search(r"minimum_period;\s*rise_constraint\(\w+\)\s*\{\s*values\(\"([-\d.]+)\"", body)
    if not match:
        fail(f"no minimum_period on {name} in {path}")
    return float(match.group(1))


def read_number(path):
    with open(path) as handle:
        value = handle.read().strip()
    try:
        return float(value)
    except ValueError:
        fail(f"{path} holds no number")


def clock_tables(arrivals, slice_libs, insertions):
    corners = {}
    for path in arrivals:
        figures = read_arrivals(path)
        corners[figures.get("corner")] = figures
    if sorted(corners) != sorted(CORNERS):
        fail(f"arrivals for corners {sorted(corners)}, not {list(CORNERS)}")

    slice_rows = []
    for corner in CORNERS:
        paths = clock_tree_paths(slice_libs[corner])
        mean_inside = read_number(insertions[corner])
        for slice_name, (early, late, slew) in sorted(corners[corner]["slices"].items()):
            inside_early = interpolate(*paths["min"], slew)
            inside_late = interpolate(*paths["max"], slew)
            slice_rows.append([corner.upper(), f"``{slice_name}``", f"{early:.1f} to {late:.1f}", f"{slew:.1f}",
                               f"{inside_early:.1f} to {inside_late:.1f}", f"{mean_inside:.1f}",
                               f"{early + inside_early:.1f} to {late + inside_late:.1f}"])

    top_rows = []
    window_rows = []
    for corner in CORNERS:
        figures = corners[corner]
        for clock in ("clk", "clk_reg"):
            count, early, mean, late = figures["registers"][clock]
            top_rows.append([corner.upper(), f"``{clock}``", count, f"{early:.1f}", f"{mean:.1f}", f"{late:.1f}"])
        crossing = figures["crossing"]
        late_limit = min(crossing[("clk", "clk_reg", "hold")][0], crossing[("clk_reg", "clk", "setup")][0])
        early_limit = min(crossing[("clk", "clk_reg", "setup")][0], crossing[("clk_reg", "clk", "hold")][0])
        window_rows.append([corner.upper()] + [f"{crossing[key][0]:.1f}" for key in (
            ("clk", "clk_reg", "setup"), ("clk", "clk_reg", "hold"), ("clk_reg", "clk", "setup"),
            ("clk_reg", "clk", "hold"))] + [f"{early_limit:.1f}", f"{late_limit:.1f}"])

    return (table(["Corner", "Slice", "At clk pin (ps)", "Slew (ps)", "Inside (ps)", "Mean inside (ps)",
                   "At registers (ps)"], slice_rows),
            table(["Corner", "Clock", "Registers", "Earliest (ps)", "Mean (ps)", "Latest (ps)"], top_rows),
            table(["Corner", "clk to clk_reg setup", "clk to clk_reg hold", "clk_reg to clk setup",
                   "clk_reg to clk hold", "clk_reg early by", "clk_reg late by"], window_rows))


def model_table(slice_libs, slice_insertions, top_libs, top_insertions):
    rows = []
    for level, libs, insertions, pins in (("csir_slice", slice_libs, slice_insertions, ("clk",)),
                                          ("csir_top", top_libs, top_insertions, ("clk", "clk_reg"))):
        for corner in CORNERS:
            for pin in pins:
                paths = clock_tree_paths(libs[corner], pin)
                early = interpolate(*paths["min"], 0.0)
                late = interpolate(*paths["max"], 0.0)
                mean = f"{read_number(insertions[corner]):.1f}" if pin == "clk" else ""
                rows.append([f"``{level}``", corner.upper(), f"``{pin}``", f"{early:.1f} to {late:.1f}", mean,
                             f"{minimum_period(libs[corner], pin):.1f}"])
    return table(["Level", "Corner", "Pin", "Clock tree path (ps)", "Mean register arrival (ps)",
                  "Minimum period (ps)"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--arrivals", nargs=3, required=True, help="clock_arrival.tcl output, one file a corner")
    parser.add_argument("--slice-libs", nargs=3, required=True, help="the slice's models at ss, tt and ff")
    parser.add_argument("--slice-insertions", nargs=3, required=True, help="the slice's .insertion files at ss, tt and ff")
    parser.add_argument("--top-libs", nargs=3, required=True, help="the top's models at ss, tt and ff")
    parser.add_argument("--top-insertions", nargs=3, required=True, help="the top's .insertion files at ss, tt and ff")
    parser.add_argument("--source", required=True, help="what the views were built from, for the header line")
    parser.add_argument("--flat-timing", required=True, help="flat_timing.txt of make check-flat-timing")
    parser.add_argument("--flat-source", required=True, help="the layouts that the flat timing was run on")
    args = parser.parse_args()

    try:
        port_groups = port_group_part(args.flat_timing, args.flat_source)
    except TableError as error:
        fail(str(error))

    out = [f".. Generated by scripts/integration_tables.py from the hand-off views of {args.source}",
           f"   and the flat timing of {args.flat_source}.",
           "   Do not edit: make integration-tables writes it again. The notes include each part by its markers.", ""]

    def part(name, *blocks):
        out.extend([f".. begin {name}", ""])
        for block in blocks:
            out.extend([block, ""])
        out.extend([f".. end {name}", ""])

    width, height, rows, count = signal_rows(args.slice_lef, SLICE_GROUPS, ("east", "west"))
    part("slice pins",
         f"``csir_slice`` ({width:.3f} x {height:.3f} um, drawn in R0) has {count} signal pins, all on its east "
         "edge, numbered here from north to south. The position is the y of the pin's centre above the slice's "
         "south edge. A slice placed in MY keeps every y, and its pins then face west.",
         pin_table(rows, "y (um)"))

    width, height, rows, count = signal_rows(args.top_lef, TOP_GROUPS, ("north", "south"))
    part("top pins",
         f"``csir_top`` ({width:.3f} x {height:.3f} um) has {count} signal pins, numbered here from west to east "
         "along the north edge and then along the south edge. The position is the x of the pin's centre from "
         "the block's west edge.",
         pin_table(rows, "x (um)"))

    supplies = [["``csir_slice``", *row] for row in supply_rows(args.slice_lef)]
    supplies += [["``csir_top``", *row] for row in supply_rows(args.top_lef)]
    part("supply pins", table(["Level", "Net", "Layer", "Shapes", "Position"], supplies))

    libs = dict(zip(CORNERS, args.slice_libs))
    insertions = dict(zip(CORNERS, args.slice_insertions))
    slices, registers, window = clock_tables(args.arrivals, libs, insertions)
    part("slice clock arrival", slices)
    part("top clock arrival", registers)
    part("clk_reg window", window)
    part("clock models", model_table(libs, insertions, dict(zip(CORNERS, args.top_libs)),
                                     dict(zip(CORNERS, args.top_insertions))))
    part("slice port groups", port_groups)
    print("\n".join(out))


if __name__ == "__main__":
    main()
