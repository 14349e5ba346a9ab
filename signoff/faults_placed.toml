# Faults in the stages before routing, which only a level built by the whole
# flow has. The [vars] are those of faults.toml.

# CLOCK TREE, PLACED
[[fault]]
name = "leaf_clock_delay_placed"
build = "STAGE=cts $make damage DAMAGE=tests/faults/leaf_clock_delay.tcl THREADS=4"
command = "$make clock-tree BUILT_ONLY=1 THREADS=4"
says = "clock tree misses its limits or its structure: skew"
needs = ["$build/layout/cts.odb"]

# FLOORPLAN AND SCAN CHAINS OF THE STITCHED PLACEMENT
[[fault]]
name = "long_scan_chain_placed"
build = "STAGE=scan_stitch $make damage DAMAGE=tests/faults/long_scan_chain.tcl THREADS=4"
command = "$make check-floorplan BUILT_ONLY=1 THREADS=4"
says = "$long_chain"
needs = ["$build/layout/scan_stitch.odb"]
