source [file join [file dirname [info script]] .. .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]

# Turn the upper covariance bank half a turn in its own footprint.
set inst [$block findInst u_cov_ram0.u_macro]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus $status

write_db $build/$stage.odb
puts "planted: [$inst getName] turned to [$inst getOrient] at [$inst getLocation]"
