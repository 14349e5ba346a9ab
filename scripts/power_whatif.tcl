# The power report reads the design at CORNER, annotates its activity and
# writes the base report.
source [file join [file dirname [info script]] power_report.tcl]

set table_file $::env(WHATIF)
set listing_file $::env(CLOCK_TREE)
set activity_log $::env(GATE_ACTIVITY)

proc plain {name} { string map {\\ {}} $name }

# CLOCK CELLS
set source [open $listing_file]
gets $source header
if {[lindex [split $header \t] 4] ne "role"} { error "$listing_file is no clock cell listing" }
array set role {}
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 12} { error "$listing_file: unparsed line: $line" }
    lassign $fields name cell clock level kind
    set inst [get_cells -quiet $name]
    if {![llength $inst]} { error "$name of $listing_file is not in the design" }
    lappend role($kind) [list $inst $cell $level]
}
close $source
foreach kind {trunk {root gate} gate {branch buffer} {leaf buffer}} {
    if {![info exists role($kind)]} { error "$listing_file has no $kind" }
}

# GATE ACTIVITY
set source [open $activity_log]
set window_cycles 0
array set opened {}
array set loaded {}
while {[gets $source line] >= 0} {
    if {[regexp {^GATE window \S+ \S+ cycles (\d+)$} $line -> window_cycles]} continue
    if {[regexp {^GATE (\S+) flops \d+ open (\d+) loads (\d+)$} $line -> group open loads]} {
        set opened($group) $open
        set loaded($group) $loads
    }
}
close $source
if {!$window_cycles} { error "$activity_log gives no window" }

# FIGURES
proc power_mw {} {
    set text ""
    with_output_to_variable text { report_power -corner $::corner_name -digits 6 }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]
        || ![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock]} {
        error "no total in the power report"
    }
    return [list [expr {$total * 1e3}] [expr {$clock * 1e3}]]
}

proc instance_mw {inst} {
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    return [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

# The slew limit of a pin as its Liberty gives it at this corner.
proc pin_slew_limit {liberty cell pin} {
    set source [open $liberty]
    set text [read $source]
    close $source
    if {![regexp -indices "cell ?\\(\"?$cell\"?\\)" $text start]} { error "no cell $cell in $liberty" }
    if {![regexp -start [lindex $start 0] -indices "pin ?\\(\"?$pin\"?\\)" $text where]} { error "no pin $cell/$pin in $liberty" }
    if {![regexp -start [lindex $where 0] {max_transition\s*:\s*"?([0-9.]+)} $text -> limit]} {
        error "no slew limit on $cell/$pin in $liberty"
    }
    return $limit
}

lassign $corner($corner_name) cell_suffix memory_suffix
set flop_limit [pin_slew_limit $cell_liberty_dir/sg13g2_stdcell_$cell_suffix.lib sg13g2_sdfrbpq_1 CLK]
set memory_limit [pin_slew_limit $kit/sg13g2_sram/lib/[lindex $memories 0]_$memory_suffix.lib \
    [lindex $memories 0] A_CLK]

# Every register and SRAM clock pin on clk, as the clock-tree check takes
# them, with each sink's latency the middle of its early and late arrival.
set flop_pins [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins]
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        lappend memory_pins {*}[get_pins -quiet "[$inst getName]/$name"]
    }
}
set clock_outputs {}
foreach kind [array names role] {
    foreach entry $role($kind) {
        set inst [lindex $entry 0]
        lappend clock_outputs [get_pins -quiet [get_full_name $inst]/X] [get_pins -quiet [get_full_name $inst]/GCLK]
    }
}
set clock_outputs [concat {*}$clock_outputs]

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$pin slew $edge max] * 1e9)}]
        }
    }
    return $worst
}

proc tree_figures {} {
    set latest -1e9
    set earliest 1e9
    foreach pin [concat $::flop_pins $::memory_pins] {
        set text ""
        with_output_to_variable text { report_arrival -digits 6 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no arrival of clk at [get_full_name $pin]"
        }
        set latency [expr {($early + $late) / 2.0}]
        set latest [expr {max($latest, $latency)}]
        set earliest [expr {min($earliest, $latency)}]
    }
    return [list $latest $earliest [expr {$latest - $earliest}] \
        [worst_slew $::flop_pins] [worst_slew $::memory_pins] [worst_slew $::clock_outputs]]
}

