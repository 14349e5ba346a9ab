source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc pass {text} { puts "ok   $text" }

# TARGETS
# The flow's own settings must agree with the plan before the layout is read.
foreach {key target} {utilization 0.52 aspect 1.4 halo 20.0} {
    if {abs($floorplan($key) - $target) > 1e-6} { fail "setting floorplan($key) is $floorplan($key), not $target" }
}
foreach key {channel intake_channel pair_channel} {
    if {$floorplan($key) < 60.0} { fail "setting floorplan($key) is under 60 um" }
}
if {$scan(chains) != 8 || $scan(pclk_chain) != 7} { fail "settings ask for other than 8 chains with pclk on chain 7" }
if {$routing(top) ne "TopMetal1" || ![string match *-TopMetal1 $routing(signal)]} { fail "routing settings do not end on TopMetal1" }

read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    } elseif {![$master isFiller]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Before the tree and the last repairs the cells are counted as they will be
# in the routed design, with the growth measured on it.
set growth [expr {$stage eq "final" ? 0.0 : $floorplan(placement_growth)}]
set utilization [expr {($cell_area * (1.0 + $growth) + $macro_area) / $core_area}]
set message [format "utilization %.1f%% (cells %.0f um2 with %.1f%% to come, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area [expr {100 * $growth}] $macro_area $core_area]
if {abs($utilization - $floorplan(utilization)) > $floorplan(tolerance)} { fail $message } else { pass $message }
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) frozen_width frozen_height
    if {abs([um [$core dx]] - $frozen_width) > 0.01 || abs([um [$core dy]] - $frozen_height) > 0.01} {
        fail [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
    }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $floorplan(aspect)) > 0.01} { fail "core aspect $aspect" } else { pass [format "core %.1f x %.1f um" [um [$core dx]] [um [$core dy]]] }

# MACROS
if {[llength $macros] != 12} { fail "[llength $macros] macros, not 12" }
set grid_step [$tech getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$box xMin] % $grid_step || [$box yMin] % $grid_step} { fail "$name is off the manufacturing grid" }
    set role ""
    foreach {key pattern orient} $floorplan(macros) {
        if {[string match $pattern $name]} { set role $key; set wanted $orient }
    }
    if {$role eq ""} {
        fail "$name has no place in the plan"
    } elseif {[$inst getOrient] ne $wanted} {
        fail "$name is $role and stands [$inst getOrient], not $wanted"
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            fail "$name/[[$term getMTerm] getName] is not on a supply net"
        }
    }
}

# Channels between macros, and no cell inside a halo.
set halo [expr {round($floorplan(halo) * $dbu)}]
set channel [expr {round($floorplan(channel) * $dbu)}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < 0} {
            fail "[$first getName] overlaps [$second getName]"
        } elseif {$gap < $channel} {
            fail [format "%s and %s are %.1f um apart" [$first getName] [$second getName] [um $gap]]
        }
    }
}
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders cells within the macro halos" } else { pass "macros: 12 placed, oriented, channels and halos clear" }

# CELLS AND SUPPLIES
set unplaced 0
set unpowered 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} { incr unplaced }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unpowered }
    }
}
if {$unplaced} { fail "$unplaced cells are not placed" }
if {$unpowered} { fail "$unpowered supply pins of cells are on no net" }
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || ![llength [$supply getSWires]]} { fail "$net has no grid" ; continue }
    if {[llength [[$block findBTerm $net] getBPins]] != 6} { fail "$net has not six landing pads" }
}
if {!$unplaced && !$unpowered} { pass "cells: every one placed and on both supplies" }

