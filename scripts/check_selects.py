#!/usr/bin/env python3
"""Coding rule on part-selects: check_selects.py [--rtl DIR] [--design JSON ...] [--build DIR]

Fails on a part-select at a variable index on the left-hand side of an
assignment, and on any part-select that the mutant flow's Verilog of a level
writes at a negative offset.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

# Identifiers that are fixed once a loop is unrolled or the design is built
CONSTANT_DECLARATION = re.compile(r'\b(?:integer|genvar|parameter|localparam)\b([^;]*);')
IDENTIFIER = re.compile(r"(?<!')\b([A-Za-z_]\w*)\b")


def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def constant_names(text):
    names = set()
    for match in CONSTANT_DECLARATION.finditer(text):
        for item in match.group(1).split(','):
            item = re.sub(r'\[[^\]]*\]', '', item.split('=')[0])
            words = IDENTIFIER.findall(item)
            if words:
                names.add(words[-1])
    return names


def left_selects(line):
    """Base expressions of the part-selects on the left-hand side of an assignment"""
    match = re.match(r'\s*(?:assign\s+)?[A-Za-z_]\w*\s*', line)
    if not match or not line[match.end():].startswith('['):
        return []
    bases = []
    place = match.end()
    while place < len(line) and line[place] == '[':
        depth = 0
        for end in range(place, len(line)):
            depth += {'[': 1, ']': -1}.get(line[end], 0)
            if depth == 0:
                break
        else:
            return []
        inner = line[place + 1:end]
        split = re.search(r'[+-]:', inner)
        if split:
            bases.append(inner[:split.start()])
        place = end + 1
        while place < len(line) and line[place] == ' ':
            place += 1
    if re.match(r'(?:<=|=)(?!=)', line[place:]):
        return bases
    return []


def source_misses(path):
    text = strip_comments(open(path).read())
    constants = constant_names(text)
    misses = []
    for number, line in enumerate(text.split('\n'), 1):
        for base in left_selects(line):
            variables = [name for name in IDENTIFIER.findall(base) if name not in constants]
            if variables:
                misses.append(f'{path}:{number}: part-select at a variable index ({", ".join(variables)}) '
                              f'on the left-hand side: {line.strip()}')
    return misses


def cell_stubs(files, build):
    """Empty modules with the ports of the kit cells that the sources instantiate"""
    names = set()
    for path in files:
        names.update(re.findall(r'\b([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\b', strip_comments(open(path).read())))
    cells = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
    stubs = []
    for name in sorted(names):
        for path in sorted(glob.glob(os.path.join(cells, '*.v'))):
            match = re.search(r'\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule' % re.escape(name), open(path).read(), re.S)
            if match:
                ports = re.findall(r'^\s*((?:input|output)\b[^;]*;)', match.group(2), re.M)
                stubs.append(f'module {name} ({match.group(1).strip()});\n  ' + '\n  '.join(ports) + '\nendmodule\n')
                break
        else:
            return None
    path = os.path.join(build, 'cells.v')
    with open(path, 'w') as handle:
        handle.write('\n'.join(stubs))
    return path


def written_misses(top, files, build):
    """Negative offsets in the Verilog that the mutant flow writes of a level"""
    os.makedirs(build, exist_ok=True)
    stubs = cell_stubs(files, build)
    if stubs is None:
        return None, [f'{top}: a kit cell that the sources instantiate has no model']
    files = files + sorted(glob.glob('models/*.v')) + [stubs]
    script = os.path.join(build, f'{top}.ys')
    design = os.path.join(build, f'{top}.json')
    written = os.path.join(build, f'{top}.written.v')
    with open(script, 'w') as handle:
        handle.write(f'read_slang --top {top} --single-unit --empty-blackboxes {" ".join(files)}\n')
        handle.write('proc\nflatten\nopt_expr -mux_undef -mux_bool\nopt_clean\nopt_reduce -fine\nwreduce\n'
                     'opt_expr -mux_undef -mux_bool\nopt_clean\nwreduce\nopt_clean\n')
        handle.write(f'write_json {design}\n')
    log = open(os.path.join(build, f'{top}.log'), 'w')
    for command in (['yosys', '-q', '-s', script],
                    ['yosys', '-q', '-p', f'read_json {design}; pmuxtree; bwmuxmap; write_verilog -noattr {written}']):
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return None, [f'{top}: Yosys stopped, log in {build}']
    text = open(written).read()
    negated = set(re.findall(r'assign\s+(\S+)\s*=\s*-\s', text))
    selects = re.findall(r'\[\$signed\(([^;]*?)\)\s*[+-]:', text)
    negative = [offset for offset in selects if offset.strip() in negated or offset.strip().startswith('-')]
    misses = [f'{top}: written Verilog holds a part-select at a negative offset ({offset.strip()})'
              for offset in negative]
    return (len(selects), len(negative)), misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--design', nargs='*', default=['designs/csir_slice.json', 'designs/csir_top.json'],
                        help='design files whose levels are written out, or TOP=FILE,FILE')
    parser.add_argument('--build', default='build/checks/selects')
    options = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(options.rtl, '*.v')) + glob.glob(os.path.join(options.rtl, '*.sv')))
    if not sources:
        print(f'FAIL selects: no source in {options.rtl}')
        return 1
    misses = []
    for path in sources:
        misses += source_misses(path)
    print(f'sources: {len(sources)} files read, {len(misses)} left-hand part-selects at a variable index')

    for entry in options.design:
        if '=' in entry:
            top, files = entry.split('=', 1)
            files = files.split(',')
        else:
            design = json.load(open(entry))
            top, files = design['top'], design['files']
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            misses.append(f'{top}: no {missing[0]}')
            continue
        counts, found = written_misses(top, files, options.build)
        misses += found
        if counts:
            print(f'{top}: written Verilog holds {counts[0]} signed part-selects, {counts[1]} at a negative offset')

    for miss in misses:
        print(miss)
    if misses:
        print(f'FAIL selects: {len(misses)} found')
        return 1
    print('pass selects: no variable-index write and no negative offset')
    return 0


if __name__ == '__main__':
    sys.exit(main())
