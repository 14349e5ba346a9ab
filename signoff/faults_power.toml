# Releases 1.0, 1.1 and 1.2 include this file beside faults.toml. The
# low-power base has its own entries for the same planted fault, because its
# idle trunk gate stops the lanes' clocks with the rest of the tree at idle
# (see its configuration). The [vars] are those of faults.toml.

# POWER RATIOS
# The three netlist runs take five to seven minutes, so this one waits for a
# release. The sequencer's own gate held open instead stops the full-load
# run with wrong results, which is no catch.
[[fault]]
name = "lane_gates_held_open"
build = "python3 tests/faults/hold_gate_open.py $build/layout/final.v 'gen_lane[0].u_lane.u_lane_gate.u_cell' 'gen_lane[1].u_lane.u_lane_gate.u_cell' 'gen_lane[2].u_lane.u_lane_gate.u_cell'"
command = "$make power-ratios$suffix THREADS=4 SIMULATION_THREADS=4"
says = "power-ratios FAIL: idle"
needs = ["$build/layout/final.v", "$build/layout/final.odb", "$build/layout/final.typ.spef"]
release = true
