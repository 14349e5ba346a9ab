source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set start $::env(START)
file mkdir $build

read_libraries $timing_corners
read_db $start/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# CHANGE LIST
# The router's Tcl has no JSON package, so the list is read here: objects
# become dicts, arrays lists, and null the word null.
proc json_value {} {
    global json_tokens json_index
    set token [lindex $json_tokens $json_index]
    incr json_index
    switch -- $token {
        "\{" {
            set value [dict create]
            while {[lindex $json_tokens $json_index] ne "\}"} {
                set key [json_value]
                incr json_index
                dict set value $key [json_value]
                if {[lindex $json_tokens $json_index] eq ","} { incr json_index }
            }
            incr json_index
            return $value
        }
        "\[" {
            set value {}
            while {[lindex $json_tokens $json_index] ne "\]"} {
                lappend value [json_value]
                if {[lindex $json_tokens $json_index] eq ","} { incr json_index }
            }
            incr json_index
            return $value
        }
        true { return 1 }
        false { return 0 }
        null { return null }
    }
    if {[string index $token 0] eq "\""} {
        return [subst -nocommands -novariables [string range $token 1 end-1]]
    }
    return $token
}

set handle [open $::env(CONES)]
set json_tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?[0-9][0-9.eE+-]*|true|false|null|[][{}:,]} [read $handle]]
close $handle
set json_index 0
set cones [json_value]
if {[file normalize [dict get $cones netlists new]] ne [file normalize $::env(NETLIST)]} {
    error "$::env(CONES) compares [dict get $cones netlists new], not $::env(NETLIST)"
}
set prefix [dict get $cones prefix]
set nets [dict get $cones nets]
set cone_cells [dict get $cones cells]

# TIMING BEFORE
foreach name $timing_corners {
    read_spef -corner $name $start/final.$name.spef
}
set slack_before [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# NAMES
# Synthesis writes bus bits plainly, the database keeps them escaped.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$::block findNet $name] }
    return $net
}

proc find_port {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} { set term [$::block findBTerm [db_name $name]] }
    if {$term eq "NULL"} { error "no port $name" }
    return $term
}

proc unique_name {kind name} {
    set candidate $name
    set count 1
    while {[$::block find$kind $candidate] ne "NULL"} {
        set candidate ${name}_[incr count]
    }
    return $candidate
}

proc pin_list {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    lsort $pins
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { return 1 }
    }
    return 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# RELEASE STATE
set old_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set old_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set old_pins [$net getName] [pin_list $net]
}

set chains [dict create]
set chain_clock [dict create]
set listing [open $start/scan_chains.txt]
foreach line [split [read $listing] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 3} continue
    lassign $fields chain name clock
    dict lappend chains $chain $name
    dict set chain_clock $name $clock
}
close $listing

set_routing_layers -signal $routing(signal) -clock $routing(clock)
foreach {layer adjustment} $routing(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REMOVED REGISTERS
# Each one's chain link is bridged once the logic it fed is gone: whatever
# still hangs on its output then belongs to the scan path.
set seeds {}
set bridges [dict create]
set removed_registers {}
foreach register [dict get $cones removed_registers] {
    set inst [find_inst [dict get $register instance]]
    if {$inst eq "NULL"} { error "removed register [dict get $register instance] is not in the layout" }
    set name [$inst getName]
    dict set bridges [[[$inst findITerm Q] getNet] getName] [[[$inst findITerm SCD] getNet] getName]
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend seeds [[$term getNet] getName] }
    }
    dict for {chain members} $chains {
        set index [lsearch -exact $members $name]
        if {$index >= 0} { dict set chains $chain [lreplace $members $index $index] }
    }
    lappend removed_registers $name
    odb::dbInst_destroy $inst
}

