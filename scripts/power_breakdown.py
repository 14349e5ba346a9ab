#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist
from report_lines import ReportError as Failure, read_lines

GROUPS = ('sequential', 'combinational', 'clock', 'macro')
REPAIR = re.compile(r'^(rebuffer|fanout|load_slew|remap|max_cap|wire)\d+$')
HOLD = re.compile(r'^hold\d+$')
CLOCK_COLUMNS = ['instance', 'cell', 'clock', 'level', 'role', 'gate', 'fanout', 'sinks',
                 'pin_cap_ff', 'wire_cap_ff', 'slow_slew_ns', 'unit']
POWER_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

# Registers that load once a detection and sit on the free-running or the
# sequencer's root clock, by the gate that each set would take.
DETECTION_REGISTERS = [
    ['u_cov_flags.tag0'], ['u_cov_flags.tag1'],
    ['u_factor_flags.tag0'], ['u_factor_flags.tag1'],
    ['u_spectrum_flags.tag0'], ['u_spectrum_flags.tag1'],
    ['u_scan.tag', 'u_scan.tag_saturated', 'u_scan.fact_bank', 'u_scan.spec_bank'],
]
GATE_COUNT = re.compile(r'^GATE (\S+) flops \d+ open (\d+) loads (\d+)$')
BROADCAST = re.compile(r'^u_scan\.gen_copy\[\d+\]\.broadcast')


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split('\t') != columns:
        raise Failure(f'{path}: header is not {" ".join(columns)}')
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != len(columns):
            raise Failure(f'{path}:{number}: unparsed line: {line[:120]}')
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise Failure(f'{path} holds no row')
    return rows


def read_power(path):
    power = {}
    for row in read_table(path, POWER_COLUMNS):
        try:
            values = tuple(float(row[key]) * 1e3 for key in POWER_COLUMNS[2:])
        except ValueError:
            raise Failure(f'{path}: unparsed power of {row["instance"]}')
        power[row['instance']] = (row['cell'], values)
    return power


def read_clock_tree(path):
    tree = {}
    for row in read_table(path, CLOCK_COLUMNS):
        try:
            for key in ('level', 'fanout', 'sinks'):
                row[key] = int(row[key])
            for key in ('pin_cap_ff', 'wire_cap_ff', 'slow_slew_ns'):
                row[key] = float(row[key])
        except ValueError:
            raise Failure(f'{path}: unparsed figures of {row["instance"]}')
        tree[row['instance']] = row
    return tree


