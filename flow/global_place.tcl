source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/power_grid.odb
read_constraints $::env(SDC)
set_dont_use $placement(dont_use)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement(density) -random_seed $placement(seed)
estimate_parasitics -placement

# REPORTS
check_constrained
report_checks -path_delay max -group_path_count 5 -format end > $build/global_place.endpoints.rpt
report_checks -path_delay max > $build/global_place.paths.rpt
report_worst_slack -max > $build/global_place.slack.rpt
report_tns >> $build/global_place.slack.rpt
report_design_area >> $build/global_place.slack.rpt
save_stage global_place
