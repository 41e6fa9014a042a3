# Logic partition ECO on the routed database
# Repair at global-route parasitics leaves slew, capacitance and timing
# misses that only the extracted wiring shows. They are repaired on the
# routed database, and only the nets that changed are routed again.
source flow/partition/corners.tcl
set build $::env(PARTITION_BUILD)
# Round 1 repairs the detailed route (5_route into 5_eco). Repair judges the
# nets that it changes on global-route estimates, and on the tenth round's
# build those nets came out of their detailed route slower: the ECO read
# -0.07 ns after its repair where the final extraction read -0.57 ns on the
# read-data pass-through. Round 2 repairs 5_eco on its own extraction into
# 5_eco2 (runs/partition_route.rst, eleventh round).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set from [dict get {1 5_route 2 5_eco} $round]
set to [dict get {1 5_eco 2 5_eco2} $round]
set spef [dict get [list 1 $build/eco 2 $build/eco/5_eco] $round]
read_db $build/$from.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/partition/tiles.tcl
source flow/common/eco_route.tcl
set ::clock_tree_built 1
read_sdc constraints/efpga_partition/flow.sdc
set_propagated_clock [all_clocks]
# Clock buffers and size-1 buffers stay out of data repair: the first ECO
# split a 236 fF load with a clkbuf_1 (split4999), which gave five register
# paths of -1.03 ns and 123 slew misses behind it.
set_dont_use {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__mux2_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_1}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $spef/$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -format end

# Clock trees stay as routed
# In the eleventh round the second ECO round upsized an output flop, and its
# leaf net was routed again with 183 fF of wire against 79 fF, which put
# nine clk pins over the clock slew limit. Registers, clock-tree cells and
# clock nets are kept out of the repair, so that no clock net loses its
# wires. Registers are kept from resizing by their masters, since a kept
# register stops the repair of the net on its D pin (RSZ-3006).
set kept_clock 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch true
    incr kept_clock
  }
}
set register_masters [lsort -unique [lmap cell [all_registers -cells] { get_property $cell ref_name }]]
set_dont_use $register_masters
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]} { $inst setDoNotTouch true }
}
puts "ECO: $kept_clock clock nets, the clock-tree cells and [llength $register_masters] register masters kept"

# Cells before the repair
eco_begin

# Repair
remove_fillers

# Antennas of the detailed routes
# The detailed route leaves nets over the antenna rule that the global
# route's diodes did not cover: 125 after the ECO of the clean build, 58 of
# them a track's receiver net and 37 a repair buffer's net, over the
# side-area ratio on met2 and met3. Their diodes go in here, on
# the routed database, so that the ECO's one detailed route also routes
# the nets that got one, where a round of its own took 35 to 45 minutes.
puts "ECO: [check_antennas] nets over the antenna rule before the repair"
repair_antennas_on_kept_nets sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20 -allow_congestion

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_gate_cloning -max_buffer_percent 5

# Timing repair can leave new slew and capacitance misses, so electrical
# repair runs once more after it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Shift hold
# The shift mode's constraints cannot be read in this session: its ports'
# input delays have reference pins, which OpenSTA can neither replace nor
# unset. Sign-off times shift hold, and the first run of the tiled
# partition found none missed there.
# An input diode that a new port-side buffer took off its pin's net goes
# back onto it where it stands, since the legalization holds every cell
# that kept its master.
foreach bterm [$block getBTerms] {
  set diode [$block findInst [input_diode_name [$bterm getName]]]
  if {$diode eq "NULL"} continue
  set iterm [$diode findITerm DIODE]
  if {[$iterm getNet] ne [$bterm getNet]} {
    $iterm disconnect
    $iterm connect [$bterm getNet]
  }
}
eco_legalize

# Nets of new, moved, flipped and resized cells lose their wires
puts "ECO: [eco_unroute_touched] nets to route again"
global_route -end_incremental -allow_congestion

# Detailed route of the touched nets, antennas and fill
set_thread_count $::env(LEVEL_ROUTE_THREADS)
set drc_report $build/reports/${to}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Antenna rounds
# Each round's detailed route reroutes long nets, which can break the rule
# again. On the tiled partition the ECO's route left 130 nets over the
# rule; a round took 35 to 45 minutes and left 47, then 10, and the third
# round's detailed route stopped without a message in pin access
# (runs/partition_route.rst, sixth round). PARTITION_ECO_ANTENNA_ROUNDS
# sets the number of rounds.
set rounds $::env(PARTITION_ECO_ANTENNA_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [check_antennas]
  puts "Antenna round $round: $violations nets over the rule"
  if {$violations == 0} break
  repair_antennas_on_kept_nets sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20 -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas -report_file $build/reports/antennas_[string map {5_ {}} $to].rpt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/$to.odb
