# Views and design for the top's own stages
set_thread_count $::env(TOP_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set partition_views $::env(PARTITION_VIEWS)
set partition_lef $::env(TOP_BUILD)/partition/efpga_partition.lef
set sram_views $::env(TOP_BUILD)/sram
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Netlist with its physical views
proc load_netlist {} {
  global platform partition_lef sram_views sram
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $partition_lef
  read_lef $sram_views/$sram.lef
  read_verilog $::env(TOP_BUILD)/1_synth.v
  link_design efpga_top
}

# Database of an earlier stage, timed at the slow and fast corners
# The SRAM has a typical view alone, which serves both corners under its own
# derate in the constraints.
proc load_database {stage} {
  global platform cell_libs partition_views sram_views sram
  define_corners ss ff
  read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ss $partition_views/efpga_partition_ss.lib
  read_liberty -corner ss $sram_views/${sram}_TT_1p8V_25C.lib
  read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner ff $partition_views/efpga_partition_ff.lib
  read_liberty -corner ff $sram_views/${sram}_TT_1p8V_25C.lib
  read_db $::env(TOP_BUILD)/$stage.odb
  read_sdc constraints/efpga_top/flow.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
}

# Database of a stage after the clock trees, with the constraints read again
# for built trees, and the stage's report folder
# Global route stage names
# The top's own route starts from its clock trees. The ECO routes its
# repaired placement again through the same stages under its own names.
set ::groute_from [expr {[info exists ::env(TOP_GROUTE_FROM)] ? $::env(TOP_GROUTE_FROM) : "5_cts"}]
set ::groute_to [expr {[info exists ::env(TOP_GROUTE_TO)] ? $::env(TOP_GROUTE_TO) : "5_global_route"}]

proc load_routing_database {stage} {
  load_database $stage
  set ::clock_tree_built 1
  read_sdc constraints/efpga_top/flow.sdc
  set_propagated_clock [all_clocks]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  file mkdir $::env(TOP_BUILD)/reports
}

# Routing layers and derating of the global routes
proc route_layers {} {
  # Clock nets stay off met1 and met2, which the cell pins crowd.
  set_routing_layers -signal met1-met5 -clock met3-met5
  # met1 is derated most, since the cell pins leave little of it. The band
  # under the partitions carries every signal between the leg and the fabric
  # east to west on met1 and met3, and with 0.6 and 0.2 on them it kept about
  # 130 edges over capacity (runs/top_route.rst, fourth round).
  set_global_routing_layer_adjustment met1 0.5
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1

  # A 6.9 um gcell holds only two met5 tracks, so a 0.2 derating costs whole
  # tracks there: it took 35% of met5 against 22% of the other layers. met5
  # carries the crossings over the SRAMs and has no cell pins, so it is routed
  # at its full count.
  set_global_routing_layer_adjustment met5 0.0
}

# Rows for the links between the strips
# Over an SRAM the crossings' 6.9 um global-route rows are closed to every
# other net. A link runs on met5 from its buffer, up to 35 um west of the
# SRAM, to its load, up to 15 um east of it. Beside the SRAM the grid's
# met5 straps stand twice as dense as over it, so a track counts as free
# only where no strap comes near it over that whole span. A link counted
# free over the SRAM alone ran into a strap at the SRAM's edge, jogged on
# met5 into the next track and shorted a crossing there (153 met5
# violations at the tenth detailed-route pass, runs/top_route.rst). A
# crossing's row gives a link each free track beyond the crossing's own,
# and a row with no crossing gives one link each free track.
# Returns, for each SRAM from the bottom up, two lists of rows: the
# crossings' rows and then the other rows, each row once for each link
# that it can take, counted in global-route cells from the origin.
proc strip_link_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gcell [expr {round(6.9 * $dbu)}]
  set west_reach [expr {round(35.0 * $dbu)}]
  set east_reach [expr {round(15.0 * $dbu)}]
  set met5 [[ord::get_db_tech] findLayer met5]
  # A wire's centre line within half a strap, the spacing and half a wire
  # of a strap's edge is closed.
  set keep [expr {[$met5 getSpacing] + [$met5 getWidth] / 2}]

  set crossing_rows [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {u_crossing_select\.u_crossing_drive$} [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "efpga_partition"} continue
      set box [$iterm getBBox]
      dict set crossing_rows [expr {([$box yMin] + [$box yMax]) / 2 / $gcell}] 1
    }
  }

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $met5} { lappend straps $wire }
      }
    }
  }
  lassign [[$block findTrackGrid $met5] getGridPatternY 0] origin count step

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend srams [$inst getBBox] }
  }
  set result {}
  foreach box [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $srams] {
    set span_low [expr {[$box xMin] - $west_reach}]
    set span_high [expr {[$box xMax] + $east_reach}]
    set rows {}
    set others {}
    for {set row [expr {([$box yMin] + $gcell - 1) / $gcell}]} {($row + 1) * $gcell <= [$box yMax]} {incr row} {
      set low [expr {$row * $gcell}]
      set high [expr {$low + $gcell}]
      set tracks 0
      for {set y [expr {$origin + max(0, ($low - $origin + $step - 1) / $step) * $step}]} {$y < $high} {incr y $step} {
        set free 1
        foreach wire $straps {
          if {[$wire xMax] > $span_low && [$wire xMin] < $span_high
              && $y > [$wire yMin] - $keep && $y < [$wire yMax] + $keep} { set free 0 }
        }
        incr tracks $free
      }
      if {[dict exists $crossing_rows $row]} {
        for {set link 1} {$link < $tracks} {incr link} { lappend rows $row }
      } else {
        for {set link 0} {$link < $tracks} {incr link} { lappend others $row }
      }
    }
    lappend result [list $rows $others]
  }
  return $result
}

