# Scan shift simulation of the stitched netlists (Icarus)
# Run from the project root: make -f flow/scan.mk scan-sim
SCAN_BUILD ?= build/scan
SCAN_PARTITION_NETLIST ?= build/partition/final/efpga_partition.v
SCAN_TOP_NETLIST ?= build/top/final/efpga_top.v
SCAN_PARTITION_CHAINS ?= build/partition/scan_chains.txt
SCAN_TOP_CHAINS ?= build/top/scan_chains.txt
SCAN_SIM = $(SCAN_BUILD)/sim

SCAN_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: scan-sim

# Icarus wants the SRAM model's memory declared ahead of its first use, and
# the model prints every access, which shifting random data into the RAM
# tiles' registers would flood. The run takes a copy with the declaration
# moved up and VERBOSE off.
# Sequential cells get a unit delay, so that clock buffers, which have none,
# cannot race data in the netlist.
scan-sim: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_CHAINS) $(SCAN_TOP_CHAINS) tests/scan/efpga_scan_tb.sv
	mkdir -p $(SCAN_SIM)
	awk '/^reg \[DATA_WIDTH-1:0\] +mem/ {next} /parameter VERBOSE/ {sub(/= *1/, "= 0")} {print} \
	  /parameter T_HOLD/ {print "reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' \
	  $(SCAN_SRAM_MODEL) > $(SCAN_SIM)/sram.v
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I$(SCAN_CELL_MODELS) -o $(SCAN_SIM)/scan.vvp \
	  $(SCAN_CELL_MODELS)/primitives.v $(SCAN_CELL_MODELS)/sky130_fd_sc_hd.v $(SCAN_SIM)/sram.v \
	  $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) tests/scan/efpga_scan_tb.sv
	timeout 1800 vvp -n $(SCAN_SIM)/scan.vvp +partition_chains=$(SCAN_PARTITION_CHAINS) \
	  +top_chains=$(SCAN_TOP_CHAINS) > $(SCAN_SIM)/scan.log 2>&1 || true
	grep -E '^chain|^SCAN' $(SCAN_SIM)/scan.log
	grep -q '^SCAN PASS' $(SCAN_SIM)/scan.log
