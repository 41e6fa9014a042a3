# Logic partition: synthesis, floorplan, power grid, placement and views
# Run from the project root, e.g. make -f flow/partition.mk partition-place
include flow/partition/sources.mk
include flow/common/gds.mk

PARTITION_BUILD ?= build/partition
export PARTITION_BUILD

# Views go to a folder of their own when PARTITION_VIEW_FOLDER names one.
PARTITION_VIEW_FOLDER ?= $(PARTITION_BUILD)/views
export PARTITION_VIEW_FOLDER

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM ?= offscreen
PARTITION_THREADS = 4

# Core width in sites (0.46 um), chosen at global route of the tiled
# placement (runs/partition_route.rst)
PARTITION_CORE_SITES ?= 1550
export PARTITION_CORE_SITES

# Core height in rows (2.72 um), two tile rows at the top's SRAM pitch,
# which the RAM column's gaps set
PARTITION_CORE_ROWS ?= 372
export PARTITION_CORE_ROWS

# Target density of global placement above the utilization
PARTITION_DENSITY_MARGIN ?= 0.05
export PARTITION_DENSITY_MARGIN
PARTITION_ROUTE_THREADS = 8
# Antenna rounds of the ECO stage, each a detailed route of 35 to 45 minutes
PARTITION_ECO_ANTENNA_ROUNDS ?= 0
export PARTITION_ECO_ANTENNA_ROUNDS
# Antennas are repaired on the global routes, and what the detailed route
# leaves is repaired in the ECO stage, so the route stage has no round.
PARTITION_LEVEL = LEVEL_BUILD=$(PARTITION_BUILD) LEVEL_DESIGN=efpga_partition LEVEL_ROUTING_LAYERS=met1-met4 \
                  LEVEL_ROUTE_THREADS=$(PARTITION_ROUTE_THREADS) LEVEL_ANTENNA_ROUNDS=0
