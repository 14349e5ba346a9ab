source [file join [file dirname [info script]] routed_corner.tcl]

# One corner a session, as sign-off times it: slow for setup, fast for hold,
# and typical for the clock latency alone.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $report.new w]
proc line {text} {
    puts $::out $text
    puts $text
}
line "corner $name, [file tail $::env(SDC)], parasitics final.$name.spef"

proc plain {name} { string map {\\ {}} $name }

# Instances whose plain name starts with one of the prefixes.
proc instances_under {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc sta_pin {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "[plain [$inst getName]] has no pin $pin" }
    return [sta::db_to_sta_pin $term]
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_*df* $master] && [$inst findITerm CLK] ne "NULL"}
}

proc clock_pin {inst} {
    foreach name {CLK A_CLK} {
        if {[$inst findITerm $name] ne "NULL"} { return [sta_pin $inst $name] }
    }
    error "[plain [$inst getName]] has no clock pin"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Cells that repair and the hold fix put on a path, by their names.
proc is_repair_cell {name} {
    regexp {^(rebuffer|fanout|load_slew|split|wire|hold|input|output|remap)\d} $name
}

# PATH BREAKDOWN
# Each point of a path is a pin. Time to an output pin is cell delay, time to
# an input pin is wire delay. The launching register's clock-to-output counts
# as a cell, and an SRAM's separately. Skew is the capture clock's latency less
# the launch clock's, so a negative skew costs setup and a positive one hold.
proc breakdown {path_end min_max} {
    set points [get_property $path_end points]
    set first [get_property [lindex $points 0] pin]
    set launch 0.0
    set macro_c2q 0.0
    set start_kind port
    set previous [get_property [lindex $points 0] arrival]
    if {![get_property $first is_port]} {
        set inst [sta::sta_to_db_inst [get_property $first instance]]
        set clock [clock_pin $inst]
        set launch [get_property $clock arrival_${min_max}_rise]
        set previous $launch
        set start_kind [expr {[[$inst getMaster] isBlock] ? "SRAM" : "register"}]
    }
    set cell_sum 0.0
    set wire_sum 0.0
    set cells 0
    set repair_cells 0
    set repair_delay 0.0
    set hold_cells 0
    set hold_delay 0.0
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {$index == 0 && $start_kind eq "port"} {
            incr index
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set cell_sum [expr {$cell_sum + $step}]
            incr cells
            set owner [plain [get_full_name [get_property $pin instance]]]
            if {$index == 0 && $start_kind eq "SRAM"} { set macro_c2q $step }
            if {[is_repair_cell $owner]} {
                incr repair_cells
                set repair_delay [expr {$repair_delay + $step}]
            }
            if {[string match hold* $owner]} {
                incr hold_cells
                set hold_delay [expr {$hold_delay + $step}]
            }
        } else {
            set wire_sum [expr {$wire_sum + $step}]
        }
        incr index
    }
    set capture [expr {[$path_end target_clk_delay] * 1e9}]
    set data [expr {$previous - $launch}]
    dict create start [plain [get_full_name [get_property $path_end startpoint]]] \
        end [plain [get_full_name [get_property $path_end endpoint]]] \
        slack [get_property $path_end slack] start_kind $start_kind \
        launch $launch capture $capture skew [expr {$capture - $launch}] \
        data $data cells $cells cell_sum $cell_sum wire_sum $wire_sum macro_c2q $macro_c2q \
        repair_cells $repair_cells repair_delay $repair_delay \
        hold_cells $hold_cells hold_delay $hold_delay
}

# Cell by cell: each cell's delay, the wire delay into it, its master and
# place.
proc path_cells {path_end} {
    set previous ""
    set wire 0.0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] ne "output"} {
            set wire [expr {$arrival - $previous}]
        } elseif {$previous ne "" && ![get_property $pin is_port]} {
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            lassign [center $inst] x y
            line [format "    %-34s %-22s cell %6.3f wire %6.3f at %7.1f %7.1f" [plain [$inst getName]] \
                [[$inst getMaster] getName] [expr {$arrival - $previous}] $wire $x $y]
            set wire 0.0
        }
        set previous $arrival
    }
}

