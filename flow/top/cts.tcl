# Fabric top clock trees
source [file join [file dirname [info script]] load.tcl]
load_database 4_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Partition insertion delay
# The partition's own tree adds this much behind each of its clock pins, so
# the top reaches the pin earlier than its own registers by the same amount.
set insertion_file $::env(PARTITION_VIEWS)/efpga_partition_clock.tcl
if {![file exists $insertion_file]} { error "partition clock insertion file $insertion_file not found" }
source $insertion_file
foreach clock {clk cfg_clk} {
  foreach corner {ss ff} {
    if {![info exists partition_insertion($clock,$corner)]} {
      error "$insertion_file gives no insertion for $clock at $corner"
    }
  }
}

# Landmarks
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    efpga_partition { lappend partitions $inst }
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend srams $inst }
  }
}
set srams [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $srams]
set core [$block getCoreArea]
set band_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set band_y [expr {([$core yMin] + $band_top) / 2}]
# The column has a spine up each strip beside the SRAMs, since nothing
# routes upward over an SRAM, so the east halves' clocks never cross a gap.
set sram_box [[lindex $srams 0] getBBox]
set strip_west [$core xMin]
set strip_east [$core xMax]
foreach inst $partitions {
  if {[[$inst getBBox] xMax] <= [$sram_box xMin]} { set strip_west [expr {max($strip_west, [[$inst getBBox] xMax])}] }
  if {[[$inst getBBox] xMin] >= [$sram_box xMax]} { set strip_east [expr {min($strip_east, [[$inst getBBox] xMin])}] }
}
set column_x [expr {($strip_west + [$sram_box xMin]) / 2}]
set east_column_x [expr {([$sram_box xMax] + $strip_east) / 2}]
set west_x [expr {[tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]] \
  + [[[lindex $partitions 0] getBBox] getDX] / 2}]
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]

# Gaps of the RAM column
set gaps [list [expr {($band_top + [[[lindex $srams 0] getBBox] yMin]) / 2}]]
foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
  lappend gaps [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
}
lappend gaps [expr {([[[lindex $srams end] getBBox] yMax] + [$core yMax]) / 2}]

# The upper partitions' clock pins face the channel, which lines up with the
# gap nearest the column's middle, so the column is driven from that gap.
set channel_y [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set middle_y [lindex $gaps 0]
foreach gap $gaps {
  if {abs($gap - $channel_y) < abs($middle_y - $channel_y)} { set middle_y $gap }
}

# Clock sources
# The divider and the test multiplexer's clk input stay on the port net,
# ahead of the root buffer, so that cfg_clk starts as early as possible.
set clock_mux [$block findInst [get_full_name [[get_property [get_clocks cfg_clk] sources] instance]]]
set divider [[[[$clock_mux findITerm A0] getNet] getFirstOutput] getInst]
set cfg_clk_net [[$clock_mux findITerm X] getNet]
lassign [$clock_mux getLocation] mux_x mux_y

# Trunk route
# Nodes are {x y parent}, with parent -1 for the root. The band runs from
# the pin past the foot of each strip to the west partitions. From each
# strip's foot a spine climbs straight to the middle gap's height, and from
# there it runs up and down the strip with a node beside every gap, so that
# gaps at equal distance from the middle are at equal depth.
proc band_points {from to} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / double([um 600.0]))))}]
  set points {}
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [expr {$from + ($to - $from) * $step / $steps}]
  }
  return $points
}
set route {}
set parent -1
set strip_feet {}
foreach {from to} [list $pin_x $east_column_x $east_column_x $column_x $column_x $west_x] {
  foreach x [band_points $from $to] {
    lappend route [list $x $band_y $parent]
    set parent [expr {[llength $route] - 1}]
  }
  if {$to != $west_x} { lappend strip_feet $to $parent }
}
foreach {x foot} $strip_feet {
  lappend route [list $x $middle_y $foot]
  set middle [expr {[llength $route] - 1}]
  foreach side [list [lsort -real -increasing $gaps] [lsort -real -decreasing $gaps]] {
    set parent $middle
    foreach gap $side {
      if {($gap - $middle_y) * ([lindex $side end] - $middle_y) <= 0} continue
      lappend route [list $x $gap $parent]
      set parent [expr {[llength $route] - 1}]
    }
  }
}