PARTITION_OPENROAD = openroad -no_init -threads $(PARTITION_THREADS) -exit
PARTITION_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/partition/config.mk NUM_CORES=$(PARTITION_THREADS)
PARTITION_ORFS_RESULTS = $(PARTITION_BUILD)/orfs/results/sky130hd/efpga_partition/base
PARTITION_STAMPS = $(PARTITION_BUILD)/stamps
PARTITION_LOGS = $(PARTITION_BUILD)/logs
PARTITION_SDC = $(wildcard constraints/efpga_partition/*.sdc)
PARTITION_FLOW_SDC = $(addprefix constraints/efpga_partition/,flow.sdc clocks.sdc ports.sdc fabric.sdc)
PARTITION_LIBERTY = $(addprefix $(PARTITION_BUILD)/liberty/sky130_fd_sc_hd__,ss_100C_1v60.lib tt_025C_1v80.lib ff_n40C_1v95.lib)
PARTITION_COMMON = flow/partition/corners.tcl $(PARTITION_LIBERTY)

.PHONY: partition-synth partition-floorplan partition-pdn partition-place \
        partition-report partition-views partition-early partition-grt partition-loops \
        partition-cts partition-route partition-eco partition-final partition-gds

partition-synth: $(PARTITION_BUILD)/1_synth.v
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-pdn: $(PARTITION_BUILD)/3_pdn.odb
partition-place: $(PARTITION_BUILD)/4_place.odb
partition-cts: $(PARTITION_BUILD)/5_cts.odb
partition-grt: $(PARTITION_BUILD)/5_global_route.odb
partition-route: $(PARTITION_BUILD)/5_route.odb
partition-eco: $(PARTITION_BUILD)/5_eco2.odb
partition-final: $(PARTITION_BUILD)/6_final.odb
partition-gds: $(PARTITION_BUILD)/6_final.gds
partition-report: $(PARTITION_BUILD)/reports/user.txt
partition-views: $(PARTITION_VIEW_FOLDER)/efpga_partition.lef

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
# Synthesis reads the clock period from config.mk, so the SDC is no input.
PARTITION_INPUTS_synth = $(PARTITION_SOURCES) flow/partition/config.mk flow/partition/sources.mk
PARTITION_INPUTS_floorplan = $(PARTITION_BUILD)/1_synth.v flow/partition/floorplan.tcl flow/partition/tiles.tcl flow/common/scan_replace.tcl $(PARTITION_COMMON)
PARTITION_SETTINGS_floorplan = core_sites=$(PARTITION_CORE_SITES) core_rows=$(PARTITION_CORE_ROWS)
PARTITION_SETTINGS_place = density_margin=$(PARTITION_DENSITY_MARGIN)
PARTITION_SETTINGS_eco = antenna_rounds=$(PARTITION_ECO_ANTENNA_ROUNDS)
PARTITION_INPUTS_pdn = $(PARTITION_BUILD)/2_floorplan.odb flow/partition/pdn.tcl
PARTITION_INPUTS_place = $(PARTITION_BUILD)/3_pdn.odb flow/partition/place.tcl flow/common/scan_stitch.tcl $(PARTITION_FLOW_SDC) $(PARTITION_COMMON) flow/partition/tiles.tcl
PARTITION_INPUTS_cts = $(PARTITION_BUILD)/4_place.odb flow/partition/cts.tcl $(PARTITION_FLOW_SDC) $(PARTITION_COMMON) flow/partition/tiles.tcl
PARTITION_INPUTS_grt = $(PARTITION_BUILD)/5_cts.odb flow/partition/global_route.tcl flow/partition/hops.tcl $(PARTITION_FLOW_SDC) $(PARTITION_COMMON) flow/partition/tiles.tcl
PARTITION_INPUTS_route = $(PARTITION_BUILD)/5_global_route.odb flow/common/detail_route.tcl
PARTITION_INPUTS_extract = $(PARTITION_BUILD)/5_route.odb flow/common/extract.tcl
PARTITION_INPUTS_eco = $(PARTITION_BUILD)/5_route.odb $(PARTITION_BUILD)/eco/slow.spef flow/partition/eco.tcl flow/common/eco_route.tcl $(PARTITION_FLOW_SDC) $(PARTITION_COMMON) flow/partition/tiles.tcl
PARTITION_INPUTS_extract2 = $(PARTITION_BUILD)/5_eco.odb flow/common/extract.tcl
PARTITION_INPUTS_eco2 = $(PARTITION_BUILD)/5_eco.odb $(PARTITION_BUILD)/eco/5_eco/slow.spef $(PARTITION_INPUTS_eco)
PARTITION_SETTINGS_eco2 = $(PARTITION_SETTINGS_eco)
PARTITION_INPUTS_final = $(PARTITION_BUILD)/5_eco2.odb flow/common/final.tcl
PARTITION_INPUTS_gds = $(PARTITION_BUILD)/6_final.odb flow/common/gds.mk
PARTITION_INPUTS_report = $(PARTITION_BUILD)/4_place.odb flow/partition/report.tcl flow/partition/loop_cuts.tcl $(PARTITION_SDC) $(PARTITION_COMMON)
PARTITION_INPUTS_views = $(PARTITION_BUILD)/$(PARTITION_VIEW_STAGE).odb flow/partition/views.tcl flow/partition/abstract.tcl $(PARTITION_FLOW_SDC) $(PARTITION_LIBERTY)

.SECONDEXPANSION:
$(PARTITION_STAMPS)/%.sha: $$(PARTITION_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PARTITION_INPUTS_$*); echo "$(PARTITION_SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis
$(PARTITION_BUILD)/1_synth.v: $(PARTITION_STAMPS)/synth.sha
	$(PARTITION_ORFS) clean_synth
	$(PARTITION_ORFS) synth
	yosys -q -l $(PARTITION_BUILD)/orfs/flatten.log \
	  -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	  -p "read_verilog $(PARTITION_ORFS_RESULTS)/1_2_yosys.v; hierarchy -top efpga_partition" \
	  -p "setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge; write_verilog -noattr $@"

# Views without the loop-cut arcs, for the flow's timing
$(PARTITION_BUILD)/liberty/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/%.lib flow/partition/cut_liberty.tcl
	@mkdir -p $(@D)
	tclsh flow/partition/cut_liberty.tcl $< $@

# Floorplan, power grid and placement
$(PARTITION_BUILD)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan.sha
	mkdir -p $(PARTITION_LOGS)
	$(PARTITION_OPENROAD) flow/partition/floorplan.tcl > $(PARTITION_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/2_floorplan.log; exit 1; }

$(PARTITION_BUILD)/3_pdn.odb: $(PARTITION_STAMPS)/pdn.sha
	$(PARTITION_OPENROAD) flow/partition/pdn.tcl > $(PARTITION_LOGS)/3_pdn.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/3_pdn.log; exit 1; }

$(PARTITION_BUILD)/4_place.odb: $(PARTITION_STAMPS)/place.sha
	$(PARTITION_OPENROAD) flow/partition/place.tcl > $(PARTITION_LOGS)/4_place.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/4_place.log; exit 1; }

# Clock trees, global route with repair and antennas, detailed route
$(PARTITION_BUILD)/5_cts.odb: $(PARTITION_STAMPS)/cts.sha
	$(PARTITION_OPENROAD) flow/partition/cts.tcl > $(PARTITION_LOGS)/5_cts.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/5_cts.log; exit 1; }

$(PARTITION_BUILD)/5_global_route.odb: $(PARTITION_STAMPS)/grt.sha
	$(PARTITION_OPENROAD) flow/partition/global_route.tcl > $(PARTITION_LOGS)/5_global_route.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/5_global_route.log; exit 1; }

$(PARTITION_BUILD)/5_route.odb: $(PARTITION_STAMPS)/route.sha
	$(PARTITION_LEVEL) timeout 4h openroad -no_init -threads $(PARTITION_ROUTE_THREADS) -exit flow/common/detail_route.tcl \
	  > $(PARTITION_LOGS)/5_route.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/5_route.log; exit 1; }

# ECO on the routed database
# Its parasitics come from an extraction in a session of its own, since an
# extraction reorders the wires that the detailed router reads again.
$(PARTITION_BUILD)/eco/slow.spef: $(PARTITION_STAMPS)/extract.sha
	$(PARTITION_LEVEL) $(PARTITION_OPENROAD) flow/common/extract.tcl > $(PARTITION_LOGS)/5_extract.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/5_extract.log; exit 1; }

$(PARTITION_BUILD)/5_eco.odb: $(PARTITION_STAMPS)/eco.sha
	$(PARTITION_LEVEL) timeout 2h openroad -no_init -threads $(PARTITION_ROUTE_THREADS) -exit flow/partition/eco.tcl \
	  > $(PARTITION_LOGS)/5_eco.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/5_eco.log; exit 1; }

# Second round on the first round's own extraction (flow/partition/eco.tcl)
$(PARTITION_BUILD)/eco/5_eco/slow.spef: $(PARTITION_STAMPS)/extract2.sha
	$(PARTITION_LEVEL) LEVEL_EXTRACT=5_eco $(PARTITION_OPENROAD) flow/common/extract.tcl > $(PARTITION_LOGS)/5_extract2.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/5_extract2.log; exit 1; }

$(PARTITION_BUILD)/5_eco2.odb: $(PARTITION_STAMPS)/eco2.sha
	$(PARTITION_LEVEL) ECO_ROUND=2 timeout 2h openroad -no_init -threads $(PARTITION_ROUTE_THREADS) -exit flow/partition/eco.tcl \
	  > $(PARTITION_LOGS)/5_eco2.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/5_eco2.log; exit 1; }

# Final database, netlists, DEF, parasitics and GDS
$(PARTITION_BUILD)/6_final.odb: $(PARTITION_STAMPS)/final.sha
	$(PARTITION_LEVEL) LEVEL_ROUTED=5_eco2 $(PARTITION_OPENROAD) flow/common/final.tcl > $(PARTITION_LOGS)/6_final.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/6_final.log; exit 1; }

$(PARTITION_BUILD)/6_final.gds: $(PARTITION_STAMPS)/gds.sha
	$(call stream_gds,$(PARTITION_BUILD),efpga_partition,,,$(PARTITION_LOGS)/6_gds.log)

# Reports, one session per mode
$(PARTITION_BUILD)/reports/user.txt: $(PARTITION_STAMPS)/report.sha
	for mode in user config shift; do \
	  REPORT_MODE=$$mode QT_QPA_PLATFORM=offscreen $(PARTITION_OPENROAD) flow/partition/report.tcl \
	    > $(PARTITION_LOGS)/report_$$mode.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/report_$$mode.log; exit 1; }; \
	done
	for views in stock cut; do \
	  LOOP_VIEWS=$$views $(PARTITION_OPENROAD) flow/partition/loop_cuts.tcl \
	    > $(PARTITION_LOGS)/loops_$$views.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/loops_$$views.log; exit 1; }; \
	done

# Views for the top, one session per corner
# They come from the routed partition. PARTITION_VIEW_STAGE = 4_place writes
# them from the placement instead, so that the top can be placed early (CI).
PARTITION_VIEW_STAGE ?= 6_final
export PARTITION_VIEW_STAGE
$(PARTITION_VIEW_FOLDER)/efpga_partition.lef: $(PARTITION_STAMPS)/views.sha
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(PARTITION_OPENROAD) flow/partition/views.tcl \
	    > $(PARTITION_LOGS)/view_$$corner.log 2>&1 || { tail -n 20 $(PARTITION_LOGS)/view_$$corner.log; exit 1; }; \
	done
	cat $(PARTITION_VIEW_FOLDER)/efpga_partition_clock_ss.tcl $(PARTITION_VIEW_FOLDER)/efpga_partition_clock_ff.tcl \
	  > $(PARTITION_VIEW_FOLDER)/efpga_partition_clock.tcl
	$(PARTITION_OPENROAD) flow/partition/abstract.tcl > $(PARTITION_LOGS)/abstract.log 2>&1 \
	  || { tail -n 20 $(PARTITION_LOGS)/abstract.log; exit 1; }

# Constraints and taps before routing
partition-early: $(PARTITION_BUILD)/4_place.odb
	signoff run signoff/efpga_partition.toml --early $< --out build/signoff_early_partition -j $(PARTITION_THREADS)

# Loops of the synthesized netlists
# Removing both cut classes must leave no loop, and either alone must not.
# The top's netlist is added when it exists, for the RAM tile selects.
PARTITION_LOOP_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
partition-loops: $(PARTITION_BUILD)/1_synth.v
	python3 tools/check_loops.py $(PARTITION_LOOP_LIBERTY) $< $(wildcard build/top/1_synth.v)

# Hand-off views
# The routed partition's views with its netlist, parasitics, GDS and
# constraints, whose port budgets are in ports.sdc.
.PHONY: partition-handoff
partition-handoff: $(PARTITION_BUILD)/views/efpga_partition.lef $(PARTITION_BUILD)/6_final.gds
	test "$(PARTITION_VIEW_STAGE)" = 6_final
	cp $(PARTITION_BUILD)/6_final.gds $(PARTITION_BUILD)/views/efpga_partition.gds
	cp $(PARTITION_BUILD)/final/efpga_partition.v $(PARTITION_BUILD)/views/
	for corner in ss tt ff; do cp $(PARTITION_BUILD)/final/efpga_partition_$$corner.spef $(PARTITION_BUILD)/views/; done
	mkdir -p $(PARTITION_BUILD)/views/sdc
	cp constraints/efpga_partition/*.sdc $(PARTITION_BUILD)/views/sdc/
