# Hold assertions for clock-gated registers, run as: yosys -q -y scripts/gate_hold.py
#
# Environment: GATE_HOLD_READ (a Yosys script that reads the design with the
# clock gate module as a black box), GATE_HOLD_TOP, GATE_HOLD_OUT (RTLIL to
# write) and GATE_HOLD_GATE (the gate module, csir_clock_gate by default).
#
# Each register behind a gate gets the assertion ENA | SE | (D == Q) for the
# chain of gates in front of it, and each gate is then replaced by a wire, so
# that the written design is the ungated one. A proof of the assertions from
# reset shows that the gates never drop an edge on which a register would
# change, so the gated design equals the ungated one.

import os
import re
import sys

from pyosys import libyosys as ys


def fail(message):
    print("gate_hold: ERROR: " + message)
    sys.stdout.flush()
    os._exit(1)


read_script = os.environ.get("GATE_HOLD_READ")
top = os.environ.get("GATE_HOLD_TOP")
out = os.environ.get("GATE_HOLD_OUT")
gate_type = os.environ.get("GATE_HOLD_GATE", "csir_clock_gate")
if not read_script or not top or not out:
    fail("GATE_HOLD_READ, GATE_HOLD_TOP and GATE_HOLD_OUT must be set")

design = ys.Design()
ys.run_pass("script " + read_script, design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory_collect", design)
ys.run_pass("memory_map", design)
ys.run_pass("dffunmap", design)

module = design.module(ys.IdString("\\" + top))
if module is None:
    fail("no module " + top)
# aliases left by assignments, one name for each connected bit
alias = {}


def find(bit):
    while alias.get(bit, bit) != bit:
        bit = alias[bit]
    return bit


def bit_names(sig):
    return [ys.log_signal(sig.extract(index, 1)) for index in range(sig.size())]


for left, right in module.connections():
    for a, b in zip(bit_names(left), bit_names(right)):
        root_a = find(a)
        root_b = find(b)
        if root_a != root_b:
            alias[root_a] = root_b


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def key(sig):
    return " ".join(find(bit) for bit in bit_names(sig))


# arrays are mapped to flops above; any left would escape the assertions
for cell in module.cells_.values():
    if cell.type.str().startswith("$mem"):
        fail("array " + cell.name.str() + " left as a memory")

gate_id = ys.IdString("\\" + gate_type)
gates = [cell for cell in module.cells_.values() if cell.type == gate_id]
if not gates:
    fail("no " + gate_type + " in " + top)

# the gate that drives each gated clock
by_output = {}
for gate in gates:
    by_output[key(port(gate, "GCLK"))] = gate


def gate_label(gate):
    """The gate's hierarchical name as a plain identifier, u_fit_u_engine_gate for u_fit.u_engine_gate."""
    return re.sub(r"\W", "_", gate.name.str().lstrip("\\"))


def chain(clock):
    """Enable terms of all gates in front of a clock net, outermost last."""
    terms = []
    seen = set()
    while key(clock) in by_output:
        gate = by_output[key(clock)]
        if gate.name.str() in seen:
            fail("gate loop at " + gate.name.str())
        seen.add(gate.name.str())
        terms.append((port(gate, "ENA"), port(gate, "SE"), gate_label(gate)))
        clock = port(gate, "CLK")
    return terms


dff_id = ys.IdString("$dff")
clock_id = ys.IdString("\\CLK")
counts = {}
others = 0
asserts = 0
for cell in list(module.cells_.values()):
    if cell.type == gate_id:
        continue
    if not cell.hasPort(clock_id) and not cell.type.str().startswith("$"):
        continue
    if cell.type.str() in ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$sr"):
        clock = port(cell, "CLK") if cell.hasPort(clock_id) else None
        if clock is not None and key(clock) in by_output:
            fail("register " + cell.name.str() + " of type " + cell.type.str() + " behind a gate")
        continue
    if cell.type != dff_id:
        continue
    clock = port(cell, "CLK")
    terms = chain(clock)
    if not terms:
        continue
    data = port(cell, "D")
    state = port(cell, "Q")
    register = re.sub(r"\W", "_", ys.log_signal(state).lstrip("\\")).strip("_")
    same = module.addEq(ys.IdString("$gate_hold_same_" + str(asserts)), data, state, ys.SigSpec(module.addWire(ys.IdString("$gate_hold_same_y_" + str(asserts)))), False)
    condition = ys.SigSpec(same.getPort(ys.IdString("\\Y")))
    for index, (enable, scan, label) in enumerate(terms):
        wire = module.addWire(ys.IdString("$gate_hold_open_" + str(asserts) + "_" + str(index)))
        module.addOr(ys.IdString("$gate_hold_or_" + str(asserts) + "_" + str(index)), enable, scan, ys.SigSpec(wire), False)
        # the register may only move while every gate in front of it is open
        held = module.addWire(ys.IdString("$gate_hold_ok_" + str(asserts) + "_" + str(index)))
        module.addOr(ys.IdString("$gate_hold_ok_or_" + str(asserts) + "_" + str(index)), ys.SigSpec(wire), condition, ys.SigSpec(held), False)
        # named by the gate and the register, so that a proof can take one
        # gate's assertions or set some registers apart
        name = "$gate_hold_assert_" + label + "_" + str(asserts) + "_" + register
        module.addAssert(ys.IdString(name), ys.SigSpec(held), ys.SigSpec(ys.State.S1, 1))
    counts[key(clock)] = counts.get(key(clock), 0) + state.size()
    asserts += 1

# blocks other than registers behind a gate, such as memories
for cell in module.cells_.values():
    if cell.type == gate_id or cell.type == dff_id:
        continue
    for name in ("clk", "CLK", "wclk", "rclk"):
        if cell.hasPort(ys.IdString("\\" + name)) and key(port(cell, name)) in by_output:
            others += 1

# the ungated design
for gate in gates:
    module.connect(gate.getPort(ys.IdString("\\GCLK")), gate.getPort(ys.IdString("\\CLK")))
    module.remove(gate)
ys.run_pass("opt_clean", design)
ys.run_pass("delete =" + gate_type, design)

for clock, bits in sorted(counts.items()):
    print("gate_hold: %s: %d register bits" % (clock, bits))
empty = len(gates) - len(counts)
print("gate_hold: %d gates, %d registers with assertions, %d other cells behind gates, %d gates with no register" % (len(gates), asserts, others, empty))
if asserts == 0:
    fail("no register behind a gate")
ys.run_pass("write_rtlil " + out, design)
