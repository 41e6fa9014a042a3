# Fabric top antennas, parasitics and reports on the global routes
# The global route stage leaves its database with the crossings' own guides
# (flow/top/global_route.tcl). Read here, every net's guides become the
# global router's routes, the crossings' too, so that antenna repair and
# the parasitics see all of them.
source [file join [file dirname [info script]] load.tcl]
load_routing_database ${::groute_to}_guides

proc um {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
set reports $::env(TOP_BUILD)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
route_layers
# Antenna repair reroutes every net that gets a diode and every net of a
# cell that the diodes push aside. The met5 rows over the RAM column are
# closed to them as in the global route stage, and the crossings and links
# get their own guides again afterwards: on the earlier build the repair
# had moved 66 of the 143 links off their rows, onto tracks of other links
# and crossings (300 met5 violations at the detailed route's tenth pass,
# runs/top_route.rst).
source [file join [file dirname [info script]] column_routes.tcl]
set crossing_routes [crossing_routes]
set link_routes [link_routes]
close_met5 $crossing_routes $link_routes
estimate_parasitics -global_routing

# Antennas
# Diodes go in on the global routes, as in the partition, with
# -allow_congestion so that the rerouted nets keep the congestion that the
# route above allowed (without it the guides came out marked congested and
# the detailed router stopped, DRT-0352). The run-time abstracts give the
# SRAM and partition input pins a gate area, so the nets into them count.
# The diodes go first and the jumpers take what is left: a diode pass after
# the jumpers stopped in the router's incremental maze route (GRT-0183, heap
# underflow) at ratio margins of 0, 10 and 20, while this order ran clean.
# The rounds after the detailed route take what is left.
# Each crossing ends on a partition input with its own diode beside the
# receiver.
# The links between the strips end on cell inputs 700 um away on met5, so
# they are released from dont_touch for their diodes.
set links {}
foreach inst [$block getInsts] {
  if {[regexp {^u_ram_tile_\d_strip_link\d*$} [$inst getName]]} { lappend links [[$inst findITerm X] getNet] }
}
foreach net $links { $net setDoNotTouch 0 }
# At a ratio margin of 10 and two passes, the detailed route still left
# 253 nets over a rule, and the first round of diodes after it rerouted so
# many nets that its route had not converged after more than an hour
# (runs/top_route.rst, "Met5 over the RAM column closed by obstructions").
# The margin is now 30 over up to five passes, so that the rounds after
# the route have less to do.
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 5 -ratio_margin 30 -allow_congestion
repair_antennas -jumper_only -iterations 3 -allow_congestion
foreach net $links { $net setDoNotTouch 1 }
check_placement -verbose

# The links' loads now include their diodes.
set link_routes [lmap route $link_routes { lreplace $route 4 4 [link_loads [lindex $route 0]] }]
column_guides $crossing_routes $link_routes
set intruders [met5_intruders $crossing_routes $link_routes]
puts "[llength $intruders] other nets with met5 guides in the column's closed rows"
open_met5

# Slack and slew at global-route parasitics
estimate_parasitics -global_routing
puts "max slew violations with the diodes: [sta::max_slew_violation_count]"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# Crossings over the RAM column
# Each crossing wire should run straight over its SRAM on met5, within one
# gcell row of its pins. The report gives each crossing's guides over the
# column as the database holds them after antenna repair, which reroutes a
# net that gets a diode, and its delay from pin to pin at ss, against the
# 0.8 ns that the partition port budgets leave between the pins.
set column_left 0
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  set column_left [[$inst getBBox] xMin]
  set column_right [[$inst getBBox] xMax]
}
set crossings [open $reports/${::groute_to}_crossings.txt w]
puts $crossings [format "%-40s %-28s %8s %8s %s" crossing receiver layers rows "pin to pin (ns)"]
set straight 0
set count 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![regexp {u_crossing_select\.u_crossing_drive$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set receiver ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "efpga_partition"} { set receiver $iterm }
  }
  set sender ""
  foreach iterm [[[[$block findInst [regsub {u_crossing_drive$} [$inst getName] u_pass]] findITerm B] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "efpga_partition"} { set sender $iterm }
  }
  if {$receiver eq "" || $sender eq ""} continue
  set layers {}
  set low {}
  set high {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMax] <= $column_left || [$box xMin] >= $column_right} continue
    lappend layers [[$guide getLayer] getName]
    lappend low [$box yMin]
    lappend high [$box yMax]
  }
  set layers [lsort -unique $layers]
  set rows [expr {[llength $low] ? round(double([tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]) / [um 6.9]) : 0}]
  if {$layers eq "met5" && $rows <= 2} { incr straight }
  set from [get_full_name [sta::find_pin [$sender getName]]]
  set to [get_full_name [sta::find_pin [$receiver getName]]]
  set delay 0.0
  foreach path [find_timing_paths -through [sta::find_pin [$sender getName]] -through [sta::find_pin [$receiver getName]] \
    -path_delay max -scenes ss -group_path_count 1] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name eq $from} { set start [get_property $point arrival] }
      if {$name eq $to} { set delay [expr {[get_property $point arrival] - $start}] }
    }
  }
  set worst [expr {max($worst, $delay)}]
  incr count
  puts $crossings [format "%-40s %-28s %8s %8d %.3f" [$sender getName] [$receiver getName] [join $layers ,] $rows $delay]
}
puts $crossings [format "%d crossings, %d straight on met5, worst pin to pin %.3f ns" $count $straight $worst]
close $crossings
puts [format "crossings: %d, %d straight on met5, worst pin to pin %.3f ns at ss" $count $straight $worst]

