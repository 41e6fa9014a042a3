# Fabric top floorplan
source [file join [file dirname [info script]] load.tcl]
load_netlist
source flow/common/scan_replace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Macro sizes
set partition [[ord::get_db] findMaster efpga_partition]
set sram [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# SRAM pitch
# SRAM r sits beside tile row r, so the SRAM pitch is half the partition's
# height rounded up to whole 6.9 um steps: 75 steps (517.5 um) for the
# 1,033.6 um partition. The steps keep every top edge 0.8 um above a
# multiple of 6.9 um, the offset at which the SRAMs' met4 pins routed
# clean. The busiest cut of a gap, at its west end, carries 98 nets on met3
# at 70% of its 0.68 um tracks, so a gap needs 95.2 um, and 75 steps give
# 100.96 um.
set step 6.9
set met3_pitch 0.68
set gap_nets 98
set pitch [expr {ceil($partition_height / 2.0 / $step) * $step}]
set gap [expr {$pitch - $sram_height}]
if {$gap < $gap_nets * $met3_pitch / 0.7} {
  error [format "SRAM gaps of %.2f um hold fewer than %d nets: the partition (%.2f um) is too short" \
    $gap $gap_nets $partition_height]
}
puts [format "SRAM pitch %.1f um, gaps %.2f um" $pitch $gap]

# RAM column strips
# Each strip holds one half of every RAM tile beside its SRAM, and the
# strips carry every vertical wire of the column, since nothing routes
# upward over an SRAM or a partition and only met5 crosses an SRAM
# (runs/top_route.rst). A strip must hold its largest half, scan flops
# included, at a quarter of the area beside one tile row, the density at
# which the 200 um west strip of the earlier tops routed with the whole RAM
# tile in it, with the 20 um band in front of the SRAMs' port 0 pins on top
# in the west. It must also carry its vertical wires: in the first global
# route of the split tiles about 300 nets crossed a cut through either
# strip (the half's own wiring, its copy of the write bus, readback, resets
# and the buses up to the upper partitions), and met2 and met4 give 3.0
# tracks a micron after derating, so at 70% of them a strip needs 141 um.
# A 10 um column for the clock spine and its taps comes on top of both.
set strip_density 0.25
set strip_nets 300
set vertical_tracks [expr {0.8 / 0.46 + 0.9 / 0.69}]
set half_area [dict create west 0.0 east 0.0]
foreach tile {0 1 2 3} {
  foreach half {west east} {
    set area 0.0
    foreach inst [$block getInsts] {
      if {![string match u_ram_tile_$tile.u_$half.* [$inst getName]]} continue
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
    if {$area == 0.0} { error "u_ram_tile_$tile.u_$half has no cells" }
    dict set half_area $half [expr {max([dict get $half_area $half], $area)}]
  }
}
proc strip_width {area band} {
  set cells [expr {$area / $::strip_density / $::pitch + $band}]
  set wires [expr {$::strip_nets / 0.7 / $::vertical_tracks}]
  return [expr {ceil((max($cells, $wires) + 10.0) / 0.46) * 0.46}]
}
set west_strip [strip_width [dict get $half_area west] 20.0]
set east_strip [strip_width [dict get $half_area east] 0.0]
puts [format "RAM halves %.0f um2 west and %.0f um2 east, strips %.2f um and %.2f um wide" \
  [dict get $half_area west] [dict get $half_area east] $west_strip $east_strip]

# Outline
# The upright holds the partitions at its outer sides and the RAM column
# between them: the SRAM stack with its two strips. A 20 um edge strip on
# the outer sides and at the top carries the tie cells of the outer track
# inputs. The one beside the notch also carries the write bus, resets,
# clocks and scan up to the north-east partition's south edge, about 60
# nets, and at 20 um its foot kept 37 edges over capacity in the first
# global route of the taller partition, so it is 40 um wide. The leg is
# 600 um long. Every edge is snapped to the site and row
# grid, so that no sliver row is left beside a macro.
#
# The band along the bottom and the leg beside it are sized by the signals
# that cross under the notch: the 132 user I/O runs, the configuration bus,
# readback and pointer, clocks, resets and scan, about 230 in all. Each has
# its horizontal part on met3 (0.68 um pitch, derated by 0.1 in global
# route), which needs 174 um, and a further 15% is left for the leg's own
# wiring on met3, so the band is 74 rows (201.28 um) high.
set site_width 0.46
set row_height 2.72
proc snap {value step} { return [expr {round($value / $step) * $step}] }
set edge 20.24
set notch_edge 40.48
set channel [expr {floor(($partition_height + 30.0) / $row_height) * $row_height - $partition_height}]
set crossing_signals 230
set met3_usable 0.9
set band_rows [expr {int(ceil($crossing_signals * $met3_pitch / $met3_usable * 1.15 / $row_height))}]
set band [expr {$band_rows * $row_height}]
set leg [snap 600.0 $site_width]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set sram_column [snap $sram_width $site_width]
set upright [expr {$edge + $notch_edge + 2 * [snap $partition_width $site_width] + $west_strip + $east_strip + $sram_column}]
set core_width [expr {$upright + $leg}]
set core_height [snap [expr {$band + 2 * $partition_height + $channel + $edge}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x $margin_x
set core_y $margin_y
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# Notch keep-out
# The ADC takes the upper right, so rows there are trimmed back to the
# upright, and a hard placement blockage and routing obstructions on every
# layer hold the notch free up to the die edge. The rows stop 1 um short of
# the obstructions, since a cell that abutted them left its pins' wiring
# too close (met1 spacing at x = 2,270 um in the first detailed route).
set notch_x [expr {$core_x + $upright}]
set notch_y [expr {$core_y + $band}]
set spacing [[lindex [$block getRows] 0] getSpacing]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] < [um $notch_y]} continue
  set sites [expr {([um [expr {$notch_x - 1.0}]] - [lindex $origin 0]) / $spacing}]
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}
odb::dbBlockage_create $block [um $notch_x] [um $notch_y] [um [expr {$core_x + $core_width}]] [um [expr {$core_y + $core_height}]]
foreach layer {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]
}

