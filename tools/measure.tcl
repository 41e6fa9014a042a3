# Utilization, clock insertion delay and skew of a level or the flat design
set level $::env(CHECKS_LEVEL)
set corner $::env(CHECKS_CORNER)
set out $::env(CHECKS_OUT)
file mkdir $out
set failures {}

# Views and design
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $::env(CHECKS_LIBERTY)/[dict get $cell_views $corner]
if {$level ne "partition"} {
  read_liberty $::env(CHECKS_SRAM_LIBERTY)
}
switch -- $level {
  partition {
    read_db $::env(CHECKS_PARTITION_ODB)
    read_spef $::env(CHECKS_PARTITION_SPEF_$corner)
    set constraints constraints/efpga_partition/user.sdc
  }
  top {
    read_liberty $::env(CHECKS_PARTITION_VIEWS)/efpga_partition_$corner.lib
    read_db $::env(CHECKS_TOP_ODB)
    read_spef $::env(CHECKS_TOP_SPEF_$corner)
    set constraints constraints/efpga_top/user.sdc
  }
  flat {
    read_verilog $::env(CHECKS_PARTITION_NETLIST)
    read_verilog $::env(CHECKS_TOP_NETLIST)
    link_design efpga_top
    read_spef $::env(CHECKS_TOP_SPEF_$corner)
    foreach instance {u_part_sw u_part_nw u_part_se u_part_ne} {
      read_spef -path $instance $::env(CHECKS_PARTITION_SPEF_$corner)
    }
    set constraints constraints/efpga_top/user.sdc
  }
  default {
    error "unknown level $level"
  }
}
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $constraints
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# The report gets its name only once complete, so a session that stops
# part way leaves none.
set report [open $out/measure.txt.part w]
puts $report "$level, $corner corner, user mode, $::env(CHECKS_CLOCKS) clocks"

# Utilization
# Filler cells are left out.
if {$level ne "flat"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  set record {cell_area 0.0 sram_area 0.0 partition_area 0.0}
  dict set record core_area $core_area
  dict set record blocked_area $blocked
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    if {[$master isBlock]} {
      set key [expr {[$master getName] eq "efpga_partition" ? "partition_area" : "sram_area"}]
    } else {
      set key cell_area
    }
    dict set record $key [expr {[dict get $record $key] + $area}]
  }
  set free [expr {$core_area - $blocked - [dict get $record sram_area] - [dict get $record partition_area]}]
  set record_file [open $out/record.txt w]
  puts $record_file $record
  close $record_file
} else {
  # The partitions are opened, so their footprints count as core.
  foreach name {partition top} {
    set file [open $::env(CHECKS_MEASURE)/${name}_ss/record.txt]
    set $name [read $file]
    close $file
  }
  set core_area [dict get $top core_area]
  set blocked [dict get $top blocked_area]
  set free [expr {$core_area - $blocked - [dict get $top sram_area]}]
  dict set record cell_area [expr {[dict get $top cell_area] + 4 * [dict get $partition cell_area]}]
  dict set record sram_area [dict get $top sram_area]
}
set utilization [expr {100.0 * [dict get $record cell_area] / $free}]
puts $report [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, blocked %.0f um2, macros %.0f um2)" \
  $utilization [dict get $record cell_area] $core_area $blocked [expr {$core_area - $blocked - $free}]]

# Clock arrival at register clock pins
# A pin's latency is the mean of its early and late arrival. Registers whose
# clock a case analysis stops (word rows shut) are only counted.
proc latency {pin} {
  if {[catch {get_property $pin arrival_min_rise} early] || [catch {get_property $pin arrival_max_rise} late]} {
    return ""
  }
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $minimum $mean $maximum]
}

