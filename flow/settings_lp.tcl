# LOW-POWER BASE
# Release 1.3 times and repairs with the cell Liberty that sign-off reads and
# the LEF's layer resistances, and takes release 1.1's pins, as the grade does.
set cell_liberty_dir $platform/lib
set slow_lib $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
set keep_lef_resistance 1
set floorplan(pins_from) build/kediri_doa_eco1/layout/final.def
set routing(final_from) fix

# SPARE CELLS
set spares(enabled) 1

# CLOCK TREE
set cts(skew_limit) 0.55
