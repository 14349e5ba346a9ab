# FOUR-STATE RESET
[[fault]]
name = "pready_no_reset"
patch = "tests/faults/pready_no_reset.patch"
command = "make four-state"
says = "samples unknown (pready)"

# SCAN SHIFT
[[fault]]
name = "scan_link_skipped"
build = "python3 tests/faults/skip_scan_link.py build/kediri_doa/layout/final.v build/kediri_doa/layout/scan_chains.txt"
command = "make scan-shift"
says = "scan-shift FAIL: chain 3 has 1038 flops in the netlist and 1039 in the report"
needs = ["build/kediri_doa/layout/final.v"]

# CLOCK GATING
[[fault]]
name = "bank_ungated"
build = "python3 tests/faults/ungate_bank.py build/kediri_doa/layout/final.v"
command = "make gating"
says = "gating FAIL: 98 flops behind u_intake.u_root_gate.u_cell"
needs = ["build/kediri_doa/synth/kediri_doa.v", "build/kediri_doa/layout/final.v"]

# SRAM ENABLES
[[fault]]
name = "spectrum_enable_held"
patch = "tests/faults/spectrum_enable_held.patch"
command = "make sram-enable"
says = "sram-enable FAIL: 2 of 12 macros enabled beyond busy"

# POWER RATIOS
# The three netlist runs take five to seven minutes, so this one waits for a
# release. The sequencer's own gate held open instead stops the full-load
# run with wrong results, which is no catch.
[[fault]]
name = "lane_gates_held_open"
build = "python3 tests/faults/hold_gate_open.py build/kediri_doa/layout/final.v 'gen_lane[0].u_lane.u_lane_gate.u_cell' 'gen_lane[1].u_lane.u_lane_gate.u_cell' 'gen_lane[2].u_lane.u_lane_gate.u_cell'"
command = "make power-ratios THREADS=4 SIMULATION_THREADS=4"
says = "power-ratios FAIL: idle"
needs = ["build/kediri_doa/layout/final.v", "build/kediri_doa/layout/final.odb", "build/kediri_doa/layout/final.typ.spef"]
release = true

# CLOCK TREE, ROUTED AND PLACED
[[fault]]
name = "leaf_clock_delay"
build = "make damage DAMAGE=tests/faults/leaf_clock_delay.tcl THREADS=4"
command = "make clock-tree-final BUILT_ONLY=1 THREADS=4"
says = "clock tree misses its limits or its structure: skew"
needs = ["build/kediri_doa/layout/final.odb", "build/kediri_doa/layout/final.slow.spef",
         "build/kediri_doa/layout/final.typ.spef", "build/kediri_doa/layout/final.fast.spef"]

[[fault]]
name = "leaf_clock_delay_placed"
build = "STAGE=cts make damage DAMAGE=tests/faults/leaf_clock_delay.tcl THREADS=4"
command = "make clock-tree BUILT_ONLY=1 THREADS=4"
says = "clock tree misses its limits or its structure: skew"
needs = ["build/kediri_doa/layout/cts.odb"]

# FLOORPLAN AND SCAN CHAINS OF THE ROUTED LAYOUT
[[fault]]
name = "pin_wrong_side"
build = "make damage DAMAGE=tests/faults/pin_wrong_side.tcl THREADS=4"
command = "make check-floorplan-final BUILT_ONLY=1 THREADS=4"
says = "port snap_valid is on the bottom edge, not left"
needs = ["build/kediri_doa/layout/final.odb"]

[[fault]]
name = "turned_macro"
build = "make damage DAMAGE=tests/faults/turned_macro.tcl THREADS=4"
command = "make check-floorplan-final BUILT_ONLY=1 THREADS=4"
says = "u_cov_ram0.u_macro is cov0 and stands R180, not R0"
needs = ["build/kediri_doa/layout/final.odb"]

[[fault]]
name = "long_scan_chain"
build = "make damage DAMAGE=tests/faults/long_scan_chain.tcl THREADS=4"
command = "make check-floorplan-final BUILT_ONLY=1 THREADS=4"
says = "chain 0 has 1078 flops, over the 1050 that even chains allow"
needs = ["build/kediri_doa/layout/final.odb"]

# FLOORPLAN AND SCAN CHAINS OF THE STITCHED PLACEMENT
[[fault]]
name = "long_scan_chain_placed"
build = "STAGE=scan_stitch make damage DAMAGE=tests/faults/long_scan_chain.tcl THREADS=4"
command = "make check-floorplan BUILT_ONLY=1 THREADS=4"
says = "chain 0 has 1078 flops, over the 1050 that even chains allow"
needs = ["build/kediri_doa/layout/scan_stitch.odb"]

# BIT-EXACT MODEL
[[fault]]
name = "model_bin_lsb"
patch = "tests/faults/model_bin_lsb.patch"
command = "python3 model/check_model.py"
says = "spectrum.hex does not match the model"

[[fault]]
name = "case_bin_lsb"
patch = "tests/faults/case_bin_lsb.patch"
command = "python3 model/check_model.py"
says = "detection 0: spectrum.hex does not match the model in 1 bins, first bin 37"
