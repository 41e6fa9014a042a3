# Tile quarters and track cells of the partition
# Each tile's switch-box cells sit along the edges of its own quarter of the
# core, so that the four tiles are laid out alike and every hop has a known
# length. The quarters leave a channel of 24 sites and 4 rows between them.

# Quarter of tile (column, row) in database units: x0 y0 x1 y1
proc tile_box {column row} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set row_height [expr {round(2.72 * [$block getDbUnitsPerMicron])}]
  set tile_sites [expr {([$core dx] / $site_width - 24) / 2}]
  set tile_rows [expr {([$core dy] / $row_height - 4) / 2}]
  set x0 [expr {[$core xMin] + $column * ($tile_sites + 24) * $site_width}]
  set y0 [expr {[$core yMin] + $row * ($tile_rows + 4) * $row_height}]
  return [list $x0 $y0 [expr {$x0 + $tile_sites * $site_width}] [expr {$y0 + $tile_rows * $row_height}]]
}

# Share of each tile's cells within 20 um of its quarter
proc report_tile_quarters {} {
  set block [ord::get_db_block]
  set margin [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  set inside [dict create]
  set total [dict create]
  foreach inst [$block getInsts] {
    set tile [instance_tile [$inst getName]]
    if {$tile eq ""} continue
    lassign [tile_box {*}$tile] x0 y0 x1 y1
    lassign [$inst getLocation] x y
    dict incr total $tile
    if {$x >= $x0 - $margin && $x < $x1 + $margin && $y >= $y0 - $margin && $y < $y1 + $margin} { dict incr inside $tile }
  }
  dict for {tile count} $total {
    set within [expr {[dict exists $inside $tile] ? [dict get $inside $tile] : 0}]
    puts [format "Tile %s: %.1f%% of %d cells within 20 um of its quarter" [join $tile _] [expr {100.0 * $within / $count}] $count]
  }
}

# Synthesis splits the loads of a few tile outputs and received tracks with
# buffers of its own, which would stand between a kept driver and part of
# its wire. They are taken out, by name, since remove_buffers with no name
# strips every buffer in the design.
proc remove_track_buffers {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {\.(u_receive|u_output_drive)$} [$inst getName]]} continue
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] in {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1}} {
        lappend names [$load getName]
      }
    }
  }
  if {[llength $names] > 0} { remove_buffers {*}$names }
  puts "Track buffers: [llength $names] removed"
}

# Tile of an instance name, or an empty list
proc instance_tile {name} {
  if {[regexp {^u_tile_(\d)_(\d)\.} $name -> column row]} { return [list $column $row] }
  return {}
}

# Centroid of the loads of an output pin, in database units
proc load_centroid {iterm} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal] || ![[$load getInst] isPlaced]} continue
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} { error "[[$iterm getInst] getName] drives no placed load" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Switch-box multiplexers along their tile edge
# Side 0 is north, 1 east, 2 south and 3 west. Each outgoing track's four
# cells (the turn, the tile output's NAND, the merge and the kept driver)
# sit inside their edge, level with the partition pin of the track (out
# then in on north and east, in then out on south and west), and an inner
# edge uses the same positions, so that both sides of every hop look
# alike. Along the north and south edges the driver takes the row at the
# edge and the other three the rows inside it, since 32 tracks of all four
# cells do not fit in one row of a tile's width. Along the east and west
# edges each track has a row of its own. The cells are held while the rest
# is placed around them.
proc place_track_muxes {die_width die_height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(2.72 * $dbu)}]
  set site_width [expr {round(0.46 * $dbu)}]
  set placed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    # Names keep the netlist's escaped brackets.
    if {![regexp {^(u_tile_(\d)_(\d)\.u_switch_box\.g_side\\?\[(\d)\\?\]\.g_track\\?\[(\d+)\\?\]\.u_mux)\.u_drive$} $name \
          -> mux column row side track]} continue
    lassign [tile_box $column $row] x0 y0 x1 y1
    set cells {}
    foreach part {u_drive u_merge u_own u_turn} {
      set cell [$block findInst $mux.$part]
      if {$cell eq "NULL"} { error "$mux.$part not found" }
      lappend cells $cell
    }
    set first [expr {$side in {0 1}}]
    set position [expr {($track * 4 + ($first ? 0 : 2) + 0.5) / 128.0}]
    switch $side {
      0 - 2 {
        set x [expr {round(($column + $position) * $die_width / 2.0 * $dbu)}]
        set x [expr {max($x0 + $site_width, min($x1 - round(8.0 * $dbu), $x))}]
        set inward [expr {$side == 0 ? -1 : 1}]
        set edge_row [expr {$side == 0 ? $y1 - 2 * $row_height : $y0 + $row_height}]
        set places [list \
          [list $x $edge_row] \
          [list $x [expr {$edge_row + $inward * 2 * $row_height}]] \
          [list [expr {$x + round(1.38 * $dbu)}] [expr {$edge_row + $inward * 2 * $row_height}]] \
          [list $x [expr {$edge_row + $inward * $row_height}]]]
      }
      1 - 3 {
        set y [expr {round(($row + $position) * $die_height / 2.0 * $dbu)}]
        set y [expr {max($y0 + $row_height, min($y1 - 2 * $row_height, $y))}]
        set y [expr {$y0 + ($y - $y0) / $row_height * $row_height}]
        set order [expr {$side == 1 ? [lreverse $cells] : $cells}]
        set width 0
        foreach cell $cells { incr width [[$cell getMaster] getWidth] }
        set x [expr {$side == 1 ? $x1 - $width - 4 * $site_width : $x0 + 4 * $site_width}]
        set by_cell [dict create]
        foreach cell $order {
          dict set by_cell $cell [list $x $y]
          incr x [[$cell getMaster] getWidth]
        }
        set places {}
        foreach cell $cells { lappend places [dict get $by_cell $cell] }
      }
    }
    foreach cell $cells place $places {
      $cell setLocation {*}$place
      $cell setPlacementStatus FIRM
      incr placed
    }
  }
  if {$placed != 2048} { error "$placed switch-box cells placed, 2048 expected" }
  puts "Switch-box cells: $placed held along their tile edges"
}