# Netlist edits
# Nets take the name of their driver with _net, since a Verilog netlist
# cannot give a net and an instance one name.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}
proc add_buffer {name cell x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}
proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
proc is_clock_gate {inst} { return [string match *dlclkp* [[$inst getMaster] getName]] }

# User I/O registers and cfg_phase
# The SoC times user_out and cfg_phase from the clk pin, so these registers
# hang on taps of their own early in the trunk and are balanced only among
# themselves (at most 3.4 ns of insertion at ss, design review R16). The I/O
# tiles' configuration rows run on cfg_clk and join its register taps: in the
# io group their late divided clock set the target for every port register.
proc is_port_register {inst} {
  return [regexp {^u_io_tile_\d\.|^u_clocking\.cfg_phase} [$inst getName]]
}
proc distance {x0 y0 x1 y1} { return [expr {abs($x0 - $x1) + abs($y0 - $y1)}] }
proc nearest {x y points} {
  set best 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] point_x point_y
    lassign [lindex $points $best] best_x best_y
    if {[distance $x $y $point_x $point_y] < [distance $x $y $best_x $best_y]} { set best $index }
  }
  return $best
}

# Trunks, taps and sinks
# Sinks go to a tap at the nearest node, clock gates to a tap of their own,
# so that their branch can be set early by the gate's delay. SRAM clock pins
# leave the net here and join the register tree once it is built.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tap_cell sky130_fd_sc_hd__clkbuf_8
set partition_pins {}
set partition_taps {}
set register_taps {}
set sram_pins {}
foreach {clock net root_x root_y offset} [list \
  clk [$block findNet clk] $pin_x [expr {[$core yMin] + [um 8.0]}] 0 \
  cfg_clk $cfg_clk_net $mux_x [expr {$mux_y + [um 8.0]}] [um 10.0]] {
  # Sinks by kind
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $divider || $inst eq $clock_mux} continue
    if {[[$inst getMaster] getName] eq "efpga_partition"} {
      lappend partition_pins $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sram_pins $iterm
      $iterm disconnect
    } else {
      lappend sinks $iterm
    }
  }

  # Root and nodes, 10 um from the other clock's
  set root_net [add_net ${clock}_root]
  add_buffer ${clock}_root $trunk_cell $root_x $root_y $net $root_net
  set node_nets {}
  set index 0
  foreach node $route {
    lassign $node x y parent
    set input [expr {$parent < 0 ? $root_net : [lindex $node_nets $parent]}]
    set node_net [add_net ${clock}_trunk_$index]
    add_buffer ${clock}_trunk_$index $trunk_cell [expr {$x + $offset}] $y $input $node_net
    lappend node_nets $node_net
    incr index
  }
  # Register taps
  set sites [concat [list [list $root_x $root_y -1]] $route]

  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best [nearest $x $y $sites]
    set kind register
    if {[is_clock_gate [$iterm getInst]]} {
      set kind gate
    } elseif {$clock eq "clk" && [is_port_register [$iterm getInst]]} {
      set kind io
    }

    # Port registers take the root or a band node only. A spine node is
    # reached through the middle gap, and one near the band gave 7 port
    # registers 4.2 ns of insertion, which set the target of them all.
    if {$kind eq "io"} {
      set best 0
      for {set index 1} {$index < [llength $sites]} {incr index} {
        lassign [lindex $sites $index] site_x site_y
        if {$site_y != $band_y} continue
        lassign [lindex $sites $best] best_x best_y
        if {[distance $x $y $site_x $site_y] < [distance $x $y $best_x $best_y]} { set best $index }
      }
    }
    dict lappend groups($clock) "$best $kind" $iterm
  }
  dict for {key members} $groups($clock) {
    lassign $key site kind
    lassign [lindex $sites $site] x y
    set input [expr {$site == 0 ? $root_net : [lindex $node_nets [expr {$site - 1}]]}]
    set name ${clock}_tap_[expr {$site == 0 ? "root" : $site - 1}]_$kind
    set tap_net [add_net $name]
    set shift [um [expr {$kind eq "gate" ? 12.0 : 6.0}]]

    # An I/O tap drives its registers itself from their middle, one level
    # less than a leaf tree, because the farthest tap's arrival sets the
    # output ports' clock latency (3.46 ns at ss with a leaf tree, design
    # review R16).
    if {$kind eq "io"} {
      set xs [lmap iterm $members { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $members { lindex [$iterm getAvgXY] 2 }]
      add_buffer $name sky130_fd_sc_hd__clkbuf_16 [mean $xs] [mean $ys] $input $tap_net
      foreach iterm $members { move_sink $iterm $tap_net }
      lappend register_taps $clock $name
      continue
    }
    add_buffer $name $tap_cell [expr {$x + $offset}] [expr {$y + $shift}] $input $tap_net
    foreach iterm $members { move_sink $iterm $tap_net }
    lappend register_taps $clock $name
  }

  # Partition pins, each with a buffer at the nearest node
  # The north-east partition's pins lie 1.2 mm from theirs, and the wire gave
  # them 1.01 ns of slew at ss against 0.75 (runs/top_signoff.rst). A pin
  # over 600 um away gets its buffer beside the pin instead, driven over
  # the wire by a second buffer at the node.
  foreach iterm $partition_pins {
    if {[$iterm getNet] ne $net} continue
    set partition [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best [nearest $x $y $route]
    set name ${clock}_[$partition getName]
    set pin_net [add_net $name]
    lassign [lindex $route $best] node_x node_y
    set input [lindex $node_nets $best]
    set buffer_x [expr {$node_x + $offset}]
    set buffer_y [expr {$node_y - [um 6.0]}]
    if {[distance $x $y $node_x $node_y] > [um 600.0]} {
      set drive_net [add_net ${name}_drive]
      add_buffer ${name}_drive $trunk_cell $buffer_x $buffer_y $input $drive_net
      set input $drive_net
      set box [$partition getBBox]
      set buffer_x $x
      set buffer_y $y
      if {$y <= [$box yMin]} {
        set buffer_y [expr {$y - [um 6.0]}]
      } elseif {$y >= [$box yMax]} {
        set buffer_y [expr {$y + [um 6.0]}]
      } elseif {$x <= [$box xMin]} {
        set buffer_x [expr {$x - [um 6.0]}]
      } else {
        set buffer_x [expr {$x + [um 6.0]}]
      }
    }
    add_buffer $name $trunk_cell $buffer_x $buffer_y $input $pin_net
    move_sink $iterm $pin_net
    lappend partition_taps $clock $name
  }
}
global_connect
detailed_placement -max_displacement {1600 100}

# Leaf trees
# The builder works below the taps alone, since a run from the port would
# buffer the trunk again. Each clock gate's output gets a tree of its own.
# The I/O tap gets one too: driving its 133 registers along the leg alone,
# it left 432 ps of clock slew at tt against 150 ps (runs/top_signoff.rst).
# Leaves of 12 sinks in place of 20, since the leaf nets of the register
# taps left another 244 clock pins over that limit.
set leaf_nets {}
foreach {clock name} $register_taps {
  lappend leaf_nets ${name}_net
  if {![string match *_gate $name]} continue
  foreach iterm [[$block findNet ${name}_net] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      lappend leaf_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}

# The builder moves each leaf net's driver to the middle of its sinks. The
# taps go back to their nodes afterwards. The clock gates stay where the
# builder puts them, because each word row spreads over both strips and a
# gate's own place can lie 600 um from the middle of its latches.
set drivers {}
foreach {clock name} $register_taps {
  set inst [$block findInst $name]
  lappend drivers $inst [$inst getLocation]
}
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf sky130_fd_sc_hd__clkbuf_8 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 -obstruction_aware \
  -dont_use_dummy_load
foreach {inst location} $drivers { $inst setLocation {*}$location }
set_propagated_clock [all_clocks]

# Leaf repair
# The builder left leaves beyond its own cluster limits: 16 RAM tile 3
# registers on one leaf 128 by 106 um (191 ps of clock slew at tt), and an
# AXI slave register straight on an upper net of leaf buffers 750 um wide
# (302 ps, runs/top_signoff.rst). The flops of such a net are split into
# groups of at most 10 and 120 um across. On a leaf, each group but the one
# nearest the driver gets a copy of the driver on the same input net. On a
# net of buffers, each group gets a buffer of its own on the net, like its
# neighbours, so that every flop keeps its depth in the tree.
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc bisect {iterms limit count} {
  if {[llength $iterms] < 2 || ([span $iterms] <= $limit && [llength $iterms] <= $count)} { return [list $iterms] }
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $iterms { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set half [expr {[llength $keyed] / 2}]
  set lower [lmap entry [lrange $keyed 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set upper [lmap entry [lrange $keyed $half end] { lindex $entry 1 }]
  return [concat [bisect $lower $limit $count] [bisect $upper $limit $count]]
}
set split_count 0
set split_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set registers {}
  set others 0
  set sibling ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    } else {
      incr others
      if {[regexp {__clkbuf_} [[$inst getMaster] getName]]} { set sibling [[$inst getMaster] getName] }
    }
  }
  if {![llength $registers]} continue
  if {!$others && [span [$net getITerms]] <= [um 150.0] && [llength $registers] <= 12} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set register_groups [bisect $registers [um 120.0] 10]
  set nearest ""
  if {!$others} {
    set nearest [lindex [lsort -integer -index 0 [lmap group $register_groups {
      set centre_x [mean [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]]
      set centre_y [mean [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]]
      list [expr {round([distance $centre_x $centre_y $driver_x $driver_y])}] $group
    }]] 0 1]
  }
  set input [[[$driver getInst] findITerm A] getNet]
  set master [[[$driver getInst] getMaster] getName]
  if {$others} {
    set input $net
    if {$sibling ne ""} { set master $sibling }
  }
  foreach group $register_groups {
    if {$group eq $nearest} continue
    set name [$net getName]_split_[incr split_count]
    set group_net [add_net $name]
    add_buffer $name $master [mean [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]] \
      [mean [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]] $input $group_net
    foreach iterm $group { move_sink $iterm $group_net }
  }
  incr split_nets
}
puts "leaf repair: $split_nets nets, $split_count driver copies"

# Tree walk
proc is_buffer {inst} { return [regexp {__clkbuf_|__clkdlybuf4s} [[$inst getMaster] getName]] }
proc register_nets {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set found [concat $found [register_nets [[$inst findITerm X] getNet]]]
    } elseif {[is_clock_gate $inst]} {
      set found [concat $found [register_nets [[$inst findITerm GCLK] getNet]]]
    } elseif {[[$inst getMaster] isSequential]} {
      set registers 1
    }
  }
  if {$registers} { lappend found $net }
  return $found
}

