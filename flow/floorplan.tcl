source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

# OUTLINE
# The core is sized from the netlist: cells and macros fill 52% of it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

# Scan flops, repair and the clock tree still come, so the cells are counted
# as they will be after them.
set db [ord::get_db]
set scan_growth 0.0
foreach {plain twin} $scan(swap) {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $plain} { incr count }
    }
    set old [$db findMaster $plain]
    set new [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + $count * double([$new getWidth] - [$old getWidth]) * [$new getHeight] / $dbu / $dbu}]
}
set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $floorplan(growth))}]
set core_area [expr {($final_cell_area + $macro_area) / $floorplan(utilization)}]
set core_height [expr {round(sqrt($core_area / $floorplan(aspect)) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $floorplan(aspect) / $site_width) * $site_width}]
puts [format "floorplan: estimate %.1f x %.1f um" $core_width $core_height]
if {[info exists floorplan(core_size)]} {
    lassign $floorplan(core_size) core_width core_height
}
lassign $floorplan(core_space) bottom top left right
set bottom [expr {ceil($bottom / $row_height) * $row_height}]
set left [expr {ceil($left / $site_width) * $site_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$left + $core_width + $right}] [expr {$bottom + $core_height + $top}]] \
    -core_area [list $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]

# TRACKS
# The platform's pitches on Metal1 to Metal5 miss the cells' grid, which
# slows detailed routing, so those layers get tracks on the site and row
# grid. The top layers keep the platform's.
lassign $routing(track_pitch) x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set x1 [expr {double([$core xMax]) / $dbu}]
set y1 [expr {double([$core yMax]) / $dbu}]
puts [format "floorplan: cells %.0f um2 (%.0f expected at the end), macros %.0f um2, core %.1f x %.1f um" \
    $cell_area $final_cell_area $macro_area $core_width $core_height]

# MACROS
proc memories_like {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} { error "no memory matches $pattern" }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Size of a memory as placed, in microns.
proc footprint {inst orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    return [list $width $height]
}

