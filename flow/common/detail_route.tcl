# Detailed route, antennas and fill of one level
set build $::env(LEVEL_BUILD)
# The stages default to the level's own route; an ECO names its own.
set from [expr {[info exists ::env(LEVEL_ROUTE_FROM)] ? $::env(LEVEL_ROUTE_FROM) : "5_global_route"}]
set to [expr {[info exists ::env(LEVEL_ROUTE_TO)] ? $::env(LEVEL_ROUTE_TO) : "5_route"}]
read_db $build/$from.odb
set_thread_count $::env(LEVEL_ROUTE_THREADS)
set_routing_layers -signal $::env(LEVEL_ROUTING_LAYERS)

# A level that leaves global-route overflow can cap the router's iterations
# so that the run ends with its violations listed.
set limit {}
if {[info exists ::env(LEVEL_ROUTE_ITERATIONS)]} { set limit [list -droute_end_iter $::env(LEVEL_ROUTE_ITERATIONS)] }

file mkdir $build/reports
set drc_report $build/reports/${to}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 -drc_report_iter_step 10 {*}$limit
write_db $build/${to}_unrepaired.odb

# Antennas left by the router
# Each round of diodes needs another route of the touched nets, which can
# take as long as the first, so the route is saved before it.
set rounds [expr {[info exists ::env(LEVEL_ANTENNA_ROUNDS)] ? $::env(LEVEL_ANTENNA_ROUNDS) : 3}]
# A diode on a kept net is refused (ODB-0373), so the marks come off the
# nets for the repair and go back on after it.
for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch false
    }
  }
  repair_antennas -ratio_margin 10 -allow_congestion
  foreach net $kept { $net setDoNotTouch true }
  detailed_route -output_drc $drc_report -verbose 1 {*}$limit
}
check_antennas -report_file $build/reports/[expr {$to eq "5_route" ? "antennas" : "antennas_$to"}].rpt

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/$to.odb
