source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
set name $::env(CORNER)
read_libraries [list $name]
read_db $build/final.odb
set views $build/views
file mkdir $views

# CONSTRAINTS
# The model would count the driving cell of the clock port into every arc,
# so the views are timed from a copy of the constraints without it.
set source [open $::env(SDC)]
set lines [split [read $source] \n]
close $source
set undriven $views/$design.$name.undriven.sdc
set copy [open $undriven w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $copy
set ::clock_tree_built 1
read_constraints $undriven
set_propagated_clock [all_clocks]
read_spef $build/final.$name.spef

# TIMING VIEW
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
file copy -force $build/final.$name.spef $views/${design}_$name.spef
file delete $undriven

# ABSTRACT
if {$name eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/final.sdc $views/$design.sdc
    file copy -force $build/final.v $views/$design.v
}