# SRAM clock pins
# Each joins the leaf net of the fabric clock whose driver lies nearest, so
# that the SRAM is clocked with its own registers. On a tree of its own the
# builder would clock it well ahead of them.
set leaves {}
foreach {clock name} $register_taps {
  if {$clock eq "clk"} { set leaves [concat $leaves [register_nets [$block findNet ${name}_net]]] }
}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set span [distance $x $y $driver_x $driver_y]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
      set best_x $driver_x
      set best_y $driver_y
    }
  }
  # A port 1 clock pin lies at the SRAM's far edge, 750 to 910 um from the
  # nearest leaf driver in the west strip. On that leaf, its wire slowed
  # the leaf's registers to 449 ps of slew at tt and put RAM tile 1's
  # registers 0.835 ns behind the port registers' mean (runs/top_signoff.rst).
  # Such a pin gets a clkbuf_16 of its own beside the leaf's driver, on the
  # leaf driver's input net, so that the long wire hangs on that buffer alone.
  if {$best_span > [um 200.0]} {
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    set clock_name [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]_clock
    set net [add_net $clock_name]
    add_buffer $clock_name sky130_fd_sc_hd__clkbuf_16 $best_x [expr {$best_y + [um 3.0]}] $parent $net
    $iterm connect $net
    set best $net
  } else {
    $iterm connect $best
  }
  puts [format "%s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_span / double($dbu)}]]
}
detailed_placement -max_displacement {1600 100}
estimate_parasitics -placement

