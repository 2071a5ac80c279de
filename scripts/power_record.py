#!/usr/bin/env python3
"""Power of one sign-off run, by group, by unit, by memory and by clock gate, as
reStructuredText tables.

The figures come from the run's own files: power/instances.tsv (each
instance's internal, switching and leakage power), activity/activity.tcl
(each pin's toggle rate and duty on the workload), the memories' Liberty in
power/ and report.json. The layout netlist places every instance in a group
and a unit, and its clock pins are traced back through buffers to a clock gate
or to the clock port. A DEF adds the wire length of the gated clock nets.
"""

import argparse
import json
import os
import re
import sys
import tomllib

SLICE_UNITS = ["u_fit", "u_align", "u_cov", "u_ref_update", "u_router", "u_subspace",
               "u_gram_schmidt", "u_rsqrt", "g_lane[*]", "u_adder_tree"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
GATES = re.compile(r"^ICG")
REGISTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
BUFFERS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"}
INDEX = re.compile(r"\[\d+\]")

GROUP_ORDER = [
    ("memory", "memories, Liberty"),
    ("estimate", "memories, stated estimates"),
    ("block", "hardened blocks, own runs"),
    ("register", "registers"),
    ("tree", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("logic", "logic"),
    ("leakage", "leakage, all cells"),
]


class RecordError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise RecordError(f"{path}: no such file")
    return path


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def fold(name):
    return INDEX.sub("[*]", name)


# instances.tsv
def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise RecordError(f"{path}: no column {', '.join(missing)}")
        place = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise RecordError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            row = [fields[index] for index in place]
            try:
                power = [float(value) for value in row[2:]]
            except ValueError:
                raise RecordError(f"{path}:{number}: a power that is not a number")
            instances[row[0]] = {"cell": row[1], "internal": power[0], "switching": power[1],
                                 "leakage": power[2], "total": power[3]}
    if not instances:
        raise RecordError(f"{path}: no instances")
    return instances


# activity.tcl: {toggles per second, duty}
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise RecordError(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise RecordError(f"activity: no figure for {key}")
    return activity[key]


# Liberty of the macros: clock pins with their energy an edge, and all pins
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(need(path)).read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            body = group_body(text, cell_match.end())
            pins = {}
            for pin_match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin_match.end())
                clock = re.search(r"\bclock\s*:\s*true", pin_body) is not None
                energies = [float(value) for value in
                            re.findall(r'(?:rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"\s*([-\d.eE+]+)', pin_body)]
                pins[pin_match.group(2)] = {"clock": clock, "energy_pj": sum(energies) / len(energies) if energies else 0.0}
            cells[cell_match.group(1)] = pins
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise RecordError("Liberty: a group is not closed")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


# layout netlist: one flat module
def read_netlist(path):
    text = open(need(path)).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise RecordError(f"{path}: no module")
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", module.group(3), re.M):
        name = unescape(declaration.group(3))
        if declaration.group(1) is None:
            inputs.add(name)
        else:
            high, low = int(declaration.group(1)), int(declaration.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for match in statement.finditer(module.group(3)):
        cell = match.group(1)
        if cell in ("wire", "input", "output", "inout", "assign", "supply0", "supply1"):
            continue
        pins = {}
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                # a bus pin joined bit by bit, most significant first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = unescape(bit)
            elif net:
                pins[pin] = unescape(net.strip())
        instances[unescape(match.group(2).strip())] = {"cell": cell, "pins": pins}
    if not instances:
        raise RecordError(f"{path}: no instances")
    return module.group(1), inputs, instances


# routed length of chosen nets in a DEF, in um
def read_wire_lengths(path, wanted):
    lengths = {}
    units = None
    inside = False
    name = None
    parts = []

    def finish():
        text = " ".join(parts)
        text = re.sub(r"RECT\s*\([^)]*\)", " ", text)
        total = 0
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    total += abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
        lengths[name] = total / units

    with open(need(path)) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                if re.match(r"^NETS\s+\d+", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                candidate = unescape(stripped.split()[1])
                name = candidate if candidate in wanted else None
                parts = []
            if name is not None:
                parts.append(stripped)
                if stripped.endswith(";"):
                    finish()
                    name = None
    if units is None:
        raise RecordError(f"{path}: no UNITS line")
    missing = wanted - set(lengths)
    if missing:
        raise RecordError(f"{path}: no routed net {sorted(missing)[0]} (and {len(missing) - 1} more)")
    return lengths


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


class Design:
    def __init__(self, options):
        folder = options.signoff
        self.instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        self.report = json.load(open(need(os.path.join(folder, "report.json"))))
        power_folder = os.path.join(folder, "power")
        libraries = sorted(os.path.join(power_folder, name) for name in os.listdir(power_folder)
                           if re.match(r"macro\d*\.lib$", name)) if os.path.isdir(power_folder) else []
        self.liberty = read_liberty(libraries)
        self.top, self.inputs, self.netlist = read_netlist(options.netlist)
        self.clock = options.clock

        self.estimates = {}
        if options.limits:
            with open(need(options.limits), "rb") as handle:
                limits = tomllib.load(handle)
            self.estimates = {cell: float(value) for cell, value in
                              limits.get("power", {}).get("macro_mw", {}).items()}
        self.blocks = {}
        for entry in options.block:
            cell, _, report_path = entry.partition("=")
            figures = json.load(open(need(report_path))).get("figures", {})
            if "power_mw" not in figures:
                raise RecordError(f"{report_path}: no figure power_mw")
            self.blocks[cell] = figures["power_mw"]
        self.units = options.units.split(",") if options.units else None

        self.check_instances()
        self.trace_clocks()
        self.place_groups()

    # every instance in both files, every cell known
    def check_instances(self):
        only_power = set(self.instances) - set(self.netlist)
        only_netlist = set(self.netlist) - set(self.instances)
        for names, where in ((only_power, "instances.tsv"), (only_netlist, "the netlist")):
            if names:
                raise RecordError(f"{len(names)} instances only in {where}, e.g. {sorted(names)[0]}")
        for name, row in self.instances.items():
            if row["cell"] != self.netlist[name]["cell"]:
                raise RecordError(f"{name}: cell {row['cell']} in instances.tsv, {self.netlist[name]['cell']} in the netlist")

    def kind(self, cell):
        if cell in self.blocks:
            return "block"
        if cell in self.liberty:
            return "memory" if {"ce_in", "ren_in"} & set(self.liberty[cell]) else None
        if not VT_SUFFIX.search(cell):
            return None
        name = base_cell(cell)
        if FILL.match(name):
            return "fill"
        if GATES.match(name):
            return "gate"
        if REGISTERS.match(name):
            return "register"
        if BUFFERS.match(name):
            return "buffer"
        return "logic"

    # Each clock pin is followed back through buffers and inverters to a
    # clock gate's output, to an input port or to another driver.
    def trace_clocks(self):
        drivers = {}
        for name, instance in self.netlist.items():
            for pin, net in instance["pins"].items():
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
        self.net_source = {}
        self.tree_nets = set()
        self.clock_sinks = []

        for name, instance in self.netlist.items():
            kind = self.kind(instance["cell"])
            if kind is None:
                raise RecordError(f"{name}: cell {instance['cell']} is in no group")
            if kind in ("register", "gate"):
                pins = ["CLK"]
            elif kind in ("memory", "block"):
                pins = [pin for pin, info in self.liberty.get(instance["cell"], {}).items() if info["clock"]]
                if kind == "block" and not pins:
                    pins = [self.clock]
            else:
                continue
            for pin in pins:
                net = instance["pins"].get(pin)
                if net is None:
                    raise RecordError(f"{name}: clock pin {pin} is not connected")
                self.clock_sinks.append((name, kind, pin, net))
                self.source_of(net, drivers)

        self.buffer_source = {}
        for name, instance in self.netlist.items():
            if self.kind(instance["cell"]) == "buffer" and instance["pins"].get("Y") in self.tree_nets:
                self.buffer_source[name] = self.net_source[instance["pins"]["Y"]]

    def source_of(self, net, drivers):
        walked = []
        while net not in self.net_source:
            walked.append(net)
            driver = drivers.get(net)
            if driver is None:
                source = ("port", net) if net in self.inputs else ("undriven", net)
                break
            name, pin = driver
            kind = self.kind(self.netlist[name]["cell"])
            if kind == "gate" and pin == "GCLK":
                source = ("gate", name)
                break
            if kind == "buffer":
                net = self.netlist[name]["pins"].get("A")
                if net is None:
                    raise RecordError(f"{name}: buffer without input")
                if len(walked) > 200:
                    raise RecordError(f"clock trace from {walked[0]}: a loop")
                continue
            source = ("driver", name)
            break
        else:
            source = self.net_source[net]
        for walked_net in walked:
            self.net_source[walked_net] = source
            self.tree_nets.add(walked_net)
        return source

    def place_groups(self):
        self.group = {}
        for name, instance in self.netlist.items():
            kind = self.kind(instance["cell"])
            if kind == "buffer":
                kind = "tree" if name in self.buffer_source else "logic"
            self.group[name] = kind
        self.memory_units = {fold(name.split(".")[0]) for name in self.netlist
                             if self.group[name] == "memory" and "." in name}

    def unit(self, name):
        if self.group[name] in ("memory", "block"):
            return "memories" if self.group[name] == "memory" else "hardened blocks"
        if "." not in name:
            return "the rest"
        first = fold(name.split(".")[0])
        if first in self.memory_units:
            return "memories"
        if self.units is not None and first not in self.units:
            return "the rest"
        return first


# tables
def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return "\n".join(lines)


def mw(watts):
    text = f"{watts * 1e3:.2f}"
    return "0.00" if text == "-0.00" else text


def share(value):
    return f"{100 * value:.1f} %" if value >= 0.001 or value == 0 else f"{100 * value:.3f} %"


def groups_table(design, name):
    sums = {key: {"cells": 0, "internal": 0.0, "switching": 0.0} for key, _ in GROUP_ORDER}
    leakage = 0.0
    for instance, row in design.instances.items():
        group = design.group[instance]
        leakage += row["leakage"]
        if group == "fill":
            continue
        sums[group]["cells"] += 1
        sums[group]["internal"] += row["internal"]
        sums[group]["switching"] += row["switching"]
    estimate = 0.0
    for instance, row in design.instances.items():
        if design.group[instance] == "memory":
            estimate += design.estimates.get(row["cell"], 0.0) / 1e3
            sums["estimate"]["cells"] += 1
    blocks = sum(design.blocks[row["cell"]] / 1e3 for instance, row in design.instances.items()
                 if design.group[instance] == "block")
    sums["block"]["cells"] = sum(1 for instance in design.instances if design.group[instance] == "block")

    power = {key: values["internal"] + values["switching"] for key, values in sums.items()}
    power["estimate"] = estimate
    power["block"] = blocks
    power["leakage"] = leakage
    sums["leakage"]["cells"] = sum(1 for instance in design.instances if design.group[instance] != "fill")
    total = sum(power.values())

    reported = design.report.get("figures", {}).get("power_mw")
    if reported is None:
        raise RecordError("report.json: no figure power_mw")
    if abs(total * 1e3 - reported) > 0.01:
        raise RecordError(f"the groups add up to {total * 1e3:.3f} mW, report.json gives {reported:.3f} mW")

    rows = []
    for key, label in GROUP_ORDER:
        if not sums[key]["cells"]:
            continue
        internal = mw(sums[key]["internal"]) if key not in ("estimate", "block", "leakage") else "--"
        switching = mw(sums[key]["switching"]) if key not in ("estimate", "block", "leakage") else "--"
        rows.append([label, f"{sums[key]['cells']:,}", internal, switching, mw(power[key]), share(power[key] / total)])
    rows.append(["total", "", "", "", mw(total), ""])
    return table(f"Power of {name} by group on the workload (mW)",
                 ["Group", "Cells", "Internal", "Switching", "Power", "Share"], rows), total


def flop_power(design):
    ungated = [design.instances[name]["internal"] + design.instances[name]["switching"] for name, kind, pin, net in design.clock_sinks
               if kind == "register" and design.net_source[net][0] == "port"]
    if not ungated:
        raise RecordError("no register is clocked from the port without a gate")
    return sum(ungated) / len(ungated), len(ungated)


def units_table(design, name):
    rows = {}
    order = (design.units or []) + ["memories", "hardened blocks", "the rest"]
    for instance, row in design.instances.items():
        if design.group[instance] == "fill":
            continue
        unit = design.unit(instance)
        entry = rows.setdefault(unit, {"flops": 0, "registers": 0.0, "power": 0.0})
        entry["power"] += row["total"]
        if design.group[instance] == "register":
            entry["flops"] += 1
            entry["registers"] += row["total"]
    if design.units is not None:
        missing = [unit for unit in design.units if unit not in rows]
        if missing:
            raise RecordError(f"unit {missing[0]} has no instance")
    listed = [unit for unit in order if unit in rows] + sorted(unit for unit in rows if unit not in order)
    lines = []
    for unit in listed:
        entry = rows[unit]
        per_flop = f"{entry['registers'] / entry['flops'] * 1e6:.2f}" if entry["flops"] else "--"
        lines.append([unit, f"{entry['flops']:,}", mw(entry["registers"]), per_flop, mw(entry["power"])])
    flops = sum(entry["flops"] for entry in rows.values())
    registers = sum(entry["registers"] for entry in rows.values())
    lines.append(["total", f"{flops:,}", mw(registers), f"{registers / flops * 1e6:.2f}",
                  mw(sum(entry["power"] for entry in rows.values()))])
    return table(f"Registers of {name} by unit, leakage included",
                 ["Unit", "Flops", "Registers (mW)", "A flop (uW)", "Unit (mW)"], lines)


def memories_table(design, name):
    rows = []
    for instance in sorted(design.instances):
        if design.group[instance] != "memory":
            continue
        cell = design.instances[instance]["cell"]
        pins = design.liberty[cell]
        if "ce_in" in pins:
            read = pin_activity(design.activity, instance, "ce_in")[1]
            write = pin_activity(design.activity, instance, "we_in")[1]
            access = f"{read:.3f}"
            duties = (f"ce {read:.3f}", f"we {write:.3f}")
            enables = {pin: read for pin in pins}
        elif "ren_in" in pins:
            read = pin_activity(design.activity, instance, "ren_in")[1]
            write = pin_activity(design.activity, instance, "wen_in")[1]
            access = f"<= {read + write:.3f}"
            duties = (f"read {read:.4f}", f"write {write:.4f}")
            enables = {"rclk": read, "wclk": write}
        else:
            raise RecordError(f"{instance}: {cell} has neither ce_in nor ren_in")

        # A clock pin gated by its enable would see edges only in the
        # enabled cycles.
        clock_power = 0.0
        gated_power = 0.0
        for pin, info in pins.items():
            if info["clock"]:
                if pin not in enables:
                    raise RecordError(f"{instance}: no enable for clock pin {pin}")
                power = pin_activity(design.activity, instance, pin)[0] * info["energy_pj"] * 1e-12
                clock_power += power
                gated_power += power * enables[pin]
        row = design.instances[instance]
        rows.append([instance, cell, duties[0], duties[1], access, mw(clock_power),
                     mw(row["internal"] + row["switching"]), f"{design.estimates.get(cell, 0.0):.2f}",
                     mw(clock_power - gated_power)])
    if not rows:
        return ""
    return table(f"Memories of {name} on the workload",
                 ["Instance", "Macro", "Enable duty", "Write duty", "Access share", "Clock (mW)",
                  "Liberty (mW)", "Estimate (mW)", "Gated clock saves (mW)"], rows)


def gates_table(design, name, lengths, flop_uw):
    groups = {}
    for instance, kind, pin, net in design.clock_sinks:
        if kind != "register":
            continue
        source = design.net_source[net]
        key = fold(source[1]) if source[0] == "gate" else f"({source[0]} {source[1]})"
        entry = groups.setdefault(key, {"gates": set(), "flops": 0, "weighted": 0.0, "flop_power": 0.0})
        entry["flops"] += 1
        entry["flop_power"] += design.instances[instance]["total"]
        if source[0] == "gate":
            entry["gates"].add(source[1])
            entry["weighted"] += pin_activity(design.activity, source[1], "ENA")[1]
    gate_count = sum(1 for instance in design.netlist if design.group[instance] == "gate")
    flops = sum(entry["flops"] for entry in groups.values())
    gated = sum(entry["flops"] for key, entry in groups.items() if entry["gates"])

    share_rows = []
    columns = []
    for key in sorted(groups, key=lambda key: (not groups[key]["gates"], key)):
        entry = groups[key]
        if not entry["gates"]:
            share_rows.append([key, "--", f"{entry['flops']:,}", share(entry["flops"] / flops), "1 (ungated)"])
            continue
        enabled = entry["weighted"] / entry["flops"]
        duties = [pin_activity(design.activity, gate, "ENA")[1] for gate in entry["gates"]]
        share_rows.append([key, f"{len(entry['gates']):,}", f"{entry['flops']:,}", share(entry["flops"] / flops),
                           f"{enabled:.4g} ({min(duties):.3g} to {max(duties):.3g})"])

        # Every buffer behind a gate counts as its cost, although an ungated
        # tree would need leaf buffers for the same flops.
        gates = sorted(entry["gates"])
        buffers = [buffer for buffer, source in design.buffer_source.items()
                   if source[0] == "gate" and source[1] in entry["gates"]]
        gate_power = sum(design.instances[gate]["internal"] + design.instances[gate]["leakage"] for gate in gates)
        buffer_power = sum(design.instances[buffer]["internal"] + design.instances[buffer]["leakage"] for buffer in buffers)
        switching = sum(design.instances[item]["switching"] for item in gates + buffers)
        cost = gate_power + buffer_power + switching
        ungated = entry["flops"] * flop_uw * 1e-6
        saving = ungated * (1 - enabled)
        if lengths is not None:
            output_wire = sum(lengths[design.netlist[gate]["pins"]["GCLK"]] for gate in gates)
            tree_wire = output_wire + sum(lengths[design.netlist[buffer]["pins"]["Y"]] for buffer in buffers)
            wires = [f"{output_wire / len(gates):.0f}", f"{tree_wire / len(gates):.0f}"]
        else:
            wires = ["--", "--"]
        columns.append([fold(key.removesuffix(".u_icg")), f"{len(gates):,}", f"{entry['flops']:,}", f"{enabled:.4g}",
                        mw(gate_power), f"{len(buffers):,}", mw(buffer_power), mw(switching)] + wires +
                       [mw(cost), mw(entry["flop_power"]), mw(ungated), mw(saving), mw(saving - cost)])
    share_rows.append(["total", f"{gate_count:,}", f"{flops:,}", f"{100 * gated / flops:.1f} % gated", ""])
    first = table(f"Clock gating of {name}: flops behind each gate group",
                  ["Gate group or clock root", "Gates", "Flops", "Share", "Enabled share, flop-weighted (range)"],
                  share_rows)
    if not columns:
        return first
    items = ["gates", "flops behind", "enabled share, flop-weighted", "gates' own power (mW)", "buffers behind",
             "buffers' own power (mW)", "gated nets' switching (mW)", "gate output wire a gate (um)",
             "wire behind a gate, buffers' nets included (um)", "cost (mW)", "flops' power now (mW)",
             f"flops' power if ungated, {flop_uw:.2f} uW a flop (mW)", "saving, ungated times (1 - enabled) (mW)",
             "saving less cost (mW)"]
    rows = [[item] + [column[index + 1] for column in columns] for index, item in enumerate(items)]
    second = table(f"Cost and saving of {name}'s clock gates",
                   ["Item"] + [column[0] for column in columns], rows)
    return first + "\n" + second


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off folder of one level")
    parser.add_argument("--netlist", required=True, help="the layout netlist that sign-off judged")
    parser.add_argument("--limits", help="limits file with [power] macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own run")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the gated nets' wire length")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--units", help="comma-separated units; others go to the rest (default: the slice's)")
    parser.add_argument("--all-units", action="store_true", help="every first-level name is a unit")
    parser.add_argument("--flop-uw", type=float, help="an ungated flop's power (default: the run's mean)")
    parser.add_argument("--name", help="name in the titles (default: the netlist's module)")
    options = parser.parse_args()
    if options.units is None and not options.all_units:
        options.units = ",".join(SLICE_UNITS)
    if options.all_units:
        options.units = None

    try:
        design = Design(options)
        name = options.name or design.top
        undriven = sorted({source[1] for source in design.net_source.values() if source[0] == "undriven"})
        if undriven:
            raise RecordError(f"clock net {undriven[0]} has no driver and is no input")
        mean_flop, ungated = flop_power(design)
        flop_uw = options.flop_uw if options.flop_uw is not None else mean_flop * 1e6
        lengths = None
        if options.def_file:
            gated_nets = {instance["pins"]["GCLK"] for item, instance in design.netlist.items() if design.group[item] == "gate"}
            gated_nets |= {design.netlist[buffer]["pins"]["Y"] for buffer, source in design.buffer_source.items()
                           if source[0] == "gate"}
            lengths = read_wire_lengths(options.def_file, gated_nets)
        groups, total = groups_table(design, name)
        output = [groups, units_table(design, name), memories_table(design, name),
                  gates_table(design, name, lengths, flop_uw)]
    except (RecordError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_record: FAIL {error}", file=sys.stderr)
        return 1

    print("\n".join(part for part in output if part))
    print(f"Total {total * 1e3:.2f} mW, as report.json gives. An ungated flop takes {mean_flop * 1e6:.2f} uW on "
          f"average, leakage aside ({ungated:,} flops).")
    return 0


if __name__ == "__main__":
    sys.exit(main())
