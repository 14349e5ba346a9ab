source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# Static drop at the typical corner, where the power targets are taken.
set out_dir $::env(OUT)
set activity_file [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : ""}]
file mkdir $out_dir
read_libraries typ
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/final.typ.spef
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply [expr {[regexp {_(\d+)p(\d+)V_} [lindex $corner(typ) 0] -> whole part] ? "$whole.$part" : ""}]
if {$supply eq ""} { error "no supply voltage in the corner name [lindex $corner(typ) 0]" }

# ACTIVITY
# The simulator's SAIF has one entry for each net, which the reader matches
# to ports only, so each pin takes its net's toggle rate and duty here.
if {$activity_file ne ""} {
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
    if {$duration == 0 || ![dict size $nets]} { error "$activity_file holds no duration or no net" }
    set cycles [expr {$duration / ([get_property [get_clocks clk] period] * 1000.0)}]
    set annotated 0
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap term [$net getITerms] { sta::db_to_sta_pin $term }]
        incr total [llength $pins]
        set name [string map {\\ {}} [$net getName]]
        if {![llength $pins] || ![dict exists $nets $name]} continue
        lassign [dict get $nets $name] high toggles
        set_power_activity -pins $pins -clock clk -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / $duration}]
        incr annotated [llength $pins]
    }
    read_saif -scope $::env(SCOPE) $activity_file
    set share [expr {100.0 * $annotated / max($total, 1)}]
    if {$share < 95.0} { error "only [format %.1f $share]% of cell pins have simulated activity" }
    set power_source [format "full-load activity from %s on %.1f%% of cell pins" [file tail $activity_file] $share]
} else {
    set power_source "the timer's default activity, no simulation"
}

# SOURCES
# Each rail is fed at its own TopMetal1 pins, six for each, which stand
# under the SoC's taps.
set summary [open $out_dir/ir.txt w]
puts $summary "corner typ, supply $supply V, power from $power_source"
set boxes [open $out_dir/boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $boxes "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $out_dir/[string tolower $net_name].vsrc w]
    set count 0
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $grid(strap_layer)} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                puts $sources [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts]
                puts $boxes [format "source %s %.3f %.3f %.3f" $net_name $x $y $size]
                incr count
            }
        }
    }
    close $sources
    if {$count != 6} { error "$net_name has $count pins on $grid(strap_layer), not 6" }
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -corner typ -vsrc $out_dir/[string tolower $net_name].vsrc \
        -voltage_file $out_dir/[string tolower $net_name].csv -error_file $out_dir/[string tolower $net_name].faults
    if {[file exists $out_dir/[string tolower $net_name].faults] && [file size $out_dir/[string tolower $net_name].faults]} {
        error "$net_name grid has connectivity faults, see $out_dir/[string tolower $net_name].faults"
    }
    puts $summary "$net_name: $count sources of [format %.1f $size] um on $grid(strap_layer) at $volts V"

    # The edge segments outside the rows join the pads to the straps, so
    # each piece of them is listed.
    set pieces [dict create south {} north {}]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $grid(edge_layer)} continue
            if {[$box getDY] != round($grid(edge_width) * $dbu) || [$box getDX] <= [$box getDY]} continue
            if {[$box yMax] <= [[$block getCoreArea] yMin]} {
                set side south
            } elseif {[$box yMin] >= [[$block getCoreArea] yMax]} {
                set side north
            } else {
                continue
            }
            dict lappend pieces $side [format "%.1f-%.1f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
    dict for {side spans} $pieces {
        if {![llength $spans]} { error "$net_name has no $grid(edge_layer) edge segment on the $side edge" }
        puts $summary "$net_name $side edge segment on $grid(edge_layer), x in um: [lsort -dictionary $spans]"
    }
}
close $boxes
close $summary
