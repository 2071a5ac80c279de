#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the kit's cell layouts and hardened blocks
as instances."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def def_masters(path):
    masters = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        sys.exit(f"gds_merge: no components in {path}")
    return masters


def gds_cells(paths):
    names = set()
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        names.update(cell.name for cell in layout.each_cell())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[],
                        help="masters that have no layout (pattern)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # every master needs a layout, black boxes aside
    masters = def_masters(args.def_file)
    drawn = gds_cells(args.gds)
    missing = sorted(m for m in masters - drawn
                     if not any(fnmatch.fnmatch(m, p) for p in args.blackbox))
    if missing:
        sys.exit("gds_merge: no layout for " + ", ".join(missing[:20]))
    unused = [p for p in args.blackbox if not any(fnmatch.fnmatch(m, p) for m in masters)]
    if unused:
        sys.exit("gds_merge: black box pattern matches nothing: " + ", ".join(unused))

    # the kit's layer map, with our own views
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_merge: {len(tops)} top cells after reading {args.def_file}")
    top = tops[0]

    # Black boxes stay empty cells of their names, which the checks take
    # from their LEF.
    instances = sum(1 for _ in top.each_inst())
    if instances < len(masters):
        sys.exit(f"gds_merge: {instances} instances for {len(masters)} masters")

    # A master that is not a black box must come out with its layout, not
    # as an empty stand-in.
    empty = sorted(m for m in masters
                   if not any(fnmatch.fnmatch(m, p) for p in args.blackbox)
                   and (layout.cell(m) is None or layout.cell(m).bbox().empty()))
    if empty:
        sys.exit("gds_merge: empty layout for " + ", ".join(empty[:20]))

    layout.write(args.out)
    print(f"gds_merge: {top.name} with {instances} instances of {len(masters)} masters to {args.out}")


if __name__ == "__main__":
    main()