# TABLE
set out [open $table_file w]
puts $out "corner [lindex $corner($corner_name) 0], activity $activity_file, [format %.0f $cycles] clk cycles"
puts $out "slew limits: flop clock pins [format %.3f $flop_limit] ns, SRAM clock pins [format %.3f $memory_limit] ns"
puts $out [format "%-44s %9s %9s %9s %8s %8s %7s %9s %9s %9s" lever total_mw clock_mw saving_mw \
    latest earliest skew flop_slew sram_slew cell_slew]
lassign [power_mw] base_total base_clock
proc row {lever} {
    lassign [power_mw] total clock
    lassign [tree_figures] latest earliest skew flop_slew memory_slew cell_slew
    puts $::out [format "%-44s %9.3f %9.3f %9.3f %8.3f %8.3f %7.3f %9.3f %9.3f %9.3f" $lever $total $clock \
        [expr {$::base_total - $total}] $latest $earliest $skew $flop_slew $memory_slew $cell_slew]
    flush $::out
}
row "as routed"

proc swap {kind size} {
    foreach entry $::role($kind) {
        replace_cell [lindex $entry 0] sg13g2_buf_$size
    }
}

proc restore {kinds} {
    foreach kind $kinds {
        foreach entry $::role($kind) {
            lassign $entry inst cell
            replace_cell $inst $cell
        }
    }
}

# (a) LEAF BUFFERS
# Only the cell changes, and wires and pins stay where the buf_16 had them,
# so the figures are an estimate.
foreach size {8 4 2} {
    swap {leaf buffer} $size
    row "(a) leaf buffers to buf_$size"
    restore {{leaf buffer}}
}

# (b) BRANCH BUFFERS BY LOAD
# Each buffer takes the smallest size that drives its load, pins and wire, at
# no more than the load per unit of drive that a buf_4 leaf has on average.
# Deeper buffers go first, so each one sees its loads already resized.
set leaf_load 0.0
foreach entry $role(leaf buffer) {
    set net [get_nets -of_objects [get_pins [get_full_name [lindex $entry 0]]/X]]
    set leaf_load [expr {$leaf_load + [$net capacitance [sta::cmd_scene] max]}]
}
swap {leaf buffer} 4
set per_drive [expr {$leaf_load / [llength $role(leaf buffer)] / 4.0}]
puts $out [format "load per unit of drive %.1f fF, the mean of the leaves at buf_4" [expr {$per_drive * 1e15}]]

proc size_by_load {kind} {
    set sized {}
    foreach entry [lsort -integer -decreasing -index 2 $::role($kind)] {
        set inst [lindex $entry 0]
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/X]]
        set load [$net capacitance [sta::cmd_scene] max]
        set chosen 16
        foreach size {2 4 8 16} {
            if {$load <= $size * $::per_drive} { set chosen $size; break }
        }
        replace_cell $inst sg13g2_buf_$chosen
        dict incr sized $chosen
    }
    set counts {}
    foreach size {2 4 8 16} {
        if {[dict exists $sized $size]} { lappend counts "[dict get $sized $size] buf_$size" }
    }
    return [join $counts {, }]
}

set sized [size_by_load {branch buffer}]
row "(b) (a) at buf_4 and branch buffers by load"
puts $out "    branch buffers by size: $sized"
set sized [size_by_load trunk]
row "    and the trunk by load too"
puts $out "    trunk buffers by size: $sized"
restore {trunk {branch buffer} {leaf buffer}}

# (c) PER-DETECTION REGISTERS BEHIND GATES OF THEIR OWN
# An estimate: each register's flops and its share of their leaf buffers
# are saved in the cycles that a gate would keep closed, which are those
# without a load, less what the new gates take. A new gate is costed as the
# root gates that stayed closed through the window.
set closed_gates {}
foreach entry $role(root gate) {
    set name [plain [get_full_name [lindex $entry 0]]]
    if {[info exists opened($name)] && $opened($name) == 0} {
        lappend closed_gates [lindex [instance_mw [lindex $entry 0]] 3]
    }
}
if {![llength $closed_gates]} { error "no root gate stayed closed, so a new gate cannot be costed" }
set gate_cost 0.0
foreach power $closed_gates {
    set gate_cost [expr {$gate_cost + $power / [llength $closed_gates]}]
}

