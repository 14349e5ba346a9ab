#!/usr/bin/env python3
import argparse
import re
import sys

from gate_netlist import NetlistError, read_liberty, read_netlist, trace_back


WRAPPER = re.compile(r'^\s*doa_clock_gate\s+(\w+)\s*\(', re.M)


def rtl_wrappers(paths):
    """Instance names of the clock-gate wrapper in the RTL."""
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(WRAPPER.findall(handle.read()))
    return names


def tied(netlist, cells, kind, where):
    """Whether a traced source is a constant or a tie cell."""
    if kind == 'constant':
        return True
    if kind != 'other' or where not in netlist.instances:
        return False
    cell = cells.get(netlist.instances[where][0])
    return cell is not None and not cell.inputs and all(value in ('0', '1') for value in cell.outputs.values())


def held_gates(netlist, cells):
    """Clock gates whose enable is a constant: (gate, value) for each.

    A gate held open clocks its bank in every cycle and one held shut stops
    it, so neither gates anything."""
    held = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        if cell is None or not cell.gate:
            continue
        if cell.gate_enable is None:
            raise NetlistError(f'{master} has no enable pin in the Liberty')
        net = pins.get(cell.gate_enable)
        if net is None:
            held.append((name, 'open'))
            continue
        if "'" in net:
            held.append((name, net))
            continue
        kind, where, inverted, _ = trace_back(netlist, cells, net)
        if "'" in str(where) or tied(netlist, cells, kind, where):
            held.append((name, f'{where}{" inverted" if inverted else ""}'))
    return held


def count(path, cells, clocks):
    netlist = read_netlist(path, cells)
    flops = 0
    gated = 0
    ungated = []
    banks = {}
    problems = []
    spares = []
    held = dict(held_gates(netlist, cells))
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None or not cell.flop:
            continue
        clock = pins.get(cell.clock_pin)
        kind, where, inverted, _ = trace_back(netlist, cells, clock) if clock else ('undriven', None, False, None)

        # Spare flops have their clock tied until a fix takes them, so they
        # are listed apart and not counted.
        if name.startswith('spare_') and tied(netlist, cells, kind, where):
            spares.append(name)
            continue
        flops += 1
        if clock is None:
            problems.append(f'{name}: clock pin {cell.clock_pin} is not connected')
            continue
        if inverted:
            problems.append(f'{name}: clock is inverted on the way from {where}')
        elif kind == 'gate':
            banks[name] = where
            if where in held:
                ungated.append(name)
            else:
                gated += 1
        elif kind == 'port' and where in clocks:
            ungated.append(name)
        else:
            problems.append(f'{name}: clock comes from {kind} {where}')
    return flops, gated, ungated, banks, problems, spares, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--clocks', default='clk,pclk')
    parser.add_argument('--minimum', type=float, required=True, help='least gated share, percent')
    parser.add_argument('--list', help='write the ungated flops here')
    parser.add_argument('--rtl', action='append', default=[], help='RTL file whose clock-gate wrappers must keep a gate')
    parser.add_argument('netlists', nargs='+')
    arguments = parser.parse_args()
    clocks = arguments.clocks.split(',')

    try:
        cells = read_liberty(arguments.liberty)
        wrappers = rtl_wrappers(arguments.rtl)
        results = []
        for path in arguments.netlists:
            results.append((path, *count(path, cells, clocks)))
    except (OSError, NetlistError) as error:
        print(f'gating FAIL: not run: {error}')
        return 1

    # FIGURES
    if arguments.rtl and not wrappers:
        print('gating FAIL: not run: no clock-gate wrapper in the RTL')
        return 1
    misses = []
    figures = []
    listing = []
    for path, flops, gated, ungated, banks, problems, spares, held in results:
        for problem in problems[:10]:
            print(f'{path}: {problem}')
        if spares:
            print(f'{path}: {len(spares)} spare flops on a tied clock, not counted: {" ".join(sorted(spares))}')
        if problems:
            print(f'gating FAIL: not run: {len(problems)} flops with an unexpected clock source in {path}')
            return 1
        if flops == 0:
            print(f'gating FAIL: not run: no flops in {path}')
            return 1
        # A gate whose enable is a constant gates nothing, and its flops
        # count as ungated.
        if held:
            behind = sum(1 for gate in banks.values() if gate in held)
            gates = f'{len(held)} clock gate{"s" if len(held) > 1 else ""}'
            misses.append(f'constant enable on {gates} in {path} '
                          f'({", ".join(sorted(held)[:3])}), {behind} flops behind')
            for gate, source in sorted(held.items()):
                print(f'{path}: {gate} has its enable tied to {source}')
        share = 100.0 * gated / flops
        print(f'{path}: {gated} of {flops} flops gated ({share:.2f}%), {len(ungated)} on a free clock')
        figures.append(f'{share:.2f}% ({gated}/{flops}) in {path}')
        listing += [f'{path} {name}' for name in sorted(ungated)]
        if share < arguments.minimum:
            misses.append(f'{share:.2f}% gated in {path}, below {arguments.minimum:g}%')

        # Every wrapper of the RTL keeps a gate with flops behind it.
        kept = {gate.split('.')[-2] for gate in banks.values() if '.' in gate}
        for wrapper in sorted(wrappers - kept):
            misses.append(f'clock-gate wrapper {wrapper} of the RTL clocks no flop through a gate in {path}')

    # Each flop keeps the gate that synthesis put it behind, so that one
    # ungated bank is seen however small it is.
    first_path, first_banks = results[0][0], results[0][4]
    for path, _, _, _, banks, _, _, _ in results[1:]:
        moved = sorted(name for name, gate in first_banks.items() if banks.get(name) != gate)
        if moved:
            gates = sorted({first_banks[name] for name in moved})
            misses.append(f'{len(moved)} flops behind {", ".join(gates[:3])} in {first_path} '
                          f'have lost that gate in {path}')
    for miss in misses:
        print(miss)

    if arguments.list:
        with open(arguments.list, 'w') as handle:
            handle.write('\n'.join(listing) + '\n')
    if misses:
        print(f'gating FAIL: {misses[0]}')
        return 1
    print(f'gating PASS: {"; ".join(figures)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
