# The configuration that includes this file names the level in its [vars]:
# build, rtl, make, suffix, and the chain findings skipped_chain and
# long_chain, whose counts follow the level's layout.

# FOUR-STATE RESET
# ECO 1 and the grade read patched copies of rtl/, which the build makes
# again after the patch.
[[fault]]
name = "pready_no_reset"
patch = "tests/faults/pready_no_reset.patch"
build = "$make $rtl/doa_apb_bridge.v"
command = "$make four-state$suffix"
says = "samples unknown (pready)"

# SCAN SHIFT
[[fault]]
name = "scan_link_skipped"
build = "python3 tests/faults/skip_scan_link.py $build/layout/final.v $build/layout/scan_chains.txt"
command = "$make scan-shift$suffix"
says = "scan-shift FAIL: $skipped_chain"
needs = ["$build/layout/final.v"]

# CLOCK GATING
[[fault]]
name = "bank_ungated"
build = "python3 tests/faults/ungate_bank.py $build/layout/final.v"
command = "$make gating$suffix"
says = "gating FAIL: 98 flops behind u_intake.u_root_gate.u_cell"
needs = ["$build/synth/kediri_doa.v", "$build/layout/final.v"]

# SRAM ENABLES
[[fault]]
name = "spectrum_enable_held"
patch = "tests/faults/spectrum_enable_held.patch"
build = "$make $rtl/doa_sram_256x32.v"
command = "$make sram-enable$suffix"
says = "sram-enable FAIL: 2 of 12 macros enabled beyond busy"

# CLOCK TREE, ROUTED
[[fault]]
name = "leaf_clock_delay"
build = "$make damage$suffix DAMAGE=tests/faults/leaf_clock_delay.tcl THREADS=4"
command = "$make clock-tree-final$suffix BUILT_ONLY=1 THREADS=4"
says = "clock tree misses its limits or its structure: skew"
needs = ["$build/layout/final.odb", "$build/layout/final.slow.spef",
         "$build/layout/final.typ.spef", "$build/layout/final.fast.spef"]

# FLOORPLAN AND SCAN CHAINS OF THE ROUTED LAYOUT
[[fault]]
name = "pin_wrong_side"
build = "$make damage$suffix DAMAGE=tests/faults/pin_wrong_side.tcl THREADS=4"
command = "$make check-floorplan-final$suffix BUILT_ONLY=1 THREADS=4"
says = "port snap_valid is on the bottom edge, not left"
needs = ["$build/layout/final.odb"]

[[fault]]
name = "turned_macro"
build = "$make damage$suffix DAMAGE=tests/faults/turned_macro.tcl THREADS=4"
command = "$make check-floorplan-final$suffix BUILT_ONLY=1 THREADS=4"
says = "u_cov_ram0.u_macro is cov0 and stands R180, not R0"
needs = ["$build/layout/final.odb"]

[[fault]]
name = "long_scan_chain"
build = "$make damage$suffix DAMAGE=tests/faults/long_scan_chain.tcl THREADS=4"
command = "$make check-floorplan-final$suffix BUILT_ONLY=1 THREADS=4"
says = "$long_chain"
needs = ["$build/layout/final.odb"]