# Receivers at the centroid of their loads, output drivers where placed
# A receiver is the only driver of a wire that spreads over its tile, so it
# sits where the loads are. An output driver's loads are its edge buffers,
# which stand beside it, and crossbar inputs over the tile: the placer puts
# it between them and its flop, and moved to their centroid it drew the
# flop's Q out to 152 fF. A partition track input gets an antenna diode beside
# its receiver, where the long wire from the pin ends.
proc place_track_loads {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set moved 0
  set diodes 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {\.(u_receive|u_output_drive)$} $name -> kind]} continue
    set output [$inst findITerm X]
    if {$kind eq "u_output_drive"} {
      # The output driver stays where the placer put it, between its flop
      # and its loads, with its edge buffers beside it.
      lassign [$inst getLocation] x y
    } else {
      lassign [load_centroid $output] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set input_net [[$inst findITerm A] getNet]
    if {[llength [$input_net getBTerms]] == 0} continue
    set cell [odb::dbInst_create $block $diode "track_diode_[incr diodes]"]
    $input_net setDoNotTouch false
    [$cell findITerm DIODE] connect $input_net
    $input_net setDoNotTouch true
    $cell setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
  }
  if {$moved != 576 || $diodes != 256} { error "$moved receivers and output drivers, $diodes diodes" }
  puts "Track loads: $moved receivers and output drivers at their loads, $diodes input diodes"
}

# Tile output edges
# A tile output reaches its crossbar candidates inside the tile and two
# switch-box NANDs on each of the four edges. On one net the kept buf_16
# drove 597 fF, 540 of it wire, and the NAND at the far edge switched 1.41
# ns after it, so track outputs left up to 0.91 ns after their 2.9 ns
# budget (sign-off run of the clean build without the split of commit
# 4f316bc). Each edge's two NANDs now hang on a buf_8 of their own beside
# the output driver, fed from the tile output net, which keeps the crossbar
# loads and its name: the loops through the crossbar stay cut on that net
# as in the RTL, where the earlier split, which fed the crossbar from a
# parallel buffer, moved them.
proc split_output_sides {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set buffers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *.u_output_drive $name]} continue
    set output_net [[$inst findITerm X] getNet]
    set sides [dict create]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {\.u_switch_box\.g_side\\?\[(\d)\\?\]\.} [[$iterm getInst] getName] -> side]} {
        dict lappend sides $side $iterm
      }
    }
    if {[dict size $sides] != 4} { error "$name reaches [dict size $sides] edges, 4 expected" }
    $output_net setDoNotTouch false
    dict for {side loads} $sides {
      set buffer_name [string map [list .u_output_drive .u_side_drive_$side] $name]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set net [odb::dbNet_create $block "${buffer_name}_X"]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $output_net
      [$buffer findITerm X] connect $net
      # Beside the output driver, so that each edge's wire has a driver of
      # its own: set at the centroid of its loads, the four buffers left the
      # buf_16 with a tree to all four edges (374 fF of wire, 1.06 ns to the
      # far buffer's input at ss).
      lassign [$inst getLocation] x y
      set offset [expr {($side - 1.5) * 2 * [$master getWidth]}]
      $buffer setLocation [expr {int($x + $offset)}] $y
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    $output_net setDoNotTouch true
  }
  if {$buffers != 256} { error "$buffers edge buffers, 256 expected" }
  puts "Tile outputs: $buffers edge buffers"
}

# Kept track cells
# The bypass mux moves beside its output driver, so that the short net
# between them needs no repair, and the three kinds of track cell are then
# kept from resizing and removal.
proc keep_track_cells {} {
  set block [ord::get_db_block]
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {\.(u_mux\.u_drive|u_receive|u_output_drive)$} [$inst getName] -> kind]} continue
    if {$kind eq "u_output_drive"} {
      set source NULL
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      }
      if {$source eq "NULL"} { error "[$inst getName] has no driver" }
      lassign [$inst getLocation] x y
      set x [expr {$x - [[$source getMaster] getWidth]}]
      $source setLocation $x $y
    }
    $inst setDoNotTouch true
    incr kept
  }
  if {$kept != 1088} { error "$kept kept track cells, 1088 expected" }
  puts "Track cells: $kept kept"
}

# Antenna repair on kept wires
# A diode on a kept net is refused (ODB-0373), so the marks come off the
# nets for the repair and go back on after it.
proc repair_antennas_on_kept_nets {args} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch false
    }
  }
  repair_antennas {*}$args
  foreach net $kept { $net setDoNotTouch true }
}

# Release the switch-box cells for legalization
proc release_track_muxes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *.u_mux.u_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
