source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_libraries
read_db $build/final.odb
set block [ord::get_db_block]
set stages 1
set delay_cell sg13g2_dlygate4sd3_1

# One flop's clock pin goes through a delay cell placed on top of it. The
# new nets have no parasitics in the extraction.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster $delay_cell]
lassign [$flop getLocation] x y
for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $master fault_clock_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_delay_net_$stage]
    [$cell findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

write_db $build/final.odb
puts "planted: $stages $delay_cell on the clock of [$flop getName]"
