source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# One corner a session, with the cell Liberty of the kit (as the flow reads
# it) or of the flow platform, and the flow's extraction unless SPEF names
# another.
set name $::env(CORNER)
set cells $::env(CELLS)
set report $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$build/final.$name.spef"}]
lassign $corner($name) cell_suffix memory_suffix
switch $cells {
    kit      { set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib }
    platform { set cell_lib $platform/lib/sg13g2_stdcell_$cell_suffix.lib }
    default  { error "CELLS is kit or platform, not $cells" }
}

# LIBRARIES AND LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach memory $memories {
    read_lef [memory_lef $memory]
}
read_liberty $cell_lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix.lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $report.new w]
proc line {text} {
    puts $::out $text
    puts $text
}

# Pin capacitance ranges of the cell Liberty. The timer loads a net with
# the top of each range on late paths and the bottom on early ones.
set source [open $cell_lib]
set text [read $source]
close $source
regexp {revision : "\$Revision: ([^ ]+) \$"} $text -> revision
line "corner $name, cell Liberty [file tail $cell_lib] revision $revision from $cells, parasitics $spef"
set pins 0
set spread 0
foreach {match low high} [regexp -all -inline {_capacitance_range \(([\d.]+), ([\d.]+)\)} $text] {
    incr pins
    if {$high > $low} { incr spread }
}
line "capacitance ranges wider than one value: $spread of $pins"

# PATH
# The worst setup path of the closure record, stage by stage, and its sums.
proc plain {text} { string map {\\ {}} $text }

if {$name eq "slow"} {
    set from [get_pins {u_scan.gen_copy[0].broadcast[6]$_DFF_PP0_/CLK}]
    set to [get_pins {gen_lane[0].u_lane.prod_1[31]$_DFF_P_/D}]
    set text ""
    with_output_to_variable text {
        report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4
    }
    line ""
    line "PATH u_scan.gen_copy\[0\].broadcast\[6\] -> gen_lane\[0\].u_lane.prod_1\[31\]"
    line $text

    # Rows of the report: a row with a load is a cell's output, one without
    # is the wire into a pin. The launch clock ends at the first register pin.
    set side launch
    set launch ""
    set clock_to_output ""
    set cell_sum 0.0
    set wire_sum 0.0
    set count 0
    foreach row [split $text \n] {
        if {[string match "*data arrival time*" $row]} { set side capture }
        if {[regexp {^\s+(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism} $row -> crpr]} continue
        if {[regexp {^\s+(-?[\d.]+)\s+[\d.]+\s+library setup time} $row -> setup]} continue
        if {[regexp {^\s+(-?[\d.]+)\s+slack} $row -> slack]} continue
        set fields [regexp -inline -all {\S+} $row]
        set edge [lsearch -regexp $fields {^[\^v]$}]
        if {$edge < 3} continue
        set loaded [expr {$edge >= 4}]
        set delay [lindex $fields $edge-2]
        set time [lindex $fields $edge-1]
        set pin [lindex $fields $edge+1]
        if {$side eq "capture"} {
            if {!$loaded && [string match */CLK $pin]} { set capture [expr {$time - [get_property [get_clocks clk] period]}] }
            continue
        }
        if {$launch eq ""} {
            if {!$loaded && [string match */CLK $pin]} { set launch $time }
        } elseif {!$loaded} {
            set wire_sum [expr {$wire_sum + $delay}]
        } elseif {$clock_to_output eq ""} {
            set clock_to_output $delay
        } else {
            set cell_sum [expr {$cell_sum + $delay}]
            incr count
        }
    }
    if {$launch eq "" || $clock_to_output eq "" || ![info exists capture]} { error "no report of the path in $spef" }
    line [format "%-22s %8s" item ns]
    foreach {label value} [list "launch latency" $launch "clock to output" $clock_to_output \
        "cells ($count)" $cell_sum "wires" $wire_sum "capture latency" $capture \
        "reconvergence" $crpr "setup time" $setup "slack" $slack] {
        line [format "%-22s %8.4f" $label $value]
    }
}

# ENDPOINTS NEAR THE REPAIR MARGINS
# Repair after routing works on endpoints below these margins.
set side [expr {$name eq "fast" ? "min" : "max"}]
set margin [expr {$side eq "min" ? $routing(hold_margin) : $routing(setup_margin)}]
set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
line ""
line [format "worst %s slack %.4f ns, %d endpoints below the %.2f ns repair margin" \
    [expr {$side eq "min" ? "hold" : "setup"}] $worst [llength $ends] $margin]

# HOLD CELLS
# Each pin that hold cells feed, and its worst hold slack without the delay
# of the hold cells on that path. Loads and slews would change with the cells
# gone, so this is an estimate and not a repair.
if {$name eq "fast"} {
    # Loads are followed through buffers and rebuilt gates of repair, as in
    # the closure figures.
    set block [ord::get_db_block]
    set targets [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold\d} [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            set load_name [plain [$load getName]]
            if {[regexp {^hold\d} $load_name]} continue
            if {[regexp {^(rebuffer|fanout|load_slew|split|wire|input|output|remap)\d} $load_name]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
                continue
            }
            dict set targets $load_name/[[$term getMTerm] getName] [sta::db_to_sta_pin $term]
        }
    }
    set bare_fail 0
    set timed 0
    set needed [dict create]
    set spare [dict create]
    foreach {pin_name pin} $targets {
        set path_end [find_timing_paths -to $pin -path_delay min]
        if {![llength $path_end]} continue
        incr timed
        set hold_delay 0.0
        set hold_cells {}
        set previous ""
        foreach point [get_property $path_end points] {
            set arrival [get_property $point arrival]
            set point_pin [get_property $point pin]
            if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
                set owner [plain [get_full_name [get_property $point_pin instance]]]
                if {[regexp {^hold\d} $owner]} {
                    set hold_delay [expr {$hold_delay + $arrival - $previous}]
                    lappend hold_cells $owner
                }
            }
            set previous $arrival
        }
        if {[get_property $path_end slack] - $hold_delay < 0} {
            incr bare_fail
            foreach cell $hold_cells { dict set needed $cell 1 }
        } else {
            foreach cell $hold_cells { dict set spare $cell 1 }
        }
    }
    set unneeded 0
    foreach cell [dict keys $spare] {
        if {![dict exists $needed $cell]} { incr unneeded }
    }
    line "hold cells feed [dict size $targets] pins, $timed timed; $bare_fail would miss hold without the hold cells on their worst path"
    line "hold cells on worst paths: [dict size $needed] on a pin that needs them, $unneeded only on pins that would pass without them"
}

close $out
file rename -force $report.new $report
