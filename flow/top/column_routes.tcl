# Routes of the crossings and links over the RAM column
# Sourced by the global route stage and the antenna stage on a loaded
# routing database. Both plan the same routes from the same placement: the
# global route stage closes their met5 rows to other nets and writes their
# guides, and the antenna stage closes the rows again for the nets that its
# repair reroutes and writes the guides again afterwards.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round(6.9 * $dbu)}]
set tech [ord::get_db_tech]
proc gcell_index {value} { return [expr {$value / $::gcell}] }
proc pin_cell {iterm} {
  set box [$iterm getBBox]
  return [list [gcell_index [expr {([$box xMin] + [$box xMax]) / 2}]] [gcell_index [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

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
# The met5 capacity of those rows is taken from the other nets
# (close_met5), and the detailed router gets the crossings' guides from
# here.
# Returns {net driver_column driver_row receiver_column receiver_row} for
# each crossing, in global-route cells.
proc crossing_routes {} {
  set routes {}
  foreach inst [$::block getInsts] {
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
    lappend routes [concat [list $net] [pin_cell $driver] [pin_cell $receiver]]
  }
  if {[llength $routes] != 256} { error "expected 256 crossing nets, found [llength $routes]" }
  return $routes
}

# Links between the strips
# Each link of a tile row leaves its kept buffer against the SRAM and
# crosses on met5 in a row that has a track for it over its whole span
# (strip_link_rows): beside a crossing, or in a row with no crossing, which
# the router would not give it: over an SRAM the crossings' rows are closed
# to other nets, and a link sent round the SRAM lands in a gap. Each link
# takes the free row nearest its buffer, and gets a route of its own like
# the crossings: up from its buffer, across on met5 to the farthest load's
# column, and down to each load on met4 in the load's own column.
# Returns {net driver_column driver_row row loads} for each link, with
# loads a list of {column row}.
proc link_routes {} {
  set link_rows [strip_link_rows]
  set routes {}
  foreach inst [lsort -dictionary [lmap inst [$::block getInsts] { $inst getName }]] {
    if {![regexp {^u_ram_tile_(\d)_strip_link\d*$} $inst -> tile]} continue
    set driver [[$::block findInst $inst] findITerm X]
    set net [$driver getNet]
    lassign [pin_cell $driver] driver_column driver_row
    # A row stands in the list once for each link that it can take.
    set free [concat {*}[lindex $link_rows $tile]]
    set row ""
    foreach candidate $free {
      if {$row eq "" || abs($candidate - $driver_row) < abs($row - $driver_row)} { set row $candidate }
    }
    if {$row eq ""} { error "$inst: no free met5 row over its SRAM" }
    set index [lsearch -exact -integer $free $row]
    lset link_rows $tile [list {} [lreplace $free $index $index]]
    lappend routes [list $net $driver_column $driver_row $row [link_loads $net]]
  }
  puts "[llength $routes] links between the strips on their own met5 rows"
  return $routes
}

proc link_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_cell $iterm] }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} { error "[$net getName]: a link drives cells alone" }
  return $loads
}

# Over an SRAM nothing else may run in a crossing's row, and met5 there is
# taken whole. Beside the SRAMs and in the gaps between them, met5 also
# carries other nets across the column: taken whole there too, it pushed a
# gap wire of the westbound selects round the foot of the column (806 fF,
# -2.95 ns at global route), so there other nets keep the tracks that the
# crossing does not use. In a row that also carries a link, they lose
# those tracks too over the link's length, and a row with links and no
# crossing is closed to them over the links' length.
# The closed tracks are met5 obstructions while the global router runs,
# and open_met5 takes them away before the database is written. Region
# adjustments served here before, and the router still ran other nets in
# rows closed by an adjustment of 1.0 (19 nets on the earlier build).
set ::met5_closures {}
set ::met5_straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        lappend ::met5_straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
proc adjust_met5 {low bottom high adjustment} {
  set margin [expr {round(0.5 * $::dbu)}]
  if {$high - $low < 4 * $margin} return
  set met5 [$::tech findLayer met5]
  set half [expr {[$met5 getWidth] / 2}]
  set keep [expr {[$met5 getSpacing] + $half}]
  lassign [[$::block findTrackGrid $met5] getGridPatternY 0] origin count step
  set tracks {}
  for {set y [expr {$origin + max(0, ($bottom - $origin + $step - 1) / $step) * $step}]} {$y < $bottom + $::gcell} {incr y $step} {
    set free 1
    foreach strap $::met5_straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 > $low && $x0 < $high && $y > $y0 - $keep && $y < $y1 + $keep} { set free 0 }
    }
    if {$free} { lappend tracks $y }
  }
  # A half-closed row keeps all but one free track for the other nets.
  if {$adjustment < 1.0} { set tracks [lrange $tracks end end] }
  foreach y $tracks {
    lappend ::met5_closures [odb::dbObstruction_create $::block $met5 $low [expr {$y - $half}] $high [expr {$y + $half}]]
  }
}
proc open_met5 {} {
  foreach obstruction $::met5_closures { odb::dbObstruction_destroy $obstruction }
  set ::met5_closures {}
}
proc close_met5 {crossing_routes link_routes} {
  set gcell $::gcell
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams [$inst getBBox] }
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
}

