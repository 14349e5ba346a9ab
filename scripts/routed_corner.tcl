# A session on the routed layout at one corner, timed as sign-off times it:
# the flow's settings, the corner that CORNER names with its libraries alone,
# the constraints with the clock tree built and propagated, and the corner's
# extraction. A report that writes REPORT sources this first; name and
# report are then set.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads

set name $::env(CORNER)
set report $::env(REPORT)
read_libraries [list $name]
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner $name $build/final.$name.spef