# CUT ENDPOINTS
# A changed output port is cut at the input of its port buffer.
proc endpoint_term {endpoint} {
    set kind [dict get $endpoint kind]
    if {$kind eq "port"} {
        set net [[find_port [dict get $endpoint name]] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} { error "port [dict get $endpoint name] has no driver" }
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} { return $term }
        }
    }
    set name [dict get $endpoint instance]
    if {[dict get $endpoint status] ne "new" && [dict exists $endpoint old_instance]
        && [dict get $endpoint old_instance] ne "null"} {
        set name [dict get $endpoint old_instance]
    }
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "endpoint $name is not in the layout" }
    set term [$inst findITerm [dict get $endpoint pin]]
    if {$term eq "NULL"} { error "$name has no pin [dict get $endpoint pin]" }
    return $term
}

set clock_changes {}
foreach endpoint [dict get $cones endpoints] {
    if {[dict get $endpoint status] ne "changed"} continue
    if {[dict get $endpoint kind] eq "clock"} {
        lappend clock_changes $endpoint
        continue
    }
    set term [endpoint_term $endpoint]
    if {[$term getNet] ne "NULL"} {
        lappend seeds [[$term getNet] getName]
        $term disconnect
    }
}

# NEW REGISTERS
# They come in as the scan twins that the main flow swaps in.
set twins [dict create {*}$scan(swap)]
set new_registers {}
foreach register [dict get $cones new_registers] {
    set plain [dict get $register master]
    if {![dict exists $twins $plain]} { error "no scan twin for $plain" }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] [db_name [dict get $register instance]]]
    set output [dict get $register output]
    if {$output eq "null"} { set output [dict get $register instance]_q }
    [$inst findITerm Q] connect [odb::dbNet_create $block [unique_name Net [db_name $output]]]
    lappend new_registers [list $inst $register]
}

# NEW CONES
# A net of a new cone is the same-named register, port or macro pin of the
# layout, an old net of the same function where synthesis still has one,
# or the output of a new cell.
set resolved [dict create]
set added_cells {}

proc port_net {name} {
    set net [[find_port $name] getNet]
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {[llength [$inst getITerms]] == 4 && [string match *buf* [$master getName]]} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
            }
        }
    }
    return $net
}

proc tie_net {value} {
    set master [$::db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set inst [odb::dbInst_create $::block $master [unique_name Inst $::prefix${value}_tie]]
    set net [odb::dbNet_create $::block [unique_name Net $::prefix${value}_tie]]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { $term connect $net }
    }
    lappend ::added_cells [$inst getName]
    return $net
}

proc net_of {name} {
    global resolved nets cone_cells block db prefix
    if {[dict exists $resolved $name]} { return [dict get $resolved $name] }
    set entry [dict get $nets $name]
    if {[dict exists $entry leaf]} {
        switch [dict get $entry leaf] {
            port { set net [port_net [dict get $entry name]] }
            constant { set net [tie_net [dict get $entry value]] }
            default {
                set owner [dict get $entry instance]
                if {[dict exists $entry old_instance] && [dict get $entry old_instance] ne "null"} {
                    set owner [dict get $entry old_instance]
                }
                set inst [find_inst $owner]
                if {$inst eq "NULL"} { error "leaf $owner of net $name is not in the layout" }
                set net [[$inst findITerm [dict get $entry pin]] getNet]
                if {$net eq "NULL"} { error "leaf $owner/[dict get $entry pin] has no net" }
            }
        }
        dict set resolved $name $net
        return $net
    }
    if {[dict exists $entry reuse]} {
        set net [find_net [dict get $entry reuse]]
        if {$net ne "NULL" && [driver_of $net] ne ""} {
            dict set resolved $name $net
            return $net
        }
    }
    set cell [dict get $cone_cells [dict get $entry driver]]
    set master [$db findMaster [dict get $cell master]]
    set inst [odb::dbInst_create $block $master [unique_name Inst [dict get $cell name]]]
    lappend ::added_cells [$inst getName]
    set net [odb::dbNet_create $block [unique_name Net $prefix[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _]]]
    dict set resolved $name $net
    dict for {pin input} [dict get $cell connections] {
        if {$pin eq [dict get $entry pin]} {
            [$inst findITerm $pin] connect $net
        } else {
            [$inst findITerm $pin] connect [net_of $input]
        }
    }
    return $net
}

