# Mode user: fabric running from a loaded configuration
source [file join [file dirname [info script]] clocks.sdc]

# Case analysis
# No word row is written while user logic runs, so the write strobe register
# is held off and the configuration latches are static.
set_case_analysis 0 [get_pins {u_config_controller.u_write_strobe/Q}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# Configuration latches to the partitions' track outputs
# The partition views keep the arcs from cfg_clk through the configuration
# latches to the track outputs, because they are written without case
# analysis. With the write strobe held off, every word row's clock gate is
# shut and the latches are static, as the partition's own user mode has it.
set_false_path -from [get_clocks cfg_clk] -through [get_pins u_part_*/track_*_out*]
