# Hop-delay table of the flat design at ss, user mode
set out $::env(CHECKS_OUT)
set limit $::env(CHECKS_HOP_LIMIT)
file mkdir $out

# Design at ss
# The cell views are the flow's copies without the four loop-cut arcs,
# because OpenSTA 3.1.0 levelizes without regard to set_disable_timing.
read_liberty $::env(CHECKS_LIBERTY)/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(CHECKS_SRAM_LIBERTY)
read_verilog $::env(CHECKS_PARTITION_NETLIST)
read_verilog $::env(CHECKS_TOP_NETLIST)
link_design efpga_top
read_spef $::env(CHECKS_TOP_SPEF_ss)
set partitions {u_part_sw u_part_nw u_part_se u_part_ne}
foreach instance $partitions {
  read_spef -path $instance $::env(CHECKS_PARTITION_SPEF_ss)
}

# Annotation
# A driver left without parasitics must have no load or be a tie cell.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read report_parasitic_annotation"
}
set missing 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {$name eq "" || [string match Found* $name] || $pin eq ""} continue
  if {[string match *conb* [get_name [[$pin instance] cell]]]} continue
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr missing
      break
    }
  }
  $iterator finish
}
if {$missing > 0} {
  error "$missing loaded nets without parasitics"
}

# User constraints, for their 5% OCV
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/efpga_top/user.sdc
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Tracing through the netlist
# A hop runs from a track driver (u_drive) to the multiplexer inputs that
# its track reaches in the next tile or RAM tile. Buffers belong to the wire. Inverters come from synthesis, as the first
# stage of a decoded AND-OR tree, so a hop ends at an inverter's input. A
# cell at the top whose output reaches a partition's track input is a RAM
# track select, and the hop runs on through it.
proc is_repeater {pin} {
  set cell [[$pin instance] liberty_cell]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

proc output_pins {instance} {
  set outputs {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      lappend outputs $pin
    }
  }
  $iterator finish
  return $outputs
}

# Loads and track ports of one net, across the hierarchy
proc net_pins {driver} {
  set loads {}
  set ports {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_hierarchical]} {
      set name [get_full_name $pin]
      if {[regexp {^u_part_\w+/track_\w+} $name]} {
        lappend ports $name
      }
    } elseif {[$pin is_leaf] && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $iterator finish
  return [list $loads $ports]
}

set select_cache {}
proc is_track_select {instance} {
  global select_cache
  set name [get_full_name $instance]
  if {[string first / $name] >= 0} {
    return 0
  }
  if {[dict exists $select_cache $name]} {
    return [dict get $select_cache $name]
  }
  set found 0
  set pending [output_pins $instance]
  while {[llength $pending] > 0 && !$found} {
    set pending [lassign $pending driver]
    lassign [net_pins $driver] loads ports
    if {[lsearch -regexp $ports {/track_\w+_in}] >= 0} {
      set found 1
    }
    foreach load $loads {
      if {[is_repeater $load]} {
        lappend pending {*}[output_pins [$load instance]]
      }
    }
  }
  dict set select_cache $name $found
  return $found
}

# Hop ends of one driver: {ends ports selects}
proc hop_ends {driver} {
  set ends {}
  set ports {}
  set selects {}
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    lassign [net_pins $pin] loads crossed
    lappend ports {*}$crossed
    foreach load $loads {
      set instance [$load instance]
      if {[is_repeater $load]} {
        lappend pending {*}[output_pins $instance]
      } elseif {[is_track_select $instance]} {
        lappend selects $load
        lappend pending {*}[output_pins $instance]
      } else {
        lappend ends $load
      }
    }
  }
  return [list $ends [lsort -unique $ports] $selects]
}

# Hop kind from the partition port that the track leaves by
proc hop_kind {instance ports} {
  set out [lsearch -all -inline -regexp $ports "^$instance/track_\\w+_out"]
  if {[llength $out] == 0} {
    return "inside partition"
  }
  if {[llength $out] > 1} {
    error "track leaves $instance by [llength $out] ports: $out"
  }
  regexp {track_(\w+)_out} [lindex $out 0] -> side
  set lower [expr {$instance in {u_part_sw u_part_se}}]
  set west [expr {$instance in {u_part_sw u_part_nw}}]
  switch -- $side {
    north { return [expr {$lower ? "channel" : "open"}] }
    south { return [expr {$lower ? "edge/I/O" : "channel"}] }
    east { return [expr {$west ? "RAM column" : "open"}] }
    west { return [expr {$west ? "open" : "RAM column"}] }
  }
}

