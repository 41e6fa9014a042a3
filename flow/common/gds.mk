# GDS of one level from its final DEF
# $(call stream_gds,build folder,design,extra LEFs,extra GDS,log)
# The technology file names its LEFs relative to the DEF's folder, so it is
# written there. A lost via or cell shows as an error in the log.
PLATFORM_HOME = $(FLOW_HOME)/platforms/sky130hd
define stream_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_HOME)/sky130hd.lyt \
	  --output $(1)/final/klayout.lyt --reference-dir $(1)/final \
	  --lef-files $(PLATFORM_HOME)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_HOME)/lef/sky130_fd_sc_hd_merged.lef $(3)
	klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final/$(2).def \
	  -rd in_files="$(PLATFORM_HOME)/gds/sky130_fd_sc_hd.gds $(4)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/final/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
	if grep -q "ERROR" $(5); then grep "ERROR" $(5) | head; exit 1; fi
endef
