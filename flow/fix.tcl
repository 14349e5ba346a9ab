source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries $timing_corners
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $placement(dont_use)
set block [ord::get_db_block]

# EXTRACTION
# Each corner is timed as the final stage times it: one nominal extraction,
# its capacitance scaled for slow and fast.
proc read_corners {} {
    global build corner timing_corners
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $build/fix.spef
    set source [open $build/fix.spef]
    set text [read $source]
    close $source
    foreach name $timing_corners {
        set spef [open $build/fix.$name.spef w]
        puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [lindex $corner($name) 2] PF"]
        close $spef
        read_spef -corner $name $build/fix.$name.spef
    }
}

# The drivers of every pin past its slew or capacitance limit at any corner.
proc limit_drivers {} {
    set text ""
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins $name]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver]} { lappend drivers [get_full_name [lindex $driver 0]] }
    }
    return [lsort -unique $drivers]
}
proc slacks {} {
    return [list [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}

read_corners
set misses [limit_drivers]
set slack_before [slacks]
set report [open $build/fix.rpt w]
puts $report [format "%d drivers past a slew or capacitance limit after the routed repair" [llength $misses]]

# SIZING
# Each such driver takes the smallest larger cell of its kind that clears
# every limit on its net, or a buffer where none does. Nothing else changes.
set locations [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} { dict set locations [$inst getName] [$inst getLocation] }
}
set sized {}
set buffered {}
set buffer_cell sg13g2_buf_8
set dbu [$block getDbUnitsPerMicron]
foreach name $misses {
    set cell [get_cells -of_objects [get_pins $name]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.+_)(\d+)$} $master -> kind drive]} { error "fix: $master at $name has no drive strength" }
    set larger {}
    foreach lib_cell [get_lib_cells -quiet ${kind}*] {
        set candidate [get_name $lib_cell]
        if {[regexp "^[string map {. \\.} $kind](\\d+)\$" $candidate -> size] && $size > $drive
            && $candidate ni $placement(dont_use)} {
            lappend larger [list $size $candidate]
        }
    }
    set chosen ""
    foreach item [lsort -integer -index 0 -unique $larger] {
        replace_cell [get_full_name $cell] [lindex $item 1]
        if {$name ni [limit_drivers]} {
            set chosen [lindex $item 1]
            break
        }
    }
    if {$chosen eq ""} {
        replace_cell [get_full_name $cell] $master

        # BUFFERING
        # A gate that no larger cell clears drives a long wire, so a buffer beside it takes
        # the wire and its loads. Its nets are routed below and checked once extracted.
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==input"]
        set origin [[$block findInst [get_full_name $cell]] getLocation]
        set location [list [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}]]
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
            -buffer_name fix_buffer -net_name fix_net]
        set_dont_touch $buffer
        lappend buffered [get_full_name $cell] [get_full_name $buffer]
        puts $report [format "  %-40s %-16s no larger cell clears it, buffered by %s" $name $master $buffer_cell]
        continue
    }
    set_dont_touch [get_full_name $cell]
    lappend sized [get_full_name $cell]
    puts $report [format "  %-40s %-16s -> %s" $name $master $chosen]
}

# ROUTING
# The fill comes out while placement is legalized around the larger cells,
# and every net of a cell that changed or moved is routed again.
remove_fillers
detailed_placement
filler_placement $routing(fill_cells)
global_connect
check_placement
set touched {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {$name in $sized || $name in $buffered || ([dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation])} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
}
global_route -start_incremental
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $build/fix.drc.rpt -droute_end_iter $routing(end_iteration) -verbose 1

# CHECKS
read_corners
set left [limit_drivers]
set slack_after [slacks]
puts $report [format "%d cells sized, %d buffered, %d nets routed again, %d drivers still past a limit" \
    [llength $sized] [expr {[llength $buffered] / 2}] [dict size $touched] [llength $left]]
puts $report [format "setup slack at slow %.3f -> %.3f ns, hold slack at fast %.3f -> %.3f ns" \
    [lindex $slack_before 0] [lindex $slack_after 0] [lindex $slack_before 1] [lindex $slack_after 1]]
close $report
if {[llength $left]} { error "fix: [llength $left] drivers still past a limit, such as [lindex $left 0]" }
detailed_route -check_only -output_drc $build/fix.drc.rpt
check_antennas -report_file $build/fix.antenna.rpt

if {$spares(enabled)} { check_spares fix }
save_stage fix
