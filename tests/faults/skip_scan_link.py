#!/usr/bin/env python3
import sys

import netlist_text

netlist, report = sys.argv[1:3]
chain = '3'
position = 100

# The scan input of one flop takes the net that feeds the flop before it, so
# that flop drops out of the chain.
flops = []
with open(report) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == chain:
            flops.append(fields[1].replace('\\', ''))
skipped, following = flops[position], flops[position + 1]

text = netlist_text.read(netlist)
text = netlist_text.connect(text, following, 'SCD', netlist_text.pin_net(text, skipped, 'SCD'))
netlist_text.write(netlist, text)
print(f'planted: {skipped} left out of chain {chain}')
