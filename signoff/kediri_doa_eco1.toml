include = ["signoff/kediri_doa.limits.toml", "signoff/faults.toml", "signoff/faults_power.toml"]
design = "build/kediri_doa_eco1/design.json"

# PLANTED FAULTS
# The ECO has no placed or clock-tree stage of its own and leaves the model
# as it is, so it takes the faults of the routed layout and of the RTL
# checks. make TARGET-eco1 runs a check in the ECO's own make.
[vars]
build = "build/kediri_doa_eco1"
rtl = "build/kediri_doa_eco1/src/rtl"
make = "make"
suffix = "-eco1"
skipped_chain = "chain 3 has 1045 flops in the netlist and 1046 in the report"
long_chain = "chain 0 has 1078 flops, over the 1051 that even chains allow"

# The ECO's synthesis netlist is release 1.0's with the change list made in
# it. The patched RTL's own synthesis maps the lanes' second products anew,
# and two mappings of a multiplier are out of reach of equiv.
[files]
synth = "build/kediri_doa_eco1/eco_synth.v"
def = "build/kediri_doa_eco1/layout/final.def"
gds = "build/kediri_doa_eco1/layout/final.gds"

# The GDS carries the metal and Activ fill, which the main, extra and density
# rules check. The block leaves TopMetal2 to the SoC, so the die's TopMetal2
# minimum (TM2.c) stays open in signoff/pending, and the density check that
# no TopMetal2 is drawn stands in for it.
[decks]
density = true

[power]
workload = "test=workload"
# The drop is fed only at the supply pins, which are the six TopMetal1
# landing pads of each rail under the SoC's TopMetal2 taps.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement, so scan_in drives nothing and scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so the byte offset is ignored; the bridge starts the crossing in the setup phase of every transfer, so the access phase that penable marks carries no new information"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset pin asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stable"]
modes = ["func", "mbist"]
reason = "the synchronized core reset, which the pclk side reads through u_core_reset_state_sync to refuse accesses while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_mode"]
reason = "tester pin; one two-flop synchronizer in clk feeds every user, so no two flops can see its change in different cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_regs.ack_q"]
reason = "four-phase handshake: the request passes two flops into clk and the acknowledge two flops into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.relink_q", "u_bridge.relink_ack_q"]
reason = "four-phase relink after a core reset: the register file's request passes two flops into pclk and the bridge's answer two flops into clk; the answer's synchronizer has no reset, so that it shows an answer left high from before the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.flush_done_q", "u_regs.flush_ack_q"]
reason = "four-phase flush after an APB reset: flush_done passes two flops into clk and the register file's idle answer two flops into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr_q", "u_bridge.wdata_q", "u_bridge.write_q"]
reason = "held by the bridge from before the request rises until the acknowledge falls, and after an APB reset until the flush is answered; the register file samples them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata_q", "u_regs.ack_err_q"]
reason = "held by the register file while the acknowledge is high; the bridge samples them only after its synchronized acknowledge"

# RELEASE 1.0 DATABASE
# The ECO may change the logic of the bus handshake alone. Every other
# register keeps its function, and no port, pin or outline moves.
[frozen]
start = "build/kediri_doa/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = [
    # removed, the settle and arming counts
    "u_bridge.settle*",
    "u_regs.arm_count*",
    # added, the relink handshake and its synchronizers
    "u_regs.relink_q*",
    "u_regs.armed*",
    "u_regs.u_relink_ack_sync.*",
    "u_bridge.relink_ack_q*",
    "u_bridge.stale_q*",
    "u_bridge.u_relink_sync.*",
    # added, the flush handshake and its synchronizers
    "u_bridge.flush_done_q*",
    "u_bridge.u_flush_ack_sync.*",
    "u_regs.flush_ack_q*",
    "u_regs.u_flush_sync.*",
    # changed, the bridge's start, refusal and response
    "u_bridge.req_q*",
    "u_bridge.pready_q*",
    "u_bridge.pslverr_q*",
    "u_bridge.prdata_q*",
    "u_bridge.write_q*",
    "u_bridge.addr_q*",
    "u_bridge.wdata_q*",
    # changed, the register file's start and refusal while unarmed
    "u_regs.busy*",
    "u_regs.write_*",
    "u_regs.steer_*",
    "u_regs.table_read*",
    "u_regs.ack_rdata_q*",
    "u_regs.ack_err_q*",
    # the chain link bridged past the removed arming count
    "u_steer_ram3.u_control.expect_compare*",
    # the chains of the new flops end on them
    "scan_out*",
    # a clock leaf buffer whose only sinks were removed flops
    "clkbuf_leaf_36_clk",
]
reason = "ECO 1 replaces the settle and arming counts of the APB bridge and the register file with the relink and flush handshakes, so the registers of those handshakes are added or removed, and the registers that start, refuse or answer an access change their logic. The new flops end the scan chains of their clocks, the flop that followed a removed one in its chain takes its scan input from the flop before it, and a clock leaf buffer that fed only removed flops goes with them"

# ECO FIGURES
# Ceilings from the prediction of scripts/eco_cones.py on the patched
# synthesis: 665 cone cells and 14 registers to add, 634 cells to remove and
# 1,854 nets to reroute. The cell counts get 10% more for the buffers that
# repair adds on the new nets and that the old cones carry, which synthesis
# cannot see. No old cell may move or change size. The ceilings stay as set
# before the ECO's first run, although the stage now keeps old nets that
# compute parts of the new cones and predicts 433 cells to add, 424 to
# remove and 1,316 nets.
[[goal]]
figure = "cells_added"
max = 747

[[goal]]
figure = "cells_removed"
max = 697

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1854