# Clock arrival in ns, midway between early and late
proc arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] && $scene eq $corner} {
        lappend times [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Register clock pins and their taps
proc register_pins {} {
  global divider register_taps partition_taps
  set taps [concat $register_taps $partition_taps]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {$inst eq $divider || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    set tap ""
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[lsearch -exact $taps [$driver getName]] >= 0} {
        set tap [$driver getName]
        break
      }
      set input [expr {[is_clock_gate $driver] ? "CLK" : "A"}]
      if {[$driver findITerm $input] eq "NULL"} break
      set net [[$driver findITerm $input] getNet]
    }
    lappend pins [list $pin $clock $tap]
  }
  return $pins
}

# Balance
# Each clock's taps are delayed to its latest one: register taps to the
# latest mean arrival at their registers, partition taps to that less the
# partition's own insertion. The two clocks meet only at the run control and
# cfg_phase in the leg, so they are not balanced against each other, and the
# I/O registers only among themselves. It is done at the slow corner in two rounds, each chain
# chosen from the delay cells' slow-corner delays into a tap buffer. The
# write strobe is released meanwhile, because holding it shuts every
# word-row clock gate and leaves the configuration latches unclocked.
set write_strobe [get_pins {u_config_controller.u_write_strobe/Q}]
unset_case_analysis $write_strobe
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.51
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.35
  sky130_fd_sc_hd__clkbuf_2 0.20
}
proc tap_group {tap} {
  if {[string match *_io $tap]} { return io }
  return [expr {[string match cfg_clk_* $tap] ? "cfg_clk" : "clk"}]
}
set io_insertion 3.0
for {set round 1} {$round <= 2} {incr round} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach entry [register_pins] {
    lassign $entry pin clock tap
    if {$tap eq ""} continue
    set time [arrival $pin ss]
    if {$time ne ""} { dict lappend arrivals $tap $time }
  }
  # Targets by group: each clock's own registers and partition pins, and
  # the I/O registers apart
  set targets [dict create clk 0.0 cfg_clk 0.0 io 0.0]
  set spread {}
  dict for {tap times} $arrivals {
    dict set spread $tap [format "registers %4d, %.3f to %.3f ns" [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    dict set arrivals $tap [mean $times]
    set group [tap_group $tap]
    dict set targets $group [expr {max([dict get $targets $group], [mean $times])}]
  }
  # The I/O registers capture the output track selects from the
  # partitions, whose registers sit a partition tree (2.8 ns at ss) behind
  # their pins. Clocked at 1.35 ns, the user_out registers missed setup by
  # up to 1.43 ns at global route, the worst from the south-east partition.
  # They are taken to 3.0 ns, under the 3.4 ns that the output budget allows
  # them (design review R16).
  dict set targets io [expr {max([dict get $targets io], $io_insertion)}]
  foreach {clock name} $partition_taps {
    set pin [get_pins -of_objects [get_nets ${name}_net] -filter "direction == input"]
    set time [expr {[arrival $pin ss] + $partition_insertion($clock,ss)}]
    dict set arrivals $name $time
    dict set spread $name "partition pin"
    dict set targets $clock [expr {max([dict get $targets $clock], $time)}]
  }
  puts [format "round %d: targets at ss %s" $round $targets]
  set added 0
  dict for {tap time} $arrivals {
    set deficit [expr {[dict get $targets [tap_group $tap]] - $time}]
    set inst [$block findInst $tap]
    lassign [$inst getLocation] x y
    foreach {cell delay} $delay_cells {
      while {$deficit >= $delay - 0.1} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins $tap/A] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.0}]] \
          -buffer_name ${tap}_delay -net_name ${tap}_delay_net
        set deficit [expr {$deficit - $delay}]
        incr added
      }
    }
    puts [format "  %-24s %.3f ns (%s)" $tap $time [dict get $spread $tap]]
  }
  puts "  $added delay cells"
  foreach net [$block getNets] {
    if {[regexp {^(.*)_delay_net\d*$} [$net getName]  -> tap] && [dict exists $arrivals $tap]} { $net setSigType CLOCK }
  }
  detailed_placement -max_displacement {1600 100}
  estimate_parasitics -placement
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/efpga_top/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Electrical repair
# The word-row clock gates have moved away from their enable logic. As at
# placement, the write strobe and test_mode are released for repair_design,
# which leaves nets held constant by case analysis alone.
# The crossing selects and the strip links are released for repair as at
# placement, since repair's buffering stops at a kept load (RSZ-3006), and
# kept again with their sizes after it.
set select_masters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {\.u_crossing_select\.u_\w+$|^u_ram_tile_\d_strip_link\d*$} [$inst getName]]} continue
  dict set select_masters [$inst getName] [[$inst getMaster] getName]
  $inst setDoNotTouch 0
}
unset_case_analysis $write_strobe
unset_case_analysis [get_ports test_mode]
# A slew margin of 40 for the diodes that follow, as at placement
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 $write_strobe
set_case_analysis 0 [get_ports test_mode]

