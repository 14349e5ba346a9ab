source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries $timing_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $placement(dont_use)
free_modes

# GLOBAL ROUTE
set_routing_layers -signal $routing(signal) -clock $routing(clock)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $routing(overflow_iterations) \
    -congestion_report_file $build/global_route.congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build/global_route.before_repair.rpt
report_worst_slack -min >> $build/global_route.before_repair.rpt

# REPAIR
# Useful skew goes first, on the routed clock estimates, because the
# placement estimates do not show the lanes' early leaves.
global_route -start_incremental
if {$cts(useful_skew)} {
    source [file join [file dirname [info script]] useful_skew.tcl]
}
repair_design -slew_margin $routing(limit_margin) -cap_margin $routing(limit_margin)
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $routing(antenna_diode) -ratio_margin $routing(antenna_margin)
check_antennas -report_file $build/global_route.antenna.rpt

# FILL
# Fill goes in ahead of detailed routing, which then routes around it. Decap
# cells are left out, because they break the Metal1 spacing rule M1.b.
filler_placement $routing(fill_cells)
global_connect
check_placement

# REPORTS
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
foreach name $timing_corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -format end > $build/global_route.$name.endpoints.rpt
    report_checks -corner $name -path_delay min -group_path_count 5 -format end >> $build/global_route.$name.endpoints.rpt
}
report_checks -path_delay max > $build/global_route.paths.rpt
report_worst_slack -max > $build/global_route.slack.rpt
report_worst_slack -min >> $build/global_route.slack.rpt
report_tns >> $build/global_route.slack.rpt
report_design_area >> $build/global_route.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/global_route.limits.rpt
if {$spares(enabled)} { check_spares global_route }
save_stage global_route
