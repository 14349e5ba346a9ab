#!/usr/bin/env python3
import argparse
import collections
import sys

from gate_netlist import NetlistError, read_liberty


class SpareError(Exception):
    pass


# RECORD
# The flow writes the plan and each spare's place as it inserts them.
def read_record(path):
    plan = {}
    group_cells = None
    spares = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ('plan', 'ties') and len(fields) % 2 == 1:
                plan.update(zip(fields[1::2], fields[2::2]))
            elif fields[0] == 'group':
                group_cells = sorted(fields[1:])
            elif len(fields) == 6 and fields[0].startswith('spare_'):
                name, cell, x, y, orient, group = fields
                spares[name] = (cell, float(x), float(y), orient, group)
            else:
                raise SpareError(f'{path}:{number}: unread line: {line.strip()}')
    if not plan or group_cells is None:
        raise SpareError(f'{path} has no plan or no group line')
    try:
        plan = {
            'groups': int(plan['groups']),
            'cells': int(plan['cells']),
            'tolerance': float(plan['tolerance']),
            'tie_loads': int(plan['tie_loads']),
            'high': plan['high'].split(','),
            'tie_low': plan['tie_low'],
            'tie_high': plan['tie_high'],
        }
    except (KeyError, ValueError) as error:
        raise SpareError(f'{path}: the plan lacks {error}')
    return plan, group_cells, spares


