# Fabric top global route, repair at global-route parasitics, antennas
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
set_global_routing_layer_adjustment met1-met4 0.2

# A 6.9 um gcell holds only two met5 tracks, so a 0.2 derating costs whole
# tracks there: it took 35% of met5 against 22% of the other layers. met5
# carries the crossings over the SRAMs and has no cell pins, so it is routed
# at its full count.
set_global_routing_layer_adjustment met5 0.0

# The route is kept with the overflow that the RAM column leaves, for the
# detailed router and the record.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/5_global_route_congestion.rpt

# Repair at global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.03 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_global_route_congestion_repair.rpt

# Slack at global-route parasitics
# The antenna repair below drops the routes that the estimate reads, so the
# figures are taken first.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Antennas
# The repair routes its nets again without -allow_congestion, which marks the
# guides congested and stops the detailed router (DRT-0352), so the design is
# routed once more with the diodes in place.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_route -allow_congestion -congestion_iterations 30

write_db $::env(TOP_BUILD)/5_global_route.odb
