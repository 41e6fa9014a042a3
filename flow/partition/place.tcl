# Logic partition placement
source flow/partition/corners.tcl
read_db $::env(PARTITION_BUILD)/3_pdn.odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source flow/partition/tiles.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# OpenSTA only warns about a name that matches nothing, so its messages are
# caught and turned into an error. The SDC is chosen by SDC_FILE so that a
# scratch copy can be tried.
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/efpga_partition/flow.sdc"}]
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp {STA-\d+\] \S+ '[^']*' not found} $sdc_messages]} {
  error "$sdc_file names objects that do not exist"
}

# Unconstrained endpoints and loops
tee -variable setup_messages {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -generated_clocks}
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean"
}
tee -variable loop_messages {check_setup -loops}
if {[string trim $loop_messages] ne ""} {
  error "OpenSTA finds combinational loops"
}

# Cut cells
# The flow's views lack the arcs that the SDC cuts, so a u_turn or u_bypass
# that the repair resized would regain them, and a new a222oi_1 or mux2_4
# elsewhere would be timed without them. Both kinds are kept out of the
# repair, and so are pin swapping, which would move a track off its cut pin,
# and cloning, since a clone would carry no cut in the SDC. set_dont_touch on
# the cut cells stops repair_design with RSZ-3006 on the nets that they load.
set cut_masters {sky130_fd_sc_hd__a222oi_1 sky130_fd_sc_hd__mux2_4}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $cut_masters && ![regexp {\.(u_turn|u_bypass)$} [$inst getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName] outside the cut cells"
  }
}
set_dont_use [concat $cut_masters sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_8 \
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*]

# Partitions route on met1 to met4
set_routing_layers -signal met1-met4 -clock met1-met4

# Kept track wires
# Track drivers, receivers and output drivers are sized for their wires, and
# a track pin meets its driver or receiver with nothing between, so repair
# leaves the wires that they drive alone. The cells themselves are kept once
# global placement is done, because a kept load stops the placer's own
# repair with RSZ-3006.
set kept_nets 0
foreach inst [$block getInsts] {
  if {[regexp {\.(u_mux\.u_drive|u_receive|u_output_drive)$} [$inst getName]]} {
    [[$inst findITerm X] getNet] setDoNotTouch true
    incr kept_nets
  }
}
foreach bterm [$block getBTerms] {
  if {[string match track_*_in* [$bterm getName]]} { [$bterm getNet] setDoNotTouch true }
}
if {$kept_nets != 1088} { error "$kept_nets kept track wires, 1088 expected" }

# Global placement
# Each side's switch-box multiplexers are held along that side. The target
# density sits PARTITION_DENSITY_MARGIN above the utilization.
set die [$block getDieArea]
place_track_muxes [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set density [format %.2f [expr {min(0.9, $cell_area / $core_area + $::env(PARTITION_DENSITY_MARGIN))}]]
puts "Utilization [format %.1f [expr {100.0 * $cell_area / $core_area}]]%, target density $density"
global_placement -density $density -timing_driven

# Receivers at their loads
place_track_loads
release_track_muxes
global_connect
keep_track_cells
report_tile_quarters

# Scan chain
set scan_chains {{scan_in scan_out}}
set scan_chain_file $::env(PARTITION_BUILD)/scan_chains.txt
source flow/common/scan_stitch.tcl

# Electrical repair
# Port buffers
# The configuration and test pins get port buffers. Track pins have theirs
# in the kept drivers and receivers, on kept wires that buffer_ports leaves
# alone.
estimate_parasitics -placement
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_12
# buffer_ports passes over an input whose loads are buffers already. The
# tiles' own synthesis buffers on cfg_bypass_en and cfg_advance left each
# of them as one unbuffered net across the partition, 316 fF at the pin of
# the routed partition's view, where the top's repair stopped (RSZ-2008).
# Each such input gets its port buffer beside its pin.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[string match track_* $name] || $name in {clk cfg_clk test_mode}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [regexp {^sky130_fd_sc_hd__buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[$bterm getNet] getName] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 5.0}]] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
  puts "Port buffer for $name"
}
place_input_diodes
global_connect
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match track_* $name]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {\.(u_mux\.u_drive|u_receive)$|^track_diode_} [[$iterm getInst] getName]]} {
      error "$name meets [[$iterm getInst] getName]"
    }
  }
}

# Test mode is constant in every sign-off mode, and sign-off still checks
# its nets' slew, so repair sees it free.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

settle_input_diodes

# Legalization
# conb_1 beside some cells breaks npc.2, so it gets a site of padding.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Timing repair
estimate_parasitics -placement
report_checks -path_delay max -fields {slew cap fanout} -digits 3
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
detailed_placement
optimize_mirroring

# Placement checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Supply pins
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are unconnected"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(PARTITION_BUILD)/4_place.odb