# The largest share names what limits a setup path: the SRAM's
# clock-to-output, skew that takes more than 0.25 ns, wire delay over a
# third of the path, and logic depth otherwise.
proc setup_limit {path} {
    dict with path {
        if {$start_kind eq "SRAM" && $macro_c2q > 0.5 * $data} { return "SRAM clock-to-output" }
        if {$skew < -0.25} { return "clock skew" }
        if {$wire_sum > $data / 3.0} { return "wire delay" }
        return "logic depth, $cells cells"
    }
}

# A hold path is short by nature, so what holds it up is named instead: skew
# above half its data delay, hold buffers, or its own cells.
proc hold_limit {path} {
    dict with path {
        if {$skew > 0.5 * $data} { return "clock skew" }
        if {$hold_delay > 0.5 * $data} { return "hold buffers" }
        return "own cells"
    }
}

proc path_line {rank path limit} {
    dict with path {
        format "%2d %7.3f %-8s %6.3f %6.3f %6.3f %7.3f %7.3f %4d %4d %6.3f %4d %6.3f  %-22s %s -> %s" \
            $rank $slack $start_kind $launch $capture $skew $cell_sum $wire_sum $cells \
            $repair_cells $repair_delay $hold_cells $hold_delay $limit $start $end
    }
}
set path_header " # slack   start    launch captur   skew   cells   wires  num  rep rep_ns hold hld_ns  limit                  start -> end"

# Worst paths over every group, one for each endpoint.
proc worst_paths {min_max count} {
    set ends [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends]
    if {![llength $ends]} { error "no $min_max paths" }
    lrange $ends 0 [expr {$count - 1}]
}

# WORST SETUP PATHS
if {$name eq "slow"} {
    line ""
    line "WORST SETUP PATHS (ns)"
    line $path_header
    set rank 0
    set ends [worst_paths max 10]
    foreach path_end $ends {
        set path [breakdown $path_end max]
        line [path_line [incr rank] $path [setup_limit $path]]
    }
    line "path 1, cell by cell after the launch (ns, um):"
    path_cells [lindex $ends 0]
}

# WORST HOLD PATHS
if {$name eq "fast"} {
    line ""
    line "WORST HOLD PATHS (ns)"
    line $path_header
    set rank 0
    set ends [worst_paths min 5]
    foreach path_end $ends {
        set path [breakdown $path_end min]
        line [path_line [incr rank] $path [hold_limit $path]]
    }
    line "path 1, cell by cell after the launch (ns, um):"
    path_cells [lindex $ends 0]
}

# HOLD BUFFERS
# Each chain of hold cells is followed to the pins it feeds, and the worst
# hold path to each such pin is broken down. Slack less the hold cells' delay
# is what the pin would have without them, at the same placement.
proc hold_endpoints {} {
    set pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set queue {}
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
        }
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set load [$term getInst]
                if {[string match hold* [$load getName]]} continue
                if {[is_repair_cell [plain [$load getName]]]} {
                    foreach output [$load getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                    continue
                }
                dict set pins [plain [$load getName]]/[[$term getMTerm] getName] [sta::db_to_sta_pin $term]
            }
        }
    }
    return $pins
}

proc unit_of {name} {
    foreach {unit pattern} {
        lanes {^gen_lane\[} SRAM {^u_(intake|cov|factor|steer|spectrum)_ram\d} sequencer {^u_scan\.}
        covariance {^u_cov\.} Cholesky {^u_chol\.} intake {^u_intake\.} peak {^u_peak\.}
        registers {^u_regs\.} bridge {^u_bridge\.} BIST {^u_mbist\.}
    } {
        if {[regexp $pattern $name]} { return $unit }
    }
    return other
}

if {$name eq "fast"} {
    line ""
    line "HOLD BUFFERS, worst hold path to each pin that hold cells feed (ns)"
    set endpoints [hold_endpoints]
    if {![dict size $endpoints]} { error "no hold cells" }
    set by_unit [dict create]
    set skews {}
    set failing 0
    set skew_bound 0
    set untimed {}
    foreach {pin_name pin} $endpoints {
        set path_end [find_timing_paths -to $pin -path_delay min]
        if {![llength $path_end]} {
            lappend untimed $pin_name
            continue
        }
        set path [breakdown $path_end min]
        set unit [unit_of $pin_name]
        set kind [expr {[string match */A_* $pin_name] ? "SRAM pin" : "cell pin"}]
        dict update by_unit "$unit $kind" entry {
            lassign [expr {[info exists entry] ? $entry : {0 0 0.0 0.0}}] count bare skew_sum delay_sum
            incr count
            set bare_slack [expr {[dict get $path slack] - [dict get $path hold_delay]}]
            if {$bare_slack < 0} { incr bare; incr failing }
            set entry [list $count $bare [expr {$skew_sum + [dict get $path skew]}] [expr {$delay_sum + [dict get $path hold_delay]}]]
        }
        if {[dict get $path skew] > 0.1} { incr skew_bound }
        lappend skews [dict get $path skew]
    }
    line [format "%-22s %6s %12s %10s %12s" "endpoint unit" pins "fail bare" "mean skew" "mean hold ns"]
    foreach key [lsort [dict keys $by_unit]] {
        lassign [dict get $by_unit $key] count bare skew_sum delay_sum
        line [format "%-22s %6d %12d %10.3f %12.3f" $key $count $bare [expr {$skew_sum / $count}] [expr {$delay_sum / $count}]]
    }
    set skews [lsort -real $skews]
    if {[llength $untimed]} {
        line "[llength $untimed] pins behind hold cells have no hold check in func, such as [lrange $untimed 0 2]"
    }
    line [format "%d pins, %d would miss hold without their hold cells; skew (capture less launch) %.3f to %.3f ns, median %.3f, over 0.1 ns at %d pins" \
        [llength $skews] $failing [lindex $skews 0] [lindex $skews end] [lindex $skews [expr {[llength $skews] / 2}]] $skew_bound]
}

# CLOCK-GATE ENABLES
# A gate whose clock comes from another gate, through buffers or not, is a
# leaf gate; one fed from the ungated tree is a root gate. A level's idle
# trunk gate, ahead of the whole tree, counts as part of that tree, and the
# units of the low-power base's own gates appear where it has them.
set units {
    intake      {u_intake.}
    covariance  {u_cov.}
    Cholesky    {u_chol.}
    lane0       {gen_lane[0].}
    lane1       {gen_lane[1].}
    lane2       {gen_lane[2].}
    peak        {u_peak.}
    registers   {u_regs.}
    BIST        {u_mbist.}
    sequencer   {u_scan.}
    SRAM        {u_intake_ram u_cov_ram u_factor_ram u_steer_ram u_spectrum_ram}
    bridge      {u_bridge.}
    hand-off    {u_cov_flags. u_factor_flags. u_spectrum_flags.}
    trunk       {u_trunk_gate.}
}

proc gate_level {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return root }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            if {[plain [$driver getName]] ne $::cts(trunk_gate)} { return leaf }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            error "clock of [plain [$inst getName]] comes from $master"
        }
        set net [[$driver findITerm A] getNet]
    }
}

if {$name eq "slow"} {
    line ""
    line "CLOCK-GATE ENABLES, worst setup slack at the GATE pin (ns)"
    line [format "%-11s %5s %9s  %-48s %5s %9s  %s" unit roots "root" "worst root gate" leaves "leaf" "worst leaf gate"]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    if {![llength $gates]} { error "no clock gates" }
    set counted 0
    foreach {unit prefixes} $units {
        set worst(root) {}
        set worst(leaf) {}
        set count(root) 0
        set count(leaf) 0
        foreach inst $gates {
            set gate_name [plain [$inst getName]]
            set inside 0
            foreach prefix $prefixes {
                if {[string first $prefix $gate_name] == 0} { set inside 1 }
            }
            if {!$inside} continue
            incr counted
            set level [gate_level $inst]
            incr count($level)
            set slack [get_property [sta_pin $inst GATE] slack_max]
            if {$slack eq "INF"} { error "enable of $gate_name is not timed" }
            if {![llength $worst($level)] || $slack < [lindex $worst($level) 0]} {
                set worst($level) [list $slack $gate_name]
            }
        }
        if {$count(root) + $count(leaf) == 0} continue
        foreach level {root leaf} {
            if {![llength $worst($level)]} { set worst($level) {- -} }
        }
        line [format "%-11s %5d %9s  %-48s %5d %9s  %s" $unit $count(root) [lindex $worst(root) 0] [lindex $worst(root) 1] \
            $count(leaf) [lindex $worst(leaf) 0] [lindex $worst(leaf) 1]]
    }
    if {$counted != [llength $gates]} {
        error "[expr {[llength $gates] - $counted}] clock gates belong to no unit"
    }
}

# FACTOR BROADCAST
# The p, q and r fields (bits 0 to 49) of each broadcast copy in the
# sequencer feed the lanes. Each bit is followed through the buffers that
# repair put on it to the first cells inside each lane. A lane's first load is
# its load nearest the register, and the routed length adds up the nets from
# the register to it.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "net [plain [$net getName]] has no routed wire" }
    expr {double([$wire getLength]) / $::dbu}
}

proc lane_of {name} {
    if {[regexp {^gen_lane\[(\d+)\]\.} $name -> lane]} { return $lane }
    return ""
}

# Returns a dict from lane to {distance length load buffers} of the lane's
# nearest load.
proc lane_loads {inst} {
    lassign [center $inst] x0 y0
    set found [dict create]
    set queue [list [list [[$inst findITerm Q] getNet] 0.0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net length buffers
        set length [expr {$length + [net_length $net]}]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set load [$term getInst]
            set load_name [plain [$load getName]]
            set lane [lane_of $load_name]
            if {$lane ne ""} {
                lassign [center $load] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {![dict exists $found $lane] || $distance < [lindex [dict get $found $lane] 0]} {
                    dict set found $lane [list $distance $length $load_name $buffers]
                }
            } elseif {[is_repair_cell $load_name]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $length [expr {$buffers + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

if {$name eq "slow"} {
    line ""
    line "FACTOR BROADCAST, bits 0 to 49 of each copy to the lanes"
    set lane_pins [dict create]
    foreach inst [instances_under {gen_lane[}] {
        if {[is_register $inst]} { dict lappend lane_pins [lane_of [plain [$inst getName]]] [sta_pin $inst D] }
    }
    set capture_pins {}
    foreach inst [instances_under {u_factor_ram0.u_control.capture[ u_factor_ram1.u_control.capture[}] {
        lappend capture_pins [clock_pin $inst]
    }
    set copy_d {}
    set copies [dict create]
    foreach inst [instances_under {u_scan.gen_copy[}] {
        set copy_name [plain [$inst getName]]
        if {![regexp {^u_scan\.gen_copy\[(\d+)\]\.broadcast\[(\d+)\]} $copy_name -> copy bit]} {
            error "unexpected name $copy_name"
        }
        lappend copy_d [sta_pin $inst D]
        if {$bit <= 49} { dict lappend copies $copy $inst }
    }
    if {![llength $capture_pins] || ![dict size $copies]} { error "no factor capture or broadcast registers" }
    set path_end [find_timing_paths -from $capture_pins -to $copy_d -path_delay max]
    line [format "factor capture to copies: worst slack %.3f ns, %s" [get_property $path_end slack] \
        [plain [get_full_name [get_property $path_end endpoint]]]]
    line [format "%-5s %-4s %9s %9s %10s %4s  %-44s %s" copy lane "slack" "distance" "routed" "bufs" "farthest bit" "first load"]
    foreach copy [lsort -integer [dict keys $copies]] {
        set registers [dict get $copies $copy]
        set clock_pins [lmap inst $registers { clock_pin $inst }]
        set farthest [dict create]
        foreach inst $registers {
            dict for {lane load} [lane_loads $inst] {
                if {![dict exists $farthest $lane] || [lindex $load 0] > [lindex [dict get $farthest $lane] 0]} {
                    dict set farthest $lane [list {*}$load [plain [$inst getName]]]
                }
            }
        }
        if {![dict size $farthest]} { error "copy $copy reaches no lane" }
        foreach lane [lsort -integer [dict keys $farthest]] {
            lassign [dict get $farthest $lane] distance length load buffers register
            set path_end [find_timing_paths -from $clock_pins -to [dict get $lane_pins $lane] -path_delay max]
            if {![llength $path_end]} { error "no path from copy $copy to lane $lane" }
            line [format "%-5s %-4s %9.3f %7.0f um %7.0f um %4d  %-44s %s" $copy $lane [get_property $path_end slack] \
                $distance $length $buffers $register $load]
        }
    }
}

# ACCUMULATE LOOPS
if {$name eq "slow"} {
    line ""
    line "LANE ACCUMULATE LOOPS, acc_re and acc_im back to themselves (ns)"
    line $path_header
    foreach lane {0 1 2} {
        set registers [instances_under [list "gen_lane\[$lane\].u_lane.acc_re\[" "gen_lane\[$lane\].u_lane.acc_im\["]]
        if {[llength $registers] != 72} { error "lane $lane has [llength $registers] accumulator flops, not 72" }
        set path_end [find_timing_paths -from [lmap inst $registers { clock_pin $inst }] \
            -to [lmap inst $registers { sta_pin $inst D }] -path_delay max]
        set path [breakdown $path_end max]
        line [path_line $lane $path [setup_limit $path]]
    }
}

# CLOCK LATENCY
# Late arrival of the rising clk edge at every flop of a lane and at the
# clock pin of each steering bank.
line ""
line [format "CLOCK LATENCY at %s, from the clk pin (ns, limit %.1f)" $name $cts(insertion_limit)]
line [format "%-22s %6s %7s %7s" sinks count earliest latest]
set latest_all 0.0
foreach lane {0 1 2} {
    set arrivals {}
    foreach inst [instances_under [list "gen_lane\[$lane\]."]] {
        if {[is_register $inst]} { lappend arrivals [get_property [clock_pin $inst] arrival_max_rise] }
    }
    if {![llength $arrivals]} { error "no flops in lane $lane" }
    set arrivals [lsort -real $arrivals]
    line [format "%-22s %6d %7.3f %7.3f" "lane $lane flops" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    set latest_all [expr {max($latest_all, [lindex $arrivals end])}]
}
foreach bank {0 1 2 3} {
    set inst [$block findInst u_steer_ram$bank.u_macro]
    if {$inst eq "NULL"} { error "no u_steer_ram$bank.u_macro" }
    set arrival [get_property [clock_pin $inst] arrival_max_rise]
    line [format "%-22s %6d %7.3f %7.3f" "u_steer_ram$bank A_CLK" 1 $arrival $arrival]
    set latest_all [expr {max($latest_all, $arrival)}]
}
line [format "latest %.3f ns against %.1f ns: %s" $latest_all $cts(insertion_limit) \
    [expr {$latest_all <= $cts(insertion_limit) ? "within" : "over"}]]

close $out
file rename -force $report.new $report
