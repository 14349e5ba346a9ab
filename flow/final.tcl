source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries $timing_corners
read_db $build/$routing(final_from).odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# CHECKS AND VIEWS
source [file join [file dirname [info script]] write_results.tcl]
if {$spares(enabled)} { check_spares final }
