# CLOCKS
# The tester shifts every chain at 20 MHz, on both clock ports.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: the reset synchronizers are bypassed by the pins.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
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

# CLK PORTS
# In shift every port is timed at 40% of the 50 ns period on the clock of
# the logic behind it.
set core_inputs [get_ports {snap_valid snap_data[*] snap_last res_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {snap_ready res_valid res_data[*] res_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] mbist_done mbist_fail}]
set_input_delay {*}$core_clock -max 20.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# PCLK PORTS
set bus_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[7]}]
set bus_outputs [get_ports {prdata[*] pready pslverr scan_out[7]}]
set_input_delay {*}$bus_clock -max 20.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 20.0 $bus_outputs
set_output_delay {*}$bus_clock -min 0.0 $bus_outputs

# ASYNCHRONOUS INPUTS
# With the synchronizers bypassed, rst_n reaches every clk flop directly, and
# the pclk synchronizer of the clk reset state. It is held inactive while the
# chains shift, so its paths are bounded and have no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn reaches every pclk flop in the same way.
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
