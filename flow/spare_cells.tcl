# SPARE CELLS
# Each group stands on two rows at a point of the grid. Every input is on a
# tie net of its own group and every output is left open, so that a later
# fix can use the cells in metal alone.
proc spare_record {} {
    return [file join $::build spares.txt]
}

proc spare_input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        lappend pins [$mterm getName]
    }
    return $pins
}

proc insert_spares {} {
    global spares floorplan
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_orient [dict create]
    foreach row [$block getRows] {
        dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    }

    # GROUP
    # One tie cell for each tie_loads inputs, so that no tie passes the
    # fanout limit.
    set members {}
    set low_loads 0
    set high_loads 0
    foreach {role cell} $spares(cells) {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        lappend members [list $role $master]
        foreach pin [spare_input_pins $master] {
            if {$pin in $spares(high_pins)} { incr high_loads } else { incr low_loads }
        }
    }
    set ties {}
    foreach {level cell pin loads} [list lo {*}$spares(tie_low) $low_loads hi {*}$spares(tie_high) $high_loads] {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        set count [expr {($loads + $spares(tie_loads) - 1) / $spares(tie_loads)}]
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list tie$level$index $master]
        }
        dict set ties $level [list $count $pin]
    }

    # Each cell goes to the shorter of the two rows.
    set lines {{} {}}
    set widths {0 0}
    foreach member $members {
        set line [expr {[lindex $widths 1] < [lindex $widths 0]}]
        lset lines $line [concat [lindex $lines $line] [list $member]]
        lset widths $line [expr {[lindex $widths $line] + [[lindex $member 1] getWidth]}]
    }
    set group_width [tcl::mathfunc::max {*}$widths]
    set group_height [expr {2 * $row_height}]

    # GRID
    # The core is cut into whole steps of about the pitch, and a group stands
    # at the middle of every step where it is clear of the macro halos.
    set halo [expr {round($floorplan(halo) * $dbu)}]
    set keep_out {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set pitch [expr {$spares(pitch) * $dbu}]
    set columns [expr {max(1, round([$core dx] / $pitch))}]
    set grid_rows [expr {max(1, round([$core dy] / $pitch))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $grid_rows}]
    set places {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
            set x [expr {round(($column + 0.5) * $step_x - $group_width / 2)}]
            set y [expr {round(($grid_row + 0.5) * $step_y - $row_height)}]
            set left [expr {[$core xMin] + $x / $site_width * $site_width}]
            set bottom [expr {[$core yMin] + $y / $row_height * $row_height}]
            set right [expr {$left + $group_width}]
            set top [expr {$bottom + $group_height}]
            set clear 1
            foreach box $keep_out {
                lassign $box x0 y0 x1 y1
                if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} { set clear 0 }
            }
            if {$clear} { lappend places [list [format "x%02d_y%02d" $column $grid_row] $left $bottom] }
        }
    }
    if {![llength $places]} { error "spares: no point of the grid is clear of the macro halos" }

    # INSTANCES
    set kept {}
    set inserted {}
    foreach place $places {
        lassign $place group left bottom
        set group_insts {}
        foreach line {0 1} {
            set y [expr {$bottom + $line * $row_height}]
            set orient [expr {[dict exists $row_orient $y] ? [dict get $row_orient $y] : "R0"}]
            set x $left
            foreach member [lindex $lines $line] {
                lassign $member role master
                set inst [odb::dbInst_create $block $master spare_${group}_$role]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend group_insts $role $inst
                lappend inserted [list $inst $group $x $y]
                incr x [$master getWidth]
            }
        }

        # Ties take their loads in turn.
        set next [dict create lo 0 hi 0]
        foreach level {lo hi} {
            lassign [dict get $ties $level] count pin
            for {set index 0} {$index < $count} {incr index} {
                set net [odb::dbNet_create $block spare_${group}_$level$index]
                [[dict get $group_insts tie$level$index] findITerm $pin] connect $net
                lappend kept [$net getName]
            }
        }
        foreach {role inst} $group_insts {
            if {![string match tie* $role]} {
                foreach pin [spare_input_pins [$inst getMaster]] {
                    set level [expr {$pin in $spares(high_pins) ? "hi" : "lo"}]
                    set index [expr {[dict get $next $level] % [lindex [dict get $ties $level] 0]}]
                    dict incr next $level
                    [$inst findITerm $pin] connect [$block findNet spare_${group}_$level$index]
                }
            }
            if {$role ne "flop"} { lappend kept [$inst getName] }
        }
    }
    global_connect

    # Repair must neither size, remove nor use the spare gates and ties. The
    # flop is left free, because a flop held by set_dont_touch stops the
    # clock tree builder, and its tied clock keeps it off every tree.
    set_dont_touch $kept

    # PLACES
    # The spares are fixed once legal, because repair and the tree builder
    # move placed cells to make room. Their places on the grid are recorded
    # for the checks, with orientations named as in DEF.
    detailed_placement
    set moved 0
    foreach item $inserted {
        lassign $item inst group x y
        lassign [$inst getLocation] legal_x legal_y
        set moved [expr {max($moved, abs($legal_x - $x), abs($legal_y - $y))}]
        $inst setPlacementStatus FIRM
    }
    if {$moved > $spares(tolerance) * $dbu} {
        error [format "spares: legalization moved a spare %.2f um, over the %.1f um allowed" \
            [expr {double($moved) / $dbu}] $spares(tolerance)]
    }
    set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
    set record [open [spare_record] w]
    puts $record [format "plan pitch %.1f columns %d rows %d groups %d cells %d tolerance %.1f tie_loads %d" \
        $spares(pitch) $columns $grid_rows [llength $places] [llength $inserted] $spares(tolerance) $spares(tie_loads)]
    puts $record [format "ties tie_low %s tie_high %s high %s" \
        [lindex $spares(tie_low) 0] [lindex $spares(tie_high) 0] [join $spares(high_pins) ,]]
    puts $record "group [lmap member $members { [lindex $member 1] getName }]"
    foreach item $inserted {
        lassign $item inst group x y
        puts $record [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]] $group]
    }
    close $record
    puts [format "spares: %d groups of %d cells, %d in all, on a %.1f x %.1f um grid (%d of %d points clear of the halos)" \
        [llength $places] [llength $members] [llength $inserted] [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
        [llength $places] [expr {$columns * $grid_rows}]]
    puts [format "spares: legalized within %.2f um of the grid and fixed" [expr {double($moved) / $dbu}]]
}

