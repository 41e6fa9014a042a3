# Detailed route, antennas and fill of one level
set build $::env(LEVEL_BUILD)
read_db $build/5_global_route.odb
set_thread_count $::env(LEVEL_ROUTE_THREADS)
lassign [split $::env(LEVEL_ROUTING_LAYERS) -] bottom top

file mkdir $build/reports
set drc_report $build/reports/5_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $drc_report -verbose 1 -drc_report_iter_step 10

# Antennas left by the router
# Each round of diodes needs another route of the touched nets.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_report -verbose 1
}
check_antennas -report_file $build/reports/antennas.rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/5_route.odb
