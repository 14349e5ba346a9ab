# CLOCKS
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# mbist_mode is used only behind its synchronizer, so the mode is held at the
# synchronizer's output flop. The port and the first stage keep their own
# bounded path below.
set_case_analysis 0 [get_pins u_mbist_mode_sync.stable*/Q]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {res_valid res_data[*] res_last}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival pclk]

# SNAPSHOT STREAM
set_input_delay {*}$core_clock -max 3.3 [get_ports {snap_valid snap_data[*] snap_last}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {snap_valid snap_data[*] snap_last}]
set_output_delay {*}$core_clock -max 3.3 [get_ports snap_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports snap_ready]

# RESULT STREAM
set_input_delay {*}$core_clock -max 3.6 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 3.6 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data[*] res_last}]

# APB
set_input_delay {*}$bus_clock -max 8.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$bus_clock -max 8.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {prdata[*] pready pslverr}]

# TEST PORTS
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops, so each scan port
# is timed on its chain's clock at 40% of that clock's period.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$core_clock -max 2.909 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max 2.909 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay {*}$bus_clock -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$bus_clock -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# rst_n asserts at any time and is released through the clk reset
# synchronizer, so its path is bounded and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is released through the pclk reset synchronizer in the same way.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
# mbist_mode changes at any time and enters the clk domain through its
# synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports mbist_mode]
set_false_path -hold -from [get_ports mbist_mode]

# PCLK TO CLK
# The bridge holds request, address and data in pclk flops until the
# acknowledge returns. The request enters clk through a synchronizer, and the
# rest is sampled only after it, so these paths are bounded to one clk period
# and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_bridge.*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_bridge.*] -to [get_clocks clk]

# CLK TO PCLK
# The register file holds the acknowledge, its error bit and the read data
# (status bits included) in clk flops while the acknowledge is high. The
# bridge synchronizes the acknowledge and samples the rest after it.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_regs.*] -to [get_clocks pclk]
set_false_path -hold -from [get_cells u_regs.*] -to [get_clocks pclk]
# The clk domain's reset state enters pclk through its own synchronizer.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_pins u_core_reset_state_sync.*/D]
set_false_path -hold -from [get_clocks clk] -to [get_pins u_core_reset_state_sync.*/D]