def read_activity(path):
    """Open and load cycles of each group that the gate monitor counted."""
    lines = read_lines(path)
    counts = {}
    for line in lines:
        if line.startswith('GATE ') and not line.startswith('GATE window '):
            match = GATE_COUNT.match(line)
            if not match:
                raise Failure(f'{path}: unparsed line: {line}')
            counts[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not counts:
        raise Failure(f'{path} gives no gate counts')
    return counts


def unit_of(name):
    if name.startswith('spare_'):
        return 'spare cells'
    return name.split('.', 1)[0] if '.' in name else None


# UNITS
# Instances named by the RTL's hierarchy keep their unit. Synthesis names its
# own logic without one, so each such cell goes to the unit of the nearest
# named cells that it drives, by count, or else to that of the nearest named
# cells that drive it.
def macro_nets(path):
    """Nets on the SRAMs' pins, which the netlist reader leaves out where they
    are buses."""
    with open(path) as handle:
        text = handle.read()
    nets = collections.defaultdict(set)
    for match in re.finditer(r'^\s*RM_\w+\s+\\?(\S+)\s*\((.*?)\);', text, re.M | re.S):
        for net in re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?', match.group(2)):
            nets[net.lstrip('\\')].add(match.group(1))
    if not nets:
        raise Failure(f'{path} connects no SRAM')
    return nets


def attribute(netlist, cells, names, macros):
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            net = netlist.resolve(net)
            if cell is not None and pin in cell.outputs:
                outputs[name].append(net)
            else:
                inputs[name].append(net)

    def search(start, forward):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for name in frontier:
                nets = outputs[name] if forward else inputs[name]
                for net in nets:
                    if forward:
                        neighbours = [load for load, _ in netlist.loads.get(net, [])]
                    else:
                        source = netlist.drivers.get(net)
                        neighbours = [source[0]] if source and source[0] in netlist.instances else []
                    neighbours += sorted(macros.get(net, ()))
                    for neighbour in neighbours:
                        if neighbour in seen:
                            continue
                        seen.add(neighbour)
                        unit = unit_of(neighbour)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(neighbour)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return None

    units = {}
    for name in names:
        unit = unit_of(name)
        if unit is None:
            if name not in netlist.instances:
                raise Failure(f'{name} is not in the netlist')
            unit = search(name, True) or search(name, False)
        if unit is None:
            raise Failure(f'cannot place {name} in a unit: it reaches no named cell')
        units[name] = unit
    return units


def group_of(name, master, tree, cells):
    if master.startswith('RM_'):
        return 'macro'
    if name in tree:
        return 'clock'
    cell = cells.get(master)
    if cell is None:
        raise Failure(f'{name}: cell {master} is not in the Liberty')
    return 'sequential' if cell.flop else 'combinational'


def kind_of(name, tree):
    if name in tree and tree[name]['cell'].startswith('sg13g2_buf'):
        return 'clock buffers'
    if REPAIR.match(name):
        return 'repair buffers'
    if HOLD.match(name):
        return 'hold buffers'
    if name.startswith('spare_'):
        return 'spare cells'
    return None


def mw(value):
    return f'{value:9.3f}'


def print_table(title, header, rows):
    print(f'\n{title}')
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print('  '.join(str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                        for index, value in enumerate(row)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--clock-tree', required=True, help='listing of the clock cells')
    parser.add_argument('--instances', required=True, help="sign-off's power by instance")
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, help='cell Liberty, for flops and buffers')
    parser.add_argument('--report', help="sign-off's report, whose group figures must match")
    parser.add_argument('--gate-activity', help="the gate monitor's log, to cost gates on the per-detection registers")
    arguments = parser.parse_args()

    try:
        tree = read_clock_tree(arguments.clock_tree)
        power = read_power(arguments.instances)
        cells = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist, cells)
        activity = read_activity(arguments.gate_activity) if arguments.gate_activity else None
        figures = None
        if arguments.report:
            with open(arguments.report) as handle:
                figures = json.load(handle)['figures']
    except (OSError, ValueError, KeyError, NetlistError, Failure) as error:
        print(f'power-breakdown FAIL: {error}')
        return 1

    try:
        missing = sorted(set(tree) - set(power))
        if missing:
            raise Failure(f'{len(missing)} clock cells have no power, such as {missing[0]}')
        placed = [name for name, (master, _) in power.items() if not master.startswith('sg13g2_fill')]
        units = attribute(netlist, cells, placed, macro_nets(arguments.netlist))
        report(arguments, tree, power, cells, netlist, units, figures, activity)
    except Failure as error:
        print(f'power-breakdown FAIL: {error}')
        return 1
    return 0


def report(arguments, tree, power, cells, netlist, units, figures, activity):
    total = [0.0] * 4
    for _, values in power.values():
        total = [a + b for a, b in zip(total, values)]
    print(f'sign-off power {total[3]:.3f} mW from {arguments.instances}')

    # SIGN-OFF GROUPS
    groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name in units:
        master, values = power[name]
        entry = groups[group_of(name, master, tree, cells)]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    rows = []
    for group, (count, internal, switching, leakage, summed) in groups.items():
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(summed),
                     f'{100 * summed / total[3]:5.1f}%'])
        if figures is not None:
            expected = figures[f'{group}_power_mw']
            if abs(expected - summed) > 0.005:
                raise Failure(f'{group} sums to {summed:.3f} mW against {expected:.3f} mW in the report')
    print_table('Power by sign-off group (mW)',
                ['group', 'cells', 'internal', 'switching', 'leakage', 'total', 'share'], rows)

    # UNITS
    # Clock buffers go to the unit whose registers they clock, and to the
    # trunk where they clock several. Repair and hold buffers keep rows of
    # their own.
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, unit in units.items():
        master, values = power[name]
        kind = kind_of(name, tree)
        if kind == 'clock buffers':
            row = tree[name]['unit']
            row = 'clock trunk' if row == 'shared' else row
            column = 'clock'
        elif kind:
            row = kind
            column = 'logic'
        else:
            row = unit
            column = group_of(name, master, tree, cells)
            column = {'sequential': 'flops', 'combinational': 'logic', 'macro': 'sram'}.get(column, column)
        by_unit[row]['cells'] += 1
        by_unit[row][column] += values[3]
        by_unit[row]['total'] += values[3]
    rows = []
    for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]['total']):
        rows.append([unit, entry['cells'], mw(entry['clock']), mw(entry['flops']), mw(entry['logic']),
                     mw(entry['sram']), mw(entry['total'])])
    print_table('Power by unit (mW); clock is the unit\'s gates and the clock buffers below them',
                ['unit', 'cells', 'clock', 'flops', 'logic', 'sram', 'total'], rows)

    # CLOCK BUFFERS
    levels = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    roles = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in tree.items():
        _, values = power[name]
        if values[1] <= 0.0:
            continue
        for key, table in (((row['clock'], row['level'], row['cell']), levels),
                           ((row['clock'], row['role'], row['cell']), roles)):
            entry = table[key]
            entry[0] += 1
            entry[1] += values[0]
            entry[2] += values[1]
            entry[3] += values[3]
    rows = [[clock, level, cell, *entry[:1], mw(entry[1]), mw(entry[2]), mw(entry[3])]
            for (clock, level, cell), entry in sorted(levels.items())]
    print_table('Switching clock cells at full load by tree level (mW)',
                ['clock', 'level', 'cell', 'count', 'internal', 'switching', 'total'], rows)
    rows = [[clock, role, cell, *entry[:1], mw(entry[1]), mw(entry[2]), mw(entry[3])]
            for (clock, role, cell), entry in sorted(roles.items())]
    print_table('Switching clock cells at full load by role and size (mW)',
                ['clock', 'role', 'cell', 'count', 'internal', 'switching', 'total'], rows)

    # PER-DETECTION REGISTERS
    # A leaf buffer's power is shared among its sinks, and these registers
    # take their share of it. With the monitor's counts, each set is costed
    # behind a gate of its own that opens only where the set loads, and the
    # new gate as the root gates that stayed closed through the window.
    leaf_of = {}
    leaf_sinks = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        source = netlist.driver(pins.get(cell.clock_pin, ''))
        if source and source[0] in tree:
            leaf_of[name] = source[0]
            leaf_sinks[source[0]] += 1
    variables = collections.defaultdict(list)
    for name in units:
        variables[re.sub(r'\[\d+\]$', '', name.split('$', 1)[0])].append(name)
    gate_cost = None
    if activity:
        closed = [power[name][1][3] for name, row in tree.items()
                  if row['role'] == 'root gate' and activity.get(name, (1, 0))[0] == 0]
        if not closed:
            raise Failure('no root gate stayed closed, so a new gate cannot be costed')
        gate_cost = sum(closed) / len(closed)
    rows = []
    sums = [0, 0.0, 0.0, 0.0, 0.0]
    for group in DETECTION_REGISTERS:
        flops = sorted(flop for variable in group for flop in variables.get(variable, []))
        missing = [variable for variable in group if not variables.get(variable)]
        if missing:
            raise Failure(f'no flops of {missing[0]}')
        flop_power = sum(power[name][1][3] for name in flops)
        flop_internal = sum(power[name][1][0] for name in flops)
        leaves = collections.Counter(leaf_of.get(name) for name in flops)
        if None in leaves:
            raise Failure(f'a register of {" ".join(group)} has no clock buffer')
        leaf_share = sum(power[leaf][1][3] * count / leaf_sinks[leaf] for leaf, count in leaves.items())
        row = [','.join(group), len(flops), mw(flop_internal), mw(flop_power), len(leaves), mw(leaf_share)]
        saving = 0.0
        if activity:
            for variable in group:
                if variable not in activity:
                    raise Failure(f'the monitor gives no count of {variable}')
            opened = max(activity[variable][0] for variable in group)
            loads = max(activity[variable][1] for variable in group)
            share = 1.0 - loads / opened
            saving = (flop_power + leaf_share) * share - gate_cost
            row += [f'{loads}/{opened}', mw(saving)]
        rows.append(row)
        for index, value in enumerate((len(flops), flop_internal, flop_power, leaf_share, saving)):
            sums[index] += value
    header = ['registers', 'flops', 'internal', 'total', 'leaves', 'leaf share']
    total_row = ['all', sums[0], mw(sums[1]), mw(sums[2]), '', mw(sums[3])]
    if activity:
        header += ['loads/open', 'saving']
        total_row += [f'new gate {gate_cost:.4f}', mw(sums[4])]
    print_table('Registers loaded once a detection (mW)', header, rows + [total_row])

    # FACTOR BROADCAST
    # Followers from the copies' outputs that repair or hold fixing added.
    sources = [name for name in units if BROADCAST.match(name)]
    if not sources:
        raise Failure('no factor broadcast register')
    found = {}
    frontier = []
    for name in sources:
        master, pins = netlist.instances[name]
        frontier += [net for pin, net in pins.items() if pin in cells[master].outputs]
    seen = set()
    while frontier:
        net = netlist.resolve(frontier.pop())
        if net in seen:
            continue
        seen.add(net)
        for load, _ in netlist.loads.get(net, []):
            kind = kind_of(load, tree)
            master, pins = netlist.instances[load]
            follower = cells[master].follower if master in cells else None
            if kind in ('repair buffers', 'hold buffers') and follower:
                found[load] = kind
                frontier.append(pins[follower[1]])
    summary = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in found.items():
        master, values = power[name]
        for key in ((kind, master), ('all', '')):
            entry = summary[key]
            entry[0] += 1
            entry[1] += values[0]
            entry[2] += values[1]
            entry[3] += values[3]
    rows = [[kind, master, entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3])]
            for (kind, master), entry in sorted(summary.items(), key=lambda item: (item[0][0] == 'all', item[0]))]
    print_table(f'Repair and hold buffers after the {len(sources)} factor broadcast registers (mW)',
                ['kind', 'cell', 'count', 'internal', 'switching', 'total'], rows)

if __name__ == '__main__':
    sys.exit(main())