# Guides
# The guides follow the global router's own form: one box a layer up the
# via stack in the end cells, and one box along the row. A crossing driver
# whose pin lies in the next row up or down reaches the receiver's row on
# met4 in its own column.
proc cell_box {column row {last_column ""} {last_row ""}} {
  if {$last_column eq ""} { set last_column $column }
  if {$last_row eq ""} { set last_row $row }
  return [odb::new_Rect [expr {min($column, $last_column) * $::gcell}] [expr {min($row, $last_row) * $::gcell}] \
    [expr {(max($column, $last_column) + 1) * $::gcell}] [expr {(max($row, $last_row) + 1) * $::gcell}]]
}
proc guide {net bottom top box} {
  odb::dbGuide_create $net [$::tech findLayer $bottom] [$::tech findLayer $top] $box 0
}
proc stack {net column row top} {
  set layers {li1 met1 met2 met3 met4 met5}
  for {set level 0} {$level < [lsearch $layers $top]} {incr level} {
    guide $net [lindex $layers $level] [lindex $layers [expr {$level + 1}]] [cell_box $column $row]
  }
}
proc column_guides {crossing_routes link_routes} {
  foreach route $crossing_routes {
    lassign $route net driver_column driver_row receiver_column receiver_row
    foreach old [$net getGuides] { odb::dbGuide_destroy $old }
    stack $net $driver_column $driver_row met4
    if {$driver_row != $receiver_row} {
      guide $net met4 met4 [cell_box $driver_column $driver_row $driver_column $receiver_row]
    }
    guide $net met4 met5 [cell_box $driver_column $receiver_row]
    guide $net met5 met5 [cell_box $driver_column $receiver_row $receiver_column $receiver_row]
    guide $net met4 met5 [cell_box $receiver_column $receiver_row]
    guide $net met3 met4 [cell_box $receiver_column $receiver_row]
  }
  foreach route $link_routes {
    lassign $route net driver_column driver_row row loads
    foreach old [$net getGuides] { odb::dbGuide_destroy $old }
    set columns [list $driver_column]
    foreach pin [concat [list [list $driver_column $driver_row]] $loads] {
      lassign $pin column pin_row
      stack $net $column $pin_row met4
      if {$pin_row != $row} {
        guide $net met4 met4 [cell_box $column $pin_row $column $row]
      }
      guide $net met4 met5 [cell_box $column $row]
      lappend columns $column
    }
    guide $net met5 met5 [cell_box [tcl::mathfunc::min {*}$columns] $row [tcl::mathfunc::max {*}$columns] $row]
  }
}

# Nets other than the crossings and links whose met5 guides run over an
# SRAM in a crossing's row or over a link's length in its row, which
# close_met5 keeps for them
proc met5_intruders {crossing_routes link_routes} {
  set gcell $::gcell
  set met5 [$::tech findLayer met5]
  set own [dict create]
  set closed [dict create]
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams [$inst getBBox] }
  }
  foreach route $crossing_routes {
    lassign $route net driver_column driver_row receiver_column receiver_row
    dict set own $net 1
    foreach box $srams {
      if {($receiver_row + 1) * $gcell > [$box yMin] && $receiver_row * $gcell < [$box yMax]} {
        dict lappend closed $receiver_row [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach route $link_routes {
    lassign $route net driver_column driver_row row loads
    dict set own $net 1
    set columns [concat [list $driver_column] [lmap load $loads { lindex $load 0 }]]
    dict lappend closed $row [list [expr {[tcl::mathfunc::min {*}$columns] * $gcell}] \
      [expr {([tcl::mathfunc::max {*}$columns] + 1) * $gcell}]]
  }
  set intruders {}
  foreach net [$::block getNets] {
    if {[dict exists $own $net]} continue
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $met5} continue
      set box [$guide getBox]
      set found 0
      for {set row [expr {[$box yMin] / $gcell}]} {$row * $gcell < [$box yMax]} {incr row} {
        if {![dict exists $closed $row]} continue
        foreach span [dict get $closed $row] {
          lassign $span low high
          if {[$box xMax] > $low + $gcell && [$box xMin] < $high - $gcell} { set found 1 }
        }
      }
      if {$found} {
        lappend intruders $net
        break
      }
    }
  }
  return $intruders
}
