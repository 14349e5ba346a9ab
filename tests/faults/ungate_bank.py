#!/usr/bin/env python3
import sys

import netlist_text

netlist = sys.argv[1]
gate = 'u_intake.u_root_gate.u_cell'

# A clock buffer takes the gate's place, so its bank runs on the free clock.
text = netlist_text.read(netlist)
clock = netlist_text.pin_net(text, gate, 'CLK')
gated = netlist_text.pin_net(text, gate, 'GCLK')
text = netlist_text.replace_statement(text, gate, f' sg13g2_buf_8 \\{gate}  (.A({clock}),\n    .X({gated}));')
netlist_text.write(netlist, text)
print(f'planted: {gate} replaced by a buffer')
