# Sawfly-TOPK build

include flow/settings.mk

OUT := build/$(DESIGN)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
STAMPS := $(OUT)/stamps
STAMP := python3 flow/stamp.py
OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -threads $(THREADS) -exit
OPENROAD_ROUTE := THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit
TOOL_VERSIONS = "=$(shell yosys -V)" "=$(shell openroad -version 2>/dev/null)"

# The package comes first, then every other source in name order.
export RTL_FILES := rtl/topk_pkg.sv $(sort $(filter-out rtl/topk_pkg.sv,$(wildcard rtl/*.sv)))

# Functional constraints
# SDC may be set on the command line to time against a scratch file.
SDC ?= constraints/func.sdc
export SDC_FILE := $(SDC)
# The stages are stamped with every constraint file that the SDC reads, a grade's
# mode file, the mode file and the shared constraints.
SDC_FILES := $(SDC) $(filter-out $(SDC),constraints/func.sdc) constraints/topk.sdc
# Folder of the mode files of the build's grade
MODE_SDC_DIR := constraints$(if $(GRADE),/$(GRADE))

STAGES := synth floorplan pins macros taps pdn gpl scan spares resize place cts grt drt eco fill final gds
.PHONY: all $(STAGES) views signoff floorplan-check gpl-check synth-units clean FORCE
all: place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
pins: $(OUT)/2_2_pins.odb
macros: $(OUT)/2_3_macros.odb
taps: $(OUT)/2_4_taps.odb
pdn: $(OUT)/2_5_pdn.odb
gpl: $(OUT)/3_1_gpl.odb
scan: $(OUT)/3_2_scan.odb
spares: $(OUT)/3_2_spares.odb
resize: $(OUT)/3_3_resize.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
grt: $(OUT)/5_1_grt.odb
drt: $(OUT)/5_2_drt.odb
eco: $(OUT)/5_3_eco.odb
fill: $(OUT)/5_3_fill.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

$(OUT) $(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

# Run one stage and keep its log
# $(1) stage name, $(2) command
define run_stage
	@echo "== $(1)"
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	( $(2) ) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 $(LOGS)/$(1).log; exit $$status; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE | $(STAMPS)
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(TOOL_VERSIONS) \
	  =$(BATCH) "=$(SLOW_LIBS)" "=$(DONT_USE)" "=$(FLOP_DONT_USE)" =$(CLOCK_PERIOD)

$(OUT)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,1_synth,SYNTH_OUTPUT=$@ yosys -c flow/synth.tcl)
	@cp $(OUT)/1_synth.stat.txt $(REPORTS)/synth_stat.txt
	@python3 flow/cell_report.py $(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt

# Area by top-level unit, from a run that keeps the units apart
synth-units: | $(OUT)
	$(call run_stage,synth_units,SYNTH_UNITS_ONLY=1 SYNTH_OUTPUT=$(OUT)/synth_units.v yosys -c flow/synth.tcl)
	@python3 flow/cell_report.py --units $(OUT)/synth_units.stat.txt | tee $(REPORTS)/synth_units.txt

# Floorplan and scan flops
$(STAMPS)/floorplan: $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< flow/floorplan.py flow/scan_swap.py flow/load.tcl $(TOOL_VERSIONS) \
	  =$(UTILIZATION) =$(AREA_GROWTH) =$(SPARE_SHARE) =$(ASPECT) =$(CORE_MARGIN) =$(TAP_CELL) =$(TAP_DISTANCE) "=$(CELL_LEFS)" "=$(SLOW_LIBS)" =$(DIE_ROWS)

$(OUT)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_1_floorplan,INPUT_NETLIST=$(OUT)/1_synth.v OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/floorplan.py)

# Pins
$(STAMPS)/pins: $(OUT)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pins.py flow/load.tcl =$(PIN_LAYER_HORIZONTAL) =$(PIN_LAYER_VERTICAL) =$(MACRO_WEST)

$(OUT)/2_2_pins.odb: $(STAMPS)/pins
	$(call run_stage,2_2_pins,INPUT_DB=$(OUT)/2_1_floorplan.odb OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/pins.py)

# Macros
$(STAMPS)/macros: $(OUT)/2_2_pins.odb FORCE
	@$(STAMP) $@ $< flow/macros.py flow/bumps.py flow/load.tcl =$(MACRO_WEST) =$(PAIR_CHANNEL) =$(EAST_STRIP) =$(MACRO_HALO) =$(CHANNEL_DENSITY) =$(BUMP_PITCH)

$(OUT)/2_3_macros.odb: $(STAMPS)/macros
	$(call run_stage,2_3_macros,INPUT_DB=$(OUT)/2_2_pins.odb OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/macros.py)

# Well taps
$(STAMPS)/taps: $(OUT)/2_3_macros.odb FORCE
	@$(STAMP) $@ $< flow/taps.tcl flow/load.tcl =$(TAP_CELL) =$(TAP_DISTANCE)

$(OUT)/2_4_taps.odb: $(STAMPS)/taps
	$(call run_stage,2_4_taps,INPUT_DB=$(OUT)/2_3_macros.odb OUTPUT_DB=$@ $(OPENROAD) flow/taps.tcl)

# Power grid and its feed points
$(STAMPS)/pdn: $(OUT)/2_4_taps.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl flow/power_sources.py flow/bumps.py flow/load.tcl =$(PDN_M5_PITCH) "=$(PDN_M5_INFILL)" =$(BUMP_PITCH)

$(OUT)/2_5_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,2_5_pdn,INPUT_DB=$(OUT)/2_4_taps.odb OUTPUT_DB=$@ $(OPENROAD) flow/pdn.tcl)
	$(call run_stage,2_5_power_sources,INPUT_DB=$@ OUTPUT_TOML=$(OUT)/power_sources.toml $(OPENROAD_PYTHON) flow/power_sources.py)

# Global placement
$(STAMPS)/gpl: $(OUT)/2_5_pdn.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/gpl.tcl flow/load.tcl =$(PLACE_DENSITY) =$(ROUTING_LAYERS)

$(OUT)/3_1_gpl.odb: $(STAMPS)/gpl
	$(call run_stage,3_1_gpl,INPUT_DB=$(OUT)/2_5_pdn.odb OUTPUT_DB=$@ $(OPENROAD) flow/gpl.tcl)

# Checks that CI runs on the globally placed design with its scan chains
gpl-check: $(OUT)/3_2_spares.odb
	$(call run_stage,gpl_check,INPUT_DB=$(OUT)/3_2_spares.odb $(OPENROAD) flow/check.tcl)

# Scan chains by location
$(STAMPS)/scan: $(OUT)/3_1_gpl.odb FORCE
	@$(STAMP) $@ $< flow/scan_stitch.py flow/load.tcl =$(SCAN_CHAINS_CORE)

$(OUT)/3_2_scan.odb: $(STAMPS)/scan
	$(call run_stage,3_2_scan,INPUT_DB=$(OUT)/3_1_gpl.odb OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scan_stitch.py)

# Spare cells by region
$(STAMPS)/spares: $(OUT)/3_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/spares.py flow/load.tcl =$(SPARE_SHARE) =$(AREA_GROWTH) =$(TAP_CELL)

$(OUT)/3_2_spares.odb: $(STAMPS)/spares
	$(call run_stage,3_2_spares,INPUT_DB=$(OUT)/3_2_scan.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) $(OPENROAD_PYTHON) flow/spares.py)

# Electrical repair
$(STAMPS)/resize: $(OUT)/3_2_spares.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/resize.tcl flow/repair_procs.tcl flow/load.tcl =$(SLEW_MARGIN) =$(CAP_MARGIN) =$(SETUP_MARGIN)

$(OUT)/3_3_resize.odb: $(STAMPS)/resize
	$(call run_stage,3_3_resize,INPUT_DB=$(OUT)/3_2_spares.odb OUTPUT_DB=$@ $(OPENROAD) flow/resize.tcl)

# Detailed placement and timing reports
$(STAMPS)/place: $(OUT)/3_3_resize.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/place.tcl flow/spare_list.py flow/area_report.tcl flow/load.tcl

$(OUT)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,INPUT_DB=$(OUT)/3_3_resize.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) $(OPENROAD) flow/place.tcl)
	$(call run_stage,3_place_spares,INPUT_DB=$@ OUTPUT=$(OUT)/spares_placed.tsv $(OPENROAD_PYTHON) flow/spare_list.py)
	$(call run_stage,3_place_image,INPUT_DB=$@ OUTPUT_IMAGE=$(REPORTS)/place.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root $(OPENROAD) flow/image.tcl)

# Layout picture of a stage
# $(1) stage name, $(2) database
define stage_image
	$(call run_stage,$(1)_image,INPUT_DB=$(2) OUTPUT_IMAGE=$(REPORTS)/$(1).png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root $(OPENROAD) flow/image.tcl)
endef

# Clock figures at one corner
# $(1) stage name, $(2) database, $(3) corner
define clock_report
	$(call run_stage,$(1)_clock_$(3),INPUT_DB=$(2) CORNERS=$(3) REPORT=$(REPORTS)/$(1)_clock_$(3).rpt $(OPENROAD) flow/clock_report.tcl)
endef

# Clock tree, then timing repair at both corners
CLOCK_SETTINGS = "=$(REPAIR_CORNERS)" =$(CLOCK_LAYERS) =$(CLOCK_WIRE_LAYER) =$(CLOCK_TRUNK_BUFFER) \
  =$(CLOCK_ROOT_BUFFER) "=$(CLOCK_BUFFERS)" =$(CLOCK_CLUSTER_SIZE) =$(CLOCK_CLUSTER_DIAMETER) \
  =$(CLOCK_GATE_TAP_SINKS) =$(CLOCK_TAP_FANOUT) =$(CLOCK_SPREAD_RADIUS) =$(CLOCK_SPREAD_GAP) =$(CLOCK_GATE_GROUP) =$(CLOCK_PORT_WINDOW) =$(CLOCK_SRAM_BUFFER) =$(CLOCK_TARGET_LATENCY) =$(CLOCK_SRAM_LATENCY) =$(CLOCK_HEAP_CAPTURE_LATENCY) "=$(CLOCK_SKEW_WRITE_STAGES)" "=$(CLOCK_SKEW_READ_LEVELS)" =$(CLOCK_DELAY_BUFFER) =$(CLOCK_DELAY_STEP) =$(CLOCK_PIN_SLEW) =$(SETUP_MARGIN) =$(HOLD_MARGIN) =$(HOLD_BRANCH_SLACK) =$(HOLD_BUFFER) =$(HOLD_BUFFER_STEP) "=$(FAST_LIBS)"

$(STAMPS)/cts: $(OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/cts.tcl flow/repair_procs.tcl flow/clock_procs.tcl flow/scan_order.tcl flow/clock_report.tcl flow/area_report.tcl \
	  flow/load.tcl $(CLOCK_SETTINGS)

$(OUT)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_cts,INPUT_DB=$(OUT)/3_place.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/cts.tcl)
	$(call clock_report,cts,$@,slow)
	$(call clock_report,cts,$@,fast)
	$(call stage_image,cts,$@)

# Global route, repair and antennas
$(STAMPS)/grt: $(OUT)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/grt.tcl flow/repair_procs.tcl flow/area_report.tcl flow/load.tcl "=$(REPAIR_CORNERS)" \
	  =$(ROUTING_LAYERS) =$(TRUNK_LAYERS) "=$(LAYER_ADJUSTMENTS)" =$(SLEW_MARGIN) =$(CAP_MARGIN) =$(SETUP_MARGIN) =$(HOLD_MARGIN) =$(HOLD_BRANCH_SLACK) =$(HOLD_BUFFER) =$(HOLD_BUFFER_STEP) "=$(FAST_LIBS)"

$(OUT)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_stage,5_1_grt,INPUT_DB=$(OUT)/4_cts.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD_ROUTE) flow/grt.tcl)
	$(call stage_image,grt,$@)
	$(call run_stage,grt_congestion_image,INPUT_DB=$@ OUTPUT_IMAGE=$(REPORTS)/grt_congestion.png QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-root $(OPENROAD) flow/congestion_image.tcl)

# Detailed route
$(STAMPS)/drt: $(OUT)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/drt.tcl flow/load.tcl =$(ROUTING_LAYERS) =$(TRUNK_LAYERS)

$(OUT)/5_2_drt.odb: $(STAMPS)/drt
	$(call run_stage,5_2_drt,INPUT_DB=$(OUT)/5_1_grt.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) $(OPENROAD_ROUTE) flow/drt.tcl)
	$(call stage_image,route,$@)

# Timing repair on the extracted layout, then routing of the changed nets
# The routing starts again in a fresh session when the router stops on a pin
# that a kept wire blocks (code 3), and routes the whole block if the changed
# nets alone leave routing faults (code 4).
$(STAMPS)/eco: $(OUT)/5_2_drt.odb FORCE
	@$(STAMP) $@ $< $(SDC_FILES) flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_time.tcl flow/wire_diff.py \
	  flow/repair_procs.tcl flow/area_report.tcl flow/load.tcl "=$(REPAIR_CORNERS)" \
	  =$(ROUTING_LAYERS) =$(TRUNK_LAYERS) =$(ECO_SETUP_MARGIN) =$(ECO_HOLD_MARGIN) =$(ECO_SLEW_MARGIN) \
	  =$(HOLD_BRANCH_SLACK) =$(HOLD_BUFFER) =$(HOLD_BUFFER_STEP) "=$(FAST_LIBS)"

$(OUT)/5_3_eco.odb: $(STAMPS)/eco
	$(call run_stage,5_3_eco,INPUT_DB=$(OUT)/5_2_drt.odb OUTPUT_DB=$(OUT)/5_3_eco_repaired.odb \
	  ROUTED_SPEF=$(OUT)/5_2_drt.spef REPORTS=$(REPORTS) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD_ROUTE) flow/eco.tcl)
	@rm -f $(REPORTS)/eco_blocked.rpt
	$(call run_stage,5_3_eco_route,route_all=0; for try in 1 2 3 4 5; do \
	  INPUT_DB=$(OUT)/5_3_eco_repaired.odb OUTPUT_DB=$@ REPORTS=$(REPORTS) ROUTE_ALL=$$route_all \
	  $(OPENROAD_ROUTE) flow/eco_route.tcl; status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -eq 4 ] && [ $$route_all -eq 0 ]; then route_all=1; elif [ $$status -ne 3 ]; then break; fi; \
	  done; exit $$status)
	$(call run_stage,5_3_eco_time,INPUT_DB=$@ OUTPUT_SPEF=$(OUT)/5_3_eco.spef REPORTS=$(REPORTS) \
	  CORNERS="$(REPAIR_CORNERS)" $(OPENROAD_ROUTE) flow/eco_time.tcl)
	$(call run_stage,eco_wire_diff,BEFORE_DB=$(OUT)/5_2_drt.odb AFTER_DB=$@ REROUTED=$(REPORTS)/eco_rerouted.rpt \
	  NEIGHBOURS=$(REPORTS)/eco_neighbours.rpt $(OPENROAD_PYTHON) flow/wire_diff.py)

# Threshold swap of the data cells on the last setup misses of the routed layout,
# for a build that sets ECO_VT_SWAP to 1. An SLVT twin has the same outline and pin
# shapes, so every wire stays as it is.
ECO_ROUTED := $(OUT)/5_3_eco$(if $(filter 1,$(ECO_VT_SWAP)),_vt).odb

$(STAMPS)/eco_vt: $(OUT)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(OUT)/5_3_eco.spef $(SDC_FILES) flow/vt_swap.tcl flow/load.tcl "=$(REPAIR_CORNERS)" \
	  =$(VT_SWAP_MARGIN) =$(ECO_HOLD_MARGIN) "=$(FAST_LIBS)"

$(OUT)/5_3_eco_vt.odb: $(STAMPS)/eco_vt
	$(call run_stage,5_3_eco_vt,INPUT_DB=$(OUT)/5_3_eco.odb OUTPUT_DB=$@ ROUTED_SPEF=$(OUT)/5_3_eco.spef \
	  REPORTS=$(REPORTS) CORNERS="$(REPAIR_CORNERS)" $(OPENROAD) flow/vt_swap.tcl)

# Filler cells
$(STAMPS)/fill: $(ECO_ROUTED) FORCE
	@$(STAMP) $@ $< flow/fill.tcl flow/load.tcl "=$(FILL_CELLS)"

$(OUT)/5_3_fill.odb: $(STAMPS)/fill
	$(call run_stage,5_3_fill,INPUT_DB=$(ECO_ROUTED) OUTPUT_DB=$@ $(OPENROAD) flow/fill.tcl)

# Final database, DEF and netlist
$(STAMPS)/final: $(OUT)/5_3_fill.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/area_report.tcl flow/load.tcl

$(OUT)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,INPUT_DB=$(OUT)/5_3_fill.odb OUTPUT_DB=$@ OUTPUT_DEF=$(OUT)/6_final.def \
	  OUTPUT_NETLIST=$(OUT)/6_final.v REPORTS=$(REPORTS) $(OPENROAD) flow/final.tcl)

$(OUT)/6_final.def $(OUT)/6_final.v: $(OUT)/6_final.odb

# GDS, streamed by KLayout with the platform's layer map, cells kept as instances
# The register files have no layout, so their cells are allowed to stay empty.
$(OUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(OUT)

# The GDS depends on the database, which the final stage writes with the DEF, since
# make does not see a new date on the DEF's own rule, which has no recipe.
$(OUT)/6_final.gds: $(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/klayout.lyt
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(OUT)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views: LEF abstract, Liberty and SPEF per corner, netlist and SDC by mode
# Each view is content-stamped like the flow stages, so a view is made again when
# the content of its inputs changes, not their dates.
VIEWS := $(OUT)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift mbist
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/sdc/$(mode).sdc) $(VIEWS)/$(DESIGN)_spares.tsv
.PHONY: manifest update-views check-liberty-fault
.PRECIOUS: $(STAMPS)/views_% $(STAMPS)/sdc_%
views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/final_clock_$(corner).rpt) $(REPORTS)/spares.png

$(OUT)/power_sources.toml: $(OUT)/2_5_pdn.odb

# LEF abstract, with the supply pins moved to the bumps
$(STAMPS)/abstract: $(OUT)/6_final.odb $(OUT)/power_sources.toml FORCE
	@$(STAMP) $@ $(OUT)/6_final.odb $(OUT)/power_sources.toml $(OUT)/6_final.v flow/abstract.tcl flow/abstract.py flow/bumps.py \
	  flow/bump_map.py flow/load.tcl $(TOOL_VERSIONS) =$(BUMP_PITCH) =$(BUMP_ARRAY)

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/abstract
	@mkdir -p $(VIEWS)
	$(call run_stage,abstract,INPUT_DB=$(OUT)/6_final.odb OUTPUT_LEF=$(OUT)/abstract_raw.lef $(OPENROAD) flow/abstract.tcl)
	$(call run_stage,abstract_pins,python3 flow/abstract.py $(if $(filter 1,$(BUMP_ARRAY)),--bump-array) \
	  $(OUT)/abstract_raw.lef $(OUT)/power_sources.toml $(OUT)/6_final.v $@)

# Spare cells as legalized at placement, checked against the final database
$(STAMPS)/spare_list: $(OUT)/6_final.odb FORCE
	@$(STAMP) $@ $(OUT)/6_final.odb $(OUT)/spares_placed.tsv flow/spare_list.py $(TOOL_VERSIONS)

$(VIEWS)/$(DESIGN)_spares.tsv: $(STAMPS)/spare_list
	@mkdir -p $(VIEWS)
	$(call run_stage,spare_list,INPUT_DB=$(OUT)/6_final.odb REFERENCE=$(OUT)/spares_placed.tsv OUTPUT=$@ \
	  $(OPENROAD_PYTHON) flow/spare_list.py)

# Layout picture of the GDS with the spare clusters marked
$(REPORTS)/spares.png: $(OUT)/6_final.gds $(VIEWS)/$(DESIGN)_spares.tsv flow/spare_image.py
	$(call run_stage,spare_image,klayout -zz -rd gds=$(OUT)/6_final.gds -rd spares=$(VIEWS)/$(DESIGN)_spares.tsv \
	  -rd layer_properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd output=$@ -r flow/spare_image.py)

$(VIEWS)/$(DESIGN).v: $(OUT)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Drop the input drivers for the timing model, and fail if there is none to drop
# A grade's mode file sits in a folder below, as in constraints/, and reads the others.
MODEL_SDC := $(VIEWS)/model_sdc/$(if $(GRADE),$(GRADE)/)func.sdc
MODEL_SDC_FILES := $(VIEWS)/model_sdc/func.sdc $(VIEWS)/model_sdc/topk.sdc $(if $(GRADE),$(MODEL_SDC))

$(MODEL_SDC): $(wildcard constraints/*.sdc constraints/*/*.sdc)
	@mkdir -p $(dir $@)
	grep -q '^set_driving_cell' constraints/topk.sdc
	sed '/^set_driving_cell/d' constraints/topk.sdc > $(VIEWS)/model_sdc/topk.sdc
	cp constraints/func.sdc $(VIEWS)/model_sdc/func.sdc
	$(if $(GRADE),cp $(MODE_SDC_DIR)/func.sdc $@)

# Liberty model and SPEF, each corner in a session of its own
# With both corners loaded, the fast model would get the slow clock-to-output.
# The model writer's order of a pin's timing groups changes from session to session
# (run 36), so flow/lib_order.py puts them in a fixed order after it.
$(STAMPS)/views_%: $(OUT)/6_final.odb $(MODEL_SDC) FORCE
	@$(STAMP) $@ $(OUT)/6_final.odb $(MODEL_SDC_FILES) flow/views.tcl flow/load.tcl flow/lib_order.py \
	  $(TOOL_VERSIONS) =$* "=$(SLOW_LIBS)" "=$(FAST_LIBS)" "=$(DONT_USE)"

# The SPEF is written first in the same session, so it is listed as a product of the model.
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_%
	@mkdir -p $(VIEWS)
	$(call run_stage,views_$*,INPUT_DB=$(OUT)/6_final.odb CORNERS=$* VIEW_SDC=$(MODEL_SDC) \
	  OUTPUT_SPEF=$(VIEWS)/$(DESIGN)_$*.spef OUTPUT_LIB=$@ $(OPENROAD) flow/views.tcl && python3 flow/lib_order.py $@)

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib ;

# Hand-off SDC of each mode with its values resolved, then loaded alone with the netlist
# The source constraints take the mean clock arrival from a procedure of the sign-off
# installation, which an integrator does not have.
HANDOFF_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

$(STAMPS)/sdc_%: $(OUT)/6_final.odb $(HANDOFF_SPEFS) FORCE
	@$(STAMP) $@ $(OUT)/6_final.odb $(HANDOFF_SPEFS) constraints/topk.sdc constraints/$*.sdc $(if $(GRADE),$(MODE_SDC_DIR)/$*.sdc) /opt/signoff/sdc.tcl \
	  flow/handoff_sdc.tcl flow/sdc_check.tcl flow/load.tcl $(TOOL_VERSIONS) "=$(SLOW_LIBS)" "=$(FAST_LIBS)"

$(VIEWS)/sdc/%.sdc: $(STAMPS)/sdc_% $(VIEWS)/$(DESIGN).v
	@mkdir -p $(VIEWS)/sdc
	$(call run_stage,sdc_$*,INPUT_DB=$(OUT)/6_final.odb CORNERS="$(VIEW_CORNERS)" MODE=$* MODE_SDC_DIR=$(MODE_SDC_DIR) VIEWS=$(VIEWS) \
	  OUTPUT_SDC=$@.new $(OPENROAD) flow/handoff_sdc.tcl)
	$(call run_stage,sdc_check_$*,VIEWS=$(VIEWS) CHECK_SDC=$@.new $(OPENROAD) flow/sdc_check.tcl)
	@if sed -n '/^sdc check: reading/,$$p' $(LOGS)/sdc_check_$*.log | grep -E '^\[(WARNING|ERROR)'; then \
	  echo "sdc_check_$*: $@.new does not load cleanly"; exit 1; fi
	mv $@.new $@

# Clock figures on the extracted layout
$(REPORTS)/final_clock_%.rpt: $(VIEWS)/$(DESIGN)_%.spef flow/clock_report.tcl flow/clock_procs.tcl
	$(call run_stage,final_clock_$*,INPUT_DB=$(OUT)/6_final.odb CORNERS=$* SPEF=$< REPORT=$@ $(OPENROAD) flow/clock_report.tcl)

# File, size in bytes and SHA-256 of every view, for the release record
manifest: $(VIEW_FILES) $(OUT)/6_final.gds
	@echo "# Hand-off views of $(DESIGN), written by make manifest" > $(OUT)/views_manifest.tsv
	@for file in $(OUT)/6_final.gds $(VIEW_FILES); do \
	  printf '%s\t%s\t%s\n' $${file#$(OUT)/} $$(stat -L -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1); \
	done >> $(OUT)/views_manifest.tsv
	@cat $(OUT)/views_manifest.tsv

# Final database of a release, rebuilt from its commit alone in a folder of its own
# The clone sees no file of this checkout. The database, DEF and netlist must equal
# the checksums that the release wrote (SUMS), since a metal-only change starts there.
COMMIT ?=
SUMS ?=
BASE = build/base-$(COMMIT)
.PHONY: base
base:
	@test -n "$(COMMIT)" || { echo "base: give COMMIT, the release commit"; exit 1; }
	rm -rf $(BASE)
	mkdir -p $(BASE)/build
	git clone --quiet --no-checkout . $(BASE)/source
	git -C $(BASE)/source checkout --quiet --detach $(COMMIT)
	ln -s $(abspath $(BASE)/build) $(BASE)/source/build
	$(MAKE) -C $(BASE)/source gds
	cd $(BASE)/build/$(DESIGN) && md5sum 6_final.odb 6_final.def 6_final.v | tee $(abspath $(BASE))/final.md5
	@if [ -n "$(SUMS)" ]; then \
	  if grep -v '^#' $(SUMS) | diff - $(BASE)/final.md5; then echo "base: $(COMMIT) rebuilt bit for bit"; \
	  else echo "base: $(COMMIT) differs from $(SUMS)"; exit 1; fi; \
	fi

# Copy the LEF, the Liberty models and the spare list into views/, where sign-off compares them with a fresh build
# A grade's views go to views/GRADE.
COMMITTED_VIEWS := views$(if $(GRADE),/$(GRADE))
update-views: $(VIEWS)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
  $(VIEWS)/$(DESIGN)_spares.tsv
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# Sign-off from a clean build, recorded in runs/signoff.csv, then the project's own checks
# SIGNOFF_CHECKS names make targets that run the scripts under scripts/. Each runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_CHECKS ?= floorplan-check

floorplan-check: $(OUT)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $<

# The base, both changes and the 1.12 GHz grade are signed off two at a time, each
# judged against the figures committed in runs/signoff.csv and by the release bars
# (--release: lock, and no open item), and each must end with SIGNOFF PASS. make
# record renews those figures one level after the other.
# Run 36 signed off all three side by side on 5 cores each, and the memory in use
# reached 44.7 GB of 47 GB (20 s samples); each run held about 8 GB and each of its
# timing sessions about 1.8 GB. Two at a time on 7 cores each stay under 41 GB.
LEVELS := $(DESIGN) $(DESIGN)_eco1 $(DESIGN)_fast $(DESIGN)_eco2 $(DESIGN)_fast_eco2
SIGNOFF_JOBS := 2
SIGNOFF_THREADS := 7
SIGNOFF_FLAGS := --release
.PHONY: record signoff-build released-views $(addprefix signoff-,$(LEVELS)) $(addprefix record-,$(LEVELS))

signoff:
	$(MAKE) clean
	$(MAKE) signoff-build

# Everything that make signoff does after it empties the build folders
# The released levels and the grade are built side by side, on 8 and 6 routing
# threads, and then metal-only change 2 on release 1.3 and on the grade.
signoff-build:
	$(MAKE) -j2 --output-sync=target released-views fast-views
	$(MAKE) -j2 --output-sync=target $(DESIGN)_eco2-views $(DESIGN)_fast_eco2-views
	@status=0; \
	$(MAKE) -j$(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-,$(LEVELS)) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

released-views:
	$(MAKE) gds views eco1-views

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) | tee build/signoff-$*.log
	@tail -1 build/signoff-$*.log | grep -q '^SIGNOFF PASS' || { echo "signoff: $* did not pass"; exit 1; }

record: $(addprefix record-,$(LEVELS))

$(addprefix record-,$(LEVELS)): record-%:
	signoff run signoff/$*.toml -j $(THREADS) --record

clean:
	rm -rf $(OUT) $(ECO1) $(FAST)

FORCE:

# Continuous integration
# Sign-off's source checks, the flow through detailed placement with its placement
# checks, sign-off's early timing checks and the floorplan and scan target check.
# The change's source checks and its early check on the patched RTL's netlist, and
# the 1.12 GHz grade's flow through global placement with its early check, run
# beside the base's placement, so that CI stays near 20 minutes. The grade's
# testbench is the change's, and its RTL differs from the change's only in the heap
# level's pair write, which fast-patch-equiv proves equal at every level, so CI
# runs the grade's bench but leaves its mutants and coverage to make signoff.
.PHONY: ci ci-place ci-eco1 ci-fast ci-eco2
ci:
	@echo "== signoff lock, design, bench, mutants, coverage"
	signoff run signoff/topk.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci -j $(THREADS)
	$(MAKE) eco1-src fast-src
	$(MAKE) -j4 --output-sync=target ci-place ci-eco1 ci-fast ci-eco2
	@echo "== signoff early"
	signoff run signoff/topk.toml --early $(OUT)/3_place.odb -j $(THREADS)
	@echo "== floorplan and scan targets"
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(OUT)/3_place.odb
	$(MAKE) check-lib-order check-lib-order-fault

ci-place:
	$(MAKE) gpl-check place

ci-eco1:
	$(MAKE) eco1-synth model-tests
	@echo "== signoff lock, design, bench, mutants, coverage of metal-only change 1"
	signoff run signoff/topk_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco1 -j $(THREADS)
	@echo "== signoff early on the patched RTL's netlist"
	signoff run signoff/topk_eco1.toml --early $(ECO1)/1_synth.v -j $(THREADS)

ci-fast:
	$(MAKE) fast-patch-equiv fast-gpl-check
	@echo "== signoff lock, design and bench of the 1.12 GHz grade"
	signoff run signoff/topk_fast.toml --only lock,design,bench --out build/signoff-ci-fast -j $(THREADS)
	@echo "== signoff early on the grade's globally placed database"
	signoff run signoff/topk_fast.toml --early $(FAST)/3_2_spares.odb -j $(THREADS)

# Metal-only change 2's patched sources on both grades, its bench on the 1.06 GHz
# grade's RTL and its early check on that RTL's netlist. The grade's copy differs
# from it only in the proven heap level, so it gets the design check alone.
ci-eco2:
	$(MAKE) $(DESIGN)_eco2-synth $(DESIGN)_fast_eco2-src
	@echo "== signoff lock, design and bench of metal-only change 2"
	signoff run signoff/$(DESIGN)_eco2.toml --only lock,design,bench --out build/signoff-ci-eco2 -j $(THREADS)
	signoff run signoff/$(DESIGN)_fast_eco2.toml --only lock,design --out build/signoff-ci-fast-eco2 -j $(THREADS)
	@echo "== signoff early on metal-only change 2's netlist"
	signoff run signoff/$(DESIGN)_eco2.toml --early build/$(DESIGN)_eco2/1_synth.v -j $(THREADS)

# Project checks
# Scan flush, four-state reset check, clock tree, cell mix and IR record. Each runs
# even when an earlier one fails, and the target fails if any did. The IR record
# reads the last sign-off run, so make signoff runs them after the command.
CHECKS := scan-flush xcheck clock-report cell-mix ir-record liberty
SIGNOFF_CHECKS += checks-levels eco1-sums
.PHONY: checks checks-eco1 checks-fast checks-levels $(addprefix check-,$(CHECKS))

# The checks of every level side by side, each into folders of its own
checks-levels:
	$(MAKE) -j3 --output-sync=target checks checks-eco1 checks-fast checks-eco2 checks-fast-eco2

# Level whose layout a check reads, from build/LEVEL, build/signoff/LEVEL and signoff/LEVEL.toml
# A level other than the base keeps the simulation and IR outputs under build/checks/LEVEL
# and its IR record in runs/ir_LEVEL.rst, so the base's record and folders stay as they are.
export LEVEL ?= $(DESIGN)

checks:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check LEVEL=$(DESIGN) || status=1; done; \
	exit $$status

# The same checks on the layout of metal-only change 1
checks-eco1:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check LEVEL=$(DESIGN)_eco1 || status=1; done; \
	exit $$status

# The same checks on the 1.12 GHz grade, with the LEF comparison against release 1.3
checks-fast:
	@status=0; \
	for check in $(CHECKS) lef lef-fault; do $(MAKE) --no-print-directory check-$$check LEVEL=$(DESIGN)_fast || status=1; done; \
	exit $$status

check-scan-flush:
	@echo "== scan flush"
	python3 scripts/scan_flush

check-xcheck:
	@echo "== control outputs after reset"
	python3 scripts/xcheck

check-clock-report:
	@echo "== clock tree"
	openroad -no_init -threads 2 -exit scripts/clock_report.tcl

check-cell-mix:
	@echo "== cell mix, utilization and outline"
	openroad -python -no_init -threads 2 -exit scripts/cell_mix.py

check-ir-record:
	@echo "== IR drop record"
	python3 scripts/ir_record.py

check-liberty:
	@echo "== Liberty models against the layout's port timing"
	python3 scripts/liberty_check.py

# Static IR estimate of a database that has no sign-off run of its own, such as a
# speed grade's clock tree, with each instance's power taken from a reference
# sign-off run's power/instances.tsv. IR_SCALE multiplies the dynamic power (a
# number or a ratio of periods such as 943/893), and the offsets in points of the
# supply give the corrected figure. Outputs go to the level's checks folder,
# build/checks/ir_estimate for the base and build/checks/LEVEL/ir_estimate otherwise.
IR_DB ?= build/$(LEVEL)/4_cts.odb
IR_REFERENCE ?= build/signoff/$(DESIGN)/power/instances.tsv
IR_SCALE ?= 1.0
IR_OFFSET_VDD ?=
IR_OFFSET_VSS ?=
.PHONY: ir-estimate
ir-estimate:
	@echo "== IR estimate of $(IR_DB)"
	python3 scripts/ir_estimate.py --database $(IR_DB) --reference $(IR_REFERENCE) --scale $(IR_SCALE) \
	  $(if $(IR_OFFSET_VDD),--offset-vdd $(IR_OFFSET_VDD)) $(if $(IR_OFFSET_VSS),--offset-vss $(IR_OFFSET_VSS))

# Order of the timing groups in the committed Liberty models, and the same check on a
# copy of one with a pin's two timing groups swapped, which it must fail; the reordered
# copy must then equal the committed model byte for byte.
COMMITTED_LIBS := $(wildcard views/$(DESIGN)_*.lib views/eco1/$(DESIGN)_*.lib views/fast/$(DESIGN)_*.lib)
.PHONY: check-lib-order check-lib-order-fault
check-lib-order:
	@echo "== order of the timing groups in the committed Liberty models"
	@test -n "$(COMMITTED_LIBS)" || { echo "lib order: FAIL no committed Liberty model found"; exit 1; }
	python3 flow/lib_order.py --check $(COMMITTED_LIBS)

check-lib-order-fault:
	@echo "== order check on a model with tap_trst_n's two timing groups swapped"
	@mkdir -p $(REPORTS)/lib_order
	@python3 scripts/lib_swap.py --pin tap_trst_n views/fast/$(DESIGN)_slow.lib $(REPORTS)/lib_order/swapped.lib
	@python3 flow/lib_order.py --check $(REPORTS)/lib_order/swapped.lib > $(REPORTS)/lib_order/check.txt; status=$$?; \
	cat $(REPORTS)/lib_order/check.txt; \
	if [ $$status -eq 1 ] && grep -q '^lib order: FAIL .*: 1 pins out of the fixed order' $(REPORTS)/lib_order/check.txt; then \
	  echo "lib order fault: caught"; else echo "lib order fault: not caught"; exit 1; fi
	python3 flow/lib_order.py $(REPORTS)/lib_order/swapped.lib
	cmp $(REPORTS)/lib_order/swapped.lib views/fast/$(DESIGN)_slow.lib
	@echo "lib order fault: the reordered copy equals the committed model"

# Run the Liberty check on a model with one arc moved by 20 ps, and expect it to fail on that arc
check-liberty-fault:
	@echo "== Liberty check on a bad model"
	@mkdir -p $(REPORTS)
	@python3 scripts/liberty_check.py --liberty slow=tests/cases/liberty_bad_arc.lib \
	  --reference slow=tests/cases/liberty_bad_arc.tsv > $(REPORTS)/liberty_fault.txt; status=$$?; \
	cat $(REPORTS)/liberty_fault.txt; \
	if [ $$status -eq 1 ] && grep -q '^liberty check: FAIL m_axis_tvalid clock_to_output core_clk rise' $(REPORTS)/liberty_fault.txt \
	  && [ $$(grep -c '^liberty check: FAIL' $(REPORTS)/liberty_fault.txt) -eq 1 ]; then \
	  echo "liberty check fault: caught"; else echo "liberty check fault: not caught"; exit 1; fi

# Timing of the 1.06 GHz grade's final layout at the 1.12 GHz grade's constraints
# Each mode runs in a session of its own at the slow corner, with the layout's own
# extraction, and lists the endpoints under 50 ps by class.
.PHONY: timing-study
timing-study: $(OUT)/6_final.odb $(VIEWS)/$(DESIGN)_slow.spef
	@mkdir -p $(REPORTS)/timing_study
	@for mode in $(VIEW_MODES); do \
	  echo "== timing study, $$mode"; \
	  INPUT_DB=$(OUT)/6_final.odb SPEF=$(VIEWS)/$(DESIGN)_slow.spef STUDY_SDC=constraints/fast/$$mode.sdc \
	    STUDY_PREFIX=$(REPORTS)/timing_study/$$mode STUDY_SLACK=50 \
	    $(OPENROAD) scripts/timing_study.tcl > $(REPORTS)/timing_study/$$mode.log 2>&1 || exit 1; \
	  cat $(REPORTS)/timing_study/$${mode}_summary.txt; \
	  python3 scripts/endpoint_classes.py $(REPORTS)/timing_study/$${mode}_endpoints.rpt \
	    > $(REPORTS)/timing_study/$${mode}_classes.txt || exit 1; \
	done
	cat $(REPORTS)/timing_study/func_classes.txt

.PHONY: check-lef check-lef-fault

# The 1.12 GHz grade must fit release 1.3's slot in the chip floorplan
LEF_REFERENCE ?= views/eco1/$(DESIGN).lef
LEF_CANDIDATE ?= $(FAST)/views/$(DESIGN).lef
check-lef:
	@echo "== LEF abstract $(LEF_CANDIDATE) against $(LEF_REFERENCE)"
	python3 scripts/lef_compare.py --reference $(LEF_REFERENCE) --candidate $(LEF_CANDIDATE)

# Run the LEF compare on a copy with one pin RECT moved and on one with two pins swapped,
# and expect each to fail on those pins alone, then on the reference itself and expect a pass
check-lef-fault:
	@echo "== LEF compare on bad abstracts"
	@python3 scripts/lef_fault.py --reference views/eco1/$(DESIGN).lef --output $(REPORTS)/lef_fault
	@status=0; \
	for fault in rect_moved pins_swapped; do \
	  python3 scripts/lef_compare.py --reference views/eco1/$(DESIGN).lef \
	    --candidate $(REPORTS)/lef_fault/$$fault.lef > $(REPORTS)/lef_fault/$$fault.txt; result=$$?; \
	  cat $(REPORTS)/lef_fault/$$fault.txt; \
	  named=$$(sed -n 's/^lef compare: FAIL pin \([^ ]*\): .*/\1/p' $(REPORTS)/lef_fault/$$fault.txt | sort -u); \
	  other=$$(grep '^lef compare: FAIL ' $(REPORTS)/lef_fault/$$fault.txt | grep -v -c '^lef compare: FAIL \(pin \|[0-9]\)'); \
	  if [ $$result -eq 1 ] && [ $$other -eq 0 ] && [ "$$named" = "$$(sort -u $(REPORTS)/lef_fault/$$fault.pins)" ]; then \
	    echo "lef compare fault $$fault: caught"; else echo "lef compare fault $$fault: not caught"; status=1; fi; \
	done; \
	python3 scripts/lef_compare.py --reference views/eco1/$(DESIGN).lef --candidate views/eco1/$(DESIGN).lef \
	  > $(REPORTS)/lef_fault/itself.txt; result=$$?; \
	cat $(REPORTS)/lef_fault/itself.txt; \
	if [ $$result -eq 0 ] && tail -n 1 $(REPORTS)/lef_fault/itself.txt | grep -q '^lef compare: PASS '; then \
	  echo "lef compare on the reference itself: pass"; else echo "lef compare on the reference itself: no pass"; status=1; fi; \
	exit $$status

# Metal-only change 1, on the release 1.2 database
include eco/eco1/rules.mk

# The 1.12 GHz grade (plan, Speed grade 1.12 GHz)
# The grade is release 1.3's function (the patched copy of metal-only change 1)
# built by this Makefile's own rules in build/topk_fast, by a second make with
# GRADE=fast, which sets the grade's period, constraints, die and clock settings
# in flow/settings.mk. fast-STAGE runs one target of that make, such as fast-place.
FAST := build/$(DESIGN)_fast
FAST_SRC := $(FAST)/src
FAST_PATCHES := grades/fast/rtl.patch
FAST_RTL := $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(RTL_FILES))
FAST_TARGETS := $(STAGES) views update-views manifest gpl-check floorplan-check
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast OUT=$(FAST) RTL_FILES="$(FAST_RTL)"

ifeq ($(OUT),$(BASE_OUT))
.PHONY: fast fast-src fast-patch-equiv $(addprefix fast-,$(FAST_TARGETS))
fast: fast-views

$(addprefix fast-,$(FAST_TARGETS)): fast-%: $(FAST_SRC)/patched
	$(FAST_MAKE) $*

# Release 1.3's patched RTL with the grade's own patch for speed
fast-src: $(FAST_SRC)/patched

$(FAST)/stamps/src: FORCE
	@$(STAMP) $@ $(BASE_SOURCES) $(ECO1_PATCHES) $(FAST_PATCHES)

$(FAST_SRC)/patched: $(FAST)/stamps/src $(ECO1_SRC)/patched
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(ECO1_SRC)/rtl $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  echo "fast: applying $$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $(FAST_SRC) < $$patch || exit 1; \
	done
	touch $@

# Prove the grade's heap level equal to release 1.3's at every level, then plant
# a fault (the sibling in the wrong half) and expect the proof to fail
HEAP_LEVELS := 0 1 2 3 4 5 6 7 8
fast-patch-equiv: $(FAST_SRC)/patched
	@mkdir -p $(FAST)/reports/patch_equiv
	@for level in $(HEAP_LEVELS); do \
	  LEVEL=$$level GOLD=$(ECO1_SRC)/rtl GATE=$(FAST_SRC)/rtl yosys -q -c grades/fast/patch_equiv.tcl \
	    > $(FAST)/reports/patch_equiv/level_$$level.log 2>&1 || { tail -5 $(FAST)/reports/patch_equiv/level_$$level.log; \
	    echo "patch equiv: level $$level FAIL"; exit 1; }; \
	  tail -1 $(FAST)/reports/patch_equiv/level_$$level.log; \
	done
	@rm -rf $(FAST)/reports/patch_equiv/fault && cp -r $(FAST_SRC)/rtl $(FAST)/reports/patch_equiv/fault
	@sed -i 's/({W{node_high}} & op_sibling)/({W{!node_high}} \& op_sibling)/' $(FAST)/reports/patch_equiv/fault/topk_heap_select.sv
	@grep -q '{W{!node_high}} & op_sibling);' $(FAST)/reports/patch_equiv/fault/topk_heap_select.sv || \
	  { echo "patch equiv fault: the fault was not planted"; exit 1; }
	@if LEVEL=3 GOLD=$(ECO1_SRC)/rtl GATE=$(FAST)/reports/patch_equiv/fault yosys -q -c grades/fast/patch_equiv.tcl \
	  > $(FAST)/reports/patch_equiv/fault.log 2>&1; then echo "patch equiv fault: not caught"; exit 1; fi
	@grep 'unproven' $(FAST)/reports/patch_equiv/fault.log | tail -1
	@echo "patch equiv fault: caught"

# Register-map model tests of release 1.2 and of the patched copy of change 1
.PHONY: model-tests
model-tests: $(ECO1_SRC)/patched
	@echo "== model tests, release 1.2"
	python3 -m pytest -q -p no:cacheprovider model
	@echo "== model tests, metal-only change 1"
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model
endif

# Metal-only change 2, on release 1.3 and on the 1.12 GHz grade
include eco/eco2/rules.mk
