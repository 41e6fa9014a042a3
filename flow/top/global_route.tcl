# Fabric top global route of the clock-tree database
source [file join [file dirname [info script]] load.tcl]
load_database 5_cts
set ::clock_tree_built 1
read_sdc constraints/efpga_top/flow.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# Layers
# Clock nets stay off met1 and met2, which the cell pins crowd.
set_routing_layers -signal met1-met5 -clock met3-met5
# met1 is derated most, since the cell pins leave little of it, as in the
# partition (runs/partition_route.rst).
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# A 6.9 um gcell holds only two met5 tracks, so a 0.2 derating costs whole
# tracks there: it took 35% of met5 against 22% of the other layers. met5
# carries the crossings over the SRAMs and has no cell pins, so it is routed
# at its full count.
set_global_routing_layer_adjustment met5 0.0

# The route is kept with the overflow that the RAM column leaves, for the
# detailed router and the record. More congestion iterations do not clear
# it, and repair at global-route parasitics ran for two hours without
# ending, so the top is repaired after the tree and by ECO after routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt

# Slack at global-route parasitics
# Antennas are repaired after the detailed route. Repaired here, their
# nets were routed again without -allow_congestion, which marked the guides
# congested and stopped the detailed router (DRT-0352), and routing again in
# the same session stopped with GRT-0232.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

write_db $::env(TOP_BUILD)/5_global_route.odb
