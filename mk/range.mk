# the range revision; the grade's range runs these rules again with its own folder, sources,
# settings and constraints (mk/fast.mk), and their defaults are release 1.2's range
RANGE ?= build/range
RANGE_VARIANT ?= range
RANGE_DESIGN ?= eco/range/design.json
RANGE_CONFIG_MK ?= eco/range/config.mk
RANGE_CONFIG ?= eco/range/config.mk flow/config.mk
RANGE_FUNC_SDC ?= constraints/pfu_func.sdc
RANGE_SIGNOFF ?= signoff/pfu_range.toml
RANGE_EARLY_OUT ?= build/signoff_range_early
# synthesis effort: the default (medium) unless a level names another
RANGE_SYNTH_EFFORT ?=
RANGE_SOURCES = $(RANGE)/src
RANGE_BUILD = $(RANGE)/flow
RANGE_RESULTS = $(RANGE_BUILD)/results/asap7/pfu/$(RANGE_VARIANT)
RANGE_LOGS = $(RANGE_BUILD)/logs/asap7/pfu/$(RANGE_VARIANT)
RANGE_STAMPS = $(RANGE)/stamps
RANGE_FINAL_DEF = $(RANGE_RESULTS)/6_final.def
BASE_FINAL_DEF = $(RESULTS)/6_final.def

RANGE_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANGE_DESIGN)"))["files"]))' 2>/dev/null)
RANGE_RTL = $(filter $(RANGE_SOURCES)/rtl/%,$(RANGE_DESIGN_FILES))

RANGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(RANGE_CONFIG_MK) \
             WORK_HOME=$(abspath $(RANGE_BUILD)) $(FLOW_TOOL_ARGS)

.PHONY: range-equivalence-routed range-src range-synth range-floorplan range-place range-global range-cts range-route range-gds \
        range-slack range-frozen range-early range-picture range-power-sources

