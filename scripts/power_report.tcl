source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(STAGE)
set activity_file $::env(ACTIVITY)
set report $::env(REPORT)
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typ"}]
if {![info exists corner($corner_name)]} {
    error "no corner $corner_name, only [array names corner]"
}

# LIBRARIES AT THE CORNER
read_libraries $corner_name

# LAYOUT AND PARASITICS
if {[file exists $build/$stage.odb]} {
    read_db $build/$stage.odb
} else {
    read_def $build/$stage.def
}
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Clock pins see an ideal edge until the tree is built.
if {$stage ni {floorplan scan_swap power_grid global_place scan_stitch detail_place}} {
    set_propagated_clock [all_clocks]
}

# The routed layout keeps an extraction scaled for each corner beside the
# nominal one, and the corner's own is taken when it is there.
set spef ""
foreach candidate [list $build/$stage.$corner_name.spef $build/$stage.spef] {
    if {$spef eq "" && [file exists $candidate]} { set spef $candidate }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no extraction yet"
}

# ACTIVITY
# The simulator writes one entry for each net of the flat netlist, which the
# SAIF reader matches only to ports. Every pin on a net therefore takes the
# net's toggle count and high time here, and the reader then sets the ports.
set saif [open $activity_file]
set nets [dict create]
set duration 0
while {[gets $saif line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
        dict set nets [string map {\\ {}} $name] [list $high $toggles]
    }
}
close $saif
if {$duration == 0 || [dict size $nets] == 0} {
    error "$activity_file holds no duration or no net"
}

set period_ps [expr {[get_property [get_clocks clk] period] * 1000.0}]
set cycles [expr {$duration / $period_ps}]
set annotated 0
set unmatched {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [sta::db_to_sta_pin $term]
    }
    if {![llength $pins]} continue
    if {![dict exists $nets $name]} {
        lappend unmatched $name
        continue
    }
    lassign [dict get $nets $name] high toggles
    set_power_activity -pins $pins -clock clk \
        -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}]
    incr annotated [llength $pins]
}
read_saif -scope $::env(SCOPE) $activity_file

set total_pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        incr total_pins [llength [$net getITerms]]
    }
}
set share [expr {100.0 * $annotated / max($total_pins, 1)}]
puts "activity: $annotated of $total_pins cell pins from simulation ([format %.1f $share]%)"
if {[llength $unmatched]} {
    puts "nets without activity: [llength $unmatched], such as [lrange $unmatched 0 4]"
}
# Signoff asks for the activity of 95% of the pins.
if {$share < 95.0} {
    error "only [format %.1f $share]% of cell pins have simulated activity"
}

# REPORT
set out [open $report w]
puts $out "design $design, netlist $stage, corner [lindex $corner($corner_name) 0]"
puts $out "parasitics $parasitics"
puts $out "activity $activity_file, window $::env(WINDOW) ns, [format %.0f $cycles] clk cycles"
puts $out "activity from simulation on $annotated of $total_pins cell pins ([format %.1f $share]%)"
puts $out ""
close $out
report_power -corner $corner_name -digits 4 >> $report
report_activity_annotation >> $report
