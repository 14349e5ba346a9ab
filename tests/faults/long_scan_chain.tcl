source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]
set moved 40

# The next scan input on a chain net, past repair buffers and inverters.
proc next_scan_input {net} {
    set reached [list $net]
    for {set index 0} {$index < [llength $reached]} {incr index} {
        foreach term [[lindex $reached $index] getITerms] {
            if {[[$term getMTerm] getName] eq "SCD"} { return $term }
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [[$term getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend reached [$output getNet] }
                }
            }
        }
    }
    error "no scan input after [$net getName]"
}

# HEAD OF CHAIN 1 ONTO CHAIN 0
# The first flops of chain 1 move in front of chain 0, which grows by as
# many as chain 1 loses.
set first_of_0 [next_scan_input [[$block findBTerm {scan_in[0]}] getNet]]
set first_of_1 [next_scan_input [[$block findBTerm {scan_in[1]}] getNet]]
set term $first_of_1
for {set count 1} {$count < $moved} {incr count} {
    set term [next_scan_input [[[$term getInst] findITerm Q] getNet]]
}
set rest_of_1 [next_scan_input [[[$term getInst] findITerm Q] getNet]]

set input_0 [$first_of_0 getNet]
set input_1 [$first_of_1 getNet]
set after_moved [$rest_of_1 getNet]
foreach {term net} [list $first_of_1 $input_0 $first_of_0 $after_moved $rest_of_1 $input_1] {
    $term disconnect
    $term connect $net
}

write_db $build/$stage.odb
puts "planted: $moved flops from the head of chain 1 lead chain 0"
