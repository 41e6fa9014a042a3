# Mode config: frames loaded while user logic is held in reset
source [file join [file dirname [info script]] clocks.sdc]

# Case analysis
# The user reset is gated into the D input of every user flop, so holding its
# register asserted makes their inputs constant and removes the paths from the
# configuration latches into user flops. The bypass enable register is held
# off with it.
set_case_analysis 0 [get_pins {u_run_control.u_user_reset/Q}]
set_case_analysis 0 [get_pins {u_run_control.u_bypass_enable/Q}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Track selects of the RAM tiles
# While a RAM frame is written, its latches pass the write data through the
# track selects onto the crossing tracks. The partitions' tile flops take
# only 0 while user reset is held, and user reset is released no earlier
# than two cfg_clk cycles after the last write, so no flop captures these
# paths in this mode.
set_false_path -through [get_pins u_ram_tile_*.u_*.u_config_rows.*.u_latch/Q] \
  -to [get_pins {u_part_*/track_east_in* u_part_*/track_west_in*}]

# Configuration latches to the partitions' track outputs
# The partition views keep the arcs from cfg_clk through the configuration
# latches to the track outputs, because they are written without case
# analysis. Every flop that such a track reaches, in the partitions and the
# RAM tiles, takes only 0 while user reset is held.
set_false_path -from [get_clocks cfg_clk] -through [get_pins u_part_*/track_*_out*]
