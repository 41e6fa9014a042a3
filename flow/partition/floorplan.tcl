# Logic partition floorplan
source flow/partition/corners.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_verilog $::env(PARTITION_BUILD)/1_synth.v
link_design efpga_partition

source flow/common/scan_replace.tcl

# Core size
# The core height is two tile rows at the top's SRAM pitch, given in rows
# by PARTITION_CORE_ROWS, since the RAM column's gaps set that pitch. The
# width is given in sites by PARTITION_CORE_SITES and held, so that small
# changes of the netlist leave the abstract and the top's floorplan as they
# are. Widths snap to the site (0.46 um) and heights to the row (2.72 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_rows $::env(PARTITION_CORE_ROWS)
set core_sites $::env(PARTITION_CORE_SITES)
set core_height [expr {$core_rows * 2.72}]
set core_width [expr {$core_sites * 0.46}]
puts [format "Cell area %.0f um2, core %.2f x %.2f um, %.1f%%" $cell_area $core_width $core_height \
  [expr {100.0 * $cell_area / $core_width / $core_height}]]

# Die
# The margin keeps the pins clear of the rows: 22 sites at the sides and
# 4 rows at the top and bottom.
set margin_x 10.12
set margin_y 10.88
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl

# Pins
# Each tile edge is divided into 128 positions. Track pins take the even
# ones, in pairs, so track i leaves one edge where it arrives on the opposite
# edge (out then in on north and east, in then out on south and west), and
# neighbouring partitions connect straight across the channel and across the
# RAM column. The other pins take the odd positions between the pairs.
proc place_edge_pin {name side position} {
  global die_width die_height
  switch $side {
    north { set layer met2; set pitch 0.46; set location [list $position [expr {$die_height - 0.5}]] }
    south { set layer met2; set pitch 0.46; set location [list $position 0.5] }
    east { set layer met3; set pitch 0.68; set location [list [expr {$die_width - 0.5}] $position] }
    west { set layer met3; set pitch 0.68; set location [list 0.5 $position] }
  }
  set on_track [expr {$pitch * (floor($position / $pitch) + 0.5)}]
  if {$side in {north south}} {
    lset location 0 $on_track
    set size {0.28 1.0}
  } else {
    lset location 1 $on_track
    set size {1.0 0.3}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

proc edge_position {side half index} {
  global die_width die_height
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  return [expr {($half + ($index + 0.5) / 128.0) * $length / 2.0}]
}

# Track pins
foreach bterm [$block getBTerms] {
  if {![regexp {^track_(north|south|east|west)_(in|out)\[(\d+)\]$} [$bterm getName] -> side direction bit]} {
    continue
  }
  set first [expr {($side in {north east}) == ($direction eq "out")}]
  set index [expr {4 * ($bit % 32) + ($first ? 0 : 2)}]
  place_edge_pin [$bterm getName] $side [edge_position $side [expr {$bit / 32}] $index]
}

# Readback and word pointer
# Readback and the token enter on the north edge and leave on the south edge
# at the same position, readback over the west tile column that carries it.
foreach bterm [$block getBTerms] {
  if {[regexp {^cfg_rdata_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    set half 0
    set gap $bit
  } elseif {[regexp {^cfg_token_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} {
    set half $bit
    set gap [expr {$bit == 0 ? 32 : 1}]
  } else {
    continue
  }
  set side [expr {$direction eq "in" ? "north" : "south"}]
  place_edge_pin [$bterm getName] $side [edge_position $side $half [expr {2 * $gap + 1}]]
}

# Clocks in the middle of the south edge
place_edge_pin clk south [edge_position south 0 127]
place_edge_pin cfg_clk south [edge_position south 1 1]

# Write bus, resets and test
# The remaining pins take the south edge's east half after the token, in
# name order.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
set gap 2
foreach name [lsort -dictionary $unplaced] {
  if {$gap > 63} {
    error "south edge: no position left for $name"
  }
  place_edge_pin $name south [edge_position south 1 [expr {2 * $gap + 1}]]
  incr gap
}

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Tiles
# Each tile's switch-box cells are held along the edges of its quarter of
# the core at placement (flow/partition/tiles.tcl), and the placer keeps the
# rest of the tile with them. Exclusive regions for the tiles held every
# cell in its quarter too, but cost 40% more wire and four times the
# global-route overflow (runs/partition_route.rst).
source flow/partition/tiles.tcl
remove_track_buffers

write_db $::env(PARTITION_BUILD)/2_floorplan.odb
