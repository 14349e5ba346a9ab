set design kediri_doa
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set build $::env(BUILD)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The technology and cell views are the flow platform's, which sign-off
# reads too; the kit's own technology LEF names its vias otherwise.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set cell_liberty_dir $kit/sg13g2_stdcell/lib
set slow_lib $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set memories {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set site CoreSite

# FLOORPLAN
set floorplan(utilization) 0.52          ;# standard cells and macros over the core
set floorplan(aspect) 1.4                ;# core width over height
set floorplan(growth) 0.10               ;# repair and clock tree, over the scanned cells
# The outline is fixed at RTL freeze: the routed design had 959,858 um2 of
# cells and 726,033 um2 of macros, which at 52% and 1.4:1 give this core on
# whole rows and sites.
set floorplan(core_size) {2132.64 1523.34}
set floorplan(placement_growth) 0.135     ;# cell area from scan stitching to the routed design
set floorplan(tolerance) 0.02
set floorplan(core_space) {32 32 12 12}  ;# bottom top left right, room for the edge segments
set floorplan(halo) 20.0
set floorplan(channel) 60.0              ;# least space between macros
set floorplan(intake_channel) 200.0      ;# intake write logic east of the intake banks
set floorplan(pair_channel) 150.0        ;# logic between two facing 64x64 banks
set floorplan(spectrum_gap) 200.0        ;# res_* pins between the spectrum banks
set floorplan(corner_pins) {clk rst_n}
set floorplan(corner_span) 150.0         ;# clock and reset pins this far from the core's west end
set floorplan(pins_from) ""               ;# a routed DEF whose signal pins are copied

# Pin sides and macro orientations, by pattern.
set floorplan(pins,left) {snap_*}
set floorplan(pins,right) {res_*}
set floorplan(pins,bottom) {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr test_mode scan_en scan_in* scan_out* mbist_*}
set floorplan(macros) {
    intake   {*u_intake_ram*}   R90
    cov0     {*u_cov_ram0*}     R0
    cov1     {*u_cov_ram1*}     MX
    factor0  {*u_factor_ram0*}  R0
    factor1  {*u_factor_ram1*}  MX
    steering {*u_steer_ram*}    R90
    spectrum {*u_spectrum_ram*} R270
}

# ROUTING
set routing(signal) Metal2-TopMetal1
set routing(clock) Metal3-TopMetal1
set routing(top) TopMetal1
set routing(track_pitch) {0.48 0.42}     ;# x y on Metal1 to Metal5, the site width and a ninth of a row
# Metal2 takes most pin access, so global routing leaves it the most room.
set routing(adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set routing(overflow_iterations) 100
set routing(end_iteration) 64
# Sign-off reads slow-corner capacitance 12% over the nominal extraction
# that the routed repair sees, so that repair keeps setup slack, slew and
# load in hand for it.
set routing(setup_margin) 0.3
set routing(hold_margin) 0.05
set routing(limit_margin) 25             ;# percent of the slew and capacitance limits
set routing(antenna_diode) sg13g2_antennanp
set routing(antenna_margin) 10
set routing(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set routing(final_from) detail_route    ;# fix, where a stage sizes the drivers that are still past a limit

# POWER GRID
set grid(rail_width) 0.44
set grid(strap_layer) TopMetal1
set grid(strap_width) 3.0
set grid(strap_pitch) 33.0               ;# rounded so that pairs fall on the pads
set grid(memory_width) 2.0               ;# Metal5 over the 64x64 banks
set grid(memory_pitch) 10.0
set grid(edge_layer) Metal5
set grid(edge_width) 10.0                ;# edge segment of each rail
set grid(edge_spacing) 2.0
set grid(pad_width) 14.0                 ;# TopMetal1 landing pads under the SoC's taps
set grid(pad_fractions) {0.1667 0.5 0.8333}

# SCAN
set scan(chains) 8
set scan(pclk_chain) 7
set scan(swap) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# PLACEMENT
set placement(density) 0.60
set placement(seed) 1
set placement(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set placement(setup_margin) 0.0

# SPARE CELLS
# Groups for metal-only changes, placed on a grid after global placement at
# the levels that ask for them.
set spares(enabled) 0
set spares(pitch) 200.0                  ;# um, rounded to whole steps over the core
# The flop is a scan flop, so that a fix can stitch it into a chain.
set spares(cells) {
    nand2 sg13g2_nand2_2
    nor2  sg13g2_nor2_2
    and2  sg13g2_and2_2
    or2   sg13g2_or2_2
    xor2  sg13g2_xor2_1
    inv   sg13g2_inv_2
    mux2  sg13g2_mux2_2
    flop  sg13g2_sdfrbpq_1
}
set spares(tie_low) {sg13g2_tielo L_LO}
set spares(tie_high) {sg13g2_tiehi L_HI}
set spares(high_pins) {RESET_B}          ;# held inactive, every other input low
set spares(tie_loads) 8                  ;# the Liberty's fanout limit
# The legalizer takes a spare up to 12 um from its place on the grid, and
# the spares stay fixed from then on.
set spares(tolerance) 20.0               ;# um from the place on the grid
source [file join [file dirname [info script]] spare_cells.tcl]

# CLOCK TREE
set cts(buffers) {sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16
set cts(cluster_size) 8
set cts(cluster_diameter) 150
set cts(buffer_distance) 500
set cts(max_skew) 0.25
set cts(setup_margin) 0.2
set cts(hold_margin) 0.1                 ;# the SRAMs' hold, which the fast corner sets
set cts(insertion_limit) 3.0
set cts(skew_limit) 0.6
set cts(useful_skew) 0
set cts(options) {}                      ;# more builder options of a level
set cts(clock_slew) {}                   ;# slew aim at register clock pins, where a level sets one (ns)
set cts(trunk_gate) {}                   ;# gate on the clock trunk, fixed above the clk pin
set cts(skew_launch) {u_scan.gen_copy*.broadcast*}   ;# the factor broadcast copies
set cts(skew_capture) {gen_lane*.u_lane.prod_*}      ;# the lanes' first product registers
set cts(skew_target) 0.8                 ;# paths from the copies under this slack before repair (ns)
set cts(skew_bound) 0.55                 ;# latest sink over earliest, inside the 0.6 ns limit
set cts(skew_least) 0.03                 ;# smallest delay worth a buffer
set cts(skew_cells) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# CORNERS
# Each corner names the suffix of the cell and SRAM Liberty files, and the
# factor on extracted capacitance (max RC at slow, min RC at fast).
set corner(slow) {slow_1p08V_125C slow_1p08V_125C 1.12}
set corner(typ) {typ_1p20V_25C typ_1p20V_25C 1.0}
set corner(fast) {fast_1p32V_m40C fast_1p32V_m55C 0.88}
set timing_corners {slow fast}

# COMMON STEPS
proc memory_lef {memory} {
    set view $::platform/lef/$memory.lef
    if {[file exists $view]} { return $view }
    return $::kit/sg13g2_sram/lef/$memory.lef
}

proc read_libraries {{corners {}}} {
    global tech_lef cell_lef slow_lib kit memories
    read_lef $tech_lef
    read_lef $cell_lef
    foreach memory $memories {
        read_lef [memory_lef $memory]
    }
    if {![llength $corners]} {
        read_liberty $slow_lib
        foreach memory $memories {
            read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
        }
        return
    }
    define_corners {*}$corners
    foreach name $corners {
        lassign $::corner($name) cell_suffix memory_suffix
        read_liberty -corner $name $::cell_liberty_dir/sg13g2_stdcell_$cell_suffix.lib
        foreach memory $memories {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${memory}_$memory_suffix.lib
        }
    }
}

# A name in the constraints that matches nothing only warns in the timer,
# so those warnings stop the flow here.
proc read_constraints {sdc} {
    set messages ""
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set misses [regexp -all -inline -line {^.*(?:not found|does nothing|keeps nothing|matches nothing).*$} $messages]
    if {[llength $misses]} {
        error "constraints in $sdc match nothing:\n[join $misses \n]"
    }
    source $::platform/setRC.tcl
    if {$::keep_lef_resistance} { lef_resistance }
}

# The RC script sets the placement estimates, and also writes its layer and
# via resistances into the technology, which every saved stage then carries.
# A level that keeps the LEF's puts them back after it.
set keep_lef_resistance 0
proc lef_resistance {} {
    set tech [ord::get_db_tech]
    set source [open $::tech_lef]
    set layer ""
    set count 0
    while {[gets $source line] >= 0} {
        if {[regexp {^LAYER (\S+)} $line -> layer]} continue
        if {$layer ne "" && [regexp {^\s+RESISTANCE (?:RPERSQ )?([\d.eE+-]+) ;} $line -> ohms]} {
            [$tech findLayer $layer] setResistance $ohms
            incr count
            set layer ""
        }
    }
    close $source
    if {!$count} { error "$::tech_lef gives no layer resistance" }
}

# Repairs time the paths of every mode at once, so the pins that the
# constraints hold for one mode (scan shift, reset bypass, memory BIST) are
# set free. Each of them is static within a mode, so its own transitions
# are not timed. Reports read the constraints again.
# Release 1.0 holds the synchronized mbist_mode at its flop and keeps its
# layout, so only there is the flop's fan-out set free. The other levels
# leave mbist_mode free in function, and its fan-out is repaired as an
# ordinary clk path.
proc free_modes {} {
    set mode_ports [get_ports {test_mode scan_en}]
    set mode_pins {}
    if {$::level eq $::design} { set mode_pins [get_pins u_mbist_mode_sync.stable*/Q] }
    unset_case_analysis $mode_ports
    if {[llength $mode_pins]} { unset_case_analysis $mode_pins }
    set_false_path -from $mode_ports
    if {[llength $mode_pins]} { set_false_path -through $mode_pins }
}

# Endpoints that an asynchronous port reaches are timed by their bound
# alone, which check_setup still lists, so each listed pin is looked up.
proc check_constrained {} {
    set listing ""
    with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
    set loose {}
    foreach line [split $listing \n] {
        if {![regexp {^\s+(\S+)$} $line -> pin]} continue
        set report ""
        with_output_to_variable report { report_checks -to [get_pins $pin] -format end }
        if {![regexp {(MET|VIOLATED)} $report]} { lappend loose $pin }
    }
    if {[llength $loose]} {
        error "[llength $loose] unconstrained endpoints, such as [lrange $loose 0 9]"
    }
    puts "constraints: every endpoint is timed"
}

proc save_stage {name args} {
    global build
    write_db $build/$name.odb
    if {"def" in $args} { write_def $build/$name.def }
    if {"netlist" in $args} { write_verilog $build/$name.v }
}

# 150 MHZ GRADE
# The grade times and repairs with the cell Liberty that sign-off reads and
# the LEF's layer resistances, takes release 1.1's pins, and delays early
# lane leaves after the clock tree.
if {$level eq "kediri_doa_150"} {
    set cell_liberty_dir $platform/lib
    set slow_lib $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    set keep_lef_resistance 1
    set floorplan(pins_from) build/kediri_doa_eco1/layout/final.def
    set cts(useful_skew) 1
    set cts(skew_limit) 0.55
    set routing(final_from) fix
} elseif {$level eq "kediri_doa_lp"} {
    source [file join [file dirname [info script]] settings_lp.tcl]
} elseif {$level ne $design} {
    error "no settings for level $level"
}