# stamps as for the base, one folder of the range's own
$(RANGE_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(range_$*_inputs) > $$new && echo "$(range_$*_settings)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# patched sources (the grade's range has its own rule, in mk/fast.mk)
ifeq ($(RANGE),build/range)
range_src_inputs = $(sort $(shell find rtl tb -type f)) eco/range.patch
$(RANGE_STAMPS)/src.sum: $(range_src_inputs)

range-src: $(RANGE_SOURCES)/patched
$(RANGE_SOURCES)/patched: $(RANGE_STAMPS)/src.sum
	rm -rf $(RANGE_SOURCES) && mkdir -p $(RANGE_SOURCES)
	cp -r rtl tb $(RANGE_SOURCES)/
	patch -s -p1 --no-backup-if-mismatch -d $(RANGE_SOURCES) < eco/range.patch
	touch $@
endif

# synthesis
range_synth_inputs = $(RANGE_RTL) tools/synth.tcl $(RANGE_FUNC_SDC)
range_synth_settings = $(RANGE_RTL) $(RANGE_SYNTH_EFFORT)
$(RANGE_STAMPS)/synth.sum: $(RANGE_SOURCES)/patched tools/synth.tcl $(RANGE_FUNC_SDC)

range-synth: $(RANGE_RESULTS)/1_2_yosys.v
$(RANGE_RESULTS)/1_2_yosys.v: $(RANGE_STAMPS)/synth.sum
	rm -rf $(RANGE)/synth && mkdir -p $(RANGE)/synth $(RANGE_RESULTS)
	$(call synthesize,$(RANGE)/synth,$(RANGE_RTL),$(RANGE_FUNC_SDC),$(RANGE_SYNTH_EFFORT))
	cp $(RANGE_FUNC_SDC) $(RANGE_RESULTS)/1_2_yosys.sdc
	cp $(RANGE)/synth/pfu.v $@

# the base is built first, and its final DEF is what the range keeps
$(BASE_FINAL_DEF): $(RESULTS)/6_final.gds

# frozen floorplan: the base's final DEF without its cells and signal wiring. It is
# rewritten only when its content changes, so a new base routing alone redoes nothing.
# CI takes it from the base's floorplan DEF, which holds the same outline, rows, pins,
# macros and grid, so that it need not route the base first.
RANGE_FROM_DEF ?= $(BASE_FINAL_DEF)
range_frozen_inputs = $(RANGE_FROM_DEF) eco/range/frozen_def.tcl
$(RANGE_STAMPS)/frozen.sum: $(range_frozen_inputs)

$(RANGE_BUILD)/base_floorplan.def: $(RANGE_STAMPS)/frozen.sum
	mkdir -p $(@D)
	rm -f $@.new
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/range/frozen_def.tcl RUN_LOG_NAME_STEM=frozen_def \
	  RANGE_BASE_DEF=$(abspath $(RANGE_FROM_DEF)) RANGE_FROZEN_DEF=$(abspath $@.new)
	grep -q '^END DESIGN' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the base's spare cells, rewritten only when their entries change. CI takes them from the
# base's global placement, which holds the same fixed spares.
RANGE_SPARES_FROM ?= $(BASE_FINAL_DEF)
RANGE_SPARE_PREFIX := $(shell sed -n 's/^export PFU_SPARE_PREFIX = //p' flow/config.mk)
range_spares_inputs = $(RANGE_SPARES_FROM)
$(RANGE_STAMPS)/spares.sum: $(range_spares_inputs)

$(RANGE_BUILD)/base_spares.def: $(RANGE_STAMPS)/spares.sum
	mkdir -p $(@D)
	{ grep -m1 '^UNITS DISTANCE MICRONS' $(RANGE_SPARES_FROM); \
	  echo "COMPONENTS $$(grep -cE '^ +- $(RANGE_SPARE_PREFIX)g[0-9]+_' $(RANGE_SPARES_FROM)) ;"; \
	  grep -E '^ +- $(RANGE_SPARE_PREFIX)g[0-9]+_' $(RANGE_SPARES_FROM); echo 'END COMPONENTS'; } > $@.new
	test $$(grep -c '^ *- ' $@.new) -gt 0
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# floorplan: the base's outline, pins, macros and grid, then taps and scan flops. The
# settings are an input of every stage, since the ones that the range moves act late.
range_floorplan_inputs = $(RANGE_RESULTS)/1_2_yosys.v $(RANGE_BUILD)/base_floorplan.def $(RANGE_CONFIG) eco/range/supplies.tcl \
                         eco/range/floorplan.tcl eco/range/pdn.tcl flow/tapcell.tcl flow/scan_swap.tcl
$(RANGE_STAMPS)/floorplan.sum: $(range_floorplan_inputs)

range-floorplan: $(RANGE_RESULTS)/2_floorplan.def
$(RANGE_RESULTS)/2_floorplan.def: $(RANGE_STAMPS)/floorplan.sum
	$(RANGE_FLOW) do-1_synth do-floorplan
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=2_floorplan

# placement
range_place_inputs = $(RANGE_RESULTS)/2_floorplan.def $(RANGE_CONFIG) flow/scan_stitch.tcl eco/range/blockages.tcl eco/range/blockages_remove.tcl \
                     eco/range/after_global_place.tcl flow/spares.tcl $(RANGE_BUILD)/base_spares.def
$(RANGE_STAMPS)/place.sum: $(range_place_inputs)

range-place: $(RANGE_RESULTS)/3_place.def
$(RANGE_RESULTS)/3_place.def: $(RANGE_STAMPS)/place.sum
	$(RANGE_FLOW) do-place
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=3_place
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl

# global placement alone, for CI and the early sign-off run
range_global_inputs = $(range_place_inputs)
$(RANGE_STAMPS)/global.sum: $(range_global_inputs)

range-global: $(RANGE_RESULTS)/3_3_place_gp.def
$(RANGE_RESULTS)/3_3_place_gp.def: $(RANGE_STAMPS)/global.sum
	$(RANGE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=3_3_place_gp

range-early: $(RANGE_RESULTS)/3_3_place_gp.def
	signoff run $(RANGE_SIGNOFF) --early $< --out $(RANGE_EARLY_OUT)

# clock tree
range_cts_inputs = $(RANGE_RESULTS)/3_place.def $(RANGE_CONFIG) flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_reorder.tcl $(RANGE_FUNC_SDC)
$(RANGE_STAMPS)/cts.sum: $(range_cts_inputs)

range-cts: $(RANGE_RESULTS)/4_cts.def
$(RANGE_RESULTS)/4_cts.def: $(RANGE_STAMPS)/cts.sum
	$(RANGE_FLOW) do-cts
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=4_cts

# routing
range_route_inputs = $(RANGE_RESULTS)/4_cts.def $(RANGE_CONFIG) flow/vt_recovery.tcl
$(RANGE_STAMPS)/route.sum: $(range_route_inputs)

range-global-route: $(RANGE_RESULTS)/5_1_grt.def
$(RANGE_RESULTS)/5_1_grt.def: $(RANGE_STAMPS)/route.sum
	$(RANGE_FLOW) do-5_1_grt
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=5_1_grt

range-route: $(RANGE_RESULTS)/5_route.def
$(RANGE_RESULTS)/5_route.def: $(RANGE_RESULTS)/5_1_grt.def
	$(RANGE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=5_route

# final database, DEF and GDS
range_gds_inputs = $(RANGE_RESULTS)/5_route.def $(RANGE_CONFIG) flow/final_layers.tcl
$(RANGE_STAMPS)/gds.sum: $(range_gds_inputs)

range-gds: $(RANGE_RESULTS)/6_final.gds
$(RANGE_RESULTS)/6_final.gds: $(RANGE_STAMPS)/gds.sum
	$(RANGE_FLOW) do-finish
	$(RANGE_FLOW) do-gds

$(RANGE_FINAL_DEF): $(RANGE_RESULTS)/6_final.gds

# sign-off runs on the range
range-slack: $(RANGE_RESULTS)/6_final.gds
	signoff run $(RANGE_SIGNOFF) --only slack,electrical --out $(RANGE_SLACK_OUT)

# equivalence of the routed range netlist with the range RTL, scan held off
range-equivalence-routed: $(RANGE_RESULTS)/6_final.gds
	$(RANGE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE=6_final
	$(call prove_equal,$(RANGE)/equivalence_routed,$(RANGE_RTL),$(RANGE_RESULTS)/6_final_functional.v,$(RANGE)/synth/stages)

range-frozen: $(RANGE_RESULTS)/6_final.gds
	signoff run $(RANGE_SIGNOFF) --only frozen,placement,macros,grid --out $(RANGE)/signoff_frozen

# supply feed points; the grid is the base's, so they must come out as the base's
range-power-sources: $(RANGE_RESULTS)/6_final.gds
	python3 scripts/power_sources.py --def $(RANGE_FINAL_DEF) --toml $(RANGE_SIGNOFF)

# layout picture of the routed range
range_picture_inputs = $(RANGE_RESULTS)/6_final.gds flow/picture.tcl scripts/png_palette.py
$(RANGE_STAMPS)/picture.sum: $(range_picture_inputs)

range-picture: doc/images/pfu_range_layout.png
doc/images/pfu_range_layout.png: $(RANGE_STAMPS)/picture.sum
	mkdir -p $(@D)
	PICTURE_DEF=$(RANGE_FINAL_DEF) PICTURE_PNG=$(RANGE)/pfu_range_layout.png $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(RANGE)/pfu_range_layout.png $@

include mk/range_checks.mk