# Hops
set kinds {"inside partition" "channel" "RAM column" "edge/I/O"}
set drivers {}
set hops {}
set open_drivers 0
set problems {}
set ram_selects {}
foreach instance $partitions {
  foreach driver [get_pins $instance/*.u_drive/Y] {
    set name [get_full_name $driver]
    lassign [hop_ends $driver] ends ports selects
    set kind [hop_kind $instance $ports]
    if {$kind eq "open"} {
      if {[llength $ends] > 0} {
        lappend problems "$name leaves by an outer edge but reaches [llength $ends] inputs"
      }
      incr open_drivers
      continue
    }
    if {[llength $ends] == 0} {
      lappend problems "$name ($kind) reaches no multiplexer input"
      continue
    }

    # Where the ends must lie
    set inside [llength [lsearch -all [lmap end $ends { string match $instance/* [get_full_name $end] }] 1]]
    set elsewhere [expr {[llength $ends] - $inside}]
    switch -- $kind {
      "inside partition" { set sound [expr {$elsewhere == 0}] }
      "channel" { set sound [expr {$inside == 0}] }
      "edge/I/O" { set sound [expr {$inside == 0}] }
      "RAM column" {
        set across [llength [lsearch -all -regexp [lmap end $ends { get_full_name $end }] {^u_part_\w+/}]]
        set sound [expr {$inside == 0 && $across > 0 && [llength $selects] > 0}]
        dict set ram_selects $name [lmap select $selects { get_full_name [lindex [output_pins [$select instance]] 0] }]
      }
    }
    if {!$sound} {
      lappend problems "$name ($kind): $inside inputs in its own partition, $elsewhere elsewhere"
    }
    lappend drivers $driver
    foreach end $ends {
      lappend hops [list $name [get_full_name $end] $kind]
    }
  }
}

# One-cycle path across the RAM column
# Timed before the hop exception is set.
set cycle [open $out/one_cycle.txt w]
file delete $out/one_cycle_paths.txt
set cycle_worst {}
foreach {west east} {u_part_sw u_part_se u_part_nw u_part_ne} {
  foreach row {0 1} {
    foreach {source target side} [list $west/u_tile_1_$row $east/u_tile_0_$row 1 $east/u_tile_0_$row $west/u_tile_1_$row 3] {
      set through [get_pins $source.u_switch_box.g_side\[$side\].*.u_drive/Y]
      set selects {}
      foreach pin $through {
        lappend selects {*}[dict get $ram_selects [get_full_name $pin]]
      }
      set path_ends [find_timing_paths -path_delay max -from [get_cells $source.g_output*registered_value*] -through $through \
        -through [get_pins $selects] -to [get_pins $target.g_output*registered_value*/D] -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] != 1} {
        error "no one-cycle path from $source to $target"
      }
      set slack [sta::time_sta_ui [[lindex $path_ends 0] slack]]
      puts $cycle [format "%-22s to %-22s slack %7.3f ns" $source $target $slack]
      lappend cycle_worst $slack
      report_checks -path_delay max -from [get_cells $source.g_output*registered_value*] -through $through \
        -through [get_pins $selects] -to [get_pins $target.g_output*registered_value*/D] -fields {slew capacitance fanout} \
        -digits 3 >> $out/one_cycle_paths.txt
    }
  }
}
close $cycle
set cycle_worst [tcl::mathfunc::min {*}$cycle_worst]

# Hop exception
# Drivers become internal startpoints and multiplexer inputs internal
# endpoints, so OpenSTA gives each hop's delay and slack directly.
suppress_msg 1551 1554
set ends [get_pins [lsort -unique [lmap hop $hops { lindex $hop 1 }]]]
set_max_delay $limit -from $drivers -to $ends

