# Mode shift: scan shift at 25 MHz

# Shift clock
# test_mode hands the configuration tree over to clk at the clock
# multiplexer, so this one clock reaches every scan flop.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

set_max_transition 0.75 [current_design]

# Case analysis
# test_mode also holds every word-row clock gate shut and both reset
# synchronizers released.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ports
# Every other port is held to 40% of the shift period.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {user_in* s_axi_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$shift -max 16.0 $inputs
set_input_delay {*}$shift -min 0.0 $inputs
set_output_delay {*}$shift -max 16.0 $outputs
set_output_delay {*}$shift -min 0.0 $outputs

# Reset
# rst_n is asynchronous and enters only the first stage of the clk reset
# synchronizer, so it gets a bound instead of a budget and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