# PINS
proc edge_of {term} {
    set box [[lindex [$term getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set misplaced 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$term getBPins]]} { fail "port $name has no pin"; incr misplaced; continue }
    set side ""
    foreach edge {left right bottom} {
        foreach pattern $floorplan(pins,$edge) {
            if {[string match $pattern $name]} { set side $edge }
        }
    }
    if {$name in $floorplan(corner_pins)} {
        set side bottom
        set box [[lindex [$term getBPins] 0] getBBox]
        if {[$box xMin] - [$core xMin] > 0.2 * [$core dx]} {
            fail "$name is not at the southwest corner"
            incr misplaced
        }
    }
    if {$side eq ""} { fail "port $name has no side in the plan"; incr misplaced; continue }
    if {[edge_of $term] ne $side} { fail "port $name is on the [edge_of $term] edge, not $side"; incr misplaced }
}
if {!$misplaced} { pass "pins: every port on its edge" }

# ROUTING LAYERS
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$highest ne "TopMetal1" || [$block getMinRoutingLayer] < 1} {
    fail "routing layers are $lowest to $highest"
} else {
    pass "routing layers $lowest to $highest"
}
set top_metal2 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
if {$top_metal2} { fail "$top_metal2 supply shapes on TopMetal2" }

# SCAN CHAINS
read_sdc $::env(SDC)
set domain [dict create]
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_masters {}
foreach {plain twin} $scan(swap) { lappend scan_masters $twin }
# Port buffers, hold buffers and inverter pairs from repair may stand
# between two links of a chain.
proc through_buffers {net} {
    set reached [list $net]
    set index 0
    while {$index < [llength $reached]} {
        foreach term [[lindex $reached $index] getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[$term isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend reached [$output getNet] }
                }
            }
        }
        incr index
    }
    return $reached
}

set seen [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set wanted [expr {$chain == $scan(pclk_chain) ? "pclk" : "clk"}]
    set length 0
    set last ""
    while {1} {
        set next ""
        foreach reached [through_buffers $net] {
            foreach term [$reached getITerms] {
                if {[[$term getMTerm] getName] eq "SCD"} { set next [$term getInst] }
            }
        }
        if {$next eq ""} break
        if {[dict exists $seen [$next getName]]} { fail "chain $chain passes [$next getName] twice"; break }
        dict set seen [$next getName] $chain
        set clock [expr {[dict exists $domain [$next getName]] ? [dict get $domain [$next getName]] : "none"}]
        if {$clock ne $wanted} { fail "chain $chain holds [$next getName] on $clock" }
        set last $next
        set net [[$next findITerm Q] getNet]
        incr length
    }
    set out [$block findBTerm scan_out\[$chain\]]
    if {$length == 0 || [$out getNet] ni [through_buffers $net]} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
        continue
    }
    # A first stage of a synchronizer drives the D pin of the next stage.
    set prefix [string range [$last getName] 0 [string last . [$last getName]]]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "D" && [string match *sync* $prefix]
            && [string first $prefix [[$term getInst] getName]] == 0} {
            fail "chain $chain ends on [$last getName], a synchronizer's first stage"
        }
    }
    dict set lengths $chain $length
    pass "chain $chain: $length flops on $wanted"
}

# Shift time follows the longest chain, and stitching cuts the clk flops
# into chains of equal count, so no clk chain may pass their mean by 1%.
set core_flops 0
dict for {chain length} $lengths {
    if {$chain != $scan(pclk_chain)} { incr core_flops $length }
}
set longest [expr {int(ceil(1.01 * $core_flops / ($scan(chains) - 1)))}]
dict for {chain length} $lengths {
    if {$chain != $scan(pclk_chain) && $length > $longest} {
        fail "chain $chain has $length flops, over the $longest that even chains allow"
    }
}
# Spare flops stand on no chain until a fix takes them into one.
set unchained 0
set spare_flops {}
foreach inst $cells {
    if {[[$inst getMaster] getName] ni $scan_masters || [dict exists $seen [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [$inst getName]
    } else {
        incr unchained
    }
}
if {$unchained} { fail "$unchained scan flops are on no chain" }
if {[llength $spare_flops]} { puts "[llength $spare_flops] spare flops on no chain: [lsort $spare_flops]" }

if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures, first: [lindex $failures 0]"
}
puts "floorplan check: passed"
