set design kediri_doa
set handoff $::env(HANDOFF)
set work $::env(WORK)
set sdc $handoff/func.sdc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
file mkdir $work

# KIT VIEWS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_libraries $corner].lib

# BLOCK VIEWS
read_lef $handoff/$design.lef
read_liberty $handoff/${design}_$corner.lib

# EMPTY TOP
# Every signal pin of the abstract becomes a top port of the same name.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "the LEF gives no macro $design" }
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(.+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower [$mterm getIoType]]
    dict lappend buses $name $bit
}
set netlist [open $work/soc_top.v w]
puts $netlist "module soc_top ("
puts $netlist "  [join [dict keys $buses] ",\n  "]"
puts $netlist ");"
dict for {name bits} $buses {
    set msb [tcl::mathfunc::max {*}$bits]
    if {$msb >= 0 && [llength $bits] != $msb + 1} { error "$name has [llength $bits] bits up to bit $msb" }
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    puts $netlist "  [dict get $directions $name] $range$name;"
}
puts $netlist "  $design u_block ("
puts $netlist "    [join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] ",\n    "]"
puts $netlist "  );"
puts $netlist "endmodule"
close $netlist
read_verilog $work/soc_top.v
link_design soc_top

# FLOORPLAN
# The block is placed 100 um inside an empty die, as a fixed macro.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 100.0
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site CoreSite
set instance [[ord::get_db_block] findInst u_block]
$instance setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts [format "placed u_block (%s) at %.2f %.2f to %.2f %.2f um in a die of %.2f x %.2f um" \
    [$master getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $die_width $die_height]
set obstructions {}
foreach obstruction [$master getObstructions] {
    lappend obstructions [[$obstruction getTechLayer] getName]
}
puts "blocked layers: [lsort -unique $obstructions]"
puts "pins: [llength [$master getMTerms]] ([dict size $buses] ports and buses in the top)"

# The abstract and the timing view must name the same signal pins, which the
# reader only warns about.
set lef_pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set lib_pins [lsort [lmap pin [get_lib_pins */$design/*] { get_property $pin name }]]
set lef_only [lmap pin $lef_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
set lib_only [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
if {[llength $lef_only] || [llength $lib_only]} {
    error "LEF and Liberty differ: only in the LEF [lrange $lef_only 0 4], only in the Liberty [lrange $lib_only 0 4]"
}
puts "LEF and Liberty agree on [llength $lef_pins] signal pins"

# CONSTRAINTS
# The top keeps the clocks, port budgets, drivers, loads and case analysis of
# the block's func constraints, and leaves out what names the block's own
# cells and pins. The budgets there are taken from the block's mean register
# clock arrival. In the SoC that is the arrival at the flops on the far side
# of each interface, which are balanced to the block's insertion delay, so
# each clock gets a virtual twin for those flops with that insertion delay as
# its latency.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {get_pins|get_cells|^\s*source\s} $line]} {
        incr dropped
        continue
    }
    regsub {\[at_mean_arrival (\w+)\]} $line {"-clock \1_soc"} line
    lappend kept $line
    if {[regexp {^create_clock -name (\w+) -period ([0-9.]+)} $line -> clock period]} {
        lappend kept "create_clock -name ${clock}_soc -period $period"
    }
}
set top_sdc $work/soc_top.sdc
set copy [open $top_sdc w]
puts $copy [join $kept \n]
close $copy
puts "constraints: [llength $kept] lines from [file tail $sdc], $dropped lines that name the block's cells or pins left out"
set messages ""
with_output_to_variable messages { read_sdc $top_sdc }
puts -nonewline $messages
if {[regexp -line {^.*(not found|no -clock).*$} $messages miss]} {
    error "the constraints do not fit the top: $miss"
}

# INSERTION DELAY
# The view carries the block's clock tree as minimum and maximum clock-tree
# arcs on each clock pin, which the timer's latency report adds in.
set latency_report ""
with_output_to_variable latency_report { report_clock_latency -include_internal_latency -digits 3 }
puts $latency_report
set latencies [dict create]
set section ""
foreach line [split $latency_report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} { set section "" }
    if {[regexp {^(rise|fall) -> } $line -> edge]} { set section "$clock $edge" }
    if {[regexp {^ +([0-9.]+) +([0-9.]+) latency$} $line -> early late] && $section ne ""} {
        dict set latencies $section [list $early $late]
    }
}
foreach clock {clk pclk} {
    if {![dict exists $latencies "$clock rise"]} { error "no rise latency of $clock in the latency report" }
}

# PORT TIMING
# Inputs end at the block's pins and outputs at the top's ports.
set interfaces {
    "snapshots in"  pins  {snap_valid snap_data[*] snap_last}
    "snapshots out" ports {snap_ready}
    "results in"    pins  {res_ready}
    "results out"   ports {res_valid res_data[*] res_last}
    "APB in"        pins  {psel penable pwrite paddr[*] pwdata[*]}
    "APB out"       ports {prdata[*] pready pslverr}
    "scan in"       pins  {scan_in[*]}
    "test out"      ports {scan_out[*] mbist_done mbist_fail}
    "resets, BIST mode" pins {rst_n presetn mbist_mode}
}

proc worst {objects property} {
    set slack ""
    set name ""
    foreach object $objects {
        set value [get_property $object $property]
        # An endpoint without a check reads as infinite slack.
        if {![string is double -strict $value] || $value > 1e20} continue
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set name [get_full_name $object]
        }
    }
    return [list $slack $name]
}

proc report_interfaces {title} {
    global interfaces
    puts "\n$title"
    puts [format "%-18s %6s %10s %10s  %s" interface ports setup hold "worst setup endpoint"]
    set unmet 0
    foreach {name kind patterns} $interfaces {
        if {$kind eq "pins"} {
            set objects [get_pins [lmap pattern $patterns { string cat u_block/ $pattern }]]
        } else {
            set objects [get_ports $patterns]
        }
        if {![llength $objects]} { error "no $kind match $patterns" }
        lassign [worst $objects slack_max] setup endpoint
        lassign [worst $objects slack_min] hold
        if {$setup eq ""} { error "$name: no timed setup path" }
        set hold_text untimed
        if {$hold ne ""} { set hold_text [format %.3f $hold] }
        puts [format "%-18s %6d %10.3f %10s  %s" $name [llength $objects] $setup $hold_text $endpoint]
        if {$setup < 0 || ($hold ne "" && $hold < 0)} { incr unmet }
    }
    puts "interfaces with a negative slack: $unmet"
}

# Ideal clocks: the timer puts every register at the clock edge, the
# block's own behind their insertion delay too, so its clock pins see the
# edge that much earlier. The SoC's flops are on the edge.
report_interfaces "ideal clocks, SoC flops at the edge"

# Propagated clocks: the block's pins see the edge and its registers the
# insertion delay from the view, so the SoC's flops stand at the middle of
# that range, as the block's budgets assume.
set_propagated_clock [get_clocks {clk pclk}]
foreach clock {clk pclk} {
    lassign [dict get $latencies "$clock rise"] early late
    set middle [expr {($early + $late) / 2.0}]
    set_clock_latency $middle [get_clocks ${clock}_soc]
    puts [format "SoC flops of %s at %.3f ns, the middle of the block's %.3f to %.3f ns" $clock $middle $early $late]
}
report_interfaces "propagated clocks, SoC flops balanced to the block's insertion delay"

# WORST PATHS
report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins}
report_checks -path_delay min -group_path_count 1 -fields {slew cap input_pins}
