# Fabric top placement
source [file join [file dirname [info script]] load.tcl]
load_database 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1
global_connect

# Tie cells
# Synthesis leaves one tie cell for all outer track inputs. Each load gets its
# own, placed beside its partition pin in the edge strips.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Port buffers
# test_mode is held by case analysis in the flow constraints, which
# buffer_ports skips.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# I/O tiles
# Each I/O tile's registers reach its bottom tile's south edge in one cycle
# while the pins are up to 2 mm away, so its sequential cells are set out by
# script in the band right under that tile and held there through global
# placement. The global placer's regions are not used: with macros in the
# die it miscounts their free area and diverges.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efpga_partition"} { dict set partitions [$inst getName] [$inst getBBox] }
}
set band_top [[dict get $partitions u_part_sw] yMin]
set tile_width [expr {[[dict get $partitions u_part_sw] getDX] / 2}]
set columns [list \
  [[dict get $partitions u_part_sw] xMin] \
  [expr {[[dict get $partitions u_part_sw] xMin] + $tile_width}] \
  [[dict get $partitions u_part_se] xMin] \
  [expr {[[dict get $partitions u_part_se] xMin] + $tile_width}]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set held {}
for {set tile 0} {$tile < 4} {incr tile} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first "u_io_tile_$tile." [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend cells [$inst getName]
    }
  }
  set per_row [expr {max(1, int(ceil([llength $cells] / 8.0)))}]
  set spacing [expr {($tile_width - round(10 * $dbu)) / $per_row}]
  set index 0
  foreach name [lsort -dictionary $cells] {
    set inst [$block findInst $name]
    set x [expr {[lindex $columns $tile] + round(5 * $dbu) + ($index % $per_row) * $spacing}]
    set y [expr {$band_top - round(12 * $dbu) - ($index / $per_row) * 2 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
  puts "I/O tile $tile: [llength $cells] sequential cells held"
}

# RAM tile word pointers
# The RAM column's word pointer is one chain from the controller in the leg
# through the four tiles and back, and it drew the pointer flops and row clock
# gates of the upper tiles down by up to 1.3 mm. Each tile's pointer flops
# and clock gates are set in a line in the gap under its own SRAM and held
# through global placement.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set tile [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  set rows $tile.u_config_rows
  set separator .
  if {[$block findInst [format {%s/pointer\[0\]$_DFFE_PN0P_} $rows]] ne "NULL"} { set separator / }
  set cells {}
  for {set row 0} {[set pointer [$block findInst [format {%s%spointer\[%d\]$_DFFE_PN0P_} $rows $separator $row]]] ne "NULL"} {incr row} {
    lappend cells $pointer [$block findInst [format {%s%sg_row\[%d\].u_clock_gate.u_gate} $rows $separator $row]]
  }
  if {[llength $cells] == 0 || "NULL" in $cells} { error "$tile: word pointer cells not found" }
  set x [expr {[$box xMin] + round(100 * $dbu)}]
  set y [expr {[$box yMin] - 6 * $row_height}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend held $cell
    incr x [expr {round(20 * $dbu)}]
  }
  puts "$tile: [llength $cells] pointer flops and clock gates held under [$inst getName]"
}

# Local configuration buses of the RAM tiles
# The write bus and the configuration reset reach every latch of the fabric,
# and as single nets they drew the latches of the upper RAM tiles down to the
# partitions' bus pins at the channel, far from the selects that they set.
# Each RAM tile's latches get their own buffered copy of these nets, driven
# from the gap under the tile's SRAM and held there through global placement.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set tile [lindex [split [$inst getName] .] 0]
  set loads [dict create]
  foreach latch [get_cells $tile.u_config_rows*g_latch.u_latch.u_latch] {
    foreach pin [get_pins -of_objects $latch] {
      if {[get_property $pin lib_pin_name] ni {D RESET_B}} continue
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set box [$inst getBBox]
  set x [expr {double([$box xMin]) / $dbu + 100.0}]
  set y [expr {double([$box yMin] - 10 * $row_height) / $dbu}]
  set index 0
  dict for {net pins} $loads {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [lindex $pins 0]] \
      -load_pins $pins -location [list $x $y] -buffer_name ${tile}_config_buffer_$index
    set x [expr {$x + 15.0}]
    incr index
  }
  foreach buffer [$block getInsts] {
    if {![string match ${tile}_config_buffer_* [$buffer getName]]} continue
    $buffer setPlacementStatus FIRM
    lappend held $buffer
  }
  puts "$tile: [dict size $loads] configuration nets buffered beside [$inst getName]"
}

# RAM track selects
# Each crossing track passes one 2:1 select in the strip beside the partition
# that receives it, so that the select drives a short stub and the long run
# over the SRAM is a plain buffered wire. The select driving each
# partition track input that faces the RAM column is set beside that pin and
# held through global placement.
set receivers [list \
  u_part_sw track_east_in 1 u_part_nw track_east_in 1 \
  u_part_se track_west_in 0 u_part_ne track_west_in 0]
foreach {name bus east} $receivers {
  set inst [$block findInst $name]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match "$bus*" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set select [$driver getInst]
      if {[[$select getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set width [[$select getMaster] getWidth]
      if {$east} {
        set x [expr {[[$inst getBBox] xMax] + round(2 * $dbu)}]
      } else {
        set x [expr {[[$inst getBBox] xMin] - round(2 * $dbu) - $width}]
      }
      $select setLocation $x [expr {$y - $row_height / 2}]
      $select setPlacementStatus FIRM
      lappend held $select
      incr count
    }
  }
  puts "$name: $count track selects held beside $bus"
}

# Global placement
# Each partition's scan_en pin loads 1.6 pF in its placed view, and the timing
# driven placer's rebuffering of that net stops with a logger error. The net is
# left alone here and buffered by repair_design below.
set scan_enable [get_nets -of_objects [get_pins u_part_*/scan_en]]
set_dont_touch $scan_enable
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
unset_dont_touch $scan_enable

# Scan chains of the top's own flops
set scan_chains {{scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]}}
set scan_chain_file $::env(TOP_BUILD)/scan_chains.txt
source flow/common/scan_stitch.tcl
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Electrical repair and timing repair at the slow corner
# repair_design leaves nets that case analysis holds constant alone, so the
# write strobe and test_mode are released for it. They are constant in the user
# mode but switch in the config and shift modes.
estimate_parasitics -placement
set held_pins [get_pins {u_config_controller.cfg_write$_DFF_PN0_/Q}]
unset_case_analysis $held_pins
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $held_pins
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.05 -max_utilization 70

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_BUILD)/4_place.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
