# Metal-only change 2

ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/tb.patch

# The changed nets are guided onto these layers only
export ECO2_GUIDE_LAYERS := M1 M2 M3 M4

# Both changed layouts are routed side by side, on 7 threads each
ECO2_THREADS := 7
ECO2_ROUTE := THREADS=$(ECO2_THREADS) openroad -no_init -threads $(ECO2_THREADS) -exit

# The views of each changed layout are made by a second make with OUT set to its
# folder, which needs only the base's rules.
ifeq ($(OUT),$(BASE_OUT))

# Run one stage of the change on a level and keep its log
# $(1) level, $(2) stage name, $(3) command
define eco2_stage
	@echo "== $(1) $(2)"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@start=$$(date +%s); \
	( $(3) ) > build/$(1)/logs/$(2).log 2>&1; status=$$?; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a build/$(1)/logs/times.txt; \
	if [ $$status -ne 0 ]; then tail -30 build/$(1)/logs/$(2).log; exit $$status; fi
endef

# The change on the final database of one level
# $(1) level of the change, $(2) level it starts from, $(3) grade of that level,
# empty for the 1.06 GHz grade. The RTL is the start's patched copy, and the
# testbench and model are those of metal-only change 1, since the grade has no
# testbench patch of its own.
define eco2_level
$(1)_DIR := build/$(1)
$(1)_RTL = $$($(1)_DIR)/src/rtl/topk_pkg.sv $$(sort $$(filter-out $$($(1)_DIR)/src/rtl/topk_pkg.sv,$$(wildcard $$($(1)_DIR)/src/rtl/*.sv)))
$(1)_PERIOD := $(if $(3),893,$(CLOCK_PERIOD))
$(1)_SDC := constraints/$(if $(3),$(3)/)func.sdc
$(1)_GIVEN := 6_final.odb 6_final.def 6_final.v 6_final.gds klayout.lyt power_sources.toml \
  views/$(DESIGN).v views/$(DESIGN)_spares.tsv
$(1)_MADE := views/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),views/$(DESIGN)_$(corner).lib \
  reports/final_clock_$(corner).rpt) $(foreach mode,$(VIEW_MODES),views/sdc/$(mode).sdc)

.PHONY: $(1) $(1)-src $(1)-synth $(1)-final $(1)-views $(1)-update-views
$(1): $(1)-views
$(1)-src: $$($(1)_DIR)/src/patched
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-final: $$($(1)_DIR)/6_final.odb

# Patched copy of the start's RTL, and of change 1's testbench and model
$$($(1)_DIR)/stamps/src: FORCE
	@$$(STAMP) $$@ $$(BASE_SOURCES) $$(ECO1_PATCHES) $(if $(3),$$(FAST_PATCHES)) $$(ECO2_PATCHES)

$$($(1)_DIR)/src/patched: $$($(1)_DIR)/stamps/src $$(ECO1_SRC)/patched $(if $(3),$$(FAST_SRC)/patched)
	rm -rf $$($(1)_DIR)/src
	mkdir -p $$($(1)_DIR)/src
	cp -r $$(ECO1_SRC)/tb $$(ECO1_SRC)/model $$(ECO1_SRC)/tests build/$(2)/src/rtl $$($(1)_DIR)/src/
	for patch in $$(ECO2_PATCHES); do \
	  echo "$(1): applying $$$$patch"; \
	  patch --batch --forward --no-backup-if-mismatch -p1 -d $$($(1)_DIR)/src < $$$$patch || exit 1; \
	done
	touch $$@

# Synthesis of the patched RTL for the equivalence proof, with the base's script
$$($(1)_DIR)/stamps/synth: $$($(1)_DIR)/src/patched FORCE
	@$$(STAMP) $$@ $$($(1)_RTL) flow/synth.tcl $$(TOOL_VERSIONS) \
	  =$$(BATCH) "=$$(SLOW_LIBS)" "=$$(DONT_USE)" "=$$(FLOP_DONT_USE)" =$$($(1)_PERIOD)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$$(call eco2_stage,$(1),1_synth,RTL_FILES="$$($(1)_RTL)" CLOCK_PERIOD=$$($(1)_PERIOD) SYNTH_OUTPUT=$$@ yosys -c flow/synth.tcl)

# Reset pins of INJECT and MACRO moved to their tie nets
$$($(1)_DIR)/1_reset.odb: build/$(2)/6_final.odb eco/eco2/reset.py
	$$(call eco2_stage,$(1),1_reset,INPUT_DB=build/$(2)/6_final.odb OUTPUT_DB=$$@ REPORTS=$$($(1)_DIR)/reports \
	  $$(OPENROAD_PYTHON) eco/eco2/reset.py)

# Routing of the changed nets alone, as for change 1
$$($(1)_DIR)/3_route.odb: $$($(1)_DIR)/1_reset.odb flow/eco_route.tcl flow/load.tcl
	@rm -f $$($(1)_DIR)/reports/eco_blocked.rpt
	$$(call eco2_stage,$(1),3_route,for try in 1 2 3 4 5; do \
	  INPUT_DB=$$< OUTPUT_DB=$$@ REPORTS=$$($(1)_DIR)/reports ROUTE_ALL=0 \
	  $$(ECO2_ROUTE) flow/eco_route.tcl; status=$$$$?; \
	  if [ $$$$status -ne 3 ]; then break; fi; \
	  done; exit $$$$status)

# Extraction and timing, and the wires that changed
$$($(1)_DIR)/4_extract.spef: $$($(1)_DIR)/3_route.odb flow/eco_time.tcl flow/wire_diff.py flow/load.tcl
	$$(call eco2_stage,$(1),4_extract,INPUT_DB=$$< OUTPUT_SPEF=$$@ REPORTS=$$($(1)_DIR)/reports SDC_FILE=$$($(1)_SDC) \
	  CORNERS="$$(REPAIR_CORNERS)" $$(ECO2_ROUTE) flow/eco_time.tcl)
	$$(call eco2_stage,$(1),wire_diff,BEFORE_DB=build/$(2)/6_final.odb AFTER_DB=$$< \
	  REROUTED=$$($(1)_DIR)/reports/eco_rerouted.rpt NEIGHBOURS=$$($(1)_DIR)/reports/eco_neighbours.rpt \
	  $$(OPENROAD_PYTHON) flow/wire_diff.py)

# Final database, DEF and netlist
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/3_route.odb $$($(1)_DIR)/4_extract.spef flow/final.tcl flow/area_report.tcl flow/load.tcl
	$$(call eco2_stage,$(1),6_final,INPUT_DB=$$< OUTPUT_DB=$$@ OUTPUT_DEF=$$($(1)_DIR)/6_final.def \
	  OUTPUT_NETLIST=$$($(1)_DIR)/6_final.v REPORTS=$$($(1)_DIR)/reports $$(OPENROAD) flow/final.tcl)

$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v: $$($(1)_DIR)/6_final.odb

# GDS, streamed as the base's is
$$($(1)_DIR)/klayout.lyt: $$(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $$($(1)_DIR)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $$(TECH_LEF) $$(CELL_LEFS) --reference-dir $$($(1)_DIR)

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def $$($(1)_DIR)/klayout.lyt
	$$(call eco2_stage,$(1),6_gds,GDS_ALLOW_EMPTY='$$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$$(DESIGN) \
	  -rd in_def=$$($(1)_DIR)/6_final.def -rd in_files="$$(CELL_GDS)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$$($(1)_DIR)/klayout.lyt -rd layer_map= -r $$(FLOW_HOME)/util/def2stream.py)

# Feed points under the bump array
$$($(1)_DIR)/power_sources.toml: $$($(1)_DIR)/6_final.odb eco/eco2/power_sources.py flow/bump_map.py flow/bumps.py
	$$(call eco2_stage,$(1),power_sources,INPUT_DB=$$< OUTPUT_TOML=$$@ $$(OPENROAD_PYTHON) eco/eco2/power_sources.py)

$$($(1)_DIR)/views/$$(DESIGN).v: $$($(1)_DIR)/6_final.v
	@mkdir -p $$($(1)_DIR)/views
	cp $$< $$@

# Spare list, checked against the start's, since the change uses no spare cell
$$($(1)_DIR)/views/$$(DESIGN)_spares.tsv: $$($(1)_DIR)/6_final.odb build/$(2)/views/$$(DESIGN)_spares.tsv eco/eco1/spare_list.py
	@mkdir -p $$($(1)_DIR)/views $$($(1)_DIR)/reports
	@echo "# The change uses no spare cell" > $$($(1)_DIR)/reports/spares_used.rpt
	$$(call eco2_stage,$(1),spare_list,INPUT_DB=$$< BASE_LIST=build/$(2)/views/$$(DESIGN)_spares.tsv \
	  USED=$$($(1)_DIR)/reports/spares_used.rpt CHANGE="metal-only change 2 on $(2)" TARGET=$(1)-views OUTPUT=$$@ \
	  $$(OPENROAD_PYTHON) eco/eco1/spare_list.py)

# Picture of the flip-flops whose reset pins moved and of the changed wires near them
$$($(1)_DIR)/reports/change.png: $$($(1)_DIR)/6_final.gds $$($(1)_DIR)/1_reset.odb eco/eco2/change_shapes.py eco/eco1/change_image.py
	$$(call eco2_stage,$(1),change_shapes,INPUT_DB=$$($(1)_DIR)/6_final.odb REPORTS=$$($(1)_DIR)/reports \
	  OUTPUT=$$($(1)_DIR)/reports/change_shapes.tsv $$(OPENROAD_PYTHON) eco/eco2/change_shapes.py)
	$$(call eco2_stage,$(1),change_image,klayout -zz -rd gds=$$($(1)_DIR)/6_final.gds \
	  -rd shapes=$$($(1)_DIR)/reports/change_shapes.tsv -rd layer_properties=$$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd output=$$@ -r eco/eco1/change_image.py)

# Hand-off views, by the base's rules in the change's folder, with the supply
# pins of the LEF abstract on the bump array
$(1)-views: $$($(1)_DIR)/1_synth.v $$(addprefix $$($(1)_DIR)/,$$($(1)_GIVEN)) $$($(1)_DIR)/reports/change.png
	$$(MAKE) --no-print-directory OUT=$$($(1)_DIR) $(if $(3),GRADE=$(3)) BUMP_ARRAY=1 \
	  $$(addprefix -o $$($(1)_DIR)/,$$($(1)_GIVEN)) $$(addprefix $$($(1)_DIR)/,$$($(1)_MADE))

# Copy the LEF, Liberty models and spare list into views/$(1:topk_%=%), where
# sign-off compares them with a fresh build
$(1)-update-views: $(1)-views
	@mkdir -p views/$(1:$(DESIGN)_%=%)
	cp $$($(1)_DIR)/views/$$(DESIGN).lef $$($(1)_DIR)/views/$$(DESIGN)_slow.lib $$($(1)_DIR)/views/$$(DESIGN)_fast.lib \
	  $$($(1)_DIR)/views/$$(DESIGN)_spares.tsv views/$(1:$(DESIGN)_%=%)/
	cp $$($(1)_DIR)/power_sources.toml signoff/$(1)_power.toml
endef

# The project's checks on both changed layouts, with the changed grade's LEF
# compared with the changed release 1.3's
.PHONY: checks-eco2 checks-fast-eco2
checks-eco2:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check LEVEL=$(DESIGN)_eco2 || status=1; done; \
	exit $$status

checks-fast-eco2:
	@status=0; \
	for check in $(CHECKS); do $(MAKE) --no-print-directory check-$$check LEVEL=$(DESIGN)_fast_eco2 || status=1; done; \
	$(MAKE) --no-print-directory check-lef LEF_REFERENCE=views/eco2/$(DESIGN).lef \
	  LEF_CANDIDATE=build/$(DESIGN)_fast_eco2/views/$(DESIGN).lef || status=1; \
	exit $$status

$(eval $(call eco2_level,$(DESIGN)_eco2,$(DESIGN)_eco1,))
$(eval $(call eco2_level,$(DESIGN)_fast_eco2,$(DESIGN)_fast,fast))

endif
