source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# Classes of setup paths at the slow corner on a saved stage: SRAM outputs,
# the factor chain into the lanes, both crossings, the Cholesky operands and
# the paths that leave the lanes. Each line gives the clock arrival at both
# ends, so that skew and data delay read apart.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
read_libraries slow
read_db $build/$stage.odb
if {[file exists $build/$stage.slow.spef]} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $build/$stage.slow.spef
} elseif {$stage in {cts global_route}} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
} else {
    read_constraints $::env(SDC)
    estimate_parasitics -placement
}
set report [open $::env(REPORT).new w]
puts $report "stage $stage, slow corner, func mode, [get_property [get_clocks clk] period] ns"

proc clock_pin {pin} {
    set cell [get_cells -of_objects $pin]
    set clocks [get_pins -quiet -of_objects $cell -filter "is_clock==1 && full_name!~*BIST*"]
    if {[llength $clocks]} { return [lindex $clocks 0] }
    return ""
}
proc latency {pin} {
    if {$pin eq ""} { return "-" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "-INF" || $arrival eq "INF"} { return "-" }
    return [format %.3f $arrival]
}
proc short {pin} {
    return [regsub -all {\$_\w+} [get_full_name $pin] ""]
}

# The worst paths from one set of cells to another, one an endpoint, and
# the count of endpoints under 0.1 ns.
proc class {title from to} {
    global report count
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9]
    if {![llength $paths]} { error "$title: no timed path" }
    set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
    set tight [llength [lmap slack $slacks {if {$slack < 0.1} {set slack} else continue}]]
    puts $report ""
    puts $report [format "%s: %d endpoints, worst %+.3f ns, %d under +0.1 ns" $title [llength $paths] [lindex $slacks 0] $tight]
    puts $report [format "  %8s %8s %8s  %s" slack launch capture "start -> end"]
    set shown 0
    foreach path [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] {
        if {$shown == $count} break
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set launch [latency [clock_pin $start]]
        puts $report [format "  %+8.3f %8s %8s  %s -> %s" [get_property $path slack] $launch [latency [clock_pin $end]] [short $start] [short $end]]
        incr shown
    }
}

# SRAM OUTPUTS
foreach memory [lsort [lmap cell [get_cells -filter "ref_name=~RM_*" *] {get_full_name $cell}]] {
    class "SRAM $memory" [get_cells $memory] [all_registers]
}

# FACTOR CHAIN
class "factor read data into the capture flops" [get_cells {u_factor_ram*.u_macro}] [get_cells {u_factor_ram*.u_control.capture*}]
class "capture flops into the broadcast copies" [get_cells {u_factor_ram*.u_control.capture*}] [get_cells {u_scan.gen_copy*.broadcast*}]
class "broadcast copies into the first products" [get_cells {u_scan.gen_copy*.broadcast*}] [get_cells {gen_lane*.u_lane.prod_*}]
class "steering elements into the lanes" [get_cells {u_scan.*prefetch*}] [get_cells {gen_lane*.u_lane.*}]
class "broadcast copies into the rest of the lanes" [get_cells {u_scan.gen_copy*.broadcast*}] \
    [get_cells -filter "full_name!~gen_lane*.u_lane.prod_*" {gen_lane*.u_lane.*}]

# CROSSINGS
# Both groups are bounded with clock latency ignored.
class "pclk to clk, bridge into the core" [get_cells {u_bridge.*}] [all_registers -clock clk]
class "clk to pclk, register file into the bridge" [get_cells {u_regs.*}] [all_registers -clock pclk]
class "held address into the response" [get_cells {u_bridge.addr_q*}] [get_cells {u_regs.ack_rdata_q* u_regs.ack_err_q*}]

# CHOLESKY OPERANDS
class "Cholesky operand registers" [all_registers -clock clk] [get_cells {u_chol.opa_q* u_chol.opb_q*}]

# LANE OUTPUTS
set lane_registers [get_cells {gen_lane*.u_lane.*}]
class "paths that leave the lanes" $lane_registers [get_cells -filter "full_name!~gen_lane*" [all_registers]]
class "paths that leave the first products" [get_cells {gen_lane*.u_lane.prod_*}] [all_registers]

close $report
file rename -force $::env(REPORT).new $::env(REPORT)
puts "path classes: $::env(REPORT)"
