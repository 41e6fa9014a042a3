# Fabric top global route of the clock-tree database
source [file join [file dirname [info script]] load.tcl]
load_routing_database $::groute_from

set reports $::env(TOP_BUILD)/reports

route_layers

# Crossings and links over the RAM column get routes of their own
# (flow/top/column_routes.tcl), and their met5 rows are closed to the
# other nets.
source [file join [file dirname [info script]] column_routes.tcl]
set crossing_routes [crossing_routes]
set link_routes [link_routes]
close_met5 $crossing_routes $link_routes

# Repair at global-route parasitics ran for two hours without ending in an
# earlier round, so the top is repaired after the tree and by ECO after
# routing.
set crossing_nets [dict create]
foreach route [concat $crossing_routes $link_routes] { dict set crossing_nets [lindex $route 0] 1 }
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $crossing_nets $net]} continue
  grt::add_net_to_route $net
}
# The router writes no congestion report when nothing is over capacity.
file delete -force $reports/${::groute_to}_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/${::groute_to}_congestion.rpt

# The crossing routes above count in 6.9 um cells from the origin.
set grid_y [[$block getGCellGrid] getGridY]
if {[lindex $grid_y 0] != 0 || [lindex $grid_y 1] != $gcell} { error "global-route cells are not 6.9 um from the origin" }

# Crossing and link guides
# The global router takes guides in as routes only when it starts from a
# database, and a cell moved on a net that it has not routed stopped it (a
# crash in its net callback while antenna diodes were legalized), so
# antennas, parasitics and the reports follow in a run of their own on the
# saved database (flow/top/antennas.tcl).
column_guides $crossing_routes $link_routes
puts "[llength [met5_intruders $crossing_routes $link_routes]] other nets with met5 guides in the column's closed rows"
open_met5

write_db $::env(TOP_BUILD)/${::groute_to}_guides.odb
