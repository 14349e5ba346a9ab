source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/scan_swap.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps alternate VDD and VSS. The pitch divides a third of the
# width, so that a pair stands at 1/6, 1/2 and 5/6 of the width, where the
# SoC's TopMetal2 taps land. The pitch is fine enough to cross the supply
# pins of every rotated bank, which cover only part of its width.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $grid(rail_width) -followpins
set pairs_per_third [expr {max(1, round($width / 3.0 / $grid(strap_pitch)))}]
proc on_grid {value step} { expr {round($value / $step) * $step} }
set strap_pitch [on_grid [expr {$width / 3.0 / $pairs_per_third}] 0.02]
set strap_spacing [on_grid [expr {$strap_pitch / 2.0 - $grid(strap_width)}] 0.01]
set pair_offset [expr {fmod($width / 6.0, $strap_pitch) - $strap_spacing / 2.0 - $grid(strap_width)}]
if {$pair_offset < 0} { set pair_offset [expr {$pair_offset + $strap_pitch}] }
set pair_offset [on_grid $pair_offset 0.01]
add_pdn_stripe -grid core -layer $grid(strap_layer) -width $grid(strap_width) \
    -spacing $strap_spacing -pitch $strap_pitch -offset $pair_offset -extend_to_boundary

# Each rail has one wide Metal5 segment along the north edge and one along
# the south edge, in the margin outside the rows. Metal5 lets the other
# rail's TopMetal1 straps cross it, where two segments on TopMetal1 would
# block each other.
set edge_set [expr {2 * $grid(edge_width) + $grid(edge_spacing)}]
set edge_gap [on_grid [expr {($y0 - $edge_set) / 2.0}] 0.01]
if {$edge_gap < 1.0} { error "the core margin has no room for the edge segments" }
add_pdn_stripe -grid core -layer $grid(edge_layer) -width $grid(edge_width) \
    -spacing $grid(edge_spacing) -pitch [on_grid [expr {$height + $edge_set + 2 * $edge_gap}] 0.01] \
    -offset [expr {-$edge_set - $edge_gap}] -number_of_straps 2 -allow_out_of_core
add_pdn_connect -grid core -layers [list Metal1 $grid(strap_layer)]
add_pdn_connect -grid core -layers [list $grid(edge_layer) $grid(strap_layer)]

# MEMORY GRIDS
# The 64x64 banks stand upright, with their supply pins upright on Metal4, so
# Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -name pair_banks -macro -cells {RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -orient {R0 MX R180 MY} -halo $floorplan(halo) -grid_over_boundary
add_pdn_stripe -grid pair_banks -layer Metal5 -width $grid(memory_width) -pitch $grid(memory_pitch) -offset 2.0
add_pdn_connect -grid pair_banks -layers {Metal4 Metal5}
add_pdn_connect -grid pair_banks -layers [list Metal5 $grid(strap_layer)]

# In the rotated banks the Metal4 pins run across, under the TopMetal1 straps,
# which reach them through stacked vias.
define_pdn_grid -name rotated_banks -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -orient {R90 R270 MXR90 MYR90} -halo $floorplan(halo) -grid_over_boundary
add_pdn_connect -grid rotated_banks -layers [list Metal4 $grid(strap_layer)]

pdngen -dont_add_pins

# EDGE SEGMENTS
# pdngen leaves each edge segment out of the halo of a bank that stands on
# the core edge. That cut the straps between the steering columns off from
# every pad but through the Metal1 rails, and the VSS drop there reached 5%.
# No macro grid has shapes in the margin, so each segment is closed over the
# whole span of its rail's straps, with a via to each strap that it now
# crosses.
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set wire [lindex [$supply getSWires] 0]
    set straps {}
    set rows [dict create]
    set edge_via ""
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            set in_margin [expr {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]}]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$in_margin && $via ne "NULL" && [[$via getBottomLayer] getName] eq $grid(edge_layer)} { set edge_via $via }
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq $grid(strap_layer) && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$layer_name eq $grid(edge_layer) && $in_margin} {
                dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
            }
        }
    }
    if {$edge_via eq "" || [dict size $rows] != 2} { error "$net has no edge segment pair with vias to its straps" }
    set straps [lsort -integer -index 0 $straps]
    set span_low [lindex $straps 0 0]
    set span_high [lindex $straps end 1]
    set edge_layer [[ord::get_db_tech] findLayer $grid(edge_layer)]
    dict for {row pieces} $rows {
        lassign $row low high
        set pieces [lsort -integer -index 0 $pieces]
        set reach $span_low
        set gaps {}
        foreach piece [concat $pieces [list [list $span_high $span_high]]] {
            lassign $piece start end
            if {$start > $reach} { lappend gaps [list $reach $start] }
            set reach [expr {max($reach, $end)}]
        }
        foreach gap $gaps {
            lassign $gap start end
            odb::dbSBox_create $wire $edge_layer $start $low $end $high STRIPE
            # A strap that stops short of the margin gets no via, or the
            # via's TopMetal1 would stand a notch away from its end.
            foreach strap $straps {
                lassign $strap left right bottom top
                if {$left >= $start && $right <= $end && $bottom <= $low && $top >= $high} {
                    odb::dbSBox_create $wire $edge_via [expr {($left + $right) / 2}] [expr {($low + $high) / 2}] STRIPE
                }
            }
            puts [format "%s edge segment closed from %.2f to %.2f um at y %.2f um" $net \
                [expr {double($start) / $dbu}] [expr {double($end) / $dbu}] [expr {double($low) / $dbu}]]
        }
    }
}

# LANDING PADS
# A TopMetal1 pad on the end of each strap pair at 1/6, 1/2 and 5/6 of the
# width, on the north and the south edge, is the rail's only pin.
proc strap_near {net x} {
    set best ""
    set distance 1e9
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::grid(strap_layer)} continue
            if {[$box getDY] < [$box getDX]} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {abs($centre - $x) < $distance} {
                set distance [expr {abs($centre - $x)}]
                set best $box
            }
        }
    }
    if {$best eq ""} { error "no $::grid(strap_layer) strap of $net" }
    return $best
}

set layer [[ord::get_db_tech] findLayer $grid(strap_layer)]
set half [expr {round($grid(pad_width) / 2.0 * $dbu)}]
set pad_depth [expr {round($grid(pad_width) * $dbu)}]
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    set wire [lindex [$supply getSWires] 0]
    set term [odb::dbBTerm_create $supply $net]
    $term setIoType INOUT
    $term setSigType [$supply getSigType]
    foreach fraction $grid(pad_fractions) {
        set strap [strap_near $net [expr {([$core xMin] + $fraction * ([$core xMax] - [$core xMin]))}]]
        set centre [expr {([$strap xMin] + [$strap xMax]) / 2}]
        foreach {low high} [list [$core yMin] [expr {[$core yMin] + $pad_depth}] [expr {[$core yMax] - $pad_depth}] [$core yMax]] {
            odb::dbSBox_create $wire $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high
            $pin setPlacementStatus FIRM
        }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
save_stage power_grid def
