#!/usr/bin/env python3
# Prints the model's intermediates of one hop of a test case as JSON.

import argparse
import json
import sys

import csir_model as model
from gen_cases import read_case


def plain(value):
    if isinstance(value, dict):
        return {",".join(map(str, key)) if isinstance(key, tuple) else str(key): plain(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [plain(item) for item in value]
    return value


def memory_images(before, after, local_user):
    def hex_rows(rows, digits):
        return [f"{row:0{digits}x}" for row in rows]

    basis_before = hex_rows(model.basis_rows(before["B"]), 32)
    covariance_before = hex_rows(model.covariance_rows(before["R"], before["cref"]), 32)

    # An all-zero hop writes no state, so the memories keep their rows.
    if after["empty"]:
        basis_after = basis_before
        covariance_after = covariance_before
    else:
        basis_after = hex_rows(model.basis_rows(after["gs"]["Q"]), 32)
        covariance_after = hex_rows(model.covariance_rows(after["cov"]["R"], after["ref"]["cref"]), 32)

    return {
        "basis_rows_before": basis_before,
        "basis_rows_after": basis_after,
        "covariance_rows_before": covariance_before,
        "covariance_rows_after": covariance_after,
        "state_after": "unchanged, all-zero hop" if after["empty"] else "written",
        "basis_memory": local_user >> 2,
        "basis_row_offset": (local_user & 3) * 64,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="folder name under tests/cases")
    parser.add_argument("user", type=int, help="global user 0 to 31")
    parser.add_argument("n", type=int, help="hop of that user, counted from 0 in arrival order")
    arguments = parser.parse_args()

    words, beats = read_case(arguments.case)
    top = model.TopModel(words, keep_intermediates=True)
    top.feed(beats)
    records = top.records[arguments.user]
    if not 0 <= arguments.n < len(records):
        sys.exit(f"user {arguments.user} has {len(records)} hops in case {arguments.case}")

    result = records[arguments.n]["result"]
    output = {"case": arguments.case, "user": arguments.user, "n": arguments.n,
              "slice": arguments.user & 3, **plain(result)}
    output["memory"] = memory_images(result["before"], result, result["local_user"])
    json.dump(output, sys.stdout, separators=(",", ":"))
    sys.stdout.write("\n")
    if result["empty"]:
        print(f"user {arguments.user} hop {arguments.n} is all-zero: the state is unchanged", file=sys.stderr)


if __name__ == "__main__":
    main()
