# Logic partition sign-off
include = "signoff/efpga_partition.limits.toml"
design = "designs/efpga_partition.json"

[vars]
partition_build = "build/partition"

# cfg_clk is clk divided by two at the top, so the two keep a fixed phase.
related_clocks = [["cfg_clk", "clk"]]

[[mode]]
name = "user"
sdc = ["constraints/efpga_partition/user.sdc"]

[[mode]]
name = "config"
sdc = ["constraints/efpga_partition/config.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efpga_partition/shift.sdc"]

# The bench reaches the SRAM through the top's RAM tiles.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Configuration store and scan lockups
[[allow]]
what = "latch"
names = ["*u_latch.u_latch", "scan_lockup_*"]
reason = "configuration bits are latches written a word row at a time; a lockup latch joins each chain's two clock trees"

# Fabric loops
# Unprogrammed tracks and crossbars close loops, each through a switch-box
# turn or a tile output stage, the two cut classes of the constraints.
[[allow]]
what = "loop"
names = ["*u_turn", "*u_bypass"]
reason = "every fabric loop passes a switch-box turn or a tile output bypass, where the constraints cut it"

# Configuration latches to track outputs
# A switch-box select code reaches the track drivers, so in the config mode
# a latch that a frame writes changes a track output. Frames are written
# only while user logic is held in reset, in the neighbouring partitions and
# in the top's I/O registers too, and user reset holds every user flop's D
# there (specification, sections "Clocks, resets and modes" and "User logic
# release"), so the change is never captured. The constraints cut the path
# for the same reason, and the top's assertions no_write_while_running and
# release_after_last_write check it in every bench run.
[[crossing]]
scheme = "static"
from = ["u_tile_*_*.u_config.g_row[*].g_bit[*].g_latch.u_latch.u_latch"]
to = ["track_east_out", "track_north_out", "track_south_out", "track_west_out"]
modes = ["config"]
reason = "configuration latches change only while every flop that a track output reaches is held by user reset"

# From a random start the configuration latches hold a random fabric, whose
# inverting loops through tracks and bypassed LUTs run until rst_n clears
# the latches. The two loop-cut cells get a delay in netlist runs, so that
# such a loop oscillates in time instead of stopping the simulator.
[sim]
delay_ps = {"*u_turn" = 50, "*u_bypass" = 50}

# Scan chains are stitched after global placement, so the final netlist's
# scan paths and lockup latches are not in the synthesized one.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains and lockup latches are stitched by the flow after global placement"

[files]
synth = "$partition_build/1_synth.v"
odb = "$partition_build/6_final.odb"
gds = "$partition_build/6_final.gds"

# Port budgets, as derived in the partition SDC
[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "track_*_in*"
modes = ["user", "config"]
input_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "track_*_out*"
modes = ["user", "config"]
output_ns = [0.0, 9.535]
load_ff = 65

[[timing.port]]
name = "cfg_rdata_in*"
modes = ["user", "config"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "cfg_rdata_out*"
modes = ["user", "config"]
output_ns = [0.0, 12.87]
load_ff = 10

[[timing.port]]
name = "cfg_token_in*"
modes = ["user", "config"]
input_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "cfg_token_out*"
modes = ["user", "config"]
output_ns = [0.0, 20.87]
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["user", "config"]
output_ns = [0.0, 8.935]
load_ff = 10

# Write bus, resets, bypass enable and test controls from the leg
[[timing.port]]
name = "*"
modes = ["user", "config"]
input_ns = [0.0, 3.5]
driver = "sky130_fd_sc_hd__buf_4"

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 18.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
