# Tile quarters and track cells of the partition
# Each tile's cells are placed in its own quarter of the core, with its
# switch-box cells and receivers held by script, so that the four tiles are
# laid out alike and every hop has a known length. The quarters leave a
# channel of 24 sites and 4 rows between them.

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

# Where a receiver's track enters its tile: the partition pin or the driver
# across the edge, held 20 um inside the tile, in database units
proc track_entry {receiver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(2.72 * $dbu)}]
  regexp {^u_tile_(\d)_(\d)\.} [$receiver getName] -> column row
  lassign [tile_box $column $row] x0 y0 x1 y1
  set net [[$receiver findITerm A] getNet]
  set source {}
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set source [list [$box xMin] [$box yMin]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [[$iterm getInst] getLocation] }
  }
  if {$source eq ""} { error "[$receiver getName] has no source" }
  lassign $source x y
  set margin [expr {round(20.0 * $dbu)}]
  set x [expr {max($x0 + $margin, min($x1 - $margin - [[$receiver getMaster] getWidth], $x))}]
  set y [expr {max($y0 + $margin, min($y1 - $margin, $y))}]
  return [list $x [expr {$y0 + ($y - $y0) / $row_height * $row_height}]]
}

# Switch boxes
# Side 0 is north, 1 east, 2 south and 3 west. The kept driver of each
# outgoing track sits inside its tile edge, level with the partition pin of
# the track (out then in on north and east, in then out on south and west),
# and an inner edge uses the same positions, so that both sides of every
# hop look alike. The other three cells of every track (the turn, the tile
# output's NAND and the merge) stand together in one group for each track
# index. The four turns of index i read index i of the other three sides,
# so each receiver's turn loads lie within its group. With the turns along
# the edges, each receiver's wire spanned its tile to reach three edges
# (0.83 to 0.98 ns at ss on the routed top, against 0.45 ns). The groups
# stand on the tile's diagonal, group i level with the east and west pins
# of index i and below the north and south pins of index i, so that every
# wire between a group and its pins runs straight. Gathered in a block at
# the middle of the tile, the same groups made the global route overflow
# wherever the wires converged (runs/partition_route.rst, twelfth round).
# The wire between a group and its edge is driven by the merge towards the
# driver, ahead of the hop, and by the receiver after it. Each side takes
# every third row of its group, which leaves room for the select decoders
# and the crossbar gates. The cells are held while the rest is placed
# around them.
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

    # Driver at the edge
    set first [expr {$side in {0 1}}]
    set position [expr {($track * 4 + ($first ? 0 : 2) + 0.5) / 128.0}]
    switch $side {
      0 - 2 {
        set x [expr {round(($column + $position) * $die_width / 2.0 * $dbu)}]
        set x [expr {max($x0 + $site_width, min($x1 - round(8.0 * $dbu), $x))}]
        set y [expr {$side == 0 ? $y1 - 2 * $row_height : $y0 + $row_height}]
      }
      1 - 3 {
        set y [expr {round(($row + $position) * $die_height / 2.0 * $dbu)}]
        set y [expr {max($y0 + $row_height, min($y1 - 2 * $row_height, $y))}]
        set y [expr {$y0 + ($y - $y0) / $row_height * $row_height}]
        set width [[$inst getMaster] getWidth]
        set x [expr {$side == 1 ? $x1 - $width - 4 * $site_width : $x0 + 4 * $site_width}]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed

    # Turn, own NAND and merge in the track's group
    lassign [track_group $column $row $track] x y
    incr y [expr {3 * $side * $row_height}]
    foreach part {u_turn u_own u_merge} {
      set cell [$block findInst $mux.$part]
      if {$cell eq "NULL"} { error "$mux.$part not found" }
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      incr x [[$cell getMaster] getWidth]
      incr placed
    }
  }
  if {$placed != 2048} { error "$placed switch-box cells placed, 2048 expected" }
  puts "Switch-box cells: $placed held, drivers at their tile edges and the rest in groups on each tile's diagonal"
}

# Switch-box group of track index i in a tile: x y of its first row
proc track_group {column row index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(2.72 * $dbu)}]
  set site_width [expr {round(0.46 * $dbu)}]
  set group_pitch [expr {44 * $site_width}]
  set group_rows 12
  lassign [tile_box $column $row] x0 y0 x1 y1
  set x [expr {$x0 + round(($index + 0.5) / 32.0 * ($x1 - $x0 - $group_pitch)) / $site_width * $site_width}]
  set y [expr {$y0 + round(($index + 0.5) / 32.0 * ($y1 - $y0 - $group_rows * $row_height)) / $row_height * $row_height}]
  return [list $x $y]
}

# Receivers at their tile edge, output drivers where placed
# A receiver stands just inside the edge where its track enters, beside the
# driver across the edge or the partition pin, so that the buf_16 drives
# the wire to its group and the crossbar. At the centroid of its loads the
# receivers left 0.75 ns of receiver part and -2.74 ns of slack at global
# route, against 0.47 ns and -0.48 ns at the edge (runs/partition_route.rst,
# twelfth round), since the driver's buf_8 then drove the long wire and the
# receiver took its slow edge. An output driver stays where the placer put
# it, between its flop and its loads; moved to their centroid it drew the
# flop's Q out to 152 fF. A partition track input gets an antenna diode
# beside its receiver.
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
      lassign [$inst getLocation] x y
    } else {
      lassign [track_entry $inst] x y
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
  puts "Track loads: $moved receivers at their edges and output drivers as placed, $diodes input diodes"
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

# Release the held cells for legalization
proc release_track_muxes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Antenna diodes on the other inputs
# The top's long nets into a partition, the configuration write bus among
# them, end on the first cell behind each pin, so that cell gets a diode
# beside it, which the abstract declares. Track inputs have theirs beside
# the receiver already. An input with several loads gets its diode beside
# the load nearest its pin. After repair and after the clock trees, each
# diode goes back onto its pin's net beside the first cell; the clock pins'
# diodes are taken off their nets while the trees are built.
proc nearest_load {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set nearest NULL
  set best 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest [$iterm getInst]
      set best $distance
    }
  }
  if {$nearest eq "NULL"} { error "input [$bterm getName] reaches no cell" }
  return $nearest
}

# Diode of an input pin. Brackets stay out of the name, since OpenSTA read
# the extraction's escaped bus brackets in an instance name as another
# instance and left 66 input nets partly annotated at sign-off.
proc input_diode_name {pin} {
  return "input_diode_[string map {[ _ ] _} $pin]"
}

proc place_input_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [string match track_* $name]} continue
    set load [nearest_load $bterm]
    set cell [odb::dbInst_create $block $diode [input_diode_name $name]]
    [$cell findITerm DIODE] connect [$bterm getNet]
    lassign [$load getLocation] x y
    $cell setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    incr diodes
  }
  puts "Input diodes: $diodes beside the first cells of the other partition inputs"
}

proc settle_input_diodes {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set cell [$block findInst [input_diode_name $name]]
    if {$cell eq "NULL"} continue
    # Port and tree buffers go in behind the pin with every load of its net,
    # the diode among them.
    set iterm [$cell findITerm DIODE]
    if {[$iterm getNet] ne [$bterm getNet]} {
      $iterm disconnect
      $iterm connect [$bterm getNet]
    }
    set load [nearest_load $bterm]
    lassign [$load getLocation] x y
    $cell setLocation [expr {$x + [[$load getMaster] getWidth]}] $y
  }
}