# Partitions
# All four are R0, lower and upper pairs at the same x and left and right
# pairs at the same y, so every track pin faces its partner straight across
# the channel or the RAM column.
set left_x [expr {$core_x + $edge}]
set right_x [expr {$left_x + [snap $partition_width $site_width] + $west_strip + $east_strip + $sram_column}]
set lower_y [expr {$core_y + $band}]
set upper_y [expr {$lower_y + $partition_height + $channel}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $partition} continue
  set name [$inst getName]
  switch -glob $name {
    *_sw { set location [list $left_x $lower_y] }
    *_nw { set location [list $left_x $upper_y] }
    *_se { set location [list $right_x $lower_y] }
    *_ne { set location [list $right_x $upper_y] }
    default { error "partition $name has no place in the 2x2 array" }
  }
  place_macro -macro_name $name -location $location -orientation R0 -exact
}

# SRAM stack
# SRAM r sits beside tile row r, sorted by instance name, at the pitch
# above. All are R0, so port 0 pins face west and down and port 1 pins face
# east and up into the gaps, which carry only the SRAM pins' wiring, the
# read data and the port 0 request to the east half. The top SRAM has 60 um
# above it for its port 1 wiring.
set top_edge [expr {floor(($core_y + $core_height - 60.0 - 0.8) / $step) * $step + 0.8}]
set sram_x [expr {$left_x + [snap $partition_width $site_width] + $west_strip}]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram} { lappend srams [$inst getName] }
}
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }
set row 0
foreach name [lsort -dictionary $srams] {
  set y [expr {$top_edge - (3 - $row) * $pitch - $sram_height}]
  place_macro -macro_name $name -location [list $sram_x $y] -orientation R0 -exact
  incr row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Rows under macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# SRAM pin access
# Port 0 enters each SRAM on its west edge (address, clock, chip and write
# enable on met3 and met4) and on its bottom edge beside the south-west
# corner. With the RAM tiles packed against that edge, global route left
# 2,556 edges over capacity there (runs/top_route.rst). A 20 um band along
# the west edge, reaching 20 um below the corner, is a soft placement
# blockage. Its rows stay, with their taps, so that legalization can still
# put the antenna diodes of the SRAM pins there, which found no place when
# the rows were cut (DPL-0036 in the top's global route).
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  set band [odb::dbBlockage_create $block [expr {[$box xMin] - [um 20.0]}] [expr {[$box yMin] - [um 20.0]}] \
    [$box xMin] [$box yMax]]
  $band setSoft
}

# RAM column gaps
# Nothing routes upward over an SRAM. Logic that the placer spread over the
# gaps above and below one SRAM was joined straight over it, and global
# route put about 89,000 edges over capacity there, however wide the strips
# (runs/top_route.rst). The gaps are soft placement blockages, so that they
# hold no logic and carry only wiring between the SRAM pins and the strips.
# Their rows stay for the read data buffers, which placement holds beside
# their pins, and for the diodes of the SRAM's bottom- and top-edge input
# pins, which found no place when the rows were cut.
set column_left [um $sram_x]
set column_right [expr {$column_left + [$sram getWidth]}]
set gap_bottom [um $lower_y]
set edges [list $gap_bottom]
foreach name [lsort -dictionary $srams] {
  set sram_box [[$block findInst $name] getBBox]
  lappend edges [$sram_box yMin] [$sram_box yMax]
}
lappend edges [um [expr {$core_y + $core_height}]]
foreach {bottom top} $edges {
  if {$top - $bottom < [um 1.0]} continue
  [odb::dbBlockage_create $block $column_left $bottom $column_right $top] setSoft
}

# Channel mouths
# The placer would fill the 30 um channels between lower and upper partitions
# with logic, and the straight track wiring across them would then overflow.
foreach x [list $left_x $right_x] {
  set box [odb::dbBlockage_create $block [um $x] [um [expr {$lower_y + $partition_height}]] \
    [um [expr {$x + $partition_width}]] [um $upper_y]]
  $box setSoft
}

# Pins
# Every pin sits on the leg's bottom edge. Clock, reset and test come first,
# nearest the upright, so that the I/O registers beside their pins are
# clocked early from the root of the trunk (design review R16). The user I/O
# of each I/O tile follows in a group, tile 0 first because its run is the
# longest, then AXI at the far end beside the controller.
set pin_x [expr {$notch_x + 10.0}]
set control [get_ports {clk rst_n cfg_phase test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $control -region bottom:$pin_x-[expr {$pin_x + 60.0}]
set pin_x [expr {$pin_x + 62.0}]
for {set tile 0} {$tile < 4} {incr tile} {
  set names [list "user_irq\[$tile\]"]
  for {set bit [expr {16 * $tile}]} {$bit < 16 * $tile + 16} {incr bit} {
    lappend names "user_in\[$bit\]" "user_out\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -region bottom:$pin_x-[expr {$pin_x + 80.0}]
  set pin_x [expr {$pin_x + 82.0}]
}
set_io_pin_constraint -pin_names [get_ports s_axi_*] \
  -region bottom:$pin_x-[expr {$die_width - 10.0}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1.38 \
  -exclude left:* -exclude right:* -exclude top:* -exclude bottom:0-[expr {$notch_x + 5.0}]

write_db $::env(TOP_BUILD)/2_floorplan.odb
