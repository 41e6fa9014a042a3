# Logic partition global route and repair at global-route parasitics
source flow/partition/corners.tcl
read_db $::env(PARTITION_BUILD)/5_cts.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/partition/tiles.tcl
set ::clock_tree_built 1
read_sdc constraints/efpga_partition/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__mux2_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Partitions route on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4
# With the stock 0.2 on every layer, global routing used 65% of met1 and 48%
# of met3, and the detailed router's first pass left 31,730 met1 shorts
# among 56,431 violations and fell only to 40,430 in two more passes. The
# cell pins leave little of met1, so horizontal wiring is pushed to met3,
# and met4 is derated less to take vertical wiring off met2.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# Clock rules
# The tree builder gives every root net double spacing, 130 of them with the
# word-row gates. With a few edges over capacity the router then disables
# them one at a time, each with 30 more iterations. The clock nets are short
# here, so they are routed without the rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

file mkdir $::env(PARTITION_BUILD)/reports
# A few dozen edges stay over capacity after the congestion iterations, and
# the router then disables the clock rules one net at a time and starts
# again. The route is kept instead, and the detailed router clears them.
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(PARTITION_BUILD)/reports/congestion.rpt

# No repair here
# Repair inside an incremental global route reroutes each changed net by
# maze routing. With 176 edges over capacity after the tiles' output split,
# the first repair_design had not passed its first thousand nets after 50
# minutes (runs/partition_route.rst, sixth round), as at the top in an
# earlier round. The clock-tree stage repairs at placement parasitics and
# the ECO stage at extracted ones, so the global route is kept as it is.

# Antennas
# Diodes and jumpers go in on the global routes, ahead of the detailed
# route, so that only a few nets are left for the round after it. The
# guides keep the congestion that the route above allowed.
repair_antennas_on_kept_nets sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Slack at global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PARTITION_BUILD)/5_global_route.odb

# Hops inside the partition, at the same parasitics
source flow/partition/hops.tcl
