#!/usr/bin/env python3
"""Scan shift through every chain of a layout netlist, traced and then simulated."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bdhoBDHO][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S")
VT_SUFFIX = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)", re.M)

BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"{self.name}: assign loop at {net}")
        return net


def tokens_of(text):
    return TOKEN.findall(text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_of(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # Bits of one connection, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b" and set(digits) <= set("01"):
                return ["1'b" + bit for bit in digits.zfill(width)[-width:]]
            return [f"const:{token}"] * width
        # An escaped net keeps its backslash, so that \x[3] stays apart from bit 3 of x.
        name = token
        if not token.startswith("\\") and self.position < len(self.tokens) and self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def module(self):
        self.take("module")
        module = Module(net_name(self.take()))
        self.skip_statement()
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                bounds = None
                if self.peek() == "[":
                    bounds = self.range_of()
                while True:
                    name = self.take()
                    if bounds:
                        module.widths[name] = bounds
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
                continue
            cell = self.take()
            if self.peek() == "#":
                raise NetlistError(f"{module.name}: parameterized instance of {cell}")
            instance = net_name(self.take())
            self.take("(")
            pins = {}
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                bits = self.expression(module)
                self.take(")")
                pins[pin] = bits
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            module.instances[instance] = (cell, pins)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parser = Parser(tokens_of(text))
    modules = {}
    while parser.position < len(parser.tokens):
        if parser.peek() != "module":
            raise NetlistError(f"{path}: unexpected '{parser.peek()}' outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules, text


# Pins of interest: buffer and inverter inputs, scan inputs, and the slice's scan_in
class Graph:
    def __init__(self, module, sub_chains=None):
        self.module = module
        self.sub_chains = sub_chains or {}
        self.loads = {}
        self.scan_flops = []
        for name, (cell, pins) in module.instances.items():
            kind = self.kind(cell)
            if kind == "flop":
                self.scan_flops.append(name)
                for pin in ("SI", "QN", "SE", "CLK"):
                    if pin not in pins or len(pins[pin]) != 1:
                        raise NetlistError(f"{name}: scan flop without a single {pin} connection")
                self.add_load(pins["SI"][0], name, "SI")
            elif kind in ("buffer", "inverter"):
                if "A" in pins and "Y" in pins:
                    self.add_load(pins["A"][0], name, "A")
            elif kind == "block":
                bits = pins.get("scan_in", [])
                for index, net in enumerate(reversed(bits)):
                    self.add_load(net, name, f"scan_in[{index}]")

    def kind(self, cell):
        base = cell.split("_ASAP7")[0]
        if SCAN_FLOPS.match(base):
            return "flop"
        if BUFFERS.match(base):
            return "buffer"
        if INVERTERS.match(base):
            return "inverter"
        if cell in self.sub_chains:
            return "block"
        return "other"

    def add_load(self, net, instance, pin):
        self.loads.setdefault(self.module.canonical(net), []).append((instance, pin))

    # Scan loads reached from a net through buffers and inverters, each with
    # the inversion on the way
    def reached(self, net, out_port):
        found = []
        stack = [(self.module.canonical(net), 0)]
        seen = set()
        out_net = self.module.canonical(out_port)
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == out_net:
                found.append(("port", out_port, None, parity))
            for instance, pin in self.loads.get(current, []):
                cell, pins = self.module.instances[instance]
                kind = self.kind(cell)
                if kind == "flop":
                    found.append(("flop", instance, None, parity))
                elif kind == "block":
                    found.append(("block", instance, pin, parity))
                else:
                    stack.append((self.module.canonical(pins["Y"][0]), parity ^ (kind == "inverter")))
        return found

    def output_port_names(self):
        return {name for name, direction in self.module.directions.items() if direction == "output"}

    # One chain from scan_in[bit] to scan_out[bit]: (flops, inversion, blocks, error)
    def chain(self, bit, claimed):
        net = f"scan_in[{bit}]"
        out_port = f"scan_out[{bit}]"
        flops = 0
        parity = 0
        blocks = []
        for _ in range(1000000):
            found = self.reached(net, out_port)
            if len(found) != 1:
                where = f"after {flops} flops" if flops else "at its scan input"
                names = ", ".join(entry[1] for entry in found[:4])
                return flops, parity, blocks, f"{len(found)} scan loads {where} ({names})"
            kind, name, pin, step = found[0]
            parity ^= step
            if kind == "port":
                return flops, parity, blocks, None
            if kind == "flop":
                if name in claimed:
                    return flops, parity, blocks, f"flop {name} already on chain {claimed[name]}"
                claimed[name] = bit
                flops += 1
                parity ^= 1
                net = self.module.instances[name][1]["QN"][0]
                continue
            cell, pins = self.module.instances[name]
            index = int(pin[len("scan_in["):-1])
            length, inversion = self.sub_chains[cell][index]
            flops += length
            parity ^= inversion
            blocks.append(f"{name}:{index}")
            outputs = list(reversed(pins.get("scan_out", [])))
            if index >= len(outputs):
                return flops, parity, blocks, f"{name} has no scan_out[{index}] connection"
            net = outputs[index]
        return flops, parity, blocks, "chain does not end"


def trace(module, chains, sub_chains=None):
    graph = Graph(module, sub_chains)
    claimed = {}
    results = []
    for bit in range(chains):
        results.append(graph.chain(bit, claimed))
    unclaimed = [name for name in graph.scan_flops if name not in claimed]
    return results, unclaimed


def prepare_netlist(text, path):
    # The kit's simulation models exist for RVT only, so every flavour takes them.
    with open(path, "w") as handle:
        handle.write(VT_SUFFIX.sub(r"\1R\3", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--extra-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for the simulation")
    parser.add_argument("--trace-only", action="store_true")
    options = parser.parse_args()

    failures = []
    os.makedirs(options.build, exist_ok=True)

    # trace
    try:
        if options.level == "slice":
            modules, slice_text = read_netlist(options.netlist)
            if "csir_slice" not in modules:
                raise NetlistError(f"{options.netlist} has no module csir_slice")
            results, unclaimed = trace(modules["csir_slice"], 8)
            top_text = None
        else:
            if not options.slice_netlist:
                raise NetlistError("the top needs --slice-netlist")
            slice_modules, slice_text = read_netlist(options.slice_netlist)
            if "csir_slice" not in slice_modules:
                raise NetlistError(f"{options.slice_netlist} has no module csir_slice")
            slice_results, slice_unclaimed = trace(slice_modules["csir_slice"], 8)
            for bit, (flops, parity, _, error) in enumerate(slice_results):
                if error:
                    raise NetlistError(f"slice chain {bit} is broken: {error}")
            if slice_unclaimed:
                raise NetlistError(f"{len(slice_unclaimed)} slice scan flops are on no chain")
            sub_chains = {"csir_slice": [(flops, parity) for flops, parity, _, _ in slice_results]}
            modules, top_text = read_netlist(options.netlist)
            if "csir_top" not in modules:
                raise NetlistError(f"{options.netlist} has no module csir_top")
            results, unclaimed = trace(modules["csir_top"], 36, sub_chains)
    except (NetlistError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL trace: {error}")
        print("scan shift: 0 passed, 1 failed")
        return 1

    lengths = []
    for bit, (flops, parity, blocks, error) in enumerate(results):
        through = f" through {' '.join(blocks)}" if blocks else ""
        if error or flops == 0:
            failures.append(f"chain {bit}")
            print(f"FAIL chain {bit}: broken, {error or 'no flops'}")
        else:
            print(f"trace chain {bit}: {flops} flops, {'inverting' if parity else 'not inverting'}{through}")
        lengths.append((flops, parity))
    if unclaimed:
        failures.append("unchained flops")
        print(f"FAIL chains: {len(unclaimed)} scan flops on no chain, e.g. {unclaimed[0]}")
    if failures:
        print(f"scan shift: 0 passed, {len(failures)} failed")
        return 1
    if options.trace_only:
        print(f"scan shift: trace only, {len(results)} chains traced, not simulated")
        return 0

    # simulate
    build = os.path.abspath(options.build)
    slice_file = os.path.join(build, "csir_slice.v")
    prepare_netlist(slice_text, slice_file)
    sources = [slice_file]
    if top_text is not None:
        top_file = os.path.join(build, "csir_top.v")
        prepare_netlist(top_text, top_file)
        sources.append(top_file)

    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    file_list = os.path.join(build, "scan_shift.f")
    with open(file_list, "w") as handle:
        for part in ("AO", "OA", "SIMPLE", "INVBUF"):
            handle.write(f"-v {cells}/asap7sc7p5t_{part}_RVT_TT_201020.v\n")
        handle.write(f"-v {cells}/asap7sc7p5t_SEQ_RVT_TT_220101.v\n")
        handle.write(f"-v {cells}/empty.v\n")
        for model in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"):
            handle.write(os.path.join(ROOT, "models", model + ".v") + "\n")
        for source in sources:
            handle.write(source + "\n")
        handle.write(os.path.join(ROOT, "scripts", "scan_shift_tb.sv") + "\n")

    chains = len(lengths)
    cycles = max(length for length, _ in lengths) + options.extra_cycles
    dut = "csir_slice" if options.level == "slice" else "csir_top"
    arguments = [f"+define+DUT={dut}", f"+define+CHAINS={chains}", f"+cycles={cycles}"]
    for bit, (length, parity) in enumerate(lengths):
        arguments += [f"+length{bit}={length}", f"+invert{bit}={parity}"]
    command = [os.path.join(ROOT, "tools", "netlist_sim.sh"), "scan_shift_tb", os.path.join(build, "cache"), file_list] + arguments
    log_path = os.path.join(build, "scan_shift.log")
    print(f"simulating {chains} chains for {cycles} cycles, log {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        status = run.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = f"cannot start: {error}"

    with open(log_path) as log:
        lines = log.read().splitlines()
    passed = {}
    for line in lines:
        match = re.match(r"^(pass|FAIL) chain (\d+): (.*)$", line)
        if match:
            passed[int(match.group(2))] = match.group(1) == "pass"
            print(f"{'sim' if match.group(1) == 'pass' else 'FAIL sim'} chain {match.group(2)}: {match.group(3)}")
    count_passed = sum(1 for bit in range(chains) if passed.get(bit))
    failed = chains - count_passed
    if status != 0:
        print(f"FAIL simulation: exit {status}")
        for line in lines[-10:]:
            print("  " + line)
        failed = max(failed, 1)
    missing = [bit for bit in range(chains) if bit not in passed]
    if missing:
        print(f"FAIL simulation: no result for chains {missing[:8]}")
    if not any(line.startswith("scan shift bench: done") for line in lines):
        print("FAIL simulation: the bench did not finish")
        failed = max(failed, 1)
    print(f"scan shift: {count_passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