set macros [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram*"]
if {$level eq "top"} {
  lappend macros {*}[get_cells -quiet -filter "ref_name == efpga_partition" *]
}
set has_macros [expr {[llength $macros] > 0}]

# Sinks by clock
# all_registers -clock also returns the registers of generated clocks, so
# each pin is sorted by the clocks that reach it instead.
set clock_of {}
set stopped {}
set sinks {}
foreach {group option} {flops -edge_triggered latches -level_sensitive} {
  foreach pin [all_registers -clock_pins $option] {
    if {![string match sky130_fd_sc_hd__* [get_name [[$pin instance] cell]]]} {
      continue
    }
    set value [latency $pin]
    set clocks [get_property $pin clocks]
    if {$value eq "" || [llength $clocks] == 0} {
      dict set stopped [get_full_name $pin] 1
      continue
    }
    foreach clock $clocks {
      dict set clock_of [get_full_name $pin] [get_name $clock]
      dict lappend sinks [list [get_name $clock] $group] $value
    }
  }
}
puts $report [format "%-8s %-8s %7s %8s %8s %8s %8s" clock group sinks minimum mean maximum skew]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach group {flops latches} {
    if {![dict exists $sinks [list $name $group]]} {
      if {$group eq "flops"} {
        lappend failures "$name reaches no flop"
      }
      continue
    }
    set latencies [dict get $sinks [list $name $group]]
    lassign [spread $latencies] minimum mean maximum
    puts $report [format "%-8s %-8s %7d %8.3f %8.3f %8.3f %8.3f" $name $group [llength $latencies] \
      $minimum $mean $maximum [expr {$maximum - $minimum}]]
  }
}
puts $report "registers whose clock is stopped by case analysis: [dict size $stopped]"

# Registers on port paths
set port_pins {}
foreach path_end [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set target [$path_end target_clk_path]
  if {$target ne "NULL" && [$path_end is_check]} {
    set name [get_full_name [$target pin]]
    if {[dict exists $clock_of $name]} {
      dict set port_pins $name [dict get $clock_of $name]
    }
  }
}
foreach path_end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[dict exists $clock_of $name]} {
      dict set port_pins $name [dict get $clock_of $name]
      break
    }
  }
}
if {[dict size $port_pins] == 0} {
  lappend failures "no register on a port path"
}

# Port register limit
# The sign-off rule is 2% of the period or 300 ps, whichever is larger, and
# 3% or 500 ps in a design with macros.
lassign [expr {$has_macros ? {0.03 0.5} : {0.02 0.3}}] fraction floor
puts $report [format "port registers, limit the larger of %.0f%% of the period and %.0f ps from the mean" \
  [expr {100 * $fraction}] [expr {1000 * $floor}]]
puts $report [format "%-8s %7s %8s %8s %8s %8s %8s" clock sinks minimum mean maximum "off mean" limit]
set by_clock {}
dict for {name clock} $port_pins {
  set value [latency [get_pins $name]]
  if {$value eq ""} {
    lappend failures "no clock arrival at port register $name"
    continue
  }
  dict lappend by_clock $clock [list $name $value]
}
dict for {clock entries} $by_clock {
  set values [lmap entry $entries { lindex $entry 1 }]
  lassign [spread $values] minimum mean maximum
  set off [expr {max($maximum - $mean, $mean - $minimum)}]
  set limit [expr {max($fraction * [get_property [get_clocks $clock] period], $floor)}]
  puts $report [format "%-8s %7d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $values] $minimum $mean $maximum $off $limit]
  if {$off > $limit} {
    lappend failures [format "port registers of %s %.3f ns off their mean, limit %.3f" $clock $off $limit]
  }
  foreach entry [lsort -real -index 1 $entries] {
    if {abs([lindex $entry 1] - $mean) > $limit} {
      puts $report [format "  %-70s %8.3f" {*}$entry]
    }
  }
}

set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
puts $report $verdict
close $report
file rename -force $out/measure.txt.part $out/measure.txt

set report [open $out/measure.txt]
puts [read $report]
close $report
exit [expr {[llength $failures] > 0}]
