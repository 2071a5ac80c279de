#!/usr/bin/env python3
"""Prove a flat netlist equal to its RTL one unit of registers at a time."""

import argparse
import os
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import equiv_cut  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--work', required=True, help='folder with ref.v, ref.v.boxes, net.v and job.yaml')
    parser.add_argument('--parallel', type=int, default=1)
    parser.add_argument('--first-wall', type=int, default=60, help='budget of a unit or part before it is split')
    parser.add_argument('--wall', type=int, default=300, help='budget of a single register that is left open')
    parser.add_argument('--inverter', default='INVx1_ASAP7_75t_R')
    parser.add_argument('--units', nargs='*', help='only these units (all by default)')
    parser.add_argument('--bounds', help='table of bound modules and their registers')
    options = parser.parse_args()

    work = os.path.realpath(options.work)
    for name in ('ref.v', 'ref.v.boxes', 'net.v', 'job.yaml'):
        if not os.path.getsize(os.path.join(work, name)):
            sys.exit(f'equiv_units: {name} is empty')
    reference = open(os.path.join(work, 'ref.v')).read()
    registers = equiv_cut.read_reference(reference)
    netlist = equiv_cut.PHYSICAL_CELL.sub('', open(os.path.join(work, 'net.v')).read())
    flops, unknown = equiv_cut.read_netlist(netlist, registers)
    if unknown:
        sys.exit(f'equiv_units: {len(unknown)} flops of the netlist name no register of the reference, '
                 f'such as {unknown[0]}')
    job = open(os.path.join(work, 'job.yaml')).read()
    if not re.search(r'^budget_wall_s: ', job, re.M):
        sys.exit('equiv_units: the job sets no budget_wall_s')

    bounds = equiv_cut.read_bounds(options.bounds) if options.bounds else []

    units = defaultdict(list)
    for number, register in enumerate(registers):
        if not options.units or register['unit'] in options.units:
            units[register['unit']].append(number)
    if not units:
        sys.exit('equiv_units: no unit to prove')
    shutil.rmtree(os.path.join(work, 'units'), ignore_errors=True)

    tasks = queue.Queue()
    for unit in sorted(units):
        tasks.put((unit, '', units[unit], options.first_wall))
    results = []
    bound_jobs = defaultdict(int)
    lock = threading.Lock()
    pending = [len(units)]
    start = time.time()

    # One part: cut both designs down to its registers and prove them. A
    # single register without an answer gets the full budget once; anything
    # but exit 0 at that point fails.
    def run(unit, label, kept, budget):
        folder = os.path.join(work, 'units', re.sub(r'\W', '_', unit), label or 'whole')
        os.makedirs(os.path.join(folder, 'in'))
        reference_cut, netlist_cut, observed, _, placed = equiv_cut.cut(reference, registers, netlist, flops, set(kept),
                                                                         options.inverter, bounds)
        with open(os.path.join(folder, 'in', 'ref.v'), 'w') as file:
            file.write(reference_cut)
        with open(os.path.join(folder, 'in', 'net.v'), 'w') as file:
            file.write(netlist_cut)
        shutil.copy(os.path.join(work, 'ref.v.boxes'), os.path.join(folder, 'in', 'ref.v.boxes'))
        with open(os.path.join(folder, 'bounds.txt'), 'w') as file:
            file.write(''.join(module + '\n' for module in placed))
        with open(os.path.join(folder, 'job.yaml'), 'w') as file:
            file.write(re.sub(r'^budget_wall_s: .*$', f'budget_wall_s: {budget}', job, flags=re.M))
        began = time.time()
        with open(os.path.join(folder, 'run.log'), 'w') as log:
            status = subprocess.call(['eqcheck', '--config', 'job.yaml'], cwd=folder, stdout=log,
                                     stderr=subprocess.STDOUT)
        seconds = time.time() - began
        verdict = 'NO-VERDICT'
        try:
            found = re.findall(r'Verdict: ([A-Z-]+)', open(os.path.join(folder, 'equiv.log')).read())
            verdict = found[-1] if found else verdict
        except OSError:
            pass
        bits = sum(registers[number]['high'] - registers[number]['low'] + 1 for number in kept)
        if status == 0 or status == 2:
            shutil.rmtree(os.path.join(folder, 'in'))
        with lock:
            for module in placed:
                bound_jobs[module] += 1
        return status, verdict, seconds, bits, observed

    # A unit is split first into groups of registers of one name (the
    # entries of an array together), and a group that still gives no answer
    # into single registers.
    def split(kept):
        groups = defaultdict(list)
        for number in kept:
            groups[re.sub(r'\[\d+\]', '[]', registers[number]['wire'])].append(number)
        return [groups[name] for name in sorted(groups)]

    def worker():
        while True:
            item = tasks.get()
            if item is None:
                return
            unit, label, kept, budget = item
            try:
                status, verdict, seconds, bits, observed = run(unit, label, kept, budget)
            except (Exception, SystemExit) as error:
                # A cut that stops (a bound naming a register that the
                # reference lacks, say) fails its unit instead of ending the
                # worker, which would leave the unit without a result.
                print(f'equiv_units: {unit} {label}: {error}', file=sys.stderr)
                status, verdict, seconds, observed = 9, 'NOT-RUN', 0.0, 0
                bits = sum(registers[number]['high'] - registers[number]['low'] + 1 for number in kept)
            with lock:
                results.append((unit, label or 'whole', len(kept), bits, observed, verdict, status, seconds, budget))
                if status == 2 and len(kept) > 1:
                    parts = split(kept) if not label else [[number] for number in kept]
                    for index, part in enumerate(parts):
                        tasks.put((unit, f'{label}{index + 1}.', part, options.first_wall))
                    pending[0] += len(parts)
                elif status == 2 and budget < options.wall:
                    tasks.put((unit, label + 'r', kept, options.wall))
                    pending[0] += 1
                pending[0] -= 1
                if pending[0] == 0:
                    for _ in range(options.parallel):
                        tasks.put(None)

    threads = [threading.Thread(target=worker) for _ in range(options.parallel)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # A unit passes when every register of it ended in a proof.
    lines = ['{:<20} {:<10} {:>5} {:>6} {:>6} {:<22} {:>4} {:>7} {:>6}'.format(
        'unit', 'part', 'regs', 'bits', 'seen', 'verdict', 'exit', 'seconds', 'budget')]
    failed = []
    for unit, label, count, bits, observed, verdict, status, seconds, budget in sorted(results):
        lines.append(f'{unit:<20} {label:<10} {count:>5} {bits:>6} {observed:>6} {verdict:<22} {status:>4} '
                     f'{seconds:>7.0f} {budget:>6}')
        split = status == 2 and (count > 1 or budget < options.wall)
        if status != 0 and not split:
            failed.append(f'{unit} {label}')
    # A unit without a single job has no proof.
    for unit in sorted(units):
        if not any(result[0] == unit for result in results):
            failed.append(f'{unit} (no job)')
    lines.append('')
    lines.append('{:<20} {:>6} {:>6} {:>9}'.format('unit', 'bits', 'jobs', 'seconds'))
    for unit in sorted(units):
        own = [result for result in results if result[0] == unit]
        bits = sum(registers[number]['high'] - registers[number]['low'] + 1 for number in units[unit])
        lines.append(f'{unit:<20} {bits:>6} {len(own):>6} {sum(result[7] for result in own):>9.0f}')
    for bound in bounds:
        lines.append(f'bound {bound["module"]} placed in {bound_jobs[bound["module"]]} of {len(results)} jobs')
    lines.append(f'wall time {time.time() - start:.0f} s with {options.parallel} jobs at a time')
    lines.append(f'{len(units) - len(set(name.split()[0] for name in failed))} of {len(units)} units equivalent')
    summary = '\n'.join(lines) + '\n'
    with open(os.path.join(work, 'summary.txt'), 'w') as file:
        file.write(summary)
    print(summary, end='')
    if failed:
        print('equiv_units: not proved: ' + ', '.join(failed))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
