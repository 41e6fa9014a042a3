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
route_layers
estimate_parasitics -global_routing

# Antennas
# Diodes go in on the global routes, as in the partition. An earlier repair
# here routed its nets again without -allow_congestion, which marked the
# guides congested and stopped the detailed router (DRT-0352); the flag keeps
# the congestion that the route above allowed. The run-time abstracts give
# the SRAM and partition input pins a gate area, so the nets into them count.
# Jumpers to a higher layer go first, since they need no cell. With diodes
# at a ratio margin of 30 over five passes, seven of them found no place
# (DPL-0036), so the diodes get a margin of 10 over three passes, and the
# rounds after the detailed route take what is left. A third pass of diodes
# stopped once in the router's maze route of a gap wire (GRT-0183, heap
# underflow), so there are two.
# Each crossing ends on a partition input with its own diode beside the
# receiver.
repair_antennas -jumper_only -iterations 3 -allow_congestion
repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -iterations 2 -ratio_margin 10 -allow_congestion
check_placement -verbose

# Slack at global-route parasitics
estimate_parasitics -global_routing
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

write_db $::env(TOP_BUILD)/$::groute_to.odb
