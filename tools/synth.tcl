# gatesyn tools/synth.tcl OUT_DIR SDC TOP SOURCES...
lassign $argv out_dir sdc top
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# LIBRARIES
# The standard cells go first, because the first Liberty file sets the units.
set cell_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) ne ""} { set cell_liberty $::env(CELL_LIBERTY) }
read_liberty $cell_liberty
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires are estimated from the LEF rather than from a wire-load model. The
# views are the layout platform's, with the kit's for a memory it lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    set view $platform/lef/$macro.lef
    if {![file exists $view]} { set view $kit/sg13g2_sram/lef/$macro.lef }
    read_lef -library $view
}

# CELL CHOICE
# Scan flops come in at the scan swap after the floorplan, and only the
# clock gates that the RTL instantiates may exist.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN RULES
# Registers keep their names, their polarity and their count, so that the
# equivalence check and the scan chains see every register of the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# READ
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt

# REPORTS
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
