# Fabric top: synthesis, floorplan, power grid, placement and checks
include flow/common/gds.mk

TOP_BUILD := build/top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_THREADS := 4
TOP_TIMEOUT := timeout 4h
PARTITION_VIEWS ?= build/partition/views
PARTITION_PLACED ?= build/partition/4_place.odb

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_HOME := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SDC := $(wildcard constraints/efpga_top/*.sdc)
ORFS_RESULTS := $(TOP_BUILD)/orfs/results/sky130hd/efpga_top/base
SRAM_VIEWS := $(TOP_BUILD)/sram/$(SRAM).lef $(TOP_BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib
PARTITION_LEF := $(TOP_BUILD)/partition/efpga_partition.lef

export PARTITION_VIEWS PARTITION_PLACED TOP_BUILD TOP_THREADS

# Layout pictures are drawn without a display.
export QT_QPA_PLATFORM ?= offscreen

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-groute top-check top-early top-views top-clean FORCE \
        top-cts top-route top-eco top-final top-gds

top-views: $(SRAM_VIEWS) $(PARTITION_LEF)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-report: $(TOP_BUILD)/reports/4_place.done
top-cts: $(TOP_BUILD)/5_cts.odb
top-groute: $(TOP_BUILD)/5_global_route.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-check: $(TOP_BUILD)/reports/floorplan_check.done
top-early: $(TOP_BUILD)/reports/early.done

# Content stamps
# A stamp holds the checksum of a stage's inputs and is rewritten only when
# that checksum changes, so each stage follows content rather than dates.
define stamp
	@mkdir -p $(TOP_STAMPS)
	@md5sum $(1) | sed 's| .*/| |' | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Synthesis sees the partition only as a black box, so its views are no input
# to the netlist and a new view of the same ports reruns the top from the
# floorplan.
$(TOP_STAMPS)/synth.sum: $(SRAM_VIEWS) $(PARTITION_LEF) FORCE
	$(call stamp,$(wildcard rtl/*.sv) flow/top/config.mk $(SRAM_VIEWS))

$(TOP_STAMPS)/floorplan.sum: $(TOP_BUILD)/1_synth.v FORCE
	$(call stamp,$(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl flow/top/load.tcl flow/common/scan_replace.tcl \
	  $(PARTITION_LEF) $(SRAM_VIEWS))

$(TOP_STAMPS)/pdn.sum: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl flow/top/load.tcl $(PARTITION_VIEWS)/efpga_partition.lef)

$(TOP_STAMPS)/place.sum: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call stamp,$(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/load.tcl flow/common/scan_stitch.tcl $(TOP_SDC) \
	  $(PARTITION_VIEWS)/efpga_partition_ss.lib $(PARTITION_VIEWS)/efpga_partition_ff.lib)

$(TOP_STAMPS)/report.sum: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_place.odb flow/top/report.tcl flow/top/load.tcl $(TOP_SDC))

$(TOP_STAMPS)/cts.sum: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/load.tcl $(TOP_SDC) \
	  $(PARTITION_VIEWS)/efpga_partition_ss.lib $(PARTITION_VIEWS)/efpga_partition_ff.lib \
	  $(PARTITION_VIEWS)/efpga_partition_clock.tcl)

$(TOP_STAMPS)/groute.sum: $(TOP_BUILD)/5_cts.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_cts.odb flow/top/global_route.tcl flow/top/column_routes.tcl flow/top/antennas.tcl flow/top/load.tcl $(TOP_SDC))

$(TOP_STAMPS)/route.sum: $(TOP_BUILD)/5_global_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_global_route.odb flow/common/detail_route.tcl)

$(TOP_STAMPS)/extract.sum: $(TOP_BUILD)/5_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_route.odb flow/common/extract.tcl)

$(TOP_STAMPS)/eco.sum: $(TOP_BUILD)/eco/slow.spef FORCE
	$(call stamp,$(TOP_BUILD)/5_route.odb $(TOP_BUILD)/eco/slow.spef flow/top/eco.tcl flow/common/eco_route.tcl \
	  flow/top/load.tcl $(TOP_SDC))

$(TOP_STAMPS)/eco_groute.sum: $(TOP_BUILD)/5_eco_placed.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_eco_placed.odb flow/top/global_route.tcl flow/top/column_routes.tcl flow/top/antennas.tcl flow/top/load.tcl $(TOP_SDC))

$(TOP_STAMPS)/eco_route.sum: $(TOP_BUILD)/5_eco_global_route.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_eco_global_route.odb flow/common/detail_route.tcl)

# The final stage reads the ECO's database only with TOP_ECO = yes: the
# ECO's detailed route stops with DRT-1231 at a partition pin
# (runs/top_route.rst, "Top ECO"), so by default the final database is the
# detailed route's.
TOP_ECO ?= no
TOP_ROUTED := $(if $(filter yes,$(TOP_ECO)),5_eco,5_route)
$(TOP_STAMPS)/final.sum: $(TOP_BUILD)/$(TOP_ROUTED).odb FORCE
	$(call stamp,$(TOP_BUILD)/$(TOP_ROUTED).odb flow/common/final.tcl)

$(TOP_STAMPS)/gds.sum: $(TOP_BUILD)/6_final.odb FORCE
	$(call stamp,$(TOP_BUILD)/6_final.odb flow/common/gds.mk $(PARTITION_GDS))

$(TOP_STAMPS)/check.sum: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_place.odb flow/top/check_floorplan.tcl $(PARTITION_PLACED) \
	  flow/partition/config.mk)

$(TOP_STAMPS)/early.sum: $(TOP_BUILD)/4_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/4_place.odb signoff/efpga_top.toml signoff/efpga_top.limits.toml \
	  $(TOP_SDC) design.json $(PARTITION_LEF) $(wildcard $(PARTITION_VIEWS)/*))

# SRAM run-time views
# The Liberty copy drops the 0.04 ns pin slew limit that no cell can meet, and
# the LEF copy gives every input pin a gate area so that antenna repair sees it.
# The LEF copy leaves met4 out of the obstructions, which the power grid stage
# puts back as routing obstructions (flow/top/pdn.tcl).
$(TOP_BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_HOME)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(TOP_BUILD)/sram/$(SRAM).lef: $(SRAM_HOME)/lef/$(SRAM).lef
	@mkdir -p $(dir $@)
	awk '/^ *OBS/ { obs = 1 } obs && $$1 == "LAYER" { skip = ($$2 == "met4") } \
	  obs && /^ *END/ { obs = 0; skip = 0 } !skip' $< \
	  | sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' > $@
	grep -q ANTENNAGATEAREA $@
	! awk '/^ *OBS/ { obs = 1 } obs && /LAYER +met4/ { found = 1 } obs && /^ *END/ { obs = 0 } END { exit !found }' $@

# Partition run-time abstract
# write_abstract_lef obstructs met5 over the whole partition although the
# partition routes and straps only up to met4. The copy drops that met5
# obstruction, so that the top's met5 straps can land on the partition's met4
# power pins and the top can route over it. Its met4 obstruction goes, as in
# the SRAM copy. The abstract carries the gate area behind each input pin
# (flow/partition/abstract.tcl), so the top's antenna repair sees the nets
# into the partitions.
$(PARTITION_LEF): $(PARTITION_VIEWS)/efpga_partition.lef
	@mkdir -p $(dir $@)
	awk '/^  OBS/ { obs = 1 } obs && $$1 == "LAYER" { skip = ($$2 == "met5" || $$2 == "met4") } \
	  obs && /^  END/ { obs = 0; skip = 0 } !skip' $< > $@
	grep -q ANTENNAGATEAREA $@
	! awk '/^ *OBS/ { obs = 1 } obs && /LAYER +met[45]/ { found = 1 } obs && /^ *END/ { obs = 0 } END { exit !found }' $@

# Synthesis
# ORFS stops at the netlist. The floorplan stage links it with the views
# itself, because the constraints source their shared files from the
# repository and ORFS would read them from a copy. The RAM tiles' kept
# modules are flattened afterwards, with names joined by dots as elsewhere,
# and the wires that joined their ports are merged before pass-through
# buffers go in.
$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sum
	rm -rf $(TOP_BUILD)/orfs
	$(TOP_TIMEOUT) $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS)) NUM_CORES=$(TOP_THREADS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v
	@mkdir -p $(TOP_BUILD)/logs
	yosys -q -l $(TOP_BUILD)/logs/flatten.log \
	  -p "read_liberty -lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" \
	  -p "read_liberty -lib $(PARTITION_VIEWS)/efpga_partition_tt.lib $(TOP_BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib" \
	  -p "read_verilog $(ORFS_RESULTS)/1_2_yosys.v; hierarchy -top efpga_top" \
	  -p "setattr -mod -unset keep_hierarchy; flatten; opt_clean -purge" \
	  -p "insbuf -buf sky130_fd_sc_hd__buf_4 A X; write_verilog -noattr $@"

# Own OpenROAD stages
define openroad_stage
	@mkdir -p $(TOP_BUILD)/logs/top
	$(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1).log flow/$(1).tcl
endef

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(call openroad_stage,top/floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sum
	$(call openroad_stage,top/pdn)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.sum
	$(call openroad_stage,top/place)

$(TOP_BUILD)/reports/4_place.done: $(TOP_STAMPS)/report.sum
	@mkdir -p $(dir $@)
	$(call openroad_stage,top/report)
	touch $@

# Clock trees, global route, detailed route
$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts.sum
	$(call openroad_stage,top/cts)

# The crossings get their own guides in the global route stage, and the
# antenna repair and reports run on its saved database (flow/top/antennas.tcl).
$(TOP_BUILD)/5_global_route.odb: $(TOP_STAMPS)/groute.sum
	$(call openroad_stage,top/global_route)
	$(call openroad_stage,top/antennas)

# Antennas are repaired on the global routes only. A round after the
# detailed route reroutes its nets without the closed met5 rows over the
# RAM column (flow/top/column_routes.tcl), and on this top the first round's
# route moved between 2 and 13 violations for 35 passes, ending on 4 met5
# shorts, and was stopped
# (runs/top_route.rst, "Build of the top with the AXI slave's own clear"),
# so the route stage has no round and what it leaves stays open.
TOP_ROUTE_THREADS ?= 8
TOP_LEVEL = LEVEL_BUILD=$(TOP_BUILD) LEVEL_DESIGN=efpga_top LEVEL_ROUTING_LAYERS=met1-met5 \
            LEVEL_ROUTE_THREADS=$(TOP_ROUTE_THREADS) LEVEL_ANTENNA_ROUNDS=0
$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.sum
	$(TOP_LEVEL) $(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
	  -log $(TOP_BUILD)/logs/top/detail_route.log flow/common/detail_route.tcl

# ECO on the routed database (flow/top/eco.tcl), on parasitics extracted in
# a session of their own, as in the partition
$(TOP_BUILD)/eco/slow.spef: $(TOP_STAMPS)/extract.sum
	$(TOP_LEVEL) $(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/top/extract.log flow/common/extract.tcl

# The repaired placement has every wire and guide taken off, and goes
# through the top's own global route, antennas and detailed route again
# under the ECO's names.
$(TOP_BUILD)/5_eco_placed.odb: $(TOP_STAMPS)/eco.sum
	$(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/top/eco.log flow/top/eco.tcl

$(TOP_BUILD)/5_eco_global_route.odb: $(TOP_STAMPS)/eco_groute.sum
	TOP_GROUTE_FROM=5_eco_placed TOP_GROUTE_TO=5_eco_global_route $(TOP_TIMEOUT) openroad -no_init -exit \
	  -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/top/eco_global_route.log flow/top/global_route.tcl
	TOP_GROUTE_FROM=5_eco_placed TOP_GROUTE_TO=5_eco_global_route $(TOP_TIMEOUT) openroad -no_init -exit \
	  -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/top/eco_antennas.log flow/top/antennas.tcl

$(TOP_BUILD)/5_eco.odb: $(TOP_STAMPS)/eco_route.sum
	$(TOP_LEVEL) LEVEL_ROUTE_FROM=5_eco_global_route LEVEL_ROUTE_TO=5_eco $(TOP_TIMEOUT) \
	  openroad -no_init -exit -threads $(TOP_ROUTE_THREADS) \
	  -log $(TOP_BUILD)/logs/top/eco_route.log flow/common/detail_route.tcl

# Final database, netlists, DEF, parasitics and GDS
$(TOP_BUILD)/6_final.odb: $(TOP_STAMPS)/final.sum
	$(TOP_LEVEL) LEVEL_ROUTED=$(TOP_ROUTED) $(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/top/final.log flow/common/final.tcl

PARTITION_GDS ?= build/partition/6_final.gds
SRAM_GDS := $(SRAM_HOME)/gds/$(SRAM).gds
$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds.sum
	$(call stream_gds,$(TOP_BUILD),efpga_top,$(abspath $(PARTITION_LEF) $(TOP_BUILD)/sram/$(SRAM).lef),$(abspath $(PARTITION_GDS)) $(SRAM_GDS),$(TOP_BUILD)/logs/top/gds.log)

# Floorplan and scan check of both levels
$(TOP_BUILD)/reports/floorplan_check.done: $(TOP_STAMPS)/check.sum
	@mkdir -p $(dir $@)
	$(call openroad_stage,top/check_floorplan)
	touch $@

# Early sign-off of the constraints on the placed top
$(TOP_BUILD)/reports/early.done: $(TOP_STAMPS)/early.sum
	@mkdir -p $(dir $@)
	signoff run signoff/efpga_top.toml -j $(TOP_THREADS) -D partition_views=$(PARTITION_VIEWS) \
	  --early $(TOP_BUILD)/4_place.odb --out build/signoff_early_top \
	  > $(TOP_BUILD)/logs/early.log 2>&1 || { tail -40 $(TOP_BUILD)/logs/early.log; false; }
	tail -5 $(TOP_BUILD)/logs/early.log
	touch $@

top-clean:
	rm -rf $(TOP_BUILD)

# Hand-off views
# Liberty one corner a session, the L-shaped abstract, and copies of the netlist,
# parasitics, GDS and the mode constraints (user.sdc, config.sdc and
# shift.sdc read the others from their own folder).
TOP_HANDOFF := $(TOP_BUILD)/views
.PHONY: top-handoff
top-handoff: $(TOP_BUILD)/6_final.gds
	mkdir -p $(TOP_HANDOFF)
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) \
	    -log $(TOP_BUILD)/logs/top/view_$$corner.log flow/top/views.tcl > /dev/null || exit 1; \
	done
	$(TOP_TIMEOUT) openroad -no_init -exit -threads $(TOP_THREADS) \
	  -log $(TOP_BUILD)/logs/top/abstract.log flow/top/abstract.tcl > /dev/null
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/efpga_top.gds
	cp $(TOP_BUILD)/final/efpga_top.v $(TOP_HANDOFF)/efpga_top.v
	for corner in ss tt ff; do cp $(TOP_BUILD)/final/efpga_top_$$corner.spef $(TOP_HANDOFF)/; done
	mkdir -p $(TOP_HANDOFF)/sdc
	cp constraints/efpga_top/*.sdc $(TOP_HANDOFF)/sdc/