set timed {}
foreach path_end [find_timing_paths -path_delay max -to $ends -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  dict set timed [get_full_name [$path_end pin]] [list $start \
    [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end slack]]]
}

# Table
set table [open $out/hop_table.csv w]
puts $table "from,to,kind,delay_ns,slack_ns"
set rows {}
set over {}
set worst {}
foreach kind $kinds {
  dict set rows $kind 0
  dict set over $kind 0
}
foreach hop [lsort -index 0 $hops] {
  lassign $hop from to kind
  if {![dict exists $timed $to]} {
    lappend problems "hop $from to $to is not timed"
    continue
  }
  lassign [dict get $timed $to] start delay slack
  if {$start ne $from} {
    lappend problems "hop to $to starts at $start, not at $from"
    continue
  }
  if {![string is double -strict $delay] || ![string is double -strict $slack]} {
    lappend problems "hop $from to $to: unreadable delay $delay or slack $slack"
    continue
  }
  puts $table [format "%s,%s,%s,%.3f,%.3f" $from $to $kind $delay $slack]
  dict incr rows $kind
  if {$slack < 0} {
    dict incr over $kind
  }
  if {![dict exists $worst $kind] || $delay > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $delay $from $to]
  }
}
close $table

# Worst hop of each kind
file delete $out/hop_worst_paths.txt
dict for {kind record} $worst {
  lassign $record delay from to
  report_checks -path_delay max -through [get_pins $from] -to [get_pins $to] -fields {slew capacitance fanout} \
    -digits 3 >> $out/hop_worst_paths.txt
}

# Summary
set summary [open $out/hop_summary.txt w]
puts $summary "hop limit $limit ns, ss, 5% OCV, user mode, cell views without the loop-cut arcs"
puts $summary [format "%-17s %7s %7s %9s  %s" kind drivers hops "worst ns" "worst hop"]
set failures {}
foreach kind $kinds {
  set driver_count [llength [lsort -unique [lmap hop [lsearch -all -inline -index 2 $hops $kind] { lindex $hop 0 }]]]
  if {[dict get $rows $kind] == 0} {
    puts $summary [format "%-17s %7d %7d %9s" $kind $driver_count 0 none]
    lappend failures "no $kind hop"
    continue
  }
  lassign [dict get $worst $kind] delay from to
  puts $summary [format "%-17s %7d %7d %9.3f  %s to %s" $kind $driver_count [dict get $rows $kind] $delay $from $to]
}

# RAM column, into the RAM tile and across
foreach {label pattern} {"RAM column, into the RAM tile" {^[^/]+$} "RAM column, across" {^u_part_}} {
  set delays {}
  foreach hop [lsearch -all -inline -index 2 $hops "RAM column"] {
    set to [lindex $hop 1]
    if {[regexp $pattern [file dirname $to]] && [dict exists $timed $to]} {
      lappend delays [lindex [dict get $timed $to] 1]
    }
  }
  if {[llength $delays] > 0} {
    set over_limit [llength [lmap delay $delays { expr {$delay > $limit ? 1 : [continue]} }]]
    puts $summary [format "  %-30s %7d hops, worst %.3f ns, %d over the limit" $label [llength $delays] \
      [tcl::mathfunc::max {*}$delays] $over_limit]
  }
}

set over_total [tcl::mathop::+ {*}[dict values $over]]
puts $summary "drivers on outer edges, with no hop: $open_drivers"
puts $summary "hops over $limit ns: $over_total"
puts $summary [format "one-cycle path across the RAM column, worst slack: %.3f ns" $cycle_worst]
if {$over_total > 0} {
  lappend failures "$over_total hops over $limit ns"
}
if {$cycle_worst < 0} {
  lappend failures "one-cycle path across the RAM column misses by [format %.3f [expr {-$cycle_worst}]] ns"
}
if {[llength $problems] > 0} {
  puts $summary "tracing and timing problems: [llength $problems]"
  foreach problem [lrange $problems 0 19] {
    puts $summary "  $problem"
  }
  lappend failures "[llength $problems] hops not traced or timed"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts $summary $verdict
close $summary

set summary [open $out/hop_summary.txt]
puts [read $summary]
close $summary
exit [expr {[llength $failures] > 0}]
