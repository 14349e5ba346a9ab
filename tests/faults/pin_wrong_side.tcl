source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]

# Move snap_valid from the west edge to the south edge, on the layer and in
# the size of the pclk pin and 20 um east of it.
set template [[lindex [[$block findBTerm pclk] getBPins] 0] getBoxes]
set box [lindex $template 0]
set shift [expr {20 * [$block getDefUnits]}]
set term [$block findBTerm snap_valid]
foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
$pin setPlacementStatus PLACED

write_db $build/$stage.odb
puts "planted: snap_valid on the south edge"
