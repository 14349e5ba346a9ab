source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "cts"}]
set report_corners {slow typ fast}

read_libraries $report_corners
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# A routed stage is timed on its extracted parasitics, a placed one on
# estimates.
if {[file exists $build/$stage.slow.spef]} {
    foreach name $report_corners {
        read_spef -corner $name $build/$stage.$name.spef
    }
} else {
    estimate_parasitics -placement
}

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

# LATENCY BY CORNER
# A sink's latency is the middle of its early and late arrivals of the
# rising edge.
set misses {}
foreach name $report_corners {
    set latencies {}
    foreach pin $sinks {
        set text ""
        with_output_to_variable text { report_arrival -scene $name -digits 6 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no arrival of clk at [get_full_name $pin] at $name"
        }
        lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] shortest first_pin
    lassign [lindex $latencies end] longest last_pin
    set skew [expr {$longest - $shortest}]
    set memories [lsearch -all -inline -glob -index 1 $latencies *u_macro/A_CLK]
    set memory_low [lindex $memories 0 0]
    set memory_high [lindex $memories end 0]

    puts [format "%-4s clock tree: %d sinks of clk" $name [llength $latencies]]
    puts [format "%-4s insertion delay %.3f ns at %s (limit %.1f)" $name $longest $last_pin $cts(insertion_limit)]
    puts [format "%-4s earliest sink   %.3f ns at %s" $name $shortest $first_pin]
    puts [format "%-4s SRAM clock pins %.3f to %.3f ns" $name $memory_low $memory_high]
    puts [format "%-4s skew            %.3f ns (limit %.2f)" $name $skew $cts(skew_limit)]
    if {$skew > $cts(skew_limit)} {
        lappend misses [format "skew %.3f ns at %s over %.2f" $skew $name $cts(skew_limit)]
    }
    if {$longest > $cts(insertion_limit)} {
        lappend misses [format "insertion delay %.3f ns at %s over %.1f" $longest $name $cts(insertion_limit)]
    }
}

# STRUCTURE
# The ungated part of the tree, from the pin through its buffers, may feed
# clock gates or registers, but no net of it feeds both: the free registers
# hang on branches of their own at leaf depth.
set block [ord::get_db_block]
set nets [list [[$block findBTerm clk] getNet]]
set mixed {}
set gate_depths {}
set register_depths {}
set depth 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set gates 0
        set registers 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[$term getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend next [[[$term getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp_* [$master getName]]} {
                incr gates
            } else {
                incr registers
            }
        }
        if {$gates} { lappend gate_depths $depth }
        if {$registers} { lappend register_depths $depth }
        if {$gates && $registers} { lappend mixed [$net getName] }
    }
    set nets $next
    incr depth
}
puts [format "stub: root gates %d to %d buffers deep, free registers %d to %d" \
    [tcl::mathfunc::min {*}$gate_depths] [tcl::mathfunc::max {*}$gate_depths] \
    [tcl::mathfunc::min {*}$register_depths] [tcl::mathfunc::max {*}$register_depths]]
if {[llength $mixed]} {
    puts "stub: [llength $mixed] nets feed gates and registers together, such as [lindex $mixed 0]"
    lappend misses "[llength $mixed] nets feed gates and registers together"
}

if {[llength $misses]} {
    error "clock tree misses its limits or its structure: [join $misses {; }]"
}
puts "clock tree: passed at every corner"
