source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries $timing_corners
read_db $build/detail_place.odb
read_constraints $::env(SDC)
set_dont_use $placement(dont_use)

# CLOCK TREE
# The tree starts at the clk pin in the southwest corner. The root gates of
# the units and the free registers hang on its trunk, the leaf and SRAM gates
# on the root gates, and the builder balances every branch to the leaves.
# IHP's cells drive eight loads at most, so leaf clusters hold eight sinks,
# and the skew bound keeps the builder from spending skew on timing.
if {$cts(clock_slew) ne ""} {
    set_max_transition $cts(clock_slew) -clock_path [all_clocks]
}
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -max_skew $cts(max_skew) -no_gate_clones {*}$cts(options)

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP
free_modes
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)

# HOLD
# The SRAMs need the margin at the fast corner.
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

# REPORTS
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts.skew.rpt
foreach name $timing_corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -format end > $build/cts.$name.endpoints.rpt
    report_checks -corner $name -path_delay min -group_path_count 5 -format end >> $build/cts.$name.endpoints.rpt
}
report_checks -path_delay max > $build/cts.paths.rpt
report_checks -path_delay min >> $build/cts.paths.rpt
report_worst_slack -max > $build/cts.slack.rpt
report_worst_slack -min >> $build/cts.slack.rpt
report_tns >> $build/cts.slack.rpt
report_design_area >> $build/cts.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts.limits.rpt
if {$spares(enabled)} { check_spares cts }
save_stage cts def
