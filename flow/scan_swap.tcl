source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db $build/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name. Until the
# chains are stitched, a flop's scan input takes its own output, and
# scan_en selects the functional input in every mode but shift.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach {plain twin_name} $scan(swap) {
    set old_master [$db findMaster $plain]
    set new_master [$db findMaster $twin_name]
    if {$old_master eq "NULL" || $new_master eq "NULL"} { error "no cell $plain or $twin_name" }
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $old_master} continue
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} { dict set nets [[$term getMTerm] getName] $net }
        }
        if {![dict exists $nets Q]} {
            set net [odb::dbNet_create $block ${name}_q]
            [$inst findITerm Q] connect $net
            dict set nets Q $net
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $new_master $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        [$twin findITerm SCD] connect [dict get $nets Q]
        incr swapped
    }
}

set plain_left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict keys $scan(swap)]} { incr plain_left }
}
if {$plain_left} { error "$plain_left flops are left without scan" }
puts "scan swap: $swapped flops"
save_stage scan_swap
