#!/usr/bin/env python3
"""Cut the reference and a flat netlist of one level down to some of its registers."""

import argparse
import os
import re
import sys
from collections import defaultdict

# Registers of the reference are word-level $dff cells, each on one wire or
# one part of a wire. A flop of the netlist carries the name of its register
# bit, such as u_fit.recip[3][5]$_DFFE_PP_, and gives the bit inverted at QN.
REFERENCE_CELL = re.compile(r'\\\$(\w+)\s+#\((?:[^;]*?)\)\s+(\S+)\s*\((.*?)\);\n', re.S)
NETLIST_CELL = re.compile(r'^ *(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)', re.S)
DECLARATION = re.compile(r'^\s*(?:wire|input|output|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?'
                         r'(\\\S+|[A-Za-z_][\w$]*)\s*;', re.M)
SEQUENTIAL_CELL = re.compile(r'^(?:DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_\w+$')
QN_CELL = re.compile(r'^(?:DFFHQN\w*|DFFLQN\w*|SDF\w*|ASYNC_DFF\w*)_ASAP7_75t_\w+$')
PHYSICAL_CELL = re.compile(r'^ *(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+ +\S+ +\(\);\n', re.M)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def unit_of(wire):
    head = re.split(r'[./]', wire, maxsplit=1)
    return head[0] if len(head) > 1 else 'top'


def input_name(register):
    text = 'cut__' + re.sub(r'\W', '_', register['wire'])
    return f'{text}__{register["high"]}_{register["low"]}' if register['part'] else text


def output_name(wire, bit):
    return 'seen__' + re.sub(r'\W', '_', wire) + f'__{bit}'


def bound_name(register):
    return 'bound__' + re.sub(r'\W', '_', register['wire'])


BOUND_PORT = re.compile(r'^\s*(input|output)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)', re.M)


def read_bounds(table):
    """Bound modules and the registers on their ports, from a table beside the modules."""
    folder = os.path.dirname(os.path.abspath(table))
    bounds = {}
    for line in open(table):
        words = line.split('#', 1)[0].split()
        if not words:
            continue
        if len(words) != 3:
            sys.exit(f'equiv_cut: {table}: expected module, port and register in {line.strip()!r}')
        module, port, register = words
        if module not in bounds:
            text = open(os.path.join(folder, module + '.v')).read()
            ports = {name: (direction, int(high) - int(low) + 1 if high else 1)
                     for direction, high, low, name in BOUND_PORT.findall(text)}
            bounds[module] = {'module': module, 'text': text, 'declared': ports, 'ports': []}
        if port not in bounds[module]['declared']:
            sys.exit(f'equiv_cut: {table}: {module} has no port {port}')
        direction, width = bounds[module]['declared'][port]
        bounds[module]['ports'].append((port, register, direction, width))
    for bound in bounds.values():
        missing = set(bound['declared']) - set(port for port, _, _, _ in bound['ports'])
        if missing:
            sys.exit(f'equiv_cut: {table}: ports of {bound["module"]} without a register: {", ".join(sorted(missing))}')
    return list(bounds.values())


def place_bounds(registers, kept, bounds):
    """The bounds whose registers are all cut, and the wire that replaces each bounded register."""
    number_of = {register['wire']: number for number, register in enumerate(registers)}
    placed = []
    replaced = {}
    for bound in bounds:
        numbers = [number_of.get(register) for _, register, _, _ in bound['ports']]
        if None in numbers:
            missing = [register for _, register, _, _ in bound['ports'] if register not in number_of]
            sys.exit(f'equiv_cut: {bound["module"]} names {missing[0]}, which is no register of the reference')
        for (port, register, _, width), number in zip(bound['ports'], numbers):
            if registers[number]['part'] or registers[number]['high'] - registers[number]['low'] + 1 != width:
                sys.exit(f'equiv_cut: port {port} of {bound["module"]} does not fit register {register}')
        # A bound whose registers are partly kept is left out: the job is then
        # only weaker, never wrong.
        if any(number in kept for number in numbers):
            continue
        placed.append(bound)
        for (_, _, direction, _), number in zip(bound['ports'], numbers):
            if direction == 'output':
                replaced[number] = bound_name(registers[number])
    return placed, replaced