set leaf_sinks [dict create]
foreach entry $role(leaf buffer) {
    set inst [lindex $entry 0]
    dict set leaf_sinks [get_full_name $inst] \
        [expr {[llength [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $inst]/X]]]] - 1}]
}

array set flops_of {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [plain [$inst getName]]
    regsub {\[\d+\]$} [lindex [split $name \$] 0] {} variable
    lappend flops_of($variable) $name
}

set registers {
    u_cov_flags.tag0 u_cov_flags.tag1 u_factor_flags.tag0 u_factor_flags.tag1
    u_spectrum_flags.tag0 u_spectrum_flags.tag1
    {u_scan.tag u_scan.tag_saturated u_scan.fact_bank u_scan.spec_bank}
}
set lever_c 0.0
foreach group $registers {
    set flops {}
    set loads 0
    set open 0
    foreach register $group {
        if {![info exists loaded($register)]} { error "$activity_log has no count of $register" }
        set loads [expr {max($loads, $loaded($register))}]
        set open [expr {max($open, $opened($register))}]
        if {![info exists flops_of($register)]} { error "no flops of $register" }
        foreach name $flops_of($register) {
            lappend flops [get_cells $name]
        }
    }
    set closed [expr {1.0 - double($loads) / $open}]
    set flop_power 0.0
    set leaf_power 0.0
    foreach flop $flops {
        set flop_power [expr {$flop_power + [lindex [instance_mw $flop] 0]}]
        set leaf [[[get_pins [get_full_name $flop]/CLK] net] pin_iterator]
        set driver ""
        while {[$leaf has_next]} {
            set pin [$leaf next]
            if {[$pin is_driver]} { set driver [$pin instance] }
        }
        $leaf finish
        if {$driver eq "" || ![dict exists $leaf_sinks [get_full_name $driver]]} {
            error "[get_full_name $flop] hangs on no leaf buffer"
        }
        set leaf_power [expr {$leaf_power + [lindex [instance_mw $driver] 3] / [dict get $leaf_sinks [get_full_name $driver]]}]
    }
    set saving [expr {($flop_power + $leaf_power) * $closed - $gate_cost}]
    set lever_c [expr {$lever_c + $saving}]
    puts $out [format "(c) %-40s %3d flops, closed %.4f, flops %.3f mW, leaf share %.3f mW, new gate %.3f mW, saving %.3f mW" \
        [join $group ,] [llength $flops] $closed $flop_power $leaf_power $gate_cost $saving]
}
puts $out [format "(c) all per-detection registers: saving %.3f mW" $lever_c]

# (d) BROADCAST REPAIR AND HOLD BUFFERS
# The followers from the copies' outputs that repair and hold fixing added.
set broadcast {}
set frontier {}
foreach inst [get_cells -quiet {u_scan.gen_copy*.broadcast*}] {
    lappend frontier [[get_pins [get_full_name $inst]/Q] net]
}
if {![llength $frontier]} { error "no broadcast registers" }
array set seen {}
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_load]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        set cell [get_property $inst ref_name]
        if {[info exists seen($name)]} continue
        if {![regexp {^(rebuffer|fanout|load_slew|remap|hold)\d+$} $name]} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} continue
        set seen($name) 1
        lappend broadcast [list $inst $cell]
        foreach output {X Y} {
            set out_pin [get_pins -quiet $name/$output]
            if {[llength $out_pin]} { lappend frontier [$out_pin net] }
        }
    }
    $iterator finish
}
set removed 0.0
foreach entry $broadcast {
    lassign [instance_mw [lindex $entry 0]] internal switching leakage total
    set removed [expr {$removed + $internal + $leakage}]
}
foreach entry $broadcast {
    lassign $entry inst cell
    regsub {_\d+$} $cell _1 smallest
    if {[string match sg13g2_dlygate* $cell]} continue
    replace_cell $inst $smallest
}
row "(d) broadcast buffers downsized to size 1"
foreach entry $broadcast {
    lassign $entry inst cell
    replace_cell $inst $cell
}
puts $out [format "(d) %d broadcast buffers removed: internal and leakage %.3f mW saved, their wires still switch" \
    [llength $broadcast] $removed]
close $out
puts "levers written to $table_file"
