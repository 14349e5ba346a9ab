source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd3_1

# One flop's clock pin goes through a delay cell placed on top of it. The
# new net has no parasitics in a routed stage's extraction.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] fault_clock_delay]
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED
set delayed [odb::dbNet_create $block fault_clock_delay]
[$cell findITerm A] connect $leaf
[$cell findITerm X] connect $delayed
$clock_pin disconnect
$clock_pin connect $delayed

write_db $build/$stage.odb
puts "planted: $delay_cell on the clock of [$flop getName] in $stage"
