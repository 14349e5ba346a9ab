source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries $timing_corners
read_db $build/global_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $placement(dont_use)
free_modes

# DETAILED ROUTE
detailed_route -output_drc $build/detail_route.drc.rpt -droute_end_iter $routing(end_iteration) -verbose 1

# ROUTED REPAIR
# A few long nets load their drivers past the slew and capacitance limits
# once extracted, and hold moves a little, so the routed design is repaired
# on its extraction and routed again where it changed. The router's own
# command for that is a hook of the tools.
source $::env(ROUTED_REPAIR)
detailed_route -check_only -output_drc $build/detail_route.drc.rpt
check_antennas -report_file $build/detail_route.antenna.rpt

if {$spares(enabled)} { check_spares detail_route }
save_stage detail_route
