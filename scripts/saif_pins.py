#!/usr/bin/env python3
"""Net activity of a flat netlist in SAIF, rewritten as the activity of every
cell pin on each net, which is what read_saif annotates."""

import argparse
import re
import sys

from power_record import RecordError, read_netlist, unescape

RECORD = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_scope(path, scope):
    header = []
    nets = {}
    stack = []
    wanted = ["SAIFILE"] + scope + ["NET"]
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(SAIFILE":
                stack.append("SAIFILE")
            elif line.startswith("(INSTANCE "):
                stack.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                stack.append("NET")
            elif line == ")":
                if not stack:
                    raise RecordError(f"{path}: more closing than opening parentheses")
                stack.pop()
            elif stack == ["SAIFILE"]:
                header.append(line)
            elif stack == wanted:
                match = RECORD.match(line)
                if not match:
                    raise RecordError(f"{path}: unread line {line}")
                nets[unescape(match.group(1))] = match.group(2)
    if stack:
        raise RecordError(f"{path}: ends inside {'/'.join(stack)}")
    if not nets:
        raise RecordError(f"{path}: no nets in scope {'/'.join(scope)}")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="the simulator's SAIF")
    parser.add_argument("--scope", required=True, help="instance path of the netlist, such as csir_tb/dut/u_slice0")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        scope = options.scope.split("/")
        header, nets = read_scope(options.saif, scope)
        _, inputs, instances = read_netlist(options.netlist)
    except (RecordError, OSError) as error:
        print(f"saif_pins: FAIL {error}", file=sys.stderr)
        return 1

    pins = 0
    missing = set()
    with open(options.out, "w") as out:
        out.write("(SAIFILE\n")
        for line in header:
            out.write(line + "\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        out.write("(NET\n")
        for port in sorted(inputs):
            if port in nets:
                out.write(f"({escape(port)} {nets[port]})\n")
        out.write(")\n")
        for name, instance in instances.items():
            records = []
            for pin, net in instance["pins"].items():
                if net in nets:
                    records.append(f"({pin} {nets[net]})")
                elif not re.match(r"^\d+'[bB]", net):
                    missing.add(net)
            if records:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(records) + "\n)\n)\n")
                pins += len(records)
        out.write(")\n" * len(scope) + ")\n")

    print(f"saif_pins: {pins} pins of {len(instances)} instances from {len(nets)} nets")
    if missing:
        print(f"saif_pins: FAIL {len(missing)} nets of the netlist have no activity, e.g. {sorted(missing)[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
