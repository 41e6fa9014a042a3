# Logic partition clock trees
source flow/partition/corners.tcl
read_db $::env(PARTITION_BUILD)/4_place.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/partition/tiles.tcl
read_sdc constraints/efpga_partition/flow.sdc
set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -clock -layer met4
set_dont_use {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__mux2_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*}

# Trees
# Both clocks enter at the middle of the south edge. clk reaches the 64 tile
# output flops, cfg_clk the 128 pointer flops and the 128 word-row clock
# gates, whose gated nets each load the 32 latches of one row. The sinks lie
# evenly over the tile grid, so the stock builder with clustering serves.
# Clusters of 20 left ten pointer flops at 157 ps of clock slew at the
# typical corner, against 150 ps, and clusters of 12 still two at 150.36 ps
# on the clean tiled build, so they hold 10.
# The clock pins' antenna diodes come off their nets while the trees are
# built, since the tree builder's latency balance crashes on a load without
# an output pin (signal 11 in LatencyBalancer::buildGraph).
foreach name {clk cfg_clk} {
  [[$block findInst [input_diode_name $name]] findITerm DIODE] disconnect
}
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 50 \
  -balance_levels -repair_clock_nets

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Tree balance for the shift mode
# In shift both clock pins carry the shift clock, and the port registers of
# both trees must lie within 0.8 ns of their mean. The tree builder delays
# the cfg_clk flops to the latches behind the word-row clock gates, about
# 1.5 ns after the tile flops of clk at ss, so delay cells go in at the root
# of clk while the two trees' mean flop latencies at ss lie further apart
# than half of what one more cell would add (about 1.3 ns a cell), so that
# the last cell never overshoots by more than it closes. Each tree scales
# alike between the corners. Both clocks count from their
# own pins, so the flow constraints serve for the measure.
proc tree_means {} {
  set latencies [::clock_arrival::latencies]
  set means {}
  foreach clock {clk cfg_clk} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      if {[string match *__dl* [[[$pin instance] cell] name]]} continue
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
    lappend means [expr {$sum / $count}]
  }
  return $means
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_pin [$block findBTerm clk]
set pin_box [lindex [$clock_pin getBPins] 0]
set pin_location [list [expr {double([[$pin_box getBBox] xMin]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([[$pin_box getBBox] yMax]) / [$block getDbUnitsPerMicron] + 12.0}]]
set root_net clk
set step 1.3e-9
for {set stage 1} {$stage <= 8} {incr stage} {
  lassign [tree_means] clk_mean cfg_mean
  puts [format "Tree balance: clk flops %.3f ns, cfg_clk flops %.3f ns at ss" [expr {$clk_mean * 1e9}] [expr {$cfg_mean * 1e9}]]
  if {$stage > 1} { set step [expr {$clk_mean - $previous}] }
  if {$cfg_mean - $clk_mean < $step / 2} break
  set previous $clk_mean
  # insert_buffer appends a number to the names that it is given, so the new
  # root net is found from the buffer on the old one.
  set old_net [[ord::get_db_block] findNet $root_net]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net $root_net -location $pin_location \
    -buffer_name clk_balance_$stage -net_name clk_balanced_$stage
  set found {}
  foreach iterm [$old_net getITerms] {
    if {[string match clk_balance_${stage}* [[$iterm getInst] getName]]} { lappend found [$iterm getInst] }
  }
  if {[llength $found] != 1} { error "clock balance stage $stage: [llength $found] buffers on $root_net" }
  set root_net [[[[lindex $found 0] findITerm X] getNet] getName]
  estimate_parasitics -placement
}

# Port budgets after the tree
# The budgets count from the mean clock arrival at the registers, which only
# the built tree gives.
set ::clock_tree_built 1
read_sdc constraints/efpga_partition/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# Hold gets a 30 ps margin, because the flat design reads hold inside a
# block a few picoseconds worse than the block alone. Clock buffers and
# size-1 buffers stay out of data repair.
set_dont_use {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_1}
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5

settle_input_diodes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(PARTITION_BUILD)/5_cts.odb
