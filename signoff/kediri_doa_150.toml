include = ["signoff/kediri_doa_150.limits.toml", "signoff/faults.toml", "signoff/faults_mode.toml", "signoff/faults_power.toml",
           "signoff/faults_placed.toml", "signoff/faults_model.toml"]
design = "build/kediri_doa_150/design.json"

# PLANTED FAULTS
[vars]
build = "build/kediri_doa_150"
rtl = "build/kediri_doa_mend/src/rtl"
make = "make LEVEL=kediri_doa_150"
constraints = "constraints/kediri_doa_150"
suffix = ""
skipped_chain = "chain 3 has 1041 flops in the netlist and 1042 in the report"
long_chain = "chain 0 has 1081 flops, over the 1054 that even chains allow"

[files]
synth = "build/kediri_doa_150/synth/kediri_doa.v"
def = "build/kediri_doa_150/layout/final.def"
gds = "build/kediri_doa_150/layout/final.gds"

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
sdc = ["constraints/kediri_doa_150/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kediri_doa_150/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kediri_doa_150/mbist.sdc"]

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
reason = "held by the register file while the acknowledge is high, with no reset, so that a core reset leaves them as they are; the bridge samples them only after its synchronized acknowledge"

# RELEASE 1.1 OUTLINE AND PINS
[frozen]
start = "build/kediri_doa_eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for release 1.1 in the SoC floorplan, so the die, the outline, every pin shape and the pin order stay as release 1.1 has them; the macros, the power grid and the cells are placed anew inside"
