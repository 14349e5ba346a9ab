source [file join [file dirname [info script]] routed_corner.tcl]

# The trunk gate's enable path and its part of the insertion delay, on the
# routed layout at one corner.

if {$cts(trunk_gate) eq ""} { error "level $level has no trunk gate" }
if {![llength [get_cells -quiet $cts(trunk_gate)]]} { error "no trunk gate $cts(trunk_gate) in the layout" }
set enable [get_pins $cts(trunk_gate)/GATE]
set input [get_pins $cts(trunk_gate)/CLK]
set output [get_pins $cts(trunk_gate)/GCLK]

set out [open $report.new w]
puts $out "corner $name, trunk gate $cts(trunk_gate)"

# ENABLE
with_output_to_variable text { report_checks -to $enable -path_delay max -format full_clock_expanded -digits 3 }
puts $out $text
with_output_to_variable text { report_checks -to $enable -path_delay min -format full_clock_expanded -digits 3 }
puts $out $text

# INSERTION
# The gate's share is its own delay against the latest register clock pin.
set latest 0.0
set latest_pin ""
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
if {$latest_pin eq ""} { error "no register clock pin has an arrival" }
set gate_in [get_property $input arrival_max_rise]
set gate_out [get_property $output arrival_max_rise]
puts $out [format "clock at the gate %.3f ns, behind it %.3f ns: %.3f ns of the latest register's %.3f ns (%s), %.1f%%" \
    $gate_in $gate_out [expr {$gate_out - $gate_in}] $latest $latest_pin [expr {100.0 * ($gate_out - $gate_in) / $latest}]]
close $out
file rename -force $report.new $report
