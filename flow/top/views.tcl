# Fabric top hand-off timing view at one corner
source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set corner_files [dict get {
  ss {sky130_fd_sc_hd__ss_100C_1v60.lib efpga_partition_ss.lib}
  tt {sky130_fd_sc_hd__tt_025C_1v80.lib efpga_partition_tt.lib}
  ff {sky130_fd_sc_hd__ff_n40C_1v95.lib efpga_partition_ff.lib}
} $corner]
read_liberty $cell_libs/[lindex $corner_files 0]
read_liberty $partition_views/[lindex $corner_files 1]
read_liberty $sram_views/${sram}_TT_1p8V_25C.lib
read_db $::env(TOP_BUILD)/6_final.odb

# The view is the user mode with the built tree and extracted parasitics.
set ::clock_tree_built 1
read_sdc constraints/efpga_top/user.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_BUILD)/final/efpga_top_$corner.spef

# The SoC derates the view as a whole, so the arcs are written without OCV.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set views $::env(TOP_BUILD)/views
file mkdir $views
write_timing_model -library_name efpga_top_$corner -cell_name efpga_top $views/efpga_top_$corner.lib
