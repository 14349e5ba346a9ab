source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/scan_stitch.odb
read_constraints $::env(SDC)
set_dont_use $placement(dont_use)
estimate_parasitics -placement

# SPARE CELLS
if {$spares(enabled)} { insert_spares }

# PORT BUFFERS
# Every port that switches gets a buffer of its own, the mode pins too.
free_modes
buffer_ports

# REPAIR
repair_design
repair_timing -setup -setup_margin $placement(setup_margin)
detailed_placement
check_placement

# REPORTS
read_constraints $::env(SDC)
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 5 -format end > $build/detail_place.endpoints.rpt
report_checks -path_delay max > $build/detail_place.paths.rpt
report_worst_slack -max > $build/detail_place.slack.rpt
report_tns >> $build/detail_place.slack.rpt
report_design_area >> $build/detail_place.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/detail_place.limits.rpt
if {$spares(enabled)} { check_spares detail_place }
save_stage detail_place def
