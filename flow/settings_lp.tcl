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
# Buffers are sized to their loads. Leaves drive their eight sinks with
# buf_2 or buf_4 to a slew of 0.15 ns at the slow corner, which is about
# 0.1 ns at the typical corner against sign-off's 0.15 ns there. The levels
# above may take buf_4 too: with buf_8 and buf_16 alone the builder padded
# the short branches with chains of buf_8, 207 of them with a single load,
# which cost 1.8 mW at full load and made the tree deeper.
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(options) {-tree_buf {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4}}
set cts(clock_slew) 0.15
set cts(skew_limit) 0.55
set cts(trunk_gate) u_trunk_gate.u_cell
# A buf_16 drives 1 mm of the upper metals within the slew aim, so the
# trunk's repeaters may stand that far apart. At 500 um the trunk to the far
# units was a chain of buf_8 with one load each.
set cts(buffer_distance) 1000