# Positions are rounded away from the macro before, so no channel shrinks.
proc place_memory {inst x y orient} {
    set x [expr {ceil($x / $::site_width - 1e-6) * $::site_width}]
    set y [expr {ceil($y / 0.01 - 1e-6) * 0.01}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

foreach {role pattern orient} $floorplan(macros) {
    set orientation($role) $orient
    set banks($role) [memories_like $pattern]
}

# Intake banks stand on the west edge, one in each corner, so that the
# snapshot pins come in between them.
lassign [footprint [lindex $banks(intake) 0] $orientation(intake)] intake_width intake_height
place_memory [lindex $banks(intake) 0] $x0 [expr {$y1 - $intake_height}] $orientation(intake)
place_memory [lindex $banks(intake) 1] $x0 $y0 $orientation(intake)

# The 64x64 pairs face each other over their own channel, covariance in the
# upper half and factor in the lower, with the Cholesky between the pairs.
set middle_x [expr {$x0 + $intake_width + $floorplan(intake_channel)}]
lassign [footprint [lindex $banks(cov0) 0] R0] pair_width pair_height
set cov0_y [expr {$y1 - $pair_height}]
set cov1_y [expr {$cov0_y - $floorplan(pair_channel) - $pair_height}]
set factor1_y [expr {$y0 + ($y1 - $y0) * 0.18}]
set factor0_y [expr {$factor1_y + $pair_height + $floorplan(pair_channel)}]
place_memory [lindex $banks(cov0) 0] $middle_x $cov0_y $orientation(cov0)
place_memory [lindex $banks(cov1) 0] $middle_x $cov1_y $orientation(cov1)
place_memory [lindex $banks(factor0) 0] $middle_x $factor0_y $orientation(factor0)
place_memory [lindex $banks(factor1) 0] $middle_x $factor1_y $orientation(factor1)

# Steering banks are columns on the west side of their lanes, two above and
# two below. The spectrum pair stands on the east edge beside the peak
# search, with the result pins between its banks.
lassign [footprint [lindex $banks(steering) 0] $orientation(steering)] steer_width steer_height
lassign [footprint [lindex $banks(spectrum) 0] $orientation(spectrum)] spectrum_width spectrum_height
set spectrum_x [expr {floor(($x1 - $spectrum_width) / $site_width) * $site_width}]
set lanes_x [expr {double([[[lindex $banks(cov0) 0] getBBox] xMax]) / $dbu + $floorplan(channel)}]
set lane_width [expr {($spectrum_x - $lanes_x - 2 * $steer_width) / 2.0}]
if {$lane_width < $floorplan(channel)} { error "lane slots are $lane_width um wide" }
set steer_x [list $lanes_x [expr {$lanes_x + $steer_width + $lane_width}]]
set steer_y [list [expr {$y1 - $steer_height}] $y0]
foreach inst $banks(steering) index {0 1 2 3} {
    place_memory $inst [lindex $steer_x [expr {$index % 2}]] [lindex $steer_y [expr {$index / 2}]] $orientation(steering)
}
set middle_y [expr {($y0 + $y1) / 2.0}]
place_memory [lindex $banks(spectrum) 0] $spectrum_x [expr {$middle_y + $floorplan(spectrum_gap) / 2}] $orientation(spectrum)
place_memory [lindex $banks(spectrum) 1] $spectrum_x [expr {$middle_y - $floorplan(spectrum_gap) / 2 - $spectrum_height}] $orientation(spectrum)

# ROWS AND HALOS
# Rows are cut around each macro, and a blockage over the same halo keeps
# global placement out of it as well.
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
set halo [expr {round($floorplan(halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
set_routing_layers -signal $routing(signal) -clock $routing(clock)

# PINS
# A drop-in level takes every signal pin of a routed DEF, shape and place.
proc copy_pins {def} {
    set source [open $def]
    set text [read $source]
    close $source
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} { error "$def has no PINS section" }
    set copied 0
    foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- \
            {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (\d+) (\d+) \) N ;} $pins] {
        set name [string map {\\ {}} $name]
        set term [$::block findBTerm $name]
        if {$term eq "NULL"} { error "$def has pin $name, which the netlist lacks" }
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus PLACED
        incr copied
    }
    foreach term [$::block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        if {![llength [$term getBPins]]} { error "pin [$term getName] is not in $def" }
    }
    puts "pins: $copied copied from $def"
}

# Snapshot pins come in between the intake banks, result pins leave between
# the spectrum banks, and the clock and reset enter at the southwest corner.
set snap_low [expr {$y0 + $intake_height}]
set snap_high [expr {$y1 - $intake_height}]
set result_low [expr {$middle_y - $floorplan(spectrum_gap) / 2 + $floorplan(halo)}]
set result_high [expr {$middle_y + $floorplan(spectrum_gap) / 2 - $floorplan(halo)}]
set corner_low [expr {$x0 + $intake_width + $floorplan(halo)}]
set corner_high [expr {$corner_low + $floorplan(corner_span)}]
if {$floorplan(pins_from) eq ""} {
    set_io_pin_constraint -pin_names [get_ports $floorplan(pins,left)] -region left:$snap_low-$snap_high
    set_io_pin_constraint -pin_names [get_ports $floorplan(pins,right)] -region right:$result_low-$result_high
    set_io_pin_constraint -pin_names [get_ports $floorplan(corner_pins)] -region bottom:$corner_low-$corner_high
    set_io_pin_constraint -pin_names [get_ports $floorplan(pins,bottom)] -region bottom:$corner_high-[expr {$x1 - $spectrum_width}]
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -corner_avoidance $floorplan(halo)
} else {
    copy_pins $floorplan(pins_from)
}

# TRUNK GATE
# A gate on the clock trunk is fixed in the first row above the clk pin, so
# that the whole tree hangs behind it and its enable comes to the corner.
if {$cts(trunk_gate) ne ""} {
    set gate [$block findInst $cts(trunk_gate)]
    if {$gate eq "NULL"} { error "no trunk gate $cts(trunk_gate) in the netlist" }
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set first ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
        if {$first eq "" || [$box yMin] < [[$first getBBox] yMin]} { set first $row }
    }
    if {$first eq ""} { error "no row above the clk pin" }
    lassign [$first getOrigin] row_x row_y
    set site_width [[$first getSite] getWidth]
    $gate setOrient [$first getOrient]
    $gate setLocation [expr {$row_x + ($pin_x - $row_x) / $site_width * $site_width}] $row_y
    $gate setPlacementStatus FIRM
    puts "trunk gate: [$gate getName] at [$gate getLocation]"
}

check_constrained
save_stage floorplan def
