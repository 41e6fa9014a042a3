# Fabric top ECO on the routed database
# The top is repaired at placement and after its clock trees, on estimated
# wires. The routed top's sign-off run found 2,842 pins over the 0.75 ns
# slew limit at ss, setup -3.09 ns and hold -0.036 ns (runs/top_signoff.rst),
# none of which the estimates showed. They are repaired here against the
# extraction of the detailed routes, and the repaired placement is then
# routed again from the global route on (below). The crossing cells and
# the SRAM read buffers stay kept.
source [file join [file dirname [info script]] load.tcl]
source flow/common/eco_route.tcl
load_routing_database 5_route
set build $::env(TOP_BUILD)
set block [ord::get_db_block]
foreach {corner file} {ss slow ff fast} {
  read_spef -corner $corner $build/eco/$file.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Clock buffers and size-1 buffers stay out of data repair, as in the
# partition's ECO.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow* */sky130_fd_sc_hd__clkbuf_*
  */sky130_fd_sc_hd__buf_1}]

eco_begin
remove_fillers

# As at placement, the write strobe and test_mode are released for
# electrical repair, which leaves nets held constant by case analysis alone.
set write_strobe [get_pins {u_config_controller.u_write_strobe/Q}]
proc repair_electrical {} {
  unset_case_analysis $::write_strobe
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 $::write_strobe
  set_case_analysis 0 [get_ports test_mode]
}
repair_electrical
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -max_utilization 70
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5 -max_utilization 70
# Timing repair can leave new slew and capacitance misses.
repair_electrical
report_worst_slack -max
report_worst_slack -min

# Repair buffers in the RAM column's gaps can stand far from a row, as at
# placement.
eco_legalize -max_displacement {1600 100}

# Routes
# An incremental detailed route of the changed nets stopped with DRT-1231 at
# a partition pin whose net had kept its wires (u_part_sw/track_south_in[58]),
# and with the nets of every partition pin routed again as well it converged
# slowly (1,934 violations after 13 passes, where the top's own route had 127
# after 7). With every wire taken off and the changed nets' guides from an
# incremental global route, which knows neither the crossings' met5 rows nor
# the gap wires, it had 2,515 after 11 passes, 1,057 of them met5 shorts
# (runs/top_route.rst, "Top ECO"). So the repaired placement goes through the
# top's own global route, antenna and detailed route stages again, under the
# ECO's names (flow/top.mk).
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
write_db $build/5_eco_placed.odb