# DEF
# Components with their places, and the connections of every net that
# reaches a spare.
def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith('UNITS DISTANCE MICRONS'):
                units = int(stripped.split()[3])
                continue
            if stripped.startswith('COMPONENTS '):
                section = 'components'
                continue
            if stripped.startswith('NETS '):
                section = 'nets'
                continue
            if stripped.startswith('END '):
                section = None
                collecting = False
                continue
            if section == 'components':
                # A component may run over several lines, up to its semicolon.
                if stripped.startswith('- '):
                    statement = []
                statement += stripped.split()
                if statement[-1] != ';':
                    continue
                name, master = statement[1], statement[2]
                status, x, y, orient = None, None, None, None
                for at, token in enumerate(statement):
                    if token in ('PLACED', 'FIXED', 'COVER', 'UNPLACED'):
                        status = token
                        if token != 'UNPLACED':
                            x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
                components[name] = (master, status, x, y, orient)
            elif section == 'nets':
                tokens = stripped.split()
                if stripped.startswith('- '):
                    net = tokens[1]
                    tokens = tokens[2:]
                    collecting = True
                    nets[net] = []
                if not collecting:
                    continue
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ('+', ';'):
                        collecting = False
                        break
                    if token == '(':
                        nets[net].append((tokens[index + 1], tokens[index + 2]))
                        index += 4
                        continue
                    index += 1
    if units is None or not components:
        raise SpareError(f'{path} has no units or no components')
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--record', required=True, help='the places written when the spares were inserted')
    parser.add_argument('def_file', metavar='DEF')
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        plan, group_cells, spares = read_record(arguments.record)
        units, components, nets = read_def(arguments.def_file)
    except (OSError, NetlistError, SpareError) as error:
        print(f'spares FAIL: not run: {error}')
        return 1

    problems = []

    # PLAN
    groups = collections.defaultdict(list)
    for name, (cell, _, _, _, group) in spares.items():
        groups[group].append(cell)
    if len(groups) != plan['groups'] or len(spares) != plan['cells']:
        problems.append(f'the record holds {len(spares)} spares in {len(groups)} groups, '
                        f'the plan {plan["cells"]} in {plan["groups"]}')
    for group, members in sorted(groups.items()):
        if sorted(members) != group_cells:
            problems.append(f'group {group} holds {" ".join(sorted(members))}')
    unknown = sorted({cell for cell, *_ in spares.values() if cell not in cells})
    if unknown:
        print(f'spares FAIL: not run: {", ".join(unknown)} not in {arguments.liberty}')
        return 1

    # CONNECTIONS
    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst.startswith('spare_'):
                pins[inst][pin] = net
    found = sorted(name for name in components if name.startswith('spare_'))
    if len(found) != plan['cells']:
        problems.insert(0, f'{len(found)} spares in the DEF, {plan["cells"]} in the plan')
    for name in found:
        if name not in spares:
            problems.append(f'{name} is not in the record')

    tolerance = plan['tolerance'] * units
    worst = 0.0
    for name, (cell, x, y, _, _) in sorted(spares.items()):
        if name not in components:
            problems.append(f'{name} is missing')
            continue
        master, status, now_x, now_y, _ = components[name]
        if master != cell:
            problems.append(f'{name} is a {master}, not a {cell}')
        if status not in ('PLACED', 'FIXED'):
            problems.append(f'{name} is {status or "unplaced"}')
        else:
            moved = max(abs(now_x - x * units), abs(now_y - y * units))
            worst = max(worst, moved)
            if moved > tolerance:
                problems.append(f'{name} moved {moved / units:.2f} um from its place')

        library = cells[cell]
        tie = cell in (plan['tie_low'], plan['tie_high'])
        for pin in library.outputs:
            net = pins[name].get(pin)
            if tie:
                loads = [item for item in nets.get(net, []) if item != (name, pin)]
                if net is None or not loads:
                    problems.append(f'{name}/{pin} ties nothing')
                if len(loads) > plan['tie_loads']:
                    problems.append(f'{name}/{pin} ties {len(loads)} pins, over {plan["tie_loads"]}')
                for inst, load_pin in loads:
                    if inst not in spares:
                        problems.append(f'{name}/{pin} ties {inst}/{load_pin}, which is no spare')
            elif net is not None:
                problems.append(f'{name}/{pin} drives {net}')
        for pin in library.inputs:
            net = pins[name].get(pin)
            if net is None:
                problems.append(f'{name}/{pin} is on no net')
                continue
            drivers = [(inst, driver_pin) for inst, driver_pin in nets[net]
                       if inst in spares and spares[inst][0] in (plan['tie_low'], plan['tie_high'])
                       and driver_pin in cells[spares[inst][0]].outputs]
            others = [(inst, other_pin) for inst, other_pin in nets[net]
                      if inst not in spares and (inst, other_pin) not in drivers]
            if len(drivers) != 1:
                problems.append(f'{name}/{pin} is on {net}, which no spare tie drives')
            elif (spares[drivers[0][0]][0] == plan['tie_high']) != (pin in plan['high']):
                problems.append(f'{name}/{pin} is tied by {drivers[0][0]}, the wrong level')
            for inst, other_pin in others:
                problems.append(f'{name}/{pin} shares {net} with {inst}/{other_pin}')

    # SHARE
    placed = sum(1 for master, status, *_ in components.values()
                 if status in ('PLACED', 'FIXED') and master in cells and not master.startswith('sg13g2_fill')
                 and not master.startswith('sg13g2_decap'))
    share = 100.0 * len(found) / placed if placed else 0.0
    print(f'{len(found)} spares in the DEF against {plan["cells"]} in {plan["groups"]} groups of the plan, '
          f'{share:.2f}% of {placed} placed cells, moved at most {worst / units:.2f} um '
          f'(tolerance {plan["tolerance"]:g} um)')
    for problem in problems[:10]:
        print(problem)
    if len(problems) > 10:
        print(f'and {len(problems) - 10} more')
    if problems:
        print(f'spares FAIL: {len(problems)} problems, first: {problems[0]}')
        return 1
    print(f'spares PASS: {len(found)} cells in {plan["groups"]} groups ({share:.2f}% of {placed} placed cells), '
          f'in place within {plan["tolerance"]:g} um and unconnected')
    return 0


if __name__ == '__main__':
    sys.exit(main())
