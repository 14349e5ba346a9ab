source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# The drop map's analysis at the typical corner, run with the layer
# resistances that the database holds and again with the technology LEF's.
set report $::env(REPORT)
read_libraries typ
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.typ.spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ACTIVITY
# As in the drop map, each pin takes its net's toggle rate and duty.
set saif [open $::env(ACTIVITY)]
set nets [dict create]
set duration 0
while {[gets $saif line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} continue
    if {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
        dict set nets [string map {\\ {}} $name] [list $high $toggles]
    }
}
close $saif
if {$duration == 0 || ![dict size $nets]} { error "$::env(ACTIVITY) holds no duration or no net" }
set cycles [expr {$duration / ([get_property [get_clocks clk] period] * 1000.0)}]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [string map {\\ {}} [$net getName]]
    set pins [lmap term [$net getITerms] { sta::db_to_sta_pin $term }]
    if {![llength $pins] || ![dict exists $nets $name]} continue
    lassign [dict get $nets $name] high toggles
    set_power_activity -pins $pins -clock clk -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}]
}
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

# LAYER RESISTANCE
# The RC script that the constraints step sources for the placement
# estimates also rewrites each layer's resistance in the database, which
# every saved stage then carries.
set database [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {CUT ROUTING}} { dict set database [$layer getName] [$layer getResistance] }
}
set lef [dict create]
set source [open $tech_lef]
set layer ""
while {[gets $source line] >= 0} {
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {$layer ne "" && [regexp {^\s+RESISTANCE (?:RPERSQ )?([\d.eE+-]+) ;} $line -> ohms]} {
        dict set lef $layer $ohms
        set layer ""
    }
}
close $source
if {[dict size $lef] != [dict size $database]} { error "the LEF gives [dict size $lef] layer resistances, the database has [dict size $database] layers" }

set out [open $report.new w]
proc line {text} {
    puts $::out $text
    puts $text
}
line [format "%-10s %12s %12s %8s" layer database LEF ratio]
dict for {name ohms} $database {
    line [format "%-10s %12.4f %12.4f %8.2f" $name $ohms [dict get $lef $name] [expr {$ohms / [dict get $lef $name]}]]
}

# DROP
# Each rail is fed at its own pins, the six TopMetal1 pads.
proc drop {net_name label} {
    set volts [expr {$net_name eq "VDD" ? 1.2 : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set summary ""
    with_output_to_variable summary {
        analyze_power_grid -net $net_name -corner typ -enable_em
    }
    puts -nonewline $summary
    if {![regexp {Worstcase IR drop: ([\d.e+-]+) V} $summary -> worst]
        || ![regexp {Total power\s*: ([\d.e+-]+) W} $summary -> watts]
        || ![regexp {Number of resistors: (\d+)} $summary -> resistors]} {
        error "no drop figures for $net_name"
    }
    line [format "%-4s %-9s power %.2f mW, worst drop %.2f mV (%.2f%%), %d resistors" $net_name $label \
        [expr {$watts * 1e3}] [expr {$worst * 1e3}] [expr {$worst / 1.2 * 100}] $resistors]
}

line ""
foreach {label values} [list database $database LEF $lef] {
    dict for {name ohms} $values { [$tech findLayer $name] setResistance $ohms }
    foreach net_name {VDD VSS} { drop $net_name $label }
}

close $out
file rename -force $report.new $report
