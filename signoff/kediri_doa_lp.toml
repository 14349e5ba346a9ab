include = ["signoff/kediri_doa_lp.limits.toml", "signoff/faults.toml", "signoff/faults_mode.toml", "signoff/faults_placed.toml",
           "signoff/faults_model.toml"]
design = "build/kediri_doa_lp/design.json"

# PLANTED FAULTS
# Those of release 1.0 but the power-ratios one, which this level plants in
# its own way below.
[vars]
build = "build/kediri_doa_lp"
rtl = "build/kediri_doa_lp/src/rtl"
make = "make LEVEL=kediri_doa_lp"
constraints = "constraints/kediri_doa_lp"
suffix = ""
skipped_chain = "chain 3 has 1043 flops in the netlist and 1044 in the report"
long_chain = "chain 0 has 1083 flops, over the 1055 that even chains allow"

[files]
synth = "build/kediri_doa_lp/synth/kediri_doa.v"
def = "build/kediri_doa_lp/layout/final.def"
gds = "build/kediri_doa_lp/layout/final.gds"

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

# PLANTED FAULTS OF THIS LEVEL
# The idle trunk gate stops the lanes' clocks with the rest of the tree when
# the engine is idle, so the lanes' gates held open leave idle power where it
# was: the power-ratios check read idle 1.2% and quarter rate 28.9% of full
# load with them held (release run of f229c02's build), and passed. The
# gating check finds the gates' constant enable instead, in every run.
[[fault]]
name = "lane_gates_held_open"
build = "python3 tests/faults/hold_gate_open.py $build/layout/final.v 'gen_lane[0].u_lane.u_lane_gate.u_cell' 'gen_lane[1].u_lane.u_lane_gate.u_cell' 'gen_lane[2].u_lane.u_lane_gate.u_cell'"
command = "$make gating$suffix"
says = "gating FAIL: constant enable on 3 clock gates"
needs = ["$build/synth/kediri_doa.v", "$build/layout/final.v"]

# The trunk gate held open keeps the whole tree running at idle, which the
# power-ratios check's idle limit of this level must see. The three netlist
# runs take five to seven minutes, so this one waits for a release.
[[fault]]
name = "trunk_gate_held_open"
build = "python3 tests/faults/hold_gate_open.py $build/layout/final.v u_trunk_gate.u_cell"
command = "$make power-ratios$suffix THREADS=4 SIMULATION_THREADS=4"
says = "is over the 2.0 mW limit"
needs = ["$build/layout/final.v", "$build/layout/final.odb", "$build/layout/final.typ.spef"]
release = true

# WAKE BENCH
# The trunk gate's wake cases, each from an idle engine, count for coverage
# and mutants beside the locked bench.
[[extra_bench]]
top = "wake_tb"
files = ["tests/trunk_probe.sv", "tests/wake_tb.sv"]
plusargs = ["+case=snapshot", "+case=accesses", "+case=core_reset", "+case=apb_reset", "+case=bist"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kediri_doa_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kediri_doa_lp/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kediri_doa_lp/mbist.sdc"]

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
reason = "the low-power base is a drop-in for release 1.1 in the SoC floorplan, so the die, the outline, every pin shape and the pin order stay as release 1.1 has them; the macros, the power grid and the cells are placed anew inside"