foreach endpoint [dict get $cones endpoints] {
    if {[dict get $endpoint kind] eq "clock"} continue
    [endpoint_term $endpoint] connect [net_of [dict get $endpoint net]]
}

# DEAD LOGIC
# Cells whose outputs no longer reach anything go, back from the cut nets,
# repair buffers included. Registers, clock gates and macros stay.
set queue [lsort -unique $seeds]
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} continue
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} continue
        set alive 0
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [has_loads [$term getNet]]} { set alive 1 }
        }
        if {$alive} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
                lappend queue [[$term getNet] getName]
            }
        }
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# Chain links of the removed registers, followed through removed neighbours.
dict for {output input} $bridges {
    set net [$block findNet $output]
    if {$net eq "NULL"} continue
    while {[dict exists $bridges $input]} { set input [dict get $bridges $input] }
    set target [$block findNet $input]
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $target
    }
    foreach term [$net getBTerms] {
        $term disconnect
        $term connect $target
    }
    odb::dbNet_destroy $net
}

# PLACEMENT
# Old cells are held where they are while the new ones find a place near
# the pins they connect. Clock, scan and wide nets are left out of that
# pull.
remove_fillers
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
    } else {
        lappend new_cells $inst
    }
}

proc pull_nets {inst} {
    set pulled {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[[$term getMTerm] getName] in {CLK SCD SCE}} continue
        if {[llength [$net getITerms]] > 24} continue
        lappend pulled $net
    }
    return $pulled
}

