# Views and design for the top's own stages
set_thread_count $::env(TOP_THREADS)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set partition_views $::env(PARTITION_VIEWS)
set partition_lef $::env(TOP_BUILD)/partition/efpga_partition.lef
set sram_views $::env(TOP_BUILD)/sram
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Netlist with its physical views
proc load_netlist {} {
  global platform partition_lef sram_views sram
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $partition_lef
  read_lef $sram_views/$sram.lef
  read_verilog $::env(TOP_BUILD)/1_synth.v
  link_design efpga_top
}

# Database of an earlier stage, timed at the slow and fast corners
# The SRAM has a typical view alone, which serves both corners under its own
# derate in the constraints.
proc load_database {stage} {
  global platform cell_libs partition_views sram_views sram
  define_corners ss ff
  read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner ss $partition_views/efpga_partition_ss.lib
  read_liberty -corner ss $sram_views/${sram}_TT_1p8V_25C.lib
  read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
  read_liberty -corner ff $partition_views/efpga_partition_ff.lib
  read_liberty -corner ff $sram_views/${sram}_TT_1p8V_25C.lib
  read_db $::env(TOP_BUILD)/$stage.odb
  read_sdc constraints/efpga_top/flow.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
}

# Database of a stage after the clock trees, with the constraints read again
# for built trees, and the stage's report folder
# Global route stage names
# The top's own route starts from its clock trees. The ECO routes its
# repaired placement again through the same stages under its own names.
set ::groute_from [expr {[info exists ::env(TOP_GROUTE_FROM)] ? $::env(TOP_GROUTE_FROM) : "5_cts"}]
set ::groute_to [expr {[info exists ::env(TOP_GROUTE_TO)] ? $::env(TOP_GROUTE_TO) : "5_global_route"}]

proc load_routing_database {stage} {
  load_database $stage
  set ::clock_tree_built 1
  read_sdc constraints/efpga_top/flow.sdc
  set_propagated_clock [all_clocks]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  file mkdir $::env(TOP_BUILD)/reports
}

# Routing layers and derating of the global routes
proc route_layers {} {
  # Clock nets stay off met1 and met2, which the cell pins crowd.
  set_routing_layers -signal met1-met5 -clock met3-met5
  # met1 is derated most, since the cell pins leave little of it. The band
  # under the partitions carries every signal between the leg and the fabric
  # east to west on met1 and met3, and with 0.6 and 0.2 on them it kept about
  # 130 edges over capacity (runs/top_route.rst, fourth round).
  set_global_routing_layer_adjustment met1 0.5
  set_global_routing_layer_adjustment met2 0.2
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1

  # A 6.9 um gcell holds only two met5 tracks, so a 0.2 derating costs whole
  # tracks there: it took 35% of met5 against 22% of the other layers. met5
  # carries the crossings over the SRAMs and has no cell pins, so it is routed
  # at its full count.
  set_global_routing_layer_adjustment met5 0.0
}
