# Hops inside the partition at global-route parasitics
# A hop runs from a track driver's input (u_drive/A) through its wire to the
# next tile's receiver and on to the multiplexer inputs that the receiver
# drives. Each stage on the way has one driver, so the arrival at a pin
# less the arrival at the driver's input gives the hop's delay at ss with
# the flow's derate. Parts: the driver with its wire, up to the receiver's
# input, and the receiver with its spread. Receivers fed from a partition
# pin have only the second part here.
proc latest_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc spread_inputs {receiver} {
  set inputs {}
  foreach iterm [[[$receiver findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
    lappend inputs [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $inputs] == 0} { error "[$receiver getName] drives no multiplexer input" }
  return $inputs
}

set block [ord::get_db_block]
set hops {}
set receiver_parts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *.u_receive $name]} continue
  set receiver_in [latest_arrival [get_pins $name/A]]
  set last 0.0
  foreach input [spread_inputs $inst] {
    set last [expr {max($last, [latest_arrival $input] - $receiver_in)}]
  }
  lappend receiver_parts [list $last $name]

  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1 || ![string match *.u_mux.u_drive [[lindex $drivers 0] getName]]} {
    error "$name is not fed by one track driver"
  }
  set driver [[lindex $drivers 0] getName]
  set wire [expr {$receiver_in - [latest_arrival [get_pins $driver/A]]}]
  lappend hops [list [expr {$wire + $last}] $wire $last $driver $name]
}
if {[llength $hops] != 256 || [llength $receiver_parts] != 512} {
  error "[llength $hops] hops inside the partition and [llength $receiver_parts] receivers, 256 and 512 expected"
}

set report [open $::env(PARTITION_BUILD)/reports/hops.txt w]
set hops [lsort -real -decreasing -index 0 $hops]
set receiver_parts [lsort -real -decreasing -index 0 $receiver_parts]
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
proc count_over {values limit} { return [llength [lmap value $values { if {$value > $limit} { set value } else continue }]] }
set totals [lmap hop $hops { lindex $hop 0 }]
set wires [lmap hop $hops { lindex $hop 1 }]
set spreads [lmap part $receiver_parts { lindex $part 0 }]
foreach line [list \
    [format "Hops inside the partition: %d, worst %.3f ns, mean %.3f ns, %d over 1.5 ns" [llength $hops] \
      [lindex $totals 0] [mean $totals] [count_over $totals 1.5]] \
    [format "Driver and wire: worst %.3f ns, mean %.3f ns" [tcl::mathfunc::max {*}$wires] [mean $wires]] \
    [format "Receiver and spread, all %d receivers: worst %.3f ns, mean %.3f ns, %d over 0.45 ns" \
      [llength $spreads] [lindex $spreads 0] [mean $spreads] [count_over $spreads 0.45]]] {
  puts $line
  puts $report $line
}
puts $report "\nWorst hops: total, driver and wire, receiver and spread (ns), driver, receiver"
foreach hop [lrange $hops 0 19] {
  puts $report [format "%6.3f %6.3f %6.3f  %s  %s" {*}$hop]
}
puts $report "\nWorst receivers: receiver and spread (ns), receiver"
foreach part [lrange $receiver_parts 0 19] {
  puts $report [format "%6.3f  %s" {*}$part]
}
close $report
