source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/global_place.odb
read_constraints $::env(SDC)
set block [ord::get_db_block]

# FLOPS BY DOMAIN
set scan_masters {}
foreach {plain twin} $scan(swap) { lappend scan_masters $twin }
set domain [dict create]
foreach clock {clk pclk} {
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $domain $name]} { error "$name is clocked by clk and pclk" }
        dict set domain $name $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {![dict exists $domain [$inst getName]]} { error "[$inst getName] has no clock" }
    lappend flops $inst
}

# SYNCHRONIZERS
# A first stage and the stage after it stay next to each other in a chain,
# so the first stage feeds only its own second stage and never ends a chain.
proc unit_of {inst} {
    set name [$inst getName]
    set prefix [string range $name 0 [string last . $name]]
    if {![string match *sync* $prefix]} { return {} }
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        set load [$term getInst]
        if {$load eq $inst || [[$term getMTerm] getName] ne "D"} continue
        if {[string first $prefix [$load getName]] == 0} { return $load }
    }
    return {}
}
set second_stages {}
set units {}
foreach inst $flops {
    set next [unit_of $inst]
    if {$next ne ""} {
        lappend units [list $inst $next]
        lappend second_stages $next
    }
}
foreach inst $flops {
    if {$inst in $second_stages} continue
    if {[lsearch -exact -index 0 $units $inst] >= 0} continue
    lappend units [list $inst]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_location {name} {
    set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [$pin getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour from the scan input pin.
proc order_units {units start} {
    set left {}
    foreach unit $units { lappend left [list {*}[location [lindex $unit 0]] $unit] }
    set ordered {}
    lassign $start x y
    while {[llength $left]} {
        set best 0
        set distance 1e18
        set index 0
        foreach item $left {
            set step [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$step < $distance} { set distance $step; set best $index }
            incr index
        }
        set item [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered [lindex $item 2]
        lassign [location [lindex [lindex $item 2] end]] x y
    }
    return $ordered
}

# CHAINS
# The clk flops are cut into vertical bands of equal count, one for each of
# chains 0 to 6, and the pclk flops make chain 7.
set core_units {}
set bus_units {}
foreach unit $units {
    set name [[lindex $unit 0] getName]
    if {[dict get $domain $name] eq "pclk"} {
        lappend bus_units [list {*}[location [lindex $unit 0]] $unit]
    } else {
        lappend core_units [list {*}[location [lindex $unit 0]] $unit]
    }
}
set core_units [lsort -integer -index 0 $core_units]
set core_chains [expr {$scan(chains) - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_units] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_units] / $core_chains - 1}]
    lappend chains [lmap item [lrange $core_units $first $last] { lindex $item 2 }]
}
lappend chains [lmap item $bus_units { lindex $item 2 }]

# STITCHING
set listing [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set ordered [order_units [lindex $chains $chain] [port_location scan_in\[$chain\]]]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_in_$chain]
        [$block findBTerm scan_in\[$chain\]] connect $previous
    }
    set count 0
    foreach unit $ordered {
        foreach inst $unit {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm Q] getNet]
            puts $listing "$chain [$inst getName] [dict get $domain [$inst getName]]"
            incr count
        }
    }
    set output [$block findBTerm scan_out\[$chain\]]
    set tie [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan chain $chain: $count flops"
}
close $listing

# LEGALIZATION
# The placed design is legal from here on, for the checks that read it.
detailed_placement
check_placement

check_constrained
save_stage scan_stitch def netlist