if {$count != 256} { error "crossing report: $count crossings found, 256 expected" }

# RAM column
# Overflow by region, from the global route's congestion report, and every
# net with a pin on a RAM tile cell or an SRAM, with its length in the
# guides against its Manhattan length, both in 6.9 um global-route cells:
# a wire guide of n cells is n - 1 cells of wire, and the Manhattan length
# is half the perimeter of the box of the pins' cells. For a net of two or
# three pins that is the shortest route, so a ratio over 1.5 there is a
# detour. Nets shorter than five cells are left out, since reaching their
# pins alone can add a cell or two.
set sram_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? [$inst getBBox] : [continue]} }]
set sram_boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $sram_boxes]
set west_edge [[$block getCoreArea] xMin]
set east_edge [[$block getCoreArea] xMax]
set band_top [[$block getCoreArea] yMax]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efpga_partition"} continue
  set box [$inst getBBox]
  lappend partition_boxes $box
  if {[$box xMax] <= $column_left} { set west_edge [expr {max($west_edge, [$box xMax])}] }
  if {[$box xMin] >= $column_right} { set east_edge [expr {min($east_edge, [$box xMin])}] }
  set band_top [expr {min($band_top, [$box yMin])}]
}
proc region {x y} {
  global sram_boxes partition_boxes column_left column_right west_edge east_edge band_top
  if {$y < $band_top} { return "band and leg" }
  foreach box $partition_boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return "partitions" }
  }
  if {$x >= $column_left && $x < $column_right} {
    set index 0
    foreach box $sram_boxes {
      if {$y >= [$box yMin] && $y < [$box yMax]} { return "over SRAM $index" }
      if {$y < [$box yMin]} { return "gap below SRAM $index" }
      incr index
    }
    return "above SRAM 3"
  }
  if {$x >= $west_edge && $x < $column_left} { return "west strip" }
  if {$x >= $column_right && $x < $east_edge} { return "east strip" }
  return "channels and edges"
}
set overflow [dict create]
if {[file exists $reports/${::groute_to}_congestion.rpt]} {
  set file [open $reports/${::groute_to}_congestion.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> edges]} continue
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      dict incr overflow [region [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]] $edges
    }
  }
  close $file
}

set ram_nets [open $reports/${::groute_to}_ram_column.txt w]
puts $ram_nets "overflow by region (gcell edges, from the global route's congestion report)"
foreach name [lsort [dict keys $overflow]] { puts $ram_nets [format "  %-24s %6d" $name [dict get $overflow $name]] }
if {![dict size $overflow]} { puts $ram_nets "  none" }
puts $ram_nets [format "\n%-64s %5s %10s %10s %6s" net pins "guides um" "manhattan" ratio]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set ram 0
  set columns {}
  set cell_rows {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[string match u_ram_tile_* $name]} { set ram 1 }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend columns [expr {$x / [um 6.9]}]
      lappend cell_rows [expr {$y / [um 6.9]}]
    }
  }
  if {!$ram || [llength $columns] < 2} continue
  set manhattan [expr {[tcl::mathfunc::max {*}$columns] - [tcl::mathfunc::min {*}$columns] \
    + [tcl::mathfunc::max {*}$cell_rows] - [tcl::mathfunc::min {*}$cell_rows]}]
  if {$manhattan < 5} continue
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) / [um 6.9] - 1}]
  }
  lappend rows [list [expr {double($length) / $manhattan}] [$net getName] [llength $columns] \
    [expr {$length * [um 6.9]}] [expr {$manhattan * [um 6.9]}]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
set detours 0
set listed 0
foreach row $rows {
  lassign $row ratio name pins length manhattan
  if {$ratio > 1.5} {
    incr over
    if {$pins <= 3} { incr detours }
  }
  if {$ratio > 1.5 || [incr listed] <= 40} {
    puts $ram_nets [format "%-64s %5d %10.1f %10.1f %6.2f" $name $pins [expr {double($length) / $dbu}] \
      [expr {double($manhattan) / $dbu}] $ratio]
  }
}
set summary [format "RAM column: %d nets, %d over 1.5 times their Manhattan length, %d of them with two or three pins" \
  [llength $rows] $over $detours]
puts $ram_nets $summary
close $ram_nets
puts $summary

write_db $::env(TOP_BUILD)/$::groute_to.odb
