# Flat timing of both levels, one mode and corner a session
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set level $::env(CHECKS_LEVEL)
set out $::env(CHECKS_OUT)
file mkdir $out
set failures {}

# Views
# The cell views are the flow's copies without the four loop-cut arcs,
# because OpenSTA 3.1.0 levelizes without regard to set_disable_timing.
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $::env(CHECKS_LIBERTY)/[dict get $cell_views $corner]
read_liberty $::env(CHECKS_SRAM_LIBERTY)

# Netlists
read_verilog $::env(CHECKS_PARTITION_NETLIST)
if {$level in {flat flat_pin}} {
  read_verilog $::env(CHECKS_TOP_NETLIST)
  link_design efpga_top
  set instances {u_part_sw u_part_nw u_part_se u_part_ne}
  set constraints constraints/efpga_top/$mode.sdc
} else {
  link_design efpga_partition
  set instances {efpga_partition}
  set constraints constraints/efpga_partition/$mode.sdc
}

# Loop cuts
# Only the switch-box turns and the output stages' bypass may lose those
# arcs. The top's synthesis is free to use a222oi_1 and mux2_4 elsewhere, so
# every other cell of the two masters gets the stock view back. OpenSTA's
# warnings that the stock library repeats a name and differs in those arcs
# are expected.
suppress_msg 1140 1111
read_liberty $::env(CHECKS_STOCK_LIBERTY)/[dict get $cell_views $corner]
unsuppress_msg 1140 1111
set stock [lindex [get_libs *] end]
set restored 0
set cut 0
set uncut {}
foreach {master cut_cells arc_from arc_to} {
  sky130_fd_sc_hd__a222oi_1 *.u_mux.u_turn A2 Y
  sky130_fd_sc_hd__mux2_4 *.u_output_stage.u_bypass A1 X
} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    if {[string match $cut_cells [get_full_name $cell]]} {
      incr cut
      continue
    }
    replace_cell $cell [$stock find_liberty_cell $master]
    if {[llength [get_timing_edges -from [$cell find_pin $arc_from] -to [$cell find_pin $arc_to]]] == 0} {
      error "[get_full_name $cell] has no $arc_from to $arc_to arc after the stock view"
    }
    incr restored
  }
  foreach cell [get_cells -quiet -hierarchical $cut_cells] {
    if {[get_property $cell ref_name] ne $master} {
      lappend uncut "[get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {[llength $uncut] > 0} {
  lappend failures "[llength $uncut] turn or bypass cells not cut, first [lindex $uncut 0]"
}
with_output_to_variable disabled { report_disabled_edges }
set loop_edges [llength [lsearch -all [split $disabled \n] *loop*]]
if {$loop_edges > 0} {
  lappend failures "OpenSTA breaks $loop_edges more loop arcs"
}
set cut_file [open $out/loop_cuts.txt w]
puts $cut_file "cut cells (u_turn, u_bypass): $cut, other a222oi_1 and mux2_4 on the stock view: $restored"
puts $cut_file "turn or bypass cells of another master: [llength $uncut]"
foreach name $uncut {
  puts $cut_file "  $name"
}
puts $cut_file "loop arcs that OpenSTA breaks itself: $loop_edges"
close $cut_file

# Parasitics
if {$level in {flat flat_pin}} {
  read_spef $::env(CHECKS_TOP_SPEF_$corner)
  foreach instance $instances {
    read_spef -path $instance $::env(CHECKS_PARTITION_SPEF_$corner)
  }
} else {
  read_spef $::env(CHECKS_PARTITION_SPEF_$corner)
}

# Nets without a load and tie-cell nets carry no timing and are only counted.
# The report lists each driver indented by one space and, under a partly
# annotated driver, its missing loads by two.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation"
}
set floating 0
set tied 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {$loads == 0} {
    incr floating
  } elseif {![$pin is_top_level_port] && [string match *conb* [get_name [[$pin instance] cell]]]} {
    incr tied
  } else {
    lappend missing $name
  }
}
set annotation_file [open $out/annotation.txt w]
puts $annotation_file "unannotated drivers: $unannotated, partly annotated: $partial ($floating without a load, $tied tie cells, [llength $missing] with loads)"
foreach name $missing {
  puts $annotation_file "  $name"
}
close $annotation_file
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] loaded nets without parasitics"
}

