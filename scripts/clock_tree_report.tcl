source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts_trial"}]
set insertion_limit 3.0
set skew_limit 0.6

read_libraries
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SINKS
# Every register and every SRAM clock pin on clk counts; clock gates are
# branch points of the tree, not sinks.
set sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set pin [get_pins -quiet "[$inst getName]/$name"]
        if {[llength $pin]} { lappend sinks {*}$pin }
    }
}
set sinks [lsort -unique $sinks]
if {![llength $sinks]} { error "no clock sinks of clk" }

# A sink's latency is the middle of its early and late arrivals of the
# rising edge.
set latencies {}
set worst_pin ""
set best_pin ""
foreach pin $sinks {
    set text ""
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    set latency [expr {($early + $late) / 2.0}]
    lappend latencies [list $latency [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] shortest first_pin
lassign [lindex $latencies end] longest last_pin
set skew [expr {$longest - $shortest}]

# RESULT
puts [format "clock tree: %d sinks of clk" [llength $latencies]]
puts [format "insertion delay %.3f ns at %s (limit %.1f)" $longest $last_pin $insertion_limit]
puts [format "earliest sink   %.3f ns at %s" $shortest $first_pin]
puts [format "skew            %.3f ns (limit %.1f)" $skew $skew_limit]
set macro_latencies [lsearch -all -inline -glob -index 1 $latencies *u_macro/*]
foreach item $macro_latencies {
    puts [format "  sram %-40s %.3f ns" [lindex $item 1] [lindex $item 0]]
}
if {$longest > $insertion_limit || $skew > $skew_limit} {
    error "clock tree misses its limits"
}
puts "clock tree: passed"
