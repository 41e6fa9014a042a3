# Fabric top global route of the clock-tree database
source [file join [file dirname [info script]] load.tcl]
load_routing_database $::groute_from

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
set reports $::env(TOP_BUILD)/reports

route_layers

# Crossing wires
# Each crossing over the RAM column runs from its select's kept driver,
# level with the sending partition's pin, to the far partition's receiver
# pin at the same height (runs/top_route.rst). Routed by the global router
# among the other nets, more than half of them left their row or took met1
# or met3 beside the SRAMs, and so did 139 of 256 with no other net routed
# and no overflow at all; a crossing routed alone ran straight. So the
# crossings are not given to the global router. Each gets a route of its
# own: up from its driver in the driver's cell, across on met5 in the
# receiver pin's global-route row, and down to the receiver pin on met3.
# The met5 capacity of those rows is taken from the other nets (below), and
# the detailed router gets the crossings' guides from here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [um 6.9]
proc gcell_index {value} { return [expr {$value / $::gcell}] }
set crossing_routes {}
foreach inst [$block getInsts] {
  if {![regexp {u_crossing_select\.u_crossing_drive$} [$inst getName]]} continue
  set driver [$inst findITerm Y]
  set net [$driver getNet]
  set receiver ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "efpga_partition"} { set receiver $iterm }
  }
  if {$receiver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "[$net getName]: a crossing net joins its driver to one partition pin only"
  }
  set box [$driver getBBox]
  set driver_column [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}]]
  set driver_row [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}]]
  set box [$receiver getBBox]
  set receiver_column [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}]]
  set receiver_row [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend crossing_routes [list $net $driver_column $driver_row $receiver_column $receiver_row]
}
if {[llength $crossing_routes] != 256} { error "expected 256 crossing nets, found [llength $crossing_routes]" }

# Links between the strips
# Each link of a tile row leaves its kept buffer against the SRAM and
# crosses on met5 in a row that has a track for it over its whole span
# (strip_link_rows): beside a crossing, or in a row with no crossing, which
# the router would not give it: over an SRAM the crossings' rows are closed
# to other nets, and a link sent round the SRAM lands in a gap. Each link
# takes the free row nearest its buffer, and gets a route of its own like
# the crossings: up from its buffer, across on met5 to the farthest load's
# column, and down to each load on met4 in the load's own column.
set link_rows [strip_link_rows]
set link_routes {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { $inst getName }]] {
  if {![regexp {^u_ram_tile_(\d)_strip_link\d*$} $inst -> tile]} continue
  set driver [[$block findInst $inst] findITerm X]
  set net [$driver getNet]
  set box [$driver getBBox]
  set driver_column [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}]]
  set driver_row [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}]]
  # A row stands in the list once for each link that it can take.
  set free [concat {*}[lindex $link_rows $tile]]
  set row ""
  foreach candidate $free {
    if {$row eq "" || abs($candidate - $driver_row) < abs($row - $driver_row)} { set row $candidate }
  }
  if {$row eq ""} { error "$inst: no free met5 row over its SRAM" }
  set index [lsearch -exact -integer $free $row]
  lset link_rows $tile [list {} [lreplace $free $index $index]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}]] [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $loads] || [llength [$net getBTerms]]} { error "[$net getName]: a link drives cells alone" }
  lappend link_routes [list $net $driver_column $driver_row $row $loads]
}
puts "[llength $link_routes] links between the strips on their own met5 rows"

# Over an SRAM nothing else may run in a crossing's row, and met5 there is
# taken whole. Beside the SRAMs and in the gaps between them, met5 also
# carries other nets across the column: taken whole there too, it pushed a
# gap wire of the westbound selects round the foot of the column (806 fF,
# -2.95 ns at global route), so there other nets keep half of it, the
# track that the crossing does not use. In a row that also carries a link,
# they lose that track too over the link's length, and a row with links and
# no crossing is closed to them over the links' length.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams [$inst getBBox] }
}
proc adjust_met5 {low bottom high adjustment} {
  if {$high - $low < [um 2.0]} return
  set_global_routing_region_adjustment [list [expr {($low + [um 0.5]) / double($::dbu)}] \
    [expr {($bottom + [um 0.5]) / double($::dbu)}] [expr {($high - [um 0.5]) / double($::dbu)}] \
    [expr {($bottom + $::gcell - [um 0.5]) / double($::dbu)}]] -layer met5 -adjustment $adjustment
}
set link_spans [dict create]
foreach route $link_routes {
  lassign $route net driver_column driver_row row loads
  set columns [concat [list $driver_column] [lmap load $loads { lindex $load 0 }]]
  set low [expr {[tcl::mathfunc::min {*}$columns] * $gcell}]
  set high [expr {([tcl::mathfunc::max {*}$columns] + 1) * $gcell}]
  if {[dict exists $link_spans $row]} {
    lassign [dict get $link_spans $row] other_low other_high
    set low [expr {min($low, $other_low)}]
    set high [expr {max($high, $other_high)}]
  }
  dict set link_spans $row [list $low $high]
}
set rows {}
foreach route $crossing_routes {
  lassign $route net driver_column driver_row receiver_column receiver_row
  if {$receiver_row in $rows} { error "two crossings share global-route row $receiver_row" }
  lappend rows $receiver_row
  set low [expr {min($driver_column, $receiver_column) * $gcell}]
  set high [expr {(max($driver_column, $receiver_column) + 1) * $gcell}]
  set bottom [expr {$receiver_row * $gcell}]
  set over ""
  foreach box $srams {
    if {$bottom + $gcell > [$box yMin] && $bottom < [$box yMax]} { set over $box }
  }
  if {$over eq ""} {
    adjust_met5 $low $bottom $high 0.5
  } elseif {[dict exists $link_spans $receiver_row]} {
    lassign [dict get $link_spans $receiver_row] link_low link_high
    set link_low [expr {min($link_low, [$over xMin])}]
    set link_high [expr {max($link_high, [$over xMax])}]
    adjust_met5 $low $bottom [expr {max($low, $link_low)}] 0.5
    adjust_met5 [expr {max($low, $link_low)}] $bottom [expr {min($high, $link_high)}] 1.0
    adjust_met5 [expr {min($high, $link_high)}] $bottom $high 0.5
  } else {
    adjust_met5 $low $bottom [$over xMin] 0.5
    adjust_met5 [$over xMin] $bottom [$over xMax] 1.0
    adjust_met5 [$over xMax] $bottom $high 0.5
  }
}
dict for {row span} $link_spans {
  if {$row in $rows} continue
  lassign $span low high
  adjust_met5 $low [expr {$row * $gcell}] $high 1.0
}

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