set core [$block getCoreArea]
set spot [dict create]
foreach inst $new_cells {
    dict set spot $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach net [pull_nets $inst] {
            foreach term [$net getITerms] {
                set other [$term getInst]
                if {$other eq $inst} continue
                if {[dict exists $spot $other]} {
                    if {$pass == 0} continue
                    lassign [dict get $spot $other] x y
                } else {
                    lassign [$term getAvgXY] found x y
                    if {!$found} { lassign [center $other] x y }
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach term [$net getBTerms] {
                set box [[lindex [$term getBPins] 0] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} { dict set spot $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $spot $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# SCAN CHAINS
# A new flop goes onto the end of the chain of its own clock whose last flop
# is nearest, so that no old flop's scan input changes. A synchronizer's
# first stage comes in with its second stage behind it, which then ends the
# chain.
proc source_key {clock} {
    switch [dict get $clock kind] {
        port { return "port:[dict get $clock name]" }
        gate { return "gate:[dict get $clock instance]" }
        default { return "logic:[dict get $clock instance]" }
    }
}

proc second_stage {first} {
    set name [$first getName]
    set prefix [string range $name 0 [string last . $name]]
    if {![string match *sync* $prefix]} { return "" }
    foreach term [[[$first findITerm Q] getNet] getITerms] {
        set load [$term getInst]
        if {$load ne $first && [[$term getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
            return $load
        }
    }
    return ""
}

# The port or cell input through which the chain's last flop reaches
# scan_out, past any port buffers.
proc scan_out_tap {chain last} {
    set tap [$::block findBTerm scan_out\[$chain\]]
    set net [$tap getNet]
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { error "the path to scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        if {$inst eq $last} { return $tap }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} { error "scan_out\[$chain\] passes [$inst getName], which is not a buffer" }
        set tap [lindex $inputs 0]
        set net [$tap getNet]
    }
}

set peers [dict get $cones clock_peers]
set seconds {}
foreach item $new_registers {
    set next [second_stage [lindex $item 0]]
    if {$next ne ""} { lappend seconds $next }
}
set placed_flops {}
foreach item $new_registers {
    lassign $item inst register
    if {$inst in $seconds} continue
    set unit [list $inst]
    set next [second_stage $inst]
    if {$next ne ""} { lappend unit $next }

    # Clock domain of the flops on the same clock source.
    set domain ""
    foreach peer [dict get $peers [source_key [dict get $register clock]]] {
        set peer_name [db_name $peer]
        if {[dict exists $chain_clock $peer_name]} { set domain [dict get $chain_clock $peer_name]; break }
    }
    if {$domain eq ""} { error "no chained flop shares the clock of [$inst getName]" }

    set here [center $inst]
    set best ""
    set best_distance 1e18
    dict for {chain members} $chains {
        if {($chain == $scan(pclk_chain)) != ($domain eq "pclk")} continue
        set last [lindex $members end]
        if {[dict get $chain_clock $last] ne $domain} continue
        set step [distance $here [center [$block findInst $last]]]
        if {$step < $best_distance} { set best_distance $step; set best $chain }
    }
    if {$best eq ""} { error "no chain of the $domain domain for [$inst getName]" }
    set members [dict get $chains $best]
    set last [$block findInst [lindex $members end]]
    set tap [scan_out_tap $best $last]
    set enable [[$last findITerm SCE] getNet]
    set link [[$last findITerm Q] getNet]
    foreach flop $unit {
        [$flop findITerm SCD] connect $link
        [$flop findITerm SCE] connect $enable
        set link [[$flop findITerm Q] getNet]
        dict set chain_clock [$flop getName] $domain
        lappend placed_flops [list [$flop getName] $best]
    }
    $tap disconnect
    $tap connect $link
    dict set chains $best [concat $members [lmap flop $unit { $flop getName }]]
}

# REGISTER NAMES
# A kept register whose reset value the patch changed (ack_err_q) now stores
# its complement, and synthesis names it by its new reset value. It takes
# that name, in the chain listing too.
foreach endpoint [dict get $cones endpoints] {
    if {[dict get $endpoint kind] ne "register" || ![dict exists $endpoint old_instance]} continue
    set old_name [dict get $endpoint old_instance]
    set new_name [dict get $endpoint instance]
    if {$old_name eq "null" || $old_name eq $new_name} continue
    set inst [find_inst $old_name]
    if {$inst eq "NULL"} continue
    set from [$inst getName]
    if {![$inst rename [db_name $new_name]]} { error "$from can't be renamed $new_name" }
    set to [$inst getName]
    dict for {chain members} $chains {
        set index [lsearch -exact $members $from]
        if {$index >= 0} { dict set chains $chain [lreplace $members $index $index $to] }
    }
    if {[dict exists $chain_clock $from]} {
        dict set chain_clock $to [dict get $chain_clock $from]
        dict unset chain_clock $from
    }
    puts "eco: $from renamed $to"
}

# CLOCKS
# Each new flop takes the leaf clock net of the nearest flop that has the
# same clock source in the changed netlist, among the leaves that still
# drive fewer sinks than a leaf cluster holds.
proc sinks {net} {
    llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
}

proc hook_clock {inst clock} {
    set here [center $inst]
    set ranked {}
    foreach peer [dict get $::peers [source_key $clock]] {
        set other [find_inst $peer]
        if {$other eq "NULL" || $other eq $inst} continue
        lappend ranked [list [distance $here [center $other]] $other]
    }
    if {![llength $ranked]} { error "no flop shares the clock of [$inst getName]" }
    set ranked [lsort -integer -index 0 $ranked]
    set best [lindex $ranked 0 1]
    foreach item $ranked {
        set leaf [[[lindex $item 1] findITerm CLK] getNet]
        if {[sinks $leaf] < $::cts(cluster_size)} {
            set best [lindex $item 1]
            break
        }
    }
    set term [$inst findITerm CLK]
    $term disconnect
    $term connect [[$best findITerm CLK] getNet]
}
foreach item $new_registers {
    hook_clock [lindex $item 0] [dict get [lindex $item 1] clock]
}
foreach endpoint $clock_changes {
    hook_clock [find_inst [dict get $endpoint old_instance]] [dict get $endpoint clock]
}

# REPAIR
# Only the new cells and the nets whose pins changed may be repaired, so
# every other cell and net is held. The constraints are read again first,
# because their patterns (u_bridge.*, u_regs.*) must now take in the new
# flops. New synchronizer stages are short flop-to-flop paths and may take
# hold buffers.
proc hold_old {held} {
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::old_pins $name] && [dict get $::old_pins $name] eq [pin_list $net]} {
            $net setDoNotTouch $held
        }
    }
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::old_cells $name]} continue
        $inst setDoNotTouch $held
        $inst setPlacementStatus [expr {$held ? "FIRM" : [lindex [dict get $::old_cells $name] 3]}]
    }
}

read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $placement(dont_use)
hold_old 1
estimate_parasitics -placement
free_modes
repair_design -slew_margin $routing(limit_margin) -cap_margin $routing(limit_margin)
repair_timing -setup -setup_margin $routing(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
hold_old 0

# FILL
filler_placement $routing(fill_cells)
global_connect
check_placement

# ROUTING
# Every net whose pins changed loses its wire and is routed again.
proc changed_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::old_pins $name] && [dict get $::old_pins $name] eq [pin_list $net]} continue
        lappend names $name
    }
    return $names
}
foreach name [changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -droute_end_iter $routing(end_iteration) -verbose 1

# ROUTED REPAIR
# The new logic is repaired once more on its extraction, as in the main
# flow, with the old cells and nets held again.
hold_old 1
source $::env(ROUTED_REPAIR)
hold_old 0

# CHECKS AND VIEWS
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] write_results.tcl]
set slack_after [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# SCAN LISTING
set listing [open $build/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $listing "$chain $name [dict get $chain_clock $name]"
    }
}
close $listing

