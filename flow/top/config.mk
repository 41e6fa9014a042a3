# Fabric top: ORFS synthesis settings
export PLATFORM = sky130hd
export DESIGN_NAME = efpga_top
export DESIGN_NICKNAME = efpga_top

PROJECT_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD ?= build/top
export WORK_HOME = $(PROJECT_HOME)/$(TOP_BUILD)/orfs

# Sources
# The partition's own module is left out: its Liberty stands in for it, and
# slang would hang its local parameters on the black-box instances.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_HOME)/rtl/efpga_pkg.sv \
                       $(filter-out %/efpga_pkg.sv %/efpga_partition.sv,$(sort $(wildcard $(PROJECT_HOME)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_HOME)/constraints/efpga_top/flow.sdc

# Partition black box and SRAMs
# The SRAM Liberty is a run-time copy without the 0.04 ns pin slew limit,
# which the SDC replaces. The partition LEF is a copy without the met5
# obstruction.
PARTITION_VIEWS ?= $(PROJECT_HOME)/build/partition/views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(PROJECT_HOME)/$(TOP_BUILD)/sram
export ADDITIONAL_LEFS = $(PROJECT_HOME)/$(TOP_BUILD)/partition/efpga_partition.lef $(SRAM_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/efpga_partition_tt.lib $(SRAM_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Synthesis
export SYNTH_HIERARCHICAL = 0

# The configuration rows of each RAM tile half are synthesised on their own.
# Flat, ABC merged the readback of all four tiles into shared gate trees,
# whose wires ran the length of the RAM column: global-route overflow fell
# from 191,163 to 50,715 with this alone.
# The halves are kept as well. Flat, synthesis merged the east half's read
# data registers into the west half's equal ones (1,025 flops in place of
# 1,285), and the 64 read values of each tile row would then cross the
# column again. The netlist is flattened afterwards.
RAM_KEEP = $(foreach tile,0 1 2 3,$(foreach half,west east,\
  efpga_ram_$(half)$$efpga_top.u_ram_tile_$(tile).u_$(half) \
  efpga_config_rows$$efpga_top.u_ram_tile_$(tile).u_$(half).u_config_rows))
export SYNTH_KEEP_MODULES = $(RAM_KEEP)

# Synthesis would buffer every output port of a kept module that a named
# wire inside it also drives, which put a buf_4 after each crossing select's
# nand2_8. Pass-through wires are buffered after flattening instead
# (flow/top.mk), where only the top's own ports remain.
export SYNTH_INSBUF = 0
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 12820
