# Port drivers, loads and budgets of the user and config modes

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# User I/O on the fabric clock
set fabric [at_mean_arrival clk]
set_input_delay {*}$fabric -max 6.4 [get_ports user_in*]
set_input_delay {*}$fabric -min 0.0 [get_ports user_in*]
set_output_delay {*}$fabric -max 5.8 [get_ports {user_out* user_irq* cfg_phase}]
set_output_delay {*}$fabric -min 0.0 [get_ports {user_out* user_irq* cfg_phase}]

# AXI4-Lite on the configuration clock
set config [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$config -max 10.3 $axi_inputs
set_input_delay {*}$config -min 0.0 $axi_inputs
set_output_delay {*}$config -max 10.3 $axi_outputs
set_output_delay {*}$config -min 0.0 $axi_outputs

# Scan ports
# They carry no data in these modes but still reach the partitions' scan
# pins, so they are held to the user I/O budgets.
set_input_delay {*}$fabric -max 6.4 [get_ports scan_in*]
set_input_delay {*}$fabric -min 0.0 [get_ports scan_in*]
set_output_delay {*}$fabric -max 5.8 [get_ports scan_out*]
set_output_delay {*}$fabric -min 0.0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous and enters only the first stage of the clk reset
# synchronizer, so it gets a bound instead of a budget and no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Partition bypass enable
# It rises four clk cycles before user reset is released and falls in the
# cycle user reset is asserted, and user reset holds the D of every user flop
# at 0 meanwhile, in the partitions and in the I/O and RAM tiles. Assertions in
# the run control check that order. Setup 4 and hold 3, as in the partition's
# own constraints, which its timing view does not carry.
set bypass_enable [get_cells {u_run_control.u_bypass_enable}]
set_multicycle_path -setup 4 -from $bypass_enable -through [get_pins u_part_*/cfg_bypass_en]
set_multicycle_path -hold 3 -from $bypass_enable -through [get_pins u_part_*/cfg_bypass_en]
