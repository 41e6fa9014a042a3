# Fabric top sign-off
include = "signoff/efpga_top.limits.toml"
design = "design.json"
# A whole top run reads about 80,000 cells flat with four SRAMs and four
# partitions merged, so every tool gets four times its time-out.
patience = 4

[vars]
partition_views = "build/partition/views"
partition_gds = "build/partition/6_final.gds"
top_build = "build/top"

[[mode]]
name = "user"
sdc = ["constraints/efpga_top/user.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_top/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_top/shift.sdc"]

# The LEF copy gives each SRAM input an antenna gate area.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$top_build/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The top's copy of the partition abstract leaves out the met5 obstruction,
# since the partition has no shape above met4.
[[macro]]
name = "efpga_partition"
lef = "$top_build/partition/efpga_partition.lef"
gds = "$partition_gds"
lib = { slow = "$partition_views/efpga_partition_ss.lib", typical = "$partition_views/efpga_partition_tt.lib", fast = "$partition_views/efpga_partition_ff.lib" }

# The SRAM inputs' 0.04 ns slew limit is met by no cell of the kit. They are
# held to the constraints' 0.75 ns instead.
[[timing.macro_pin]]
name = ["u_ram_tile_*.u_sram.u_macro/din0*", "u_ram_tile_*.u_sram.u_macro/addr*",
        "u_ram_tile_*.u_sram.u_macro/wmask0*", "u_ram_tile_*.u_sram.u_macro/csb*",
        "u_ram_tile_*.u_sram.u_macro/web0", "u_ram_tile_*.u_sram.u_macro/clk*"]
reason = "the SRAM view's 0.04 ns input slew limit is below what any sky130hd driver gives"

# The SoC times user_out and cfg_phase from the clk pin, so the I/O tile
# registers and cfg_phase hang on an early tap of the trunk with their own
# latency target (design review R16), ahead of the fabric's registers.
[[timing.offset]]
name = ["u_io_tile_*", "u_clocking.cfg_phase*"]
reason = "I/O registers and cfg_phase are clocked from an early trunk tap for pin timing (R16)"

# Ports that the specification's budgets leave out
[[timing.port]]
name = "scan_in*"
modes = ["user", "config"]
input_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["user", "config"]
output_ns = [0.0, 5.8]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["user", "config"]
driver = "sky130_fd_sc_hd__buf_2"

# Scan shift at 40% of its period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Configuration store and scan lockups
[[allow]]
what = "latch"
names = ["*u_latch.u_latch", "scan_lockup_*"]
reason = "configuration bits are latches written a word row at a time; a lockup latch joins each chain's two clock trees"

# AXI4-Lite fields that the slave does not use
# Every access is a whole aligned word, and protection is ignored, so the
# low address bits, the strobes and the protection fields are unread, and
# the responses are OKAY or SLVERR, whose low bit is 0.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "whole-word accesses with protection ignored, as the interface specification gives"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only"

# Reset synchronizer
# rst_n reaches only the first stage of a two-flop synchronizer on clk, and
# every reset of both domains is taken from it on clk edges. Test mode holds
# the resets released, so shift has no crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocking.u_clk_reset_sync.stage"]
modes = ["user", "config"]
reason = "rst_n is asserted and released through a two-flop synchronizer on clk, the only cell that it reaches"

# Scan chains are stitched after global placement, so the final netlist's
# scan paths and lockup latches are not in the synthesized one.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"
