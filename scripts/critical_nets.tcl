source [file join [file dirname [info script]] routed_corner.tcl]

# Nets that the fill keeps farther from: every clock net, and every net on a
# setup path with less than the given slack. Fill only slows a data path,
# which hold can spare, so hold is guarded through the clock nets alone.
set kind [expr {$name eq "fast" ? "min" : "max"}]
set limit $::env(SLACK)

set nets [dict create]
foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} { dict set nets [$db_net getName] clock }
}
set clock_count [dict size $nets]
set paths [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1]
foreach path $paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {$db_net ne "NULL" && ![dict exists $nets [$db_net getName]]} { dict set nets [$db_net getName] $kind }
        }
    }
}
set out [open $::env(REPORT).new w]
dict for {net why} $nets { puts $out "$why $net" }
close $out
file rename -force $::env(REPORT).new $::env(REPORT)
puts [format "critical nets at %s: %d clock nets, %d nets on %d %s paths under %.2f ns" $name $clock_count \
    [expr {[dict size $nets] - $clock_count}] [llength $paths] $kind $limit]