def bound_text(registers, placed):
    number_of = {register['wire']: number for number, register in enumerate(registers)}
    lines = []
    for index, bound in enumerate(placed):
        pins = []
        for port, register, direction, width in bound['ports']:
            number = number_of[register]
            if direction == 'output':
                lines.append(f'  wire [{width - 1}:0] {bound_name(registers[number])};\n')
                pins.append(f'.{port}({bound_name(registers[number])})')
            else:
                pins.append(f'.{port}({input_name(registers[number])})')
        lines.append(f'  {bound["module"]} bound_{index} ({", ".join(pins)});\n')
    return ''.join(lines)


def read_reference(text):
    widths = {}
    for high, low, name in DECLARATION.findall(text):
        widths[plain(name)] = (int(low), int(high)) if high else (0, 0)
    registers = []
    for match in REFERENCE_CELL.finditer(text):
        kind, _, body = match.groups()
        if kind != 'dff':
            continue
        target = dict(PIN.findall(body))['Q'].strip()
        part = re.fullmatch(r'(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+):(\d+)\])?', target)
        if not part:
            sys.exit(f'equiv_cut: register output {target!r} is not a wire or a part of one')
        wire = plain(part.group(1))
        low, high = (int(part.group(3)), int(part.group(2))) if part.group(2) else widths[wire]
        registers.append({'span': match.span(), 'wire': wire, 'low': low, 'high': high,
                          'part': bool(part.group(2)), 'unit': unit_of(wire)})
    return registers


def read_netlist(text, registers):
    """The flops of the netlist, each with its register and bit, in text order."""
    owner = {}
    for number, register in enumerate(registers):
        for bit in range(register['low'], register['high'] + 1):
            owner[(register['wire'], bit)] = number
    flops = []
    unknown = []
    for match in NETLIST_CELL.finditer(text):
        cell, instance, body = match.groups()
        if not SEQUENTIAL_CELL.match(cell):
            continue
        source = re.sub(r'\$_\w+$', '', plain(instance))
        indexed = re.fullmatch(r'(.*)\[(\d+)\]', source)
        key = (indexed.group(1), int(indexed.group(2))) if indexed else None
        if key not in owner:
            key = (source, 0)
        pins = dict(PIN.findall(body))
        if key not in owner or not QN_CELL.match(cell) or 'QN' not in pins or 'Q' in pins:
            unknown.append(plain(instance))
            continue
        # An escaped name ends at white space, which the pin's text has lost.
        output = pins['QN'] + (' ' if pins['QN'].startswith('\\') else '')
        flops.append({'span': match.span(), 'register': owner[key], 'bit': key[1], 'qn': output})
    return flops, unknown


def add_ports(text, inputs, outputs, extra=''):
    header = re.search(r'module\s+\S+\s*\((.*?)\);\n', text, re.S)
    names = ', '.join([name for name, _ in inputs] + outputs)
    declarations = ''.join(f'  input [{width - 1}:0] {name};\n' for name, width in inputs)
    declarations += ''.join(f'  output {name};\n' for name in outputs)
    body_end = text.rindex('endmodule')
    return (text[:header.end(1)] + ', ' + names + ');\n' + declarations + extra + text[header.end():body_end],
            text[body_end:])