# Crossing guides
# The guides follow the global router's own form: one box a layer up the
# via stack in the end cells, and one box along the row. A driver whose pin
# lies in the next row up or down reaches the receiver's row on met4 in its
# own column. The global router takes guides in as routes only when it
# starts from a database, and a cell moved on a net that it has not routed
# stopped it (a crash in its net callback while antenna diodes were
# legalized), so antennas, parasitics and the reports follow in a run of
# their own on the saved database (flow/top/antennas.tcl).
set tech [ord::get_db_tech]
proc cell_box {column row {last_column ""} {last_row ""}} {
  if {$last_column eq ""} { set last_column $column }
  if {$last_row eq ""} { set last_row $row }
  return [odb::new_Rect [expr {min($column, $last_column) * $::gcell}] [expr {min($row, $last_row) * $::gcell}] \
    [expr {(max($column, $last_column) + 1) * $::gcell}] [expr {(max($row, $last_row) + 1) * $::gcell}]]
}
foreach route $crossing_routes {
  lassign $route net driver_column driver_row receiver_column receiver_row
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set stack {li1 met1 met2 met3 met4 met5}
  for {set level 0} {$level < 4} {incr level} {
    set layer [lindex $stack $level]
    set above [lindex $stack [expr {$level + 1}]]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] [cell_box $driver_column $driver_row] 0
  }
  if {$driver_row != $receiver_row} {
    odb::dbGuide_create $net [$tech findLayer met4] [$tech findLayer met4] \
      [cell_box $driver_column $driver_row $driver_column $receiver_row] 0
  }
  odb::dbGuide_create $net [$tech findLayer met4] [$tech findLayer met5] [cell_box $driver_column $receiver_row] 0
  odb::dbGuide_create $net [$tech findLayer met5] [$tech findLayer met5] \
    [cell_box $driver_column $receiver_row $receiver_column $receiver_row] 0
  odb::dbGuide_create $net [$tech findLayer met4] [$tech findLayer met5] [cell_box $receiver_column $receiver_row] 0
  odb::dbGuide_create $net [$tech findLayer met3] [$tech findLayer met4] [cell_box $receiver_column $receiver_row] 0
}

proc stack {net column row top} {
  set layers {li1 met1 met2 met3 met4 met5}
  for {set level 0} {$level < [lsearch $layers $top]} {incr level} {
    odb::dbGuide_create $net [$::tech findLayer [lindex $layers $level]] [$::tech findLayer [lindex $layers [expr {$level + 1}]]] \
      [cell_box $column $row] 0
  }
}
foreach route $link_routes {
  lassign $route net driver_column driver_row row loads
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set columns [list $driver_column]
  foreach pin [concat [list [list $driver_column $driver_row]] $loads] {
    lassign $pin column pin_row
    stack $net $column $pin_row met4
    if {$pin_row != $row} {
      odb::dbGuide_create $net [$tech findLayer met4] [$tech findLayer met4] [cell_box $column $pin_row $column $row] 0
    }
    odb::dbGuide_create $net [$tech findLayer met4] [$tech findLayer met5] [cell_box $column $row] 0
    lappend columns $column
  }
  odb::dbGuide_create $net [$tech findLayer met5] [$tech findLayer met5] \
    [cell_box [tcl::mathfunc::min {*}$columns] $row [tcl::mathfunc::max {*}$columns] $row] 0
}

write_db $::env(TOP_BUILD)/${::groute_to}_guides.odb
