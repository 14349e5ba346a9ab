#!/usr/bin/env python3
import argparse
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist, trace_back


def count(path, cells, clocks):
    netlist = read_netlist(path, cells)
    flops = 0
    gated = 0
    ungated = []
    problems = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        flops += 1
        clock = pins.get(cell.clock_pin)
        if clock is None:
            problems.append(f'{name}: clock pin {cell.clock_pin} is not connected')
            continue
        kind, where, inverted, _ = trace_back(netlist, cells, clock)
        if inverted:
            problems.append(f'{name}: clock is inverted on the way from {where}')
        elif kind == 'gate':
            gated += 1
        elif kind == 'port' and where in clocks:
            ungated.append(name)
        else:
            problems.append(f'{name}: clock comes from {kind} {where}')
    return flops, gated, ungated, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--clocks', default='clk,pclk')
    parser.add_argument('--minimum', type=float, required=True, help='least gated share, percent')
    parser.add_argument('--list', help='write the ungated flops here')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()
    clocks = arguments.clocks.split(',')

    try:
        cells = read_liberty(arguments.liberty)
        results = []
        for path in arguments.netlists:
            results.append((path, *count(path, cells, clocks)))
    except (OSError, NetlistError) as error:
        print(f'gating FAIL: not run: {error}')
        return 1

    # FIGURES
    failed = False
    figures = []
    listing = []
    for path, flops, gated, ungated, problems in results:
        for problem in problems[:10]:
            print(f'{path}: {problem}')
        if problems:
            print(f'gating FAIL: not run: {len(problems)} flops with an unexpected clock source in {path}')
            return 1
        if flops == 0:
            print(f'gating FAIL: not run: no flops in {path}')
            return 1
        share = 100.0 * gated / flops
        print(f'{path}: {gated} of {flops} flops gated ({share:.2f}%), {len(ungated)} on a free clock')
        figures.append(f'{share:.2f}% ({gated}/{flops}) in {path}')
        listing += [f'{path} {name}' for name in sorted(ungated)]
        if share < arguments.minimum:
            failed = True

    if arguments.list:
        with open(arguments.list, 'w') as handle:
            handle.write('\n'.join(listing) + '\n')
    verdict = 'FAIL' if failed else 'PASS'
    cause = f', below {arguments.minimum:g}%' if failed else ''
    print(f'gating {verdict}: {"; ".join(figures)}{cause}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
