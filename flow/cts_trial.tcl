source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/detail_place.odb
read_constraints $::env(SDC)
set_dont_use $placement(dont_use)

# CLOCK TREE
# IHP's cells drive eight loads at most, on clock nets too, so leaf clusters
# hold eight sinks. The skew bound keeps the builder from spending skew on
# timing.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -max_skew $cts(max_skew)
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD
# Hold into the SRAMs needs a margin, and scan_en stays free so that the
# shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

# REPORTS
# The reports time the functional mode, with scan_en held again.
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/cts_trial.skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/cts_trial.endpoints.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $build/cts_trial.endpoints.rpt
report_worst_slack -max > $build/cts_trial.slack.rpt
report_worst_slack -min >> $build/cts_trial.slack.rpt
report_tns >> $build/cts_trial.slack.rpt
report_design_area >> $build/cts_trial.slack.rpt
save_stage cts_trial def
