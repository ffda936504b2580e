# Metal-only change 1

ECO1 := build/$(DESIGN)_eco1
ECO1_SRC := $(ECO1)/src
ECO1_LOGS := $(ECO1)/logs
ECO1_REPORTS := $(ECO1)/reports
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/model.patch
ECO1_RTL = $(ECO1_SRC)/rtl/topk_pkg.sv $(sort $(filter-out $(ECO1_SRC)/rtl/topk_pkg.sv,$(wildcard $(ECO1_SRC)/rtl/*.sv)))
BASE_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py)

# The changed nets are guided onto these layers only
export ECO1_GUIDE_LAYERS := M1 M2 M3

.PHONY: eco1 eco1-src eco1-synth eco1-base eco1-diff eco1-map eco1-tie eco1-route eco1-final eco1-views
eco1: eco1-views

eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/1_synth.v
eco1-base: $(ECO1)/base.md5
eco1-diff: $(ECO1_REPORTS)/cone_diff.rpt
eco1-map: $(ECO1)/1_map.odb
eco1-tie: $(ECO1)/2_tie.odb
eco1-route: $(ECO1)/3_route.odb
eco1-final: $(ECO1)/6_final.odb

# Run one stage of the change and keep its log
# $(1) stage name, $(2) command
define eco1_stage
	@echo "== eco1 $(1)"
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	@start=$$(date +%s); \
	( $(2) ) > $(ECO1_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(ECO1_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(ECO1_LOGS)/$(1).log; exit $$status; fi
endef

# Patched copy of the RTL, testbench and model
$(ECO1_STAMPS)/src: FORCE
	@$(STAMP) $@ $(BASE_SOURCES) $(ECO1_PATCHES)

$(ECO1_SRC)/patched: $(ECO1_STAMPS)/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

# Release 1.2's final database, DEF and netlist, compared with the release's checksums
# The change starts from this database, so any difference stops the build here.
$(ECO1)/base.md5: $(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v runs/release_1.2.md5
	@mkdir -p $(ECO1)
	cd $(OUT) && md5sum 6_final.odb 6_final.def 6_final.v > $(abspath $@).new
	@if grep -v '^#' runs/release_1.2.md5 | diff - $@.new; then echo "eco1: the base equals release 1.2"; \
	else echo "eco1: the base differs from runs/release_1.2.md5"; rm -f $@.new; exit 1; fi
	mv $@.new $@

# Synthesis of the patched RTL, with the base's script and settings
$(ECO1_STAMPS)/synth: $(ECO1_SRC)/patched FORCE
	@$(STAMP) $@ $(ECO1_RTL) flow/synth.tcl $(TOOL_VERSIONS) \
	  =$(BATCH) "=$(SLOW_LIBS)" "=$(DONT_USE)" "=$(FLOP_DONT_USE)" =$(CLOCK_PERIOD)

$(ECO1)/1_synth.v: $(ECO1_STAMPS)/synth
	$(call eco1_stage,1_synth,RTL_FILES="$(ECO1_RTL)" SYNTH_OUTPUT=$@ yosys -c flow/synth.tcl)

# Registers and outputs whose logic the patch changes
$(ECO1_REPORTS)/cone_diff.rpt: $(OUT)/1_synth.v $(ECO1)/1_synth.v eco/eco1/cone_diff.py
	$(call eco1_stage,cone_diff,python3 eco/eco1/cone_diff.py $(OUT)/1_synth.v $(ECO1)/1_synth.v $@)

# Changed logic onto the ring station's spare cells
$(ECO1)/1_map.odb: $(ECO1)/base.md5 $(ECO1_REPORTS)/cone_diff.rpt eco/eco1/map.tcl eco/eco1/eco_procs.tcl flow/load.tcl
	$(call eco1_stage,1_map,INPUT_DB=$(OUT)/6_final.odb OUTPUT_DB=$@ CONE_DIFF=$(ECO1_REPORTS)/cone_diff.rpt \
	  REPORTS=$(ECO1_REPORTS) $(OPENROAD) eco/eco1/map.tcl)

# Unused inputs tied off, and the changed nets with their guides
$(ECO1)/2_tie.odb: $(ECO1)/1_map.odb eco/eco1/tie.py
	$(call eco1_stage,2_tie,INPUT_DB=$< OUTPUT_DB=$@ BASE_DB=$(OUT)/6_final.odb REPORTS=$(ECO1_REPORTS) \
	  $(OPENROAD_PYTHON) eco/eco1/tie.py)

# Routing of the changed nets with the post-route stage of release 1.2
# A try that the router stops on a kept wire starts again in a fresh session (code 3).
# A try that leaves faults (code 4) fails here, since routing the whole block would
# change every mask.
$(ECO1)/3_route.odb: $(ECO1)/2_tie.odb flow/eco_route.tcl flow/load.tcl
	@rm -f $(ECO1_REPORTS)/eco_blocked.rpt
	$(call eco1_stage,3_route,for try in 1 2 3 4 5; do \
	  INPUT_DB=$< OUTPUT_DB=$@ REPORTS=$(ECO1_REPORTS) ROUTE_ALL=0 \
	  $(OPENROAD_ROUTE) flow/eco_route.tcl; status=$$?; \
	  if [ $$status -ne 3 ]; then break; fi; \
	  done; exit $$status)

# Extraction and timing, and the wires that changed
$(ECO1)/4_extract.spef: $(ECO1)/3_route.odb flow/eco_time.tcl flow/wire_diff.py flow/load.tcl
	$(call eco1_stage,4_extract,INPUT_DB=$< OUTPUT_SPEF=$@ REPORTS=$(ECO1_REPORTS) \
	  CORNERS="$(REPAIR_CORNERS)" $(OPENROAD_ROUTE) flow/eco_time.tcl)
	$(call eco1_stage,wire_diff,BEFORE_DB=$(OUT)/6_final.odb AFTER_DB=$< REROUTED=$(ECO1_REPORTS)/eco_rerouted.rpt \
	  NEIGHBOURS=$(ECO1_REPORTS)/eco_neighbours.rpt $(OPENROAD_PYTHON) flow/wire_diff.py)

# Final database, DEF and netlist
$(ECO1)/6_final.odb: $(ECO1)/3_route.odb $(ECO1)/4_extract.spef flow/final.tcl flow/area_report.tcl flow/load.tcl
	$(call eco1_stage,6_final,INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(ECO1)/6_final.def \
	  OUTPUT_NETLIST=$(ECO1)/6_final.v REPORTS=$(ECO1_REPORTS) $(OPENROAD) flow/final.tcl)

$(ECO1)/6_final.def $(ECO1)/6_final.v: $(ECO1)/6_final.odb
