source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set listing $::env(LISTING)

read_libraries {slow typ}
read_db $build/$stage.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach name {slow typ} {
    read_spef -corner $name $build/$stage.$name.spef
}
set typ [sta::find_scene typ]

proc plain {name} { string map {\\ {}} $name }

proc unit_of {name} {
    set name [plain $name]
    set dot [string first . $name]
    if {$dot < 0} { return $name }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc is_buffer {master} { string match sg13g2_buf_* $master }
proc is_gate {master} { string match sg13g2_*lgcp_* $master }

# WALK
# Each clock cell is reached once from its port. Buffers count toward the
# level, and every other load of a clock net is a sink.
set block [ord::get_db_block]
set cells {}
array set info {}
foreach port {clk pclk} {
    set queue [list [list [[$block findBTerm $port] getNet] 0 -]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level gate
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            if {[is_buffer $master]} {
                set output [[$inst findITerm X] getNet]
                set info($name) [list $master $port [expr {$level + 1}] $gate $output]
                lappend queue [list $output [expr {$level + 1}] $gate]
            } elseif {[is_gate $master]} {
                if {[[$term getMTerm] getName] ne "CLK"} {
                    error "clock net [$net getName] reaches $name on its [[$term getMTerm] getName] pin"
                }
                set output [[$inst findITerm GCLK] getNet]
                set info($name) [list $master $port $level $gate $output]
                lappend queue [list $output $level $name]
            } else {
                continue
            }
            if {[info exists seen($name)]} { error "$name is reached twice from the clock ports" }
            set seen($name) 1
            lappend cells $name
        }
    }
}
if {![llength $cells]} { error "no clock cells below clk and pclk" }

# LOADS AND UNITS
# The units below a cell are gathered from the leaves up, so the cells are
# taken in reverse order of the walk.
foreach name [lreverse $cells] {
    lassign $info($name) master port level gate output
    set clock_loads 0
    set sinks 0
    set units {}
    foreach term [$output getITerms] {
        if {[$term isOutputSignal]} continue
        set load [[$term getInst] getName]
        if {[info exists info($load)]} {
            incr clock_loads
            incr sinks $below($load)
            foreach unit $units_below($load) { dict set units $unit 1 }
        } else {
            incr sinks
            dict set units [unit_of $load] 1
        }
    }
    set below($name) $sinks
    set units_below($name) [dict keys $units]
    set fanout($name) [llength [$output getITerms]]
    incr fanout($name) -1
    set feeds_clock($name) $clock_loads
}

# LISTING
set out [open $listing w]
puts $out [join {instance cell clock level role gate fanout sinks pin_cap_ff wire_cap_ff slow_slew_ns unit} \t]
foreach name $cells {
    lassign $info($name) master port level gate output
    if {[is_gate $master]} {
        set role [expr {$gate eq "-" ? "root gate" : "gate"}]
        set pin_name GCLK
    } else {
        if {!$feeds_clock($name)} {
            set role "leaf buffer"
        } elseif {$gate eq "-"} {
            set role trunk
        } else {
            set role "branch buffer"
        }
        set pin_name X
    }
    set net [get_nets [$output getName]]
    set pin_cap [expr {[$net pin_capacitance $typ max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $typ max] * 1e15}]
    set text ""
    with_output_to_variable text { report_slews -scene slow -digits 4 [get_pins $name/$pin_name] }
    set slews [regexp -all -inline {\d+\.\d+} [lrange [split [string trim $text]] 1 end]]
    if {![llength $slews]} { error "no slow slew at $name/$pin_name" }
    set units $units_below($name)
    set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "shared"}]
    puts $out [join [list [plain $name] $master $port $level $role [plain $gate] $fanout($name) $below($name) \
        [format %.3f $pin_cap] [format %.3f $wire_cap] [format %.4f [tcl::mathfunc::max {*}$slews]] $unit] \t]
}
close $out
puts "clock cells: [llength $cells] written to $listing"