# Constraints
# The flat_pin level leaves ::clock_tree_built unset, so the port budgets
# count from the clk pin while the clocks still propagate. Only its output
# paths are judged, because the SoC times user_out from the clk pin.
if {$::env(CHECKS_CLOCKS) eq "propagated" && $level ne "flat_pin"} {
  set ::clock_tree_built 1
}
read_sdc $constraints
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Partition exceptions in the flat netlist
# The top's constraints name only partition pins, because sign-off times the
# partitions from their views. Flat, the partition's own exception on
# readback beside a write (config mode) is given again for each instance:
# the first flat run reported the open latches' data inputs through the
# readback chain at -4.11 ns. The latch-to-track exception of the user and
# config modes is the top's own (cfg_clk through the track outputs).
if {$level eq "flat" && $mode eq "config"} {
  foreach instance $instances {
    set latch_inputs [get_pins -quiet -of_objects [get_cells -quiet $instance/*u_latch.u_latch] -filter "lib_pin_name == D"]
    if {![llength $latch_inputs]} { error "$instance: no configuration latch found" }
    set_false_path -through $latch_inputs -through [get_pins $instance/cfg_rdata_out*]
  }
}

# scan_out carries no data outside the shift mode, so the SoC samples it
# from the clk pin only there. Its budget in the other modes holds it for
# sign-off alone, from the mean arrival.
set scope {}
if {$level eq "flat_pin"} {
  set pin_outputs [expr {$mode eq "shift" ? [all_outputs] : [get_ports -filter "direction == output" {user_out* user_irq* cfg_phase s_axi_*}]}]
  set scope [list -to $pin_outputs]
}

# Worst and total negative slack by capture clock and check
set table [open $out/slack.txt w]
puts $table [format "%-5s %-9s %-13s %9s %9s %9s %11s" side clock check endpoints worst total violations]
set summary {}
set slack_failures {}
foreach {delay check} {max setup min hold} {
  set worst {}
  set total {}
  set count {}
  set violations {}
  foreach path_end [find_timing_paths -path_delay $delay {*}$scope -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set clock [$path_end target_clk]
    set clock [list [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] [$path_end check_role]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack]} {
      error "unreadable slack $slack at [get_full_name [$path_end pin]]"
    }
    if {![dict exists $count $clock]} {
      dict set count $clock 0
      dict set worst $clock $slack
      dict set total $clock 0.0
      dict set violations $clock 0
    }
    dict incr count $clock
    if {$slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
      dict incr violations $clock
    }
  }
  set side_worst {}
  set side_total 0.0
  foreach clock [lsort [dict keys $count]] {
    set clock_worst [dict get $worst $clock]
    set clock_total [dict get $total $clock]
    puts $table [format "%-5s %-9s %-13s %9d %9.3f %9.3f %11d" $check {*}$clock [dict get $count $clock] \
      $clock_worst $clock_total [dict get $violations $clock]]
    if {$side_worst eq "" || $clock_worst < $side_worst} {
      set side_worst $clock_worst
    }
    set side_total [expr {$side_total + $clock_total}]
  }
  if {$side_worst eq ""} {
    lappend failures "no $check check"
    dict set summary $check [list none none]
    continue
  }
  if {$side_worst < 0} {
    lappend slack_failures "$check slack [format %.3f $side_worst] ns"
  }
  dict set summary $check [list [format %.3f $side_worst] [format %.3f $side_total]]
}
close $table

# Worst paths
report_checks -path_delay max {*}$scope -group_path_count 10 -fields {slew capacitance fanout input_pins} -digits 3 \
  > $out/setup_paths.txt
report_checks -path_delay min {*}$scope -group_path_count 10 -fields {slew capacitance fanout input_pins} -digits 3 \
  > $out/hold_paths.txt
if {$level eq "flat_pin"} {
  set instances {}
}

# Ports and boundary registers, user mode
# A boundary register must reach every edge-tile flop in one cycle, both
# ways, so every edge-tile flop and every output register must be an
# endpoint of its group.
set boundary_line ""
if {$level eq "flat" && $mode eq "user"} {
  set edge_flops [get_cells -quiet {u_part_sw/u_tile_*_0.g_output*registered_value*
    u_part_se/u_tile_*_0.g_output*registered_value*}]
  set input_registers [get_cells -quiet u_io_tile_*.input_data*]
  set output_registers [get_cells -quiet {u_io_tile_*.user_out* u_io_tile_*.user_irq*}]
  foreach {name cells} [list "edge-tile flops" $edge_flops "input registers" $input_registers \
      "output registers" $output_registers] {
    if {[llength $cells] == 0} {
      error "no $name found"
    }
  }
  set boundary [open $out/boundary.txt w]
  puts $boundary [format "%-36s %9s %9s %9s %9s %9s" group expected endpoints setup endpoints hold]
  set boundary_worst {max {} min {}}
  foreach {group selection expected} [list \
      "input ports" [list -from [all_inputs -no_clocks]] {} \
      "output ports" [list -to [all_outputs]] {} \
      "input registers to edge-tile flops" [list -from $input_registers -to $edge_flops] [llength $edge_flops] \
      "edge-tile flops to output registers" [list -from $edge_flops -to $output_registers] [llength $output_registers]] {
    set line [format "%-36s %9s" $group $expected]
    foreach {delay check} {max setup min hold} {
      set slacks [lmap path_end [find_timing_paths -path_delay $delay {*}$selection -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] { sta::time_sta_ui [$path_end slack] }]
      if {[llength $slacks] == 0 || ($expected ne "" && [llength $slacks] != $expected)} {
        lappend failures "$group: [llength $slacks] $check endpoints"
      }
      if {[llength $slacks] == 0} {
        append line [format " %9d %9s" 0 none]
        continue
      }
      set worst [tcl::mathfunc::min {*}$slacks]
      append line [format " %9d %9.3f" [llength $slacks] $worst]
      dict lappend boundary_worst $delay $worst
    }
    puts $boundary $line
  }
  close $boundary
  set boundary_line "  boundary"
  foreach {delay check} {max setup min hold} {
    set values [dict get $boundary_worst $delay]
    append boundary_line [expr {[llength $values] ? [format " %s %.3f" $check [tcl::mathfunc::min {*}$values]] : " $check none"}]
  }
}

# Partition-internal slack, register to register
# The worst setup path is named in the summary. A path into a configuration
# latch borrows time while the latch is open, so its slack reads exactly
# zero, and the borrowed time is given against the most it may borrow.
proc internal_path_text {path_end} {
  set text "[get_full_name [[[$path_end path] start_path] pin]] to [get_full_name [$path_end pin]]"
  if {![$path_end is_latch_check]} {
    return $text
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set report [sta::redirect_string_end]
  if {![regexp {actual time borrow\s+(-?[\d.]+)} $report -> borrowed]
      || ![regexp {max time borrow\s+(-?[\d.]+)} $report -> most]} {
    error "no time borrowing in the report of the latch path $text"
  }
  return [format "%s, a latch borrowing %.3f of at most %.3f ns" $text $borrowed $most]
}

set internal [open $out/internal.txt w]
set internal_paths [dict create]
foreach instance $instances {
  set registers [all_registers -cells]
  if {$level eq "flat"} {
    set registers [get_cells -quiet [lmap cell $registers {
      expr {[string match $instance/* [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
    }]]
  }
  if {[llength $registers] == 0} {
    error "no registers in $instance"
  }
  set line $instance
  foreach {delay check} {max setup min hold} {
    set path_ends [find_timing_paths -path_delay $delay -from $registers -to $registers \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      error "no internal $check path in $instance"
    }
    set worst [lindex [lsort -real -index 0 [lmap path_end $path_ends { list [sta::time_sta_ui [$path_end slack]] $path_end }]] 0]
    lassign $worst slack path_end
    append line [format " %s %.3f" $check $slack]
    if {$check eq "setup"} {
      dict set internal_paths $instance [list $slack [internal_path_text $path_end]]
    }
  }
  puts $internal $line
}
close $internal
set internal_worst [lindex [lsort -real -index 0 [dict values $internal_paths]] 0]
set internal_path [lindex $internal_worst 1]

# Comparison with the partition alone
set comparison ""
if {$level eq "flat_pin"} {
  set comparison "  outputs from the clk pin"
} elseif {$level eq "flat"} {
  set own_file $::env(CHECKS_OWN)/internal.txt
  if {![file exists $own_file]} {
    error "missing $own_file: time the partition alone first"
  }
  set own [open $own_file]
  lassign [gets $own] - - own_setup - own_hold
  close $own
  set flat_file [open $out/internal.txt]
  set compared [open $out/internal_compare.txt w]
  puts $compared [format "%-10s %8s %8s %8s %8s %8s %8s" instance setup own difference hold own difference]
  set flat_setup {}
  set flat_hold {}
  while {[gets $flat_file line] >= 0} {
    lassign $line instance - setup - hold
    puts $compared [format "%-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $instance $setup $own_setup \
      [expr {$setup - $own_setup}] $hold $own_hold [expr {$hold - $own_hold}]]
    lappend flat_setup $setup
    lappend flat_hold $hold
  }
  close $flat_file
  close $compared
  set comparison [format "  internal setup %.3f (alone %.3f)  hold %.3f (alone %.3f)  worst internal setup path: %s" \
    [tcl::mathfunc::min {*}$flat_setup] $own_setup [tcl::mathfunc::min {*}$flat_hold] $own_hold $internal_path]
} else {
  set comparison "  worst internal setup path: $internal_path"
}

# Summary line
# A negative slack of the partition alone is left to its own sign-off.
lassign [dict get $summary setup] setup_worst setup_total
lassign [dict get $summary hold] hold_worst hold_total
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
if {[llength $slack_failures] > 0} {
  if {$level ne "partition"} {
    lappend failures {*}$slack_failures
    set verdict "FAIL ([join $failures {, }])"
  } else {
    append verdict " (left to its own sign-off: [join $slack_failures {, }])"
  }
}
set line [format "%-6s %-2s %-9s setup %8s %9s  hold %8s %9s%s%s  %s" $mode $corner $level \
  $setup_worst $setup_total $hold_worst $hold_total $comparison $boundary_line $verdict]
set summary_file [open $out/summary.txt w]
puts $summary_file $line
close $summary_file
puts $line
exit [expr {[llength $failures] > 0}]