def cut(reference, registers, netlist, flops, kept, inverter, bounds=()):
    """Both designs with every register outside kept (numbers) turned into an input.

    Each kept register bit that the netlist holds becomes an output of both
    designs, so that the check proves the bit itself equal. A bound whose
    registers are all cut feeds its bounded registers in both designs."""
    placed, replaced = place_bounds(registers, kept, bounds)
    extra = bound_text(registers, placed)
    modules = ''.join('\n' + bound['text'] for bound in placed)
    observed = sorted((registers[flop['register']]['wire'], flop['bit'], flop['qn'])
                      for flop in flops if flop['register'] in kept)
    seen = set((wire, bit) for wire, bit, _ in observed)

    inputs = []
    pieces = []
    last = 0
    assigns = []
    for number, register in enumerate(registers):
        if number in kept:
            wire = register_text(register)
            for bit in range(register['low'], register['high'] + 1):
                if (register['wire'], bit) in seen:
                    whole = register['high'] == register['low'] and not register['part']
                    assigns.append(f'  assign {output_name(register["wire"], bit)} = {wire}{"" if whole else f"[{bit}]"};\n')
            continue
        name = input_name(register)
        inputs.append((name, register['high'] - register['low'] + 1))
        start, end = register['span']
        pieces.append(reference[last:start])
        target = register_text(register) + (f'[{register["high"]}:{register["low"]}]' if register['part'] else '')
        pieces.append(f'  assign {target} = {replaced.get(number, name)};\n')
        last = end
    pieces.append(reference[last:])
    outputs = [output_name(wire, bit) for wire, bit, _ in observed]
    head, tail = add_ports(''.join(pieces), inputs, outputs, extra)
    reference_cut = head + ''.join(assigns) + tail + modules

    pieces = []
    last = 0
    count = 0
    for flop in flops:
        if flop['register'] in kept:
            continue
        register = registers[flop['register']]
        pieces.append(netlist[last:flop['span'][0]])
        source = replaced.get(flop['register'], input_name(register))
        pieces.append(f' {inverter} cut_{count} (.A({source}[{flop["bit"] - register["low"]}]), '
                      f'.Y({flop["qn"]}));\n')
        last = flop['span'][1]
        count += 1
    pieces.append(netlist[last:])
    head, tail = add_ports(''.join(pieces), inputs, outputs, extra)
    observers = ''.join(f' {inverter} seen_{number} (.A({qn}), .Y({output_name(wire, bit)}));\n'
                        for number, (wire, bit, qn) in enumerate(observed))
    netlist_cut = head + observers + tail + modules
    return reference_cut, netlist_cut, len(observed), sum(width for _, width in inputs), [bound['module'] for bound in placed]


def register_text(register):
    wire = register['wire']
    return ('\\' + wire if not re.fullmatch(r'[A-Za-z_][\w$]*', wire) else wire) + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reference', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--unit', action='append', default=[], help='unit kept with its registers; top for the level itself')
    parser.add_argument('--match', help='regular expression on the names of the registers kept, in place of --unit')
    parser.add_argument('--reference-out')
    parser.add_argument('--netlist-out')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--bounds', help='table of bound modules and their registers')
    parser.add_argument('--list-units', action='store_true')
    options = parser.parse_args()

    reference = open(options.reference).read()
    registers = read_reference(reference)
    if options.list_units:
        bits = defaultdict(int)
        for register in registers:
            bits[register['unit']] += register['high'] - register['low'] + 1
        for unit in sorted(bits):
            print(unit, bits[unit])
        return 0

    if options.match:
        kept = set(number for number, register in enumerate(registers) if re.search(options.match, register['wire']))
    else:
        kept = set(number for number, register in enumerate(registers)
                   if any(register['unit'] == unit or re.fullmatch(re.escape(unit) + r'\[\d+\]', register['unit'])
                          for unit in options.unit))
    if not kept:
        sys.exit('equiv_cut: no register of the reference is kept')

    netlist = PHYSICAL_CELL.sub('', open(options.netlist).read())
    flops, unknown = read_netlist(netlist, registers)
    if unknown:
        sys.exit(f'equiv_cut: {len(unknown)} flops of the netlist name no register of the reference, such as {unknown[0]}')
    bounds = read_bounds(options.bounds) if options.bounds else []
    reference_cut, netlist_cut, observed, cut_bits, placed = cut(reference, registers, netlist, flops, kept,
                                                                 options.inverter, bounds)
    with open(options.reference_out, 'w') as file:
        file.write(reference_cut)
    with open(options.netlist_out, 'w') as file:
        file.write(netlist_cut)
    kept_bits = sum(registers[number]['high'] - registers[number]['low'] + 1 for number in kept)
    print(f'equiv_cut: {kept_bits} register bits kept, {observed} of them in the netlist and compared as outputs, '
          f'{cut_bits} cut to inputs; netlist {len(flops)} flops; bounds {", ".join(placed) or "none"}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
