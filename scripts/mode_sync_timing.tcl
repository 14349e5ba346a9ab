source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

# The synchronized mbist_mode in each mode of the level: its fan-out must be
# timed for setup and hold in func and mbist, and its scan hop in shift.
# NETLIST names a netlist to load, or else STAGE a saved stage of the build.
set sdc_dir [file dirname $::env(SDC)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set modes {func shift mbist}
set scan_data_pin SCD                    ;# scan input of the kit's scan flops

proc line {text} {
    puts $::out $text
    puts $text
}

# A miss fails the session with its verdict as the error. The report keeps
# its .new name then.
proc verdict {passed text} {
    global out report_file
    set text "mode-sync [expr {$passed ? "PASS" : "FAIL"}]: $text"
    puts $out $text
    close $out
    if {!$passed} { error $text }
    if {$report_file ne ""} { file rename -force $report_file.new $report_file }
    puts $text
}

# REPORT
set out [open [expr {$report_file ne "" ? "$report_file.new" : "/dev/null"}] w]
if {$netlist ne ""} {
    set source $netlist
} else {
    set source $build/$stage.odb
}
line "level $level, netlist $source, constraints $sdc_dir"
foreach mode $modes {
    if {![file exists $sdc_dir/$mode.sdc]} { verdict 0 "no constraints $sdc_dir/$mode.sdc" }
}
if {![file exists $source]} { verdict 0 "no netlist $source" }

# LIBRARIES
# Setup is timed with the slow views and hold with the fast ones, as sign-off
# times them.
read_libraries
set slow_libs [lmap lib [get_libs *] {get_name $lib}]
lassign $corner(fast) cell_suffix memory_suffix
read_liberty $cell_liberty_dir/sg13g2_stdcell_$cell_suffix.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_suffix.lib
}
set fast_libs {}
foreach lib [get_libs *] {
    if {[get_name $lib] ni $slow_libs} { lappend fast_libs [get_name $lib] }
}

# NETLIST
if {$netlist ne ""} {
    read_verilog $netlist
    link_design $design
} else {
    read_db $source
}
set routed [expr {$netlist eq "" && [file exists $build/$stage.slow.spef] && [file exists $build/$stage.fast.spef]}]
if {$routed} {
    read_spef -name slow $build/$stage.slow.spef
    read_spef -name fast $build/$stage.fast.spef
    set ::clock_tree_built 1
}
line "parasitics: [expr {$routed ? "$stage.slow.spef and $stage.fast.spef" : "none, ideal clocks"}]"

set flop [get_cells -quiet u_mbist_mode_sync.stable*]
if {[llength $flop] != 1} { verdict 0 "found [llength $flop] output flops of u_mbist_mode_sync, expected 1" }
set flop_name [get_full_name $flop]
puts $out "launch $flop_name ([get_property $flop ref_name])"

# The SRAM wrappers, one for each macro.
set wrappers [lsort [lmap macro [get_cells -filter "ref_name=~RM_*" *] {regsub {\.[^.]+$} [get_full_name $macro] ""}]]
if {![llength $wrappers]} { verdict 0 "no SRAM macro in the netlist" }
set trunk_pin ""
if {$cts(trunk_gate) ne ""} {
    if {![llength [get_cells -quiet $cts(trunk_gate)]]} { verdict 0 "no trunk gate $cts(trunk_gate) in the netlist" }
    set trunk_pin $cts(trunk_gate)/GATE
}

# MODES
# Each mode reads its own constraints into a slow and a fast scene.
set misses {}
foreach mode $modes {
    set_mode $mode
    set spef_slow [expr {$routed ? {-spef slow} : {}}]
    set spef_fast [expr {$routed ? {-spef fast} : {}}]
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs {*}$spef_slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs {*}$spef_fast
    read_constraints $sdc_dir/$mode.sdc
    if {$routed} { set_propagated_clock [all_clocks] }

    set timed {}
    foreach {check delay scene} {setup max slow hold min fast} {
        set paths [find_timing_paths -from $flop -path_delay $delay -scenes ${mode}_$scene \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
        set ends {}
        set worst ""
        set worst_end ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {![string is double -strict $slack]} continue
            set end [get_full_name [get_property $path endpoint]]
            dict set ends $end $slack
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_end $end
            }
        }
        dict set timed $check $ends
        if {$worst eq ""} {
            line [format "%-5s %-5s no timed path" $mode $check]
            lappend misses "$mode $check: no timed path from $flop_name"
        } else {
            line [format "%-5s %-5s %4d endpoints, worst %+.3f ns (%s, %s corner)" \
                $mode $check [dict size $ends] $worst $worst_end $scene]
        }
    }

    # Paths that reach an endpoint without a check.
    set loose {}
    foreach path [find_timing_paths -from $flop -unconstrained -path_delay max -scenes ${mode}_slow \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists [dict get $timed setup] $end]} { lappend loose $end }
    }
    if {[llength $loose]} {
        puts $out "$mode: [llength $loose] unconstrained endpoints: [lrange [lsort $loose] 0 9]"
        lappend misses "$mode: [llength $loose] unconstrained endpoints, such as [lindex [lsort $loose] 0]"
    }

    # Named endpoints that must be timed both ways.
    set wanted {}
    if {$mode eq "shift"} {
        set hops {}
        foreach end [dict keys [dict get $timed setup]] {
            set pin [get_pins -quiet $end]
            if {[llength $pin] && [get_property $pin lib_pin_name] eq $scan_data_pin} { lappend hops $end }
        }
        if {![llength $hops]} {
            lappend misses "shift: no scan hop from $flop_name is timed for setup"
        }
        dict set wanted "scan hop" $hops
    } elseif {$mode eq "func"} {
        foreach wrapper $wrappers {
            set switch {}
            foreach end [dict keys [dict get $timed setup]] {
                if {[string match $wrapper.u_control.port_state* $end]} { lappend switch $end }
            }
            if {![llength $switch]} {
                lappend misses "func: the port switch of $wrapper is not timed for setup"
            }
            dict set wanted "port switch of $wrapper" $switch
        }
        if {$trunk_pin ne ""} {
            if {![dict exists [dict get $timed setup] $trunk_pin]} {
                lappend misses "func: the trunk gate's enable $trunk_pin is not timed for setup"
            }
            dict set wanted "trunk gate enable" [list $trunk_pin]
        }
    }
    dict for {what pins} $wanted {
        foreach pin $pins {
            if {![dict exists [dict get $timed hold] $pin]} {
                lappend misses "$mode: $what $pin is not timed for hold"
                continue
            }
            puts $out [format "%-5s %-30s setup %+.3f hold %+.3f ns  %s" $mode $what \
                [dict get $timed setup $pin] [dict get $timed hold $pin] $pin]
        }
    }
}

# VERDICT
if {[llength $misses]} {
    foreach miss $misses { puts $out "miss: $miss" }
    set count [llength $misses]
    verdict 0 "$count [expr {$count == 1 ? "miss" : "misses"}], the first: [lindex $misses 0]"
}
set named "[llength $wrappers] SRAM port switches[expr {$trunk_pin ne "" ? ", the trunk gate's enable" : ""}] and the scan hop"
verdict 1 "the paths from $flop_name are timed for setup and hold in func, shift and mbist, $named among them"