# Cells out of the RAM column
# Neither the global placer nor repair keeps to the soft blockages over the
# gaps, and the placer pulls a few cells of one half into the other strip.
# Ahead of each legalization, every movable cell over the column above the
# band goes to the nearer strip, and every cell of a RAM tile half to its
# own strip, each at its own height. The SRAM read buffers, taps, tie cells
# and diodes stay. The west strip's target ends at the 20 um band in front
# of the SRAMs' port 0 pins. The legalizer still filled the foot of the
# lowest gap from the crowded band below, and the first sites beside the
# SRAMs' east edge, so each gap is a hard blockage while it runs, less 25 um
# beside each SRAM over the span of its read pins for the read buffers,
# and the caller releases it afterwards (release_column), since the antenna
# diodes of the SRAM pins need its rows.
proc keep_out_of_column {} {
  set block [ord::get_db_block]
  set band [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  set site [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
  set core_left [[$block getCoreArea] xMin]
  set column ""
  set west_edge [[$block getCoreArea] xMin]
  set east_edge [[$block getCoreArea] xMax]
  set band_top [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { set column [$inst getBBox] }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "efpga_partition"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$column xMin]} { set west_edge [expr {max($west_edge, [$box xMax])}] }
    if {[$box xMin] >= [$column xMax]} { set east_edge [expr {min($east_edge, [$box xMin])}] }
    set band_top [expr {min($band_top, [$box yMin])}]
  }
  set middle [expr {([$column xMin] + [$column xMax]) / 2}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {__(tapvpwrvgnd|conb|diode)_} [$master getName]] || [regexp {\.u_sram\.g_read} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[regexp {^u_ram_tile_\d\.u_(west|east)\.} [$inst getName] -> half]} {
    } elseif {[$box xMax] > [$column xMin] && [$box xMin] < [$column xMax] && [$box yMax] > $band_top} {
      set half [expr {[$box xMin] + [$box xMax] < 2 * $middle ? "west" : "east"}]
    } else {
      continue
    }
    if {$half eq "west"} {
      set x [expr {max($west_edge, min([$box xMin], [$column xMin] - $band - [$master getWidth]))}]
    } else {
      set x [expr {min($east_edge - [$master getWidth], max([$box xMin], [$column xMax] + $site))}]
    }
    set x [expr {$x - ($x - $core_left) % $site}]
    if {$x == [$box xMin]} continue
    $inst setLocation $x [$box yMin]
    incr moved
  }
  puts "$moved cells moved out of the RAM column or into their own strip"

  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {round(25.0 * $dbu)}]
  set pins_left [expr {[$column xMin] + round(130.0 * $dbu)}]
  set pins_right [expr {[$column xMax] - round(145.0 * $dbu)}]
  set edges [list $band_top 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    lappend edges [[$inst getBBox] yMin] $clearance [[$inst getBBox] yMax] $clearance
  }
  lappend edges [[$block getCoreArea] yMax] 0
  set edges [lsort -integer -stride 2 -index 0 $edges]
  set blockages {}
  foreach {bottom bottom_clear top top_clear} [lrange $edges 0 end] {
    if {$top eq "" || $top <= $bottom} continue
    lappend blockages [odb::dbBlockage_create $block [$column xMin] $bottom $pins_left $top]
    lappend blockages [odb::dbBlockage_create $block $pins_right $bottom [$column xMax] $top]
    if {$top - $top_clear > $bottom + $bottom_clear} {
      lappend blockages [odb::dbBlockage_create $block $pins_left [expr {$bottom + $bottom_clear}] $pins_right [expr {$top - $top_clear}]]
    }
  }
  return $blockages
}

proc release_column {blockages} {
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}