# CHECK
# After each stage every spare must stand within the tolerance of its place
# on the grid, with each input on a tie net of spares alone and each output
# open.
proc check_spares {stage} {
    global spares
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set recorded [dict create]
    set source [open [spare_record]]
    while {[gets $source line] >= 0} {
        if {[string match spare_* $line]} { dict set recorded [lindex $line 0] [lrange $line 1 3] }
    }
    close $source
    if {![dict size $recorded]} { error "spares after $stage: none in [spare_record]" }
    set tie_cells [list [lindex $spares(tie_low) 0] [lindex $spares(tie_high) 0]]

    set faults {}
    dict for {name place} $recorded {
        lassign $place cell x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        if {[[$inst getMaster] getName] ne $cell} { lappend faults "$name is a [[$inst getMaster] getName], not a $cell" }
        lassign [$inst getLocation] now_x now_y
        set moved [expr {max(abs($now_x - $x * $dbu), abs($now_y - $y * $dbu)) / $dbu}]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            lappend faults "$name is not placed"
        } elseif {$moved > $spares(tolerance)} {
            lappend faults [format "%s moved %.2f um" $name $moved]
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin $name/[$mterm getName]
            set net [$term getNet]
            if {[$mterm getIoType] ne "INPUT" && $cell ni $tie_cells} {
                if {$net ne "NULL"} { lappend faults "$pin drives [$net getName]" }
                continue
            }
            if {$net eq "NULL"} {
                lappend faults "$pin is on no net"
                continue
            }
            if {[llength [$net getBTerms]]} { lappend faults "$pin is on port net [$net getName]" }
            foreach other [$net getITerms] {
                if {![dict exists $recorded [[$other getInst] getName]]} {
                    lappend faults "$pin shares [$net getName] with [[$other getInst] getName]"
                }
            }
        }
    }
    if {[llength $faults]} {
        error "spares after $stage: [llength $faults] faults, such as [join [lrange $faults 0 4] {; }]"
    }
    puts "spares after $stage: [dict size $recorded] in place and unconnected"
}
