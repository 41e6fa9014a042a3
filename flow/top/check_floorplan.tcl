# Floorplan and scan check of the placed top and partition
set top_file $::env(TOP_BUILD)/4_place.odb
set partition_file $::env(PARTITION_PLACED)

# Limits
# The top starts at 45% and the partition ends placement below 68%, the
# highest utilization that routed clean on met1 to met4.
set top_utilization 45.0
set partition_utilization 68.0
set chain_length 400
set edge_strip 40.5

set failures 0
proc verdict {pass text} {
  global failures
  if {$pass} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc open_database {path} {
  if {![file exists $path]} { error "$path does not exist" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return $db
}

# Boxes as {x1 y1 x2 y2}
proc rect {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc contains {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx1 && $ay1 <= $by1 && $ax2 >= $bx2 && $ay2 >= $by2}]
}

# Every shape of a net's signal wire
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set shape [odb::new_dbShape]
  for {set index 0} {$index < [$wire count]} {incr index} {
    if {[catch {$wire getShape $index $shape}]} continue
    if {[$shape isVia]} continue
    lappend shapes [list [[$shape getTechLayer] getRoutingLevel] [[$shape getTechLayer] getName] \
      [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  return $shapes
}

proc microns {block value} { return [expr {double($value) / [$block getDbUnitsPerMicron]}] }

# Utilization of the cells outside macros, over rows that are not blocked
proc utilization {block} {
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $cells / $rows}]
}

# Every shape of a net on a layer above the highest allowed routing level
proc layers_above {block level} {
  set found {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $level} { lappend found "[$net getName] [$layer getName]" }
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape routing_level layer
      if {$routing_level > $level} { lappend found "[$net getName] $layer" }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $level} { lappend found "[$term getName] pin" }
      }
    }
  }
  return [lsort -unique $found]
}

