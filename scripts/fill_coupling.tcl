source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# The extraction never sees fill that is added to the GDS alone. This
# session extracts the routed layout twice, without the fill and with every
# fill shape on a grounded net, which bounds what the floating fill adds.
set name $::env(CORNER)
set report $::env(REPORT)
set kind [expr {$name eq "fast" ? "min" : "max"}]
read_libraries [list $name]
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $report.new w]

# Extracts, scales the capacitance to the corner as the flow does, and
# returns each net's total capacitance from the written file (pF).
proc extract_corner {label} {
    global rc_rules corner name build
    extract_parasitics -ext_model_file $rc_rules
    set path $build/fill_coupling.$name.$label.spef
    write_spef $path
    set source [open $path]
    set text [read $source]
    close $source
    set scale [lindex $corner($name) 2]
    set spef [open $path w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
    read_spef -corner $name $path
    set names [dict create]
    set totals [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index net]} {
            dict set names $index [string map {\\ {}} $net]
        } elseif {[regexp {^\*D_NET (\S+) ([0-9.eE+-]+)} $line -> index value]} {
            set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
            dict set totals $net [expr {$value * $scale}]
        }
    }
    return $totals
}

# The ten worst paths: endpoint and slack of each, and the nets they drive.
proc worst_paths {} {
    global kind
    set rows {}
    set nets {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend nets [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
            }
        }
    }
    return [list $rows [lsort -unique $nets]]
}

set bare_caps [extract_corner bare]
lassign [worst_paths] bare_rows nets

# FILL
set fill [odb::dbNet_create $block fill_ground]
$fill setSpecial
$fill setSigType GROUND
set wire [odb::dbSWire_create $fill ROUTED]
set tech [ord::get_db_tech]
set source [open $::env(FILL_BOXES)]
set shapes 0
while {[gets $source line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 FILLWIRE
    incr shapes
}
close $source
puts $out "corner $name, $kind paths, $shapes fill shapes on a grounded net"

set filled_caps [extract_corner filled]
lassign [worst_paths] filled_rows -

# REPORT
puts $out [format "%-70s %9s %9s" "endpoint of the ten worst $kind paths" bare_ns filled_ns]
set filled_slack [dict create]
foreach row $filled_rows { dict set filled_slack [lindex $row 0] [lindex $row 1] }
foreach row $bare_rows {
    lassign $row endpoint slack
    set after [expr {[dict exists $filled_slack $endpoint] ? [format %.3f [dict get $filled_slack $endpoint]] : "-"}]
    puts $out [format "%-70s %9.3f %9s" $endpoint $slack $after]
}
set bare_total 0.0
set filled_total 0.0
set largest {0.0 -}
foreach net $nets {
    if {![dict exists $bare_caps $net] || ![dict exists $filled_caps $net]} { error "no extracted capacitance for $net" }
    set before [dict get $bare_caps $net]
    set after [dict get $filled_caps $net]
    set bare_total [expr {$bare_total + $before}]
    set filled_total [expr {$filled_total + $after}]
    if {$after - $before > [lindex $largest 0]} { set largest [list [expr {$after - $before}] $net $before] }
}
puts $out [format "nets on these paths: %d, capacitance %.1f fF without fill, %.1f fF with grounded fill (+%.1f%%)" \
    [llength $nets] [expr {$bare_total * 1000}] [expr {$filled_total * 1000}] [expr {100 * ($filled_total / $bare_total - 1)}]]
puts $out [format "largest rise: %s, %.2f fF over %.2f fF" [lindex $largest 1] [expr {[lindex $largest 0] * 1000}] \
    [expr {[lindex $largest 2] * 1000}]]
puts $out [format "worst %s slack: %.3f ns without fill, %.3f ns with grounded fill" $kind \
    [lindex $bare_rows 0 1] [lindex $filled_rows 0 1]]
close $out
file rename -force $report.new $report