# Timing repair
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 0.05 -max_utilization 70
# With 0.05 ns of hold margin here, scan_in and s_axi_wdata read -0.03 ns
# at global-route parasitics.
repair_timing -hold -hold_margin 0.1 -max_utilization 70
dict for {name master} $select_masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} { $inst swapMaster [[ord::get_db] findMaster $master] }
  $inst setDoNotTouch 1
}

set column_blockages [keep_out_of_column]
detailed_placement -max_displacement {1600 100}
release_column $column_blockages
optimize_mirroring
check_placement -verbose
write_db $::env(TOP_BUILD)/5_cts.odb

# Report
# Port registers are held to the specification's limits around the mean, 2%
# of the period or 300 ps (with macros 3% or 500 ps), whichever is smaller.
estimate_parasitics -placement
unset_case_analysis $write_strobe
sta::worst_slack_cmd max
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set summary [open $reports/5_cts_clock.txt w]

# Port registers
set port_registers {}
set inputs [get_ports -filter "direction == input" {user_in* s_axi_*}]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
}
set outputs [get_ports -filter "direction == output" {user_out* user_irq* cfg_phase s_axi_*}]
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
}
set registers [register_pins]
set periods {clk 12.82 cfg_clk 25.64}

# Insertion and skew
foreach corner {ss ff} {
  set times {}
  set ports {}
  foreach entry $registers {
    lassign $entry pin clock tap
    set time [arrival $pin $corner]
    if {$time eq ""} continue
    dict lappend times $clock $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} { dict lappend ports $clock $time }
  }
  dict for {clock values} $times {
    set average [mean $values]
    set period [dict get $periods $clock]
    puts $summary [format "%s %-7s registers %5d  insertion %.3f ns  min %.3f  max %.3f  skew %.3f ns" \
      $corner $clock [llength $values] $average [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    if {[dict exists $ports $clock]} {
      set worst 0.0
      foreach time [dict get $ports $clock] { set worst [expr {max($worst, abs($time - $average))}] }
      set limit [expr {min(0.02 * $period, 0.3)}]
      set macro_limit [expr {min(0.03 * $period, 0.5)}]
      puts $summary [format "%s %-7s port registers %4d  worst %.3f ns from the mean  limit %.3f (with macros %.3f)  %s" \
        $corner $clock [llength [dict get $ports $clock]] $worst $limit $macro_limit \
        [expr {$worst <= $limit ? "met" : "MISSED"}]]
    }
    foreach pin [get_pins "u_part_*/$clock"] {
      set time [expr {[arrival $pin $corner] + $partition_insertion($clock,$corner)}]
      puts $summary [format "%s %-7s %-22s pin %.3f + insertion %.3f = %.3f ns, %+.3f from the mean" $corner $clock \
        [get_full_name $pin] [arrival $pin $corner] $partition_insertion($clock,$corner) $time [expr {$time - $average}]]
    }
    if {$clock eq "clk"} {
      foreach iterm $sram_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set time [arrival $pin $corner]
        puts $summary [format "%s %-7s %-40s %.3f ns, %+.3f from the mean" $corner $clock [get_full_name $pin] \
          $time [expr {$time - $average}]]
      }
    }
  }
}

# Setup and hold WNS
set_case_analysis 0 $write_strobe
foreach {delay corner} {max ss min ff} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts $summary [format "%s WNS, %s: %.3f ns" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $worst]
}
close $summary
set summary [open $reports/5_cts_clock.txt]
puts [read $summary]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt
