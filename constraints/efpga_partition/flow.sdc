# Logic partition, implementation flow
source constraints/efpga_partition/clocks.sdc

# The clock ports get the sign-off modes' driver. Without it the tree's root
# net had an ideal edge, and the flow read the cfg_clk tree 0.14 ns early at
# ff: hold repair saw +0.12 ns where sign-off found -0.005 ns from scan_in
# to the reset stage (first sign-off run of the tiled partition).
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk}]

# Modes
# Repair works on one set of constraints that holds the paths of both the
# user and the config mode: the write strobe, user reset and bypass enable
# are free, and only test mode is held off. The scan enable is left free, so
# that its net is buffered and the shift paths get hold repair.
set_case_analysis 0 [get_ports test_mode]

# With the write strobe free, every configuration latch is a transparent
# stage into the fabric. In the user mode the latches are shut, and in the
# config mode user reset holds every user flop's D, so no latch output is
# captured by a flop in either mode. Only the flow needs this cut, and the
# sign-off modes time the paths it removes under their own case analysis.
set_false_path -through [get_pins -of_objects [get_cells *u_latch.u_latch] -filter "direction == output"] \
  -to [all_registers -edge_triggered]

# The write bus reaches the latches in half a cycle with several
# nanoseconds to spare, but a latch that borrows reports no slack, so
# setup repair counted all 3,988 latch inputs as endpoints below its margin
# and made no progress at the tree stage in 20 minutes. They are cut here
# and timed by sign-off in the config mode.
set_false_path -to [get_pins -of_objects [get_cells *u_latch.u_latch] -filter "lib_pin_name == D"]

source constraints/efpga_partition/ports.sdc
source constraints/efpga_partition/fabric.sdc
