#!/usr/bin/env python3
"""Slack of the slice's port groups in flat timing, by instance, for the
integration notes: read from the figures of scripts/flat_timing.tcl."""

import argparse
import re
import sys


CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
GROUPS = ("hop", "hop_release", "cfg", "est", "sts", "est_credit", "scan")

# The budgets before and after the revision are those of the slice's
# constraints, unchanged since commit 428c05c. The first flat timing's worst
# slack over the four slices comes from both levels after their ECO stage at
# commit ca4b69c. Both are history and stay as typed in. Each row names the
# mode and the groups of scripts/flat_timing.tcl whose worst slack it gives.
ROWS = [
    ("func", ("hop",), "``hop_valid``, ``hop_first``, ``hop_data``, ``hop_user``, ``hop_index``, ``hop_end``, "
     "``hop_good``, ``hop_restart``", "in", "524 (55.0%) / 0", "524 (55.0%) / 0", "214.5 / 59.0"),
    ("func", ("hop_release",), "``hop_release``", "out", "524 (55.0%) / 0", "524 (55.0%) / 0", "502.3 / 51.8"),
    ("func", ("cfg",), "``cfg_*``, ``rst_n``", "in", "524 (55.0%) / 0", "524 (55.0%) / 0", "114.5 / 72.5"),
    ("func", ("sts", "est"), "``sts_*``, ``est_valid``, ``est_data``, ``est_last``, ``est_user``, ``est_index``", "out",
     "524 (55.0%) / 0", "524 (55.0%) / 0", "239.5 / 39.7"),
    ("func", ("est_credit",), "``est_credit``", "in", "524 (55.0%) / 0", "524 (55.0%) / 0", "266.3 / 100.4"),
    ("func", ("scan",), "``scan_in*``, ``scan_out*``", "in, out", "524 (55.0%) / 0", "524 (55.0%) / 0", "79.8 / 121.6"),
    ("shift", GROUPS, "every port but ``clk``, shift mode", "in, out", "2,000 (40.0%) / 0", "2,000 (40.0%) / 0",
     "2,143.0 setup on the scan ports"),
]

NUMBER = r"(-?\d+(?:\.\d+)?)"
EDGE = re.compile(r"figure flat (\S+) (\S+) edge (\S+) (\S+) (setup|hold)_ps " + NUMBER + r" over (\d+) pins")
WHOLE = re.compile(r"figure flat (\S+) (\S+) (\S+) (setup|hold)_wns_ps " + NUMBER + r" tns_ps " + NUMBER
                   + r" failing (\d+) of (\d+) endpoints")
CHECK = re.compile(r"(pass|FAIL) flat ")


class TableError(Exception):
    pass


def read_flat_timing(path):
    edge = {}
    whole = {}
    checks = {"pass": 0, "FAIL": 0}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            match = CHECK.match(line)
            if match:
                checks[match.group(1)] += 1
                continue
            if not line.startswith("figure flat "):
                continue
            match = EDGE.fullmatch(line) or WHOLE.fullmatch(line)
            if not match:
                raise TableError(f"{where}: cannot parse '{line}'")
            corner, mode = match.group(1), match.group(2)
            if corner not in CORNERS or mode not in MODES:
                raise TableError(f"{where}: unknown corner or mode in '{line}'")
            if match.re is EDGE:
                group, instance, check, slack = match.group(3, 4, 5, 6)
                if group not in GROUPS:
                    raise TableError(f"{where}: group {group} has no row in the table")
                if instance not in SLICES:
                    raise TableError(f"{where}: unknown instance {instance}")
                figures, key = edge, (corner, mode, group, instance, check)
            else:
                part, check, slack = match.group(3, 4, 5)
                if part != "all":
                    continue
                figures, key = whole, (corner, mode, check)
            if key in figures:
                raise TableError(f"{where}: a second figure for {' '.join(key)}")
            figures[key] = float(slack)

    missing = [" ".join(key) for key in required_edge() if key not in edge]
    missing += [" ".join(key) + " (whole design)" for key in required_whole() if key not in whole]
    verdicts = checks["pass"] + checks["FAIL"]
    if verdicts != 2 * len(CORNERS) * len(MODES):
        missing.append(f"setup and hold verdicts ({verdicts} found)")
    if missing:
        shown = ", ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
        raise TableError(f"{path} lacks {len(missing)} figure{'s' if len(missing) > 1 else ''}: {shown}")
    return edge, whole, checks


def required_edge():
    for mode in MODES:
        for group in GROUPS:
            for instance in SLICES:
                yield ("ss", mode, group, instance, "setup")
                yield ("ff", mode, group, instance, "hold")


def required_whole():
    for corner in CORNERS:
        for mode in MODES:
            for check in ("setup", "hold"):
                yield (corner, mode, check)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def worst(edge, corner, mode, groups, instance, check):
    return min(edge[(corner, mode, group, instance, check)] for group in groups)


def port_group_part(path, source):
    edge, whole, checks = read_flat_timing(path)

    rows = []
    for mode, groups, ports, direction, before, after, first in ROWS:
        measured = [f"{worst(edge, 'ss', mode, groups, instance, 'setup'):,.1f} / "
                    f"{worst(edge, 'ff', mode, groups, instance, 'hold'):,.1f}" for instance in SLICES]
        rows.append([ports, direction, before, after, first, *measured])
    header = ["Port group", "Dir", "Budget before revision, max / min (ps)", "Budget after revision, max / min (ps)",
              "First flat timing, ca4b69c, setup / hold (ps)", *[f"``{instance}``" for instance in SLICES]]

    lead = ("The last four columns give the worst slack of each group and instance in ps, setup at SS and hold "
            "at FF, in functional mode except in the last row. They come from the flat timing that "
            f"``make check-flat-timing`` wrote in ``make signoff`` on {source}.")

    worst_setup = min((slack, key) for key, slack in whole.items() if key[2] == "setup")
    worst_hold = min((slack, key) for key, slack in whole.items() if key[2] == "hold")
    if checks["FAIL"] == 0:
        verdict = "Setup and hold pass in every session of that run (three corners, two modes)"
    else:
        verdict = f"{checks['FAIL']} of {checks['pass'] + checks['FAIL']} setup and hold checks of that run fail"
    summary = (f"{verdict}. The worst setup slack is {worst_setup[0]:+.1f} ps ({worst_setup[1][0].upper()}, "
               f"{worst_setup[1][1]}) and the worst hold slack {worst_hold[0]:+.1f} ps "
               f"({worst_hold[1][0].upper()}, {worst_hold[1][1]}).")
    return "\n\n".join([lead, list_table(header, rows), summary])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat-timing", required=True, help="flat_timing.txt of make check-flat-timing")
    parser.add_argument("--source", required=True, help="the layouts that the flat timing was run on")
    args = parser.parse_args()
    try:
        print(port_group_part(args.flat_timing, args.source))
    except TableError as error:
        sys.exit(f"port_group_table: {error}")


if __name__ == "__main__":
    main()
