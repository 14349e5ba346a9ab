source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_route"}]
set report $::env(REPORT)
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gcells [$block getGCellGrid]
if {$gcells eq "NULL"} { error "$stage.odb holds no global-route grid" }
set grid_x [$gcells getGridX]
set grid_y [$gcells getGridY]

# CHANNELS
# A channel is the space between two macros that face each other with no
# macro between them, or between a macro and the core edge, from a gcell and
# a half to this width.
set narrowest 10.0
set widest 320.0
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro_name [string map {\\ {} .u_macro {}} [$inst getName]]
    lappend macros [list $macro_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 12} { error "[llength $macros] macros, not 12" }

proc blocked {x0 y0 x1 y1 skip} {
    foreach macro $::macros {
        lassign $macro name mx0 my0 mx1 my1
        if {$name in $skip} continue
        if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} { return 1 }
    }
    return 0
}

set channels {}
proc add_channel {name x0 y0 x1 y1 skip} {
    if {$x1 <= $x0 || $y1 <= $y0} return
    if {min($x1 - $x0, $y1 - $y0) > $::widest * $::dbu} return
    if {min($x1 - $x0, $y1 - $y0) < $::narrowest * $::dbu} return
    if {[blocked $x0 $y0 $x1 $y1 $skip]} return
    foreach channel $::channels {
        if {[lrange $channel 1 4] eq [list $x0 $y0 $x1 $y1]} return
    }
    lappend ::channels [list $name $x0 $y0 $x1 $y1]
}

lassign $core_box cx0 cy0 cx1 cy1
foreach a $macros {
    lassign $a a_name ax0 ay0 ax1 ay1
    foreach b $macros {
        lassign $b b_name bx0 by0 bx1 by1
        if {$a_name eq $b_name} continue
        add_channel "$a_name east to $b_name" $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] [list $a_name $b_name]
        add_channel "$a_name north to $b_name" [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 [list $a_name $b_name]
    }
    add_channel "core west to $a_name" $cx0 $ay0 $ax0 $ay1 [list $a_name]
    add_channel "$a_name east to core" $ax1 $ay0 $cx1 $ay1 [list $a_name]
    add_channel "core south to $a_name" $ax0 $cy0 $ax1 $ay0 [list $a_name]
    add_channel "$a_name north to core" $ax0 $ay1 $ax1 $cy1 [list $a_name]
}
if {![llength $channels]} { error "no channel found between the macros" }

# USAGE BY LAYER
# The router stores each gcell's whole track count as capacity, and counts
# the tracks that the layer adjustment reserves as used. The reserved share is
# taken off both, as the router does, so that the wire columns hold routed
# wires against the tracks that were open to them. Peak is the fullest gcell
# in the channel, and over counts gcells whose wires exceed their tracks.
proc span {lines low high} {
    set first -1
    set last -1
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set from [lindex $lines $i]
        set to [expr {$i + 1 < [llength $lines] ? [lindex $lines [expr {$i + 1}]] : $from + ($from - [lindex $lines [expr {$i - 1}]])}]
        set middle [expr {($from + $to) / 2.0}]
        if {$middle >= $low && $middle <= $high} {
            if {$first < 0} { set first $i }
            set last $i
        }
    }
    list $first $last
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni {Metal1 TopMetal2}} { lappend layers $layer }
}

set out [open $report.new w]
puts $out "global-route usage by channel, from $stage.odb ([llength $grid_x] x [llength $grid_y] gcells)"
puts $out [format "%-44s %-22s %-9s %7s %7s %7s %7s %6s %6s %5s" channel "box (um)" layer tracks stored open wires "use%" "peak%" over]
set overall_peak 0.0
foreach channel [lsort -index 0 $channels] {
    lassign $channel channel_name x0 y0 x1 y1
    lassign [span $grid_x $x0 $x1] i0 i1
    lassign [span $grid_y $y0 $y1] j0 j1
    if {$i0 < 0 || $j0 < 0} { error "channel $channel_name covers no gcell" }
    set box [format "%.0f,%.0f %.0fx%.0f" [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]]
    foreach layer $layers {
        set adjustment [expr {[dict exists $routing(adjustment) [$layer getName]] ? [dict get $routing(adjustment) [$layer getName]] : 0.0}]
        set tracks 0
        set stored 0
        set open 0
        set wires 0
        set peak 0.0
        set over 0
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set cap [expr {int([$gcells getCapacity $layer $i $j])}]
                set use [expr {int([$gcells getUsage $layer $i $j])}]
                set free [expr {int(floor($cap * (1.0 - $adjustment) + 1e-6))}]
                set routed [expr {max(0, $use - ($cap - $free))}]
                incr tracks $cap
                incr stored $use
                incr open $free
                incr wires $routed
                if {$free > 0} { set peak [expr {max($peak, 100.0 * $routed / $free)}] }
                if {$routed > $free} { incr over }
            }
        }
        set share [expr {$open > 0 ? 100.0 * $wires / $open : 0.0}]
        set overall_peak [expr {max($overall_peak, $peak)}]
        puts $out [format "%-44s %-22s %-9s %7d %7d %7d %7d %6.1f %6.1f %5d" $channel_name $box [$layer getName] \
            $tracks $stored $open $wires $share $peak $over]
        set box ""
        set channel_name ""
    }
}
puts $out [format "%d channels, fullest gcell in any channel %.1f%%" [llength $channels] $overall_peak]
close $out
file rename -force $report.new $report
puts "channels: [llength $channels] channels, fullest gcell [format %.1f $overall_peak]%"
