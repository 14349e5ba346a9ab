#!/usr/bin/env python3
import sys

import netlist_text

netlist = sys.argv[1]
gates = sys.argv[2:]

# The enable of each gate is tied high, so its bank is clocked in every cycle.
text = netlist_text.read(netlist)
for gate in gates:
    text = netlist_text.connect(text, gate, 'GATE', "1'b1")
netlist_text.write(netlist, text)
print(f'planted: {", ".join(gates)} held enabled')