# Whether a level's flow scripts route signals from met1 up to the given layer
proc routing_setting {folder layer} {
  set found 0
  foreach path [glob -nocomplain $folder/*.tcl $folder/config.mk] {
    set file [open $path]
    set text [read $file]
    close $file
    if {[regexp "set_routing_layers\[^\n\]*-signal met1-$layer\\M" $text]} { set found 1 }
    if {[regexp "MAX_ROUTING_LAYER\\s*\\??=\\s*$layer\\M" $text]} { set found 1 }
  }
  return $found
}

# Flip-flops and scan flip-flops, by cell name
proc flops {block} {
  set plain {}
  set scan {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s(e)?df} $name]} {
      lappend scan [$inst getName]
    } elseif {[regexp {__(e)?df} $name]} {
      lappend plain [$inst getName]
    }
  }
  return [list $plain $scan]
}

# Next step of a chain from a net: the scan input or lockup latch that the
# net reaches directly or through buffers and inverters that repair may have
# put in, searched breadth first since functional loads share those trees.
# Returns an instance terminal, the output port's name, or NULL.
proc next_scan_step {net output} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[lsearch -exact $seen [$net getName]] >= 0} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $output} { return $output }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([regexp {__dlxtn_} $master] && $pin eq "D")} { return $iterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      if {![regexp {__(buf|inv|clkbuf|dlygate\w*|dlymetal\w*)_} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output_pin [[$iterm getInst] getITerms] {
        if {[$output_pin isOutputSignal] && [$output_pin getNet] ne "NULL"} { lappend queue [$output_pin getNet] }
      }
    }
  }
  return NULL
}

# Flops along the chain from a scan input port, through buffers, inverters
# and lockup latches, to the scan output port. A chain that ends elsewhere
# counts -1.
proc chain_length {block port output} {
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { return -1 }
  set net [$term getNet]
  set length 0
  set visited {}
  while {$net ne "NULL" && [lsearch -exact $visited [$net getName]] < 0} {
    lappend visited [$net getName]
    set step [next_scan_step $net $output]
    if {$step eq $output} { return $length }
    if {$step eq "NULL"} { return -1 }
    if {[[$step getMTerm] getName] eq "SCD"} { incr length }
    set next "NULL"
    foreach output_pin [[$step getInst] getITerms] {
      if {[$output_pin isOutputSignal] && [$output_pin getNet] ne "NULL"} { set next [$output_pin getNet]; break }
    }
    set net $next
  }
  return -1
}

# Top
set top [[open_database $top_file] getChip]
set top [$top getBlock]
set die [$top getDieArea]
set partitions {}
set srams {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "efpga_partition"} { lappend partitions $inst }
  if {[string match sky130_sram_* $master]} { lappend srams $inst }
}
verdict [expr {[llength $partitions] == 4 && [llength $srams] == 4}] \
  "top holds four partitions and four SRAMs ([llength $partitions], [llength $srams])"

set value [utilization $top]
verdict [expr {$value <= $top_utilization}] [format "top utilization %.1f%% (at most %.0f%%)" $value $top_utilization]

foreach inst [concat $partitions $srams] {
  verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient]"
}

# Notch
# The notch is the hard placement blockage that reaches the core's top right
# corner. It must start within one edge strip right of the partitions and at
# their lower edge, and nothing may be placed or routed in it up to the die's
# corner.
set dbu [$top getDbUnitsPerMicron]
set partition_right 0
set partition_bottom [$die yMax]
foreach inst $partitions {
  set partition_right [expr {max($partition_right, [[$inst getBBox] xMax])}]
  set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
}
set core [$top getCoreArea]
set notch {}
foreach blockage [$top getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
    set notch [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]]
  }
}
verdict [expr {[llength $notch] == 4}] "hard placement blockage over the notch"
if {[llength $notch] != 4} { set notch [list $partition_right $partition_bottom [$die xMax] [$die yMax]] }
lassign $notch notch_x notch_y
puts [format "notch (%.2f %.2f) to (%.2f %.2f) um" [microns $top $notch_x] [microns $top $notch_y] \
  [microns $top [$die xMax]] [microns $top [$die yMax]]]
verdict [expr {$notch_x <= $partition_right + round(($edge_strip + 1.0) * $dbu) && $notch_y <= $partition_bottom}] \
  "notch starts beside the partitions and at their lower edge"

set inside {}
foreach inst [$top getInsts] {
  if {[$inst isPlaced] && [overlaps $notch [rect [$inst getBBox]]]} { lappend inside [$inst getName] }
}
verdict [expr {[llength $inside] == 0}] "no instance in the notch ([llength $inside]: [lrange $inside 0 4])"

set routed {}
foreach net [$top getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $notch [rect $box]]} { lappend routed [$net getName] }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[overlaps $notch [lindex $shape 2]]} { lappend routed [$net getName] }
  }
}
set routed [lsort -unique $routed]
verdict [expr {[llength $routed] == 0}] "no wire in the notch ([llength $routed]: [lrange $routed 0 4])"

set blocked {}
foreach obstruction [$top getObstructions] {
  set box [$obstruction getBBox]
  if {[contains [rect $box] $notch]} { lappend blocked [[$box getTechLayer] getName] }
}
foreach layer {met1 met2 met3 met4 met5} {
  verdict [expr {$layer in $blocked}] "routing obstruction over the notch on $layer"
}

# Derived sizes
# The upright, the band and the longest I/O run follow from the partition's
# width, and are printed for the floorplan table of the specification.
set partition_width [[[lindex $partitions 0] getBBox] getDX]
set partition_left [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] xMin }]]
set first_pin [$die xMax]
foreach term [$top getBTerms] {
  if {![regexp {^user_} [$term getName]]} continue
  set first_pin [expr {min($first_pin, [[[lindex [$term getBPins] 0] getBBox] xMin])}]
}
puts [format "partition %.2f um wide, upright %.2f um wide, band %.2f um high, longest I/O run %.0f um" \
  [microns $top $partition_width] [microns $top [expr {$notch_x - [$core xMin]}]] \
  [microns $top [expr {$partition_bottom - [$core yMin]}]] \
  [microns $top [expr {$first_pin - $partition_left - $partition_width / 4 + $partition_bottom - [$core yMin]}]]]

# Channels
# Lower and upper partitions of one side stand at most 30 um apart.
set channels {}
foreach lower $partitions {
  foreach upper $partitions {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMax]} { lappend channels [expr {[$b yMin] - [$a yMax]}] }
  }
}
set widest [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
verdict [expr {[llength $channels] == 2 && $widest <= round(30.0 * $dbu)}] \
  [format "channels between partitions at most 30 um (%.2f um)" [microns $top $widest]]

# Crossing selects
# Every cell of a RAM crossing select stands within 30 um of the partition
# that drives its track and within 10 um of that track's pin height.
set column [[lindex $srams 0] getBBox]
set strays {}
set selects 0
foreach inst [$top getInsts] {
  if {![regexp {u_crossing_select\.u_pass$} [$inst getName]]} continue
  incr selects
  set driver ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set output [[$iterm getNet] getFirstOutput]
    if {$output ne "NULL" && [[[$output getInst] getMaster] getName] eq "efpga_partition"} { set driver $output }
  }
  if {$driver eq ""} {
    lappend strays [$inst getName]
    continue
  }
  lassign [$driver getAvgXY] found pin_x pin_y
  set group [regsub {\.u_pass$} [$inst getName] {}]
  foreach cell {u_pass u_insert u_crossing_drive u_tap} {
    set box [[$top findInst $group.$cell] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$pin_x < [$column xMin] ? [$box xMin] - $pin_x : $pin_x - [$box xMax]}]
    if {$x < 0 || $x > round(30.0 * $dbu) || abs($y - $pin_y) > round(10.0 * $dbu)} { lappend strays $group.$cell }
  }
}
verdict [expr {$selects == 256 && [llength $strays] == 0}] \
  "crossing selects beside their driving partitions ($selects selects, [llength $strays] cells elsewhere: [lrange $strays 0 2])"

# RAM tile halves
# Every cell of a west half stands in the strip between the west partitions
# and the SRAMs, every cell of an east half in the strip east of them, and
# in the column above the band only the SRAMs, their read buffers, taps and
# tie cells stand.
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMax] <= [$column xMin]} { set west_edge [expr {max($west_edge, [$box xMax])}] }
  if {[$box xMin] >= [$column xMax]} { set east_edge [expr {min($east_edge, [$box xMin])}] }
}
set strays {}
set halves [dict create west 0 east 0]
set in_column {}
foreach inst [$top getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {^u_ram_tile_\d\.u_(west|east)\.} $name -> half]} {
    dict incr halves $half
    set strip [expr {$half eq "west" ? [list $west_edge [$column xMin]] : [list [$column xMax] $east_edge]}]
    if {[$box xMin] < [lindex $strip 0] || [$box xMax] > [lindex $strip 1]} { lappend strays $name }
  }
  if {[$box xMax] <= [$column xMin] || [$box xMin] >= [$column xMax] || [$box yMax] <= $partition_bottom} continue
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {\.u_sram\.g_read\\?\[\d+\\?\]\.u_port[01]_buffer$} $name]} continue
  if {[regexp {__(tapvpwrvgnd|conb)_} [[$inst getMaster] getName]]} continue
  lappend in_column $name
}
verdict [expr {[dict get $halves west] > 0 && [dict get $halves east] > 0 && [llength $strays] == 0}] \
  "RAM tile halves in their strips ([dict get $halves west] west and [dict get $halves east] east cells, [llength $strays] elsewhere: [lrange $strays 0 2])"
verdict [expr {[llength $in_column] == 0}] \
  "no logic in the RAM column besides the SRAM read buffers ([llength $in_column]: [lrange $in_column 0 2])"

# I/O registers
# The user I/O registers stand on the leg, beside the bottom edge.
set astray {}
set registers 0
foreach inst [$top getInsts] {
  if {![regexp {^u_io_tile_\d\.(input_data|user_out|user_irq)} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  incr registers
  set box [$inst getBBox]
  if {[$box xMin] < $notch_x || [$box yMax] > [$die yMin] + round(60.0 * $dbu)} { lappend astray [$inst getName] }
}
verdict [expr {$registers == 132 && [llength $astray] == 0}] \
  "user I/O registers on the leg ($registers registers, [llength $astray] elsewhere: [lrange $astray 0 2])"

# SRAM pin rows
# No supply strap lies within 3 um of an SRAM's top or bottom edge over its width.
set crowded {}
foreach sram $srams {
  set box [$sram getBBox]
  set bands [list [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round(3.0 * $dbu)}]] \
    [list [$box xMin] [expr {[$box yMin] - round(3.0 * $dbu)}] [$box xMax] [$box yMin]]]
  foreach net [$top getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {met4 met5}} continue
        foreach band $bands {
          if {[overlaps $band [rect $wire]]} { lappend crowded "[$sram getName] [[$wire getTechLayer] getName]" }
        }
      }
    }
  }
}
verdict [expr {[llength $crowded] == 0}] "SRAM pin rows clear of met4 and met5 straps ([llength $crowded] straps: [lrange $crowded 0 2])"

# Top pins
set misplaced {}
foreach term [$top getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] != [$die yMin] || [$box xMin] < $notch_x} { lappend misplaced [$term getName] }
  }
}
verdict [expr {[llength $misplaced] == 0 && [llength [$top getBTerms]] > 0}] \
  "every top pin on the leg's bottom edge ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"

set found [layers_above $top [[[$top getTech] findLayer met5] getRoutingLevel]]
verdict [expr {[llength $found] == 0}] "top shapes on met1 to met5 ([llength $found] above)"
verdict [routing_setting flow/top met5] "top flow routes signals on met1 to met5"

# Top scan
# A scan port pair that feeds no partition's chain is a top chain. Each
# partition's scan_in is traced back through buffers to its port. The top
# has three or four chains.
lassign [flops $top] plain scan
verdict [expr {[llength $plain] == 0 && [llength $scan] > 0}] \
  "every top flop is a scan flop ([llength $scan] scan, [llength $plain] plain: [lrange $plain 0 4])"
set partition_chains {}
foreach inst $partitions {
  set net [[$inst findITerm scan_in] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {__(buf|clkbuf|dlygate\w*)_} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne "NULL" && [regexp {^scan_in\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> chain]} {
    lappend partition_chains $chain
  }
}
verdict [expr {[llength [lsort -unique $partition_chains]] == 4}] \
  "each partition's chain starts at a scan port of its own ([lsort -integer $partition_chains])"
set top_chains {}
foreach term [$top getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> chain] && $chain ni $partition_chains} { lappend top_chains $chain }
}
set top_chains [lsort -integer $top_chains]
verdict [expr {[llength $top_chains] in {3 4}}] "top has [llength $top_chains] scan chains ($top_chains), three or four"
set chained 0
foreach chain $top_chains {
  set length [chain_length $top "scan_in\[$chain\]" "scan_out\[$chain\]"]
  verdict [expr {$length > 0 && $length <= $chain_length}] "top chain $chain has $length flops from scan_in to scan_out (at most $chain_length)"
  incr chained [expr {max($length, 0)}]
}
verdict [expr {$chained == [llength $scan]}] "top chains hold $chained of [llength $scan] scan flops"

# Partition
set partition [[[open_database $partition_file] getChip] getBlock]
set value [utilization $partition]
verdict [expr {$value <= $partition_utilization}] \
  [format "partition utilization %.1f%% (at most %.0f%%)" $value $partition_utilization]

set found [layers_above $partition [[[$partition getTech] findLayer met4] getRoutingLevel]]
verdict [expr {[llength $found] == 0}] "partition shapes on met1 to met4 ([llength $found] above: [lrange $found 0 4])"

verdict [routing_setting flow/partition met4] "partition flow routes signals on met1 to met4"

# Partition pins on their planned edges
set box [$partition getDieArea]
set misplaced {}
foreach term [$partition getBTerms] {
  set name [$term getName]
  switch -regexp -matchvar match $name {
    {^track_(north|south|east|west)_} { set edge [lindex $match 1] }
    {^cfg_(wdata|write|advance|clear|rdata_out|token_out)} { set edge south }
    {^cfg_(rdata_in|token_in)} { set edge north }
    {^(clk|cfg_clk)$} { set edge south }
    default { continue }
  }
  foreach pin [$term getBPins] {
    set pin_box [$pin getBBox]
    set on [dict create \
      north [expr {[$pin_box yMax] == [$box yMax]}] \
      south [expr {[$pin_box yMin] == [$box yMin]}] \
      east [expr {[$pin_box xMax] == [$box xMax]}] \
      west [expr {[$pin_box xMin] == [$box xMin]}]]
    if {![dict get $on $edge]} { lappend misplaced "$name ($edge)" }
    set third [expr {[$box dx] / 3}]
    if {$name in {clk cfg_clk} && ([$pin_box xMin] < [$box xMin] + $third || [$pin_box xMax] > [$box xMax] - $third)} {
      lappend misplaced "$name (middle of south)"
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "partition pins on their planned edges ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"

lassign [flops $partition] plain scan
verdict [expr {[llength $plain] == 0 && [llength $scan] > 0}] \
  "every partition flop is a scan flop ([llength $scan] scan, [llength $plain] plain)"
set length [chain_length $partition scan_in scan_out]
verdict [expr {$length == [llength $scan] && $length <= $chain_length}] \
  "partition chain has $length of [llength $scan] flops from scan_in to scan_out (at most $chain_length)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
