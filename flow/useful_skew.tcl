# USEFUL SKEW
# The tree builder balances every leaf to one target, so the lanes' first
# product registers sit on leaves that arrive about 0.3 ns before those of
# the factor broadcast copies that feed them. Each leaf net that clocks such
# a register on a tight path from a copy gets one buffer in front of those
# registers alone. Its delay splits the slack between the paths into the
# registers and those that leave them, and is capped by the copies' own
# clock arrival and by the skew bound over all sinks of clk. The buffers are
# kept out of repair.
set skew_report [open $build/useful_skew.rpt w]
set clock_sinks [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]

proc clock_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
# A setup check sees the capture clock's early arrival against the launch
# clock's late one, so that is how early a leaf is.
proc capture_arrival {registers} {
    set earliest 1e30
    foreach pin [get_pins -of_objects $registers -filter "is_clock==1"] {
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    }
    return $earliest
}
proc worst {pins property} {
    set least 1e30
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF"} { set least [expr {min($least, $slack)}] }
    }
    return $least
}
proc leaf_figures {registers} {
    set clock_pins [get_pins -of_objects $registers -filter "is_clock==1"]
    set data_pins [get_pins -of_objects $registers -filter "direction==input && is_clock==0"]
    return [list [clock_arrival $clock_pins] [worst $data_pins slack_max] [worst $clock_pins slack_max] [worst $data_pins slack_min]]
}
proc sink_span {} {
    set earliest 1e30
    set latest 0.0
    foreach pin $::clock_sinks {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

# LEAVES
# The registers are the ends of setup paths from the copies with less slack
# than the target, and each is grouped by the leaf net of its clock pin.
set launch [get_cells $cts(skew_launch)]
set paths [find_timing_paths -from $launch -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $cts(skew_target)]
set leaves [dict create]
set launches [dict create]
foreach path $paths {
    set register [get_cells -of_objects [get_property $path endpoint]]
    if {![string match $cts(skew_capture) [get_full_name $register]]} continue
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock==1"]]]
    set start [get_pins -of_objects [get_cells -of_objects [get_property $path startpoint]] -filter "is_clock==1"]
    set launch [get_property $start arrival_max_rise]
    if {![dict exists $launches $net] || $launch < [dict get $launches $net]} { dict set launches $net $launch }
    if {![dict exists $leaves $net] || [get_full_name $register] ni [lmap cell [dict get $leaves $net] {get_full_name $cell}]} {
        dict lappend leaves $net $register
    }
}
lassign [sink_span] earliest latest
puts $skew_report [format "clk sinks %.3f to %.3f ns, skew %.3f ns before; bound %.2f ns" \
    $earliest $latest [expr {$latest - $earliest}] $cts(skew_bound)]
puts $skew_report [format "%d leaf nets clock first product registers with setup slack under %.2f ns from %s" \
    [dict size $leaves] $cts(skew_target) $cts(skew_launch)]
puts $skew_report ""
puts $skew_report [format "%-40s %-22s %5s %7s %7s %7s %7s %7s" leaf cell flops target delay setup out hold]

# BUFFERS
# Each leaf tries the cells in turn and keeps the one whose delay comes
# closest to the target. No delay may pass the copies' arrival, the skew
# bound, or leave the paths out of the registers worse than those in.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set placed {}
dict for {net registers} $leaves {
    lassign [leaf_figures $registers] arrival setup out hold
    set balance [expr {($out - $setup) / 2.0}]
    set early [expr {[dict get $launches $net] - [capture_arrival $registers]}]
    set room [expr {$earliest + $cts(skew_bound) - $arrival}]
    set target [expr {min($balance, $early, $room)}]
    set ceiling [expr {min(2.0 * $balance, $early, $room)}]
    if {$target < $cts(skew_least)} {
        puts $skew_report [format "%-40s %-22s %5d %7.3f %7s  not delayed: balance %.3f, early by %.3f, room %.3f ns" \
            $net - [llength $registers] $target - $balance $early $room]
        continue
    }
    set clock_pins [get_pins -of_objects $registers -filter "is_clock==1"]
    set x 0
    set y 0
    foreach register $registers {
        set box [[sta::sta_to_db_inst $register] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
    }
    set count [llength $registers]
    set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell [lindex $cts(skew_cells) 0] -load_pins $clock_pins \
        -location $location -buffer_name useful_skew -net_name useful_skew]
    set best ""
    set best_miss 1e30
    set delays {}
    foreach cell $cts(skew_cells) {
        replace_cell $buffer $cell
        estimate_parasitics -global_routing
        set delay [expr {[clock_arrival $clock_pins] - $arrival}]
        lappend delays [format %.3f $delay]
        if {$delay <= $ceiling && abs($delay - $target) < $best_miss} {
            set best $cell
            set best_miss [expr {abs($delay - $target)}]
        }
    }
    if {$best eq ""} {
        remove_buffers [list $buffer]
        estimate_parasitics -global_routing
        puts $skew_report [format "%-40s %-22s %5d %7.3f %7s  not delayed: the cells give {%s} ns, over %.3f ns" \
            $net - [llength $registers] $target - [join $delays] $ceiling]
        continue
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    lappend placed [list $net $best $registers $target $arrival $setup $out $hold]
}
estimate_parasitics -global_routing

# AFTER
set moved 0
foreach item $placed {
    lassign $item net cell registers target arrival setup out hold
    lassign [leaf_figures $registers] arrival_after setup_after out_after hold_after
    puts $skew_report [format "%-40s %-22s %5d %7.3f %7.3f %+7.3f %+7.3f %+7.3f" \
        $net $cell [llength $registers] $target [expr {$arrival_after - $arrival}] \
        [expr {$setup_after - $setup}] [expr {$out_after - $out}] [expr {$hold_after - $hold}]]
    puts $skew_report [format "%-40s %-22s %5s %7s %7s %7.3f %7.3f %7.3f  (slack after)" \
        "" "" "" "" "" $setup_after $out_after $hold_after]
    incr moved [llength $registers]
}
lassign [sink_span] earliest latest
puts $skew_report ""
puts $skew_report [format "%d buffers in front of %d registers; clk sinks %.3f to %.3f ns, skew %.3f ns after" \
    [llength $placed] $moved $earliest $latest [expr {$latest - $earliest}]]
close $skew_report
puts "useful skew: [llength $placed] leaf buffers, $moved registers delayed"