# ECO REPORT
set rerouted [changed_nets]
set added {}
set resized {}
set moved {}
set removed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $old_cells $name]} { lappend added $name; continue }
    lassign [dict get $old_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} { lappend moved $name }
}
dict for {name state} $old_cells {
    if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
set prediction [dict get $cones prediction]
set report [open $build/eco.rpt w]
puts $report "eco from $start/final.odb with $::env(CONES)"
puts $report ""
puts $report [format "%-24s %8s %10s" item layout predicted]
puts $report [format "%-24s %8d %10s" "cells added" [llength $added] \
    [expr {[dict get $prediction cells_to_add] + [dict get $prediction registers_to_add] + [dict get $prediction tie_cells_to_add]}]]
puts $report [format "%-24s %8d %10s" "  registers" [llength $new_registers] [dict get $prediction registers_to_add]]
puts $report [format "%-24s %8d %10s" "  cone cells" [llength $added_cells] [expr {[dict get $prediction cells_to_add] + [dict get $prediction tie_cells_to_add]}]]
puts $report [format "%-24s %8d %10s" "  repair" [expr {[llength $added] - [llength $new_registers] - [llength $added_cells]}] -]
puts $report [format "%-24s %8d %10s" "cells removed" [llength $removed] [dict get $prediction cells_to_remove]]
puts $report [format "%-24s %8d %10s" "  registers" [llength $removed_registers] [dict get $prediction registers_to_remove]]
puts $report [format "%-24s %8d %10s" "cells resized" [llength $resized] -]
puts $report [format "%-24s %8d %10s" "cells moved" [llength $moved] 0]
puts $report [format "%-24s %8d %10s" "nets rerouted" [llength $rerouted] [dict get $prediction nets_to_reroute]]
puts $report ""
puts $report "new flops"
foreach item $placed_flops {
    lassign $item name chain
    lassign [[$block findInst $name] getLocation] x y
    puts $report [format "  %-48s chain %d at %.2f %.2f" $name $chain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report ""
puts $report [format "%-24s %8s %8s" "worst slack (ns)" before after]
puts $report [format "%-24s %8.3f %8.3f" "setup, slow" [lindex $slack_before 0] [lindex $slack_after 0]]
puts $report [format "%-24s %8.3f %8.3f" "hold, fast" [lindex $slack_before 1] [lindex $slack_after 1]]
foreach {title names} [list "removed" $removed "resized" $resized "moved" $moved] {
    if {![llength $names]} continue
    puts $report ""
    puts $report "$title cells"
    foreach name [lsort $names] { puts $report "  $name" }
}
close $report
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $rerouted] nets rerouted"
