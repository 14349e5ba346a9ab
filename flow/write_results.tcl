# CHECKS
check_placement
source $::env(WIRING_CHECK)
detailed_route -check_only -output_drc $build/final.drc.rpt
check_antennas -report_file $build/final.antenna.rpt
if {$wiring_faults} { error "$wiring_faults wiring faults" }

# DATABASE
# Written ahead of the extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_sdc $build/final.sdc

# PARASITICS
# One extraction with the nominal rules, kept as final.spef. Each corner's
# file scales its capacitance as sign-off does, up for slow and down for
# fast.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final.spef
set source [open $build/final.spef]
set text [read $source]
close $source
foreach name {slow typ fast} {
    set scale [lindex $corner($name) 2]
    set spef [open $build/final.$name.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
}
foreach name $timing_corners {
    read_spef -corner $name $build/final.$name.spef
}

# REPORTS
report_clock_skew > $build/final.skew.rpt
foreach name $timing_corners {
    report_checks -corner $name -path_delay max -group_path_count 5 -format end > $build/final.$name.endpoints.rpt
    report_checks -corner $name -path_delay min -group_path_count 5 -format end >> $build/final.$name.endpoints.rpt
}
report_checks -path_delay max > $build/final.paths.rpt
report_checks -path_delay min >> $build/final.paths.rpt
report_worst_slack -max > $build/final.slack.rpt
report_worst_slack -min >> $build/final.slack.rpt
report_tns >> $build/final.slack.rpt
report_design_area >> $build/final.slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final.limits.rpt
