#!/usr/bin/env python3
import argparse
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist, trace_back


class ChainError(Exception):
    pass


def trace_chain(netlist, cells, chain):
    """Flops of one chain from scan_in to scan_out, and whether it inverts."""
    flops = []
    seen = set()
    inverted = False
    net = f'scan_out[{chain}]'
    if netlist.ports.get('scan_out') != 'output':
        raise ChainError('no scan_out port')
    while True:
        kind, where, inverting, pin = trace_back(netlist, cells, net)
        inverted ^= inverting
        if kind == 'port' and where == f'scan_in[{chain}]':
            break
        if kind != 'flop':
            raise ChainError(f'chain {chain} is broken after {len(flops)} flops from scan_out: '
                             f'net {net} comes from {kind} {where}')
        if where in seen:
            raise ChainError(f'chain {chain} loops through {where}')
        seen.add(where)
        master, pins = netlist.instances[where]
        cell = cells[master]
        if cell.scan_in is None:
            raise ChainError(f'chain {chain} reaches {where}, a {master} without a scan input')
        if cell.outputs.get(pin) == 'IQN':
            inverted = not inverted
        flops.append(where)
        net = pins.get(cell.scan_in)
        if net is None:
            raise ChainError(f'chain {chain}: scan input of {where} is not connected')
    flops.reverse()
    return flops, inverted


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                raise ChainError(f'{path}:{number}: unread line: {line.strip()}')
            chains.setdefault(int(fields[0]), []).append(fields[1].replace('\\', ''))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--report', required=True, help="the layout's chain listing")
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--plusargs', required=True, help='lengths for the testbench')
    parser.add_argument('netlist')
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        netlist = read_netlist(arguments.netlist, cells)
        report = read_report(arguments.report)
        traced = [trace_chain(netlist, cells, chain) for chain in range(arguments.chains)]
    except (OSError, NetlistError, ChainError) as error:
        print(f'scan-shift FAIL: not run: {error}')
        return 1

    # COMPARISON WITH THE REPORT
    problems = []
    if sorted(report) != list(range(arguments.chains)):
        problems.append(f'the report lists chains {sorted(report)}')
    for chain, (flops, inverted) in enumerate(traced):
        listed = report.get(chain, [])
        print(f'chain {chain}: {len(flops)} flops in the netlist, {len(listed)} in the report'
              + (', inverting' if inverted else ''))
        if flops != listed:
            if len(flops) != len(listed):
                problems.append(f'chain {chain} has {len(flops)} flops in the netlist '
                                f'and {len(listed)} in the report')
            else:
                position = next(index for index, (a, b) in enumerate(zip(flops, listed)) if a != b)
                problems.append(f'chain {chain} differs from the report at position {position} '
                                f'({flops[position]} against {listed[position]})')

    # SCAN ENABLES AND LEFT-OUT FLOPS
    # Spare flops stand on no chain until a fix takes them into one.
    chained = {name for flops, _ in traced for name in flops}
    outside = 0
    spares = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.flop or cell.scan_enable is None:
            continue
        if name not in chained and name.startswith('spare_'):
            spares.append(name)
            continue
        if name not in chained:
            outside += 1
            continue
        kind, where, inverted, _ = trace_back(netlist, cells, pins.get(cell.scan_enable, ''))
        if kind != 'port' or where != 'scan_en' or inverted:
            problems.append(f'scan enable of {name} comes from {kind} {where}')
    if outside:
        problems.append(f'{outside} scan flops are in no chain')
    if spares:
        print(f'{len(spares)} spare flops in no chain: {" ".join(sorted(spares))}')

    for problem in problems[:10]:
        print(problem)
    if problems:
        print(f'scan-shift FAIL: {problems[0]}')
        return 1

    with open(arguments.plusargs, 'w') as handle:
        for chain, (flops, inverted) in enumerate(traced):
            handle.write(f'+length{chain}={len(flops)} +invert{chain}={int(inverted)}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
