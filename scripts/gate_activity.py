#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist, trace_back
from report_lines import ReportError as Failure, read_lines

SCOPE = 'bench.dut'
WINDOW = re.compile(r'^GATE window ([0-9.]+) ([0-9.]+) cycles (\d+)$')
COUNT = re.compile(r'^GATE (\S+) flops (\d+) open (\d+) loads (\d+)$')


def register(flop):
    """The RTL variable that a flop of the netlist holds, without its bit."""
    name = flop.split('$', 1)[0]
    return re.sub(r'\[\d+\]$', '', name)


def reference(name):
    return f'{SCOPE}.{name}'


# GROUPS
# Each flop follows its clock back to a gate or a port. A gate's group holds
# every register behind it. A register of a free clock is a group of its own,
# and so is each register named with --register, so that each can be sized
# as if it had a gate of its own.
def groups(netlist_path, liberty_path, patterns):
    cells = read_liberty(liberty_path)
    netlist = read_netlist(netlist_path, cells)
    gated = collections.defaultdict(set)
    free = collections.defaultdict(set)
    clocks = {}
    flops = collections.Counter()
    spares = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        # Spare flops have their clock tied until a fix takes them.
        if name.startswith('spare_'):
            spares.append(name)
            continue
        kind, where, inverted, _ = trace_back(netlist, cells, pins.get(cell.clock_pin, ''))
        if inverted or kind not in ('gate', 'port'):
            raise Failure(f'{name}: clock comes from {kind} {where}')
        variable = register(name)
        flops[variable] += 1
        if kind == 'gate':
            flops[where] += 1
            gated[where].add(variable)
            clock = f'{reference(where)}.GCLK'
        else:
            free[variable].add(variable)
            clock = reference(where)
        clocks.setdefault(variable, set()).add(clock)
        if any(re.match(pattern, variable) for pattern in patterns):
            free[variable].add(variable)
    if spares:
        print(f'gate-activity: {len(spares)} spare flops left out, such as {spares[0]}')
    if not gated:
        raise Failure(f'no clock gate in {netlist_path}')
    for pattern in patterns:
        if not any(re.match(pattern, variable) for variable in free):
            raise Failure(f'no register matches {pattern}')

    # A variable whose bits sit behind two clocks would count in both.
    split = sorted(variable for variable, names in clocks.items() if len(names) > 1)
    if split:
        raise Failure(f'{len(split)} registers are split over clocks, such as {split[0]}')

    entries = []
    for gate, variables in sorted(gated.items()):
        entries.append((gate, flops[gate], f'{reference(gate)}.GCLK', sorted(variables)))
    for variable in sorted(free):
        entries.append((variable, flops[variable], next(iter(clocks[variable])), [variable]))
    return entries


def write_groups(entries, path):
    lines = []
    for index, (name, count, clock, variables) in enumerate(entries):
        events = ' or\n      '.join(reference(variable) for variable in variables)
        lines.append(f'  gate_activity_group #(.NAME("{name}"), .FLOPS({count})) group_{index} ({clock});')
        lines.append(f'  always @({events})\n    group_{index}.touched = 1\'b1;\n')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))
    print(f'{len(entries)} groups written to {path}')


# TABLE
def table(log_path, limit):
    lines = read_lines(log_path)
    if 'BENCH PASS' not in lines:
        raise Failure(f'{log_path} has no BENCH PASS')
    window = None
    counts = {}
    for line in lines:
        if not line.startswith('GATE '):
            continue
        match = WINDOW.match(line)
        if match:
            window = (match.group(1), match.group(2), int(match.group(3)))
            continue
        match = COUNT.match(line)
        if not match:
            raise Failure(f'unparsed line: {line}')
        counts[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    if window is None or window[2] == 0:
        raise Failure(f'{log_path} gives no window cycles')
    if not counts:
        raise Failure(f'{log_path} gives no group')

    cycles = window[2]
    print(f'window {window[0]} to {window[1]} ns, {cycles} clk cycles')
    rows = sorted(counts.items(), key=lambda item: (item[1][2] - item[1][1], item[0]))
    print(f'{"group":<52}{"flops":>6}{"open":>8}{"loads":>8}{"wasted":>8}{"open %":>8}{"loads %":>9}')
    for name, (flops, opened, loads) in rows[:limit]:
        print(f'{name:<52}{flops:>6}{opened:>8}{loads:>8}{opened - loads:>8}'
              f'{100.0 * opened / cycles:>8.1f}{100.0 * loads / cycles:>9.2f}')
    wasted = sum(opened - loads for _, opened, loads in counts.values())
    print(f'{len(counts)} groups, {wasted} wasted open cycles in all')

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    write = commands.add_parser('groups', help='write the groups for the monitor')
    write.add_argument('--netlist', required=True)
    write.add_argument('--liberty', required=True)
    write.add_argument('--register', action='append', default=[],
                       help='pattern of gated flops that also count as groups of their own')
    write.add_argument('--out', required=True)
    read = commands.add_parser('table', help='open and load cycles by group, most wasted first')
    read.add_argument('--limit', type=int, default=1000)
    read.add_argument('log')
    arguments = parser.parse_args()

    try:
        if arguments.command == 'groups':
            write_groups(groups(arguments.netlist, arguments.liberty, arguments.register), arguments.out)
        else:
            table(arguments.log, arguments.limit)
    except (OSError, NetlistError, Failure) as error:
        print(f'gate-activity FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
