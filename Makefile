include tools/tools.mk

BUILD ?= build/flow
# the 1.05 GHz grade runs these rules again with its own folder, settings and constraints
# (mk/fast.mk); their defaults are release 1.2's base
VARIANT ?= base
FLOW_CONFIG ?= flow/config.mk
CONFIG_FILES ?= flow/config.mk
FUNC_SDC ?= constraints/pfu_func.sdc
RESULTS = $(BUILD)/results/asap7/pfu/$(VARIANT)
LOGS = $(BUILD)/logs/asap7/pfu/$(VARIANT)
REPORTS = $(BUILD)/reports/asap7/pfu/$(VARIANT)
STAMPS = $(BUILD)/stamps

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL ?= $(filter rtl/%,$(DESIGN_FILES))
MACROS = fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeram7_128x64

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
       WORK_HOME=$(abspath $(BUILD)) $(FLOW_TOOL_ARGS)

.PHONY: all synth floorplan place ci-flow picture early equivalence equivalence-routed check-floorplan test-check-floorplan cts route gds \
        power-sources layout-picture floorplan-picture slack signoff clean FORCE
all: place

# stages are redone when the content of their inputs changes: each stamp holds the
# checksums of a stage's inputs and is rewritten only when they differ. Each make writes
# the new sums to a file of its own, since the sign-off lanes run side by side.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $($*_inputs) > $$new && echo "$($*_settings)" >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# synthesis
synth_inputs = $(RTL) tools/synth.tcl $(FUNC_SDC)
synth_settings = $(RTL)
$(STAMPS)/synth.sum: $(synth_inputs)

synth: $(RESULTS)/1_2_yosys.v
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sum
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth $(RESULTS)
	$(call synthesize,$(BUILD)/synth,$(RTL),$(FUNC_SDC))
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(BUILD)/synth/pfu.v $@

# floorplan: outline, macros, pins, taps, grid and scan flops
floorplan_inputs = $(RESULTS)/1_2_yosys.v $(CONFIG_FILES) flow/outline.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
$(STAMPS)/floorplan.sum: $(floorplan_inputs)

floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.sum
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=2_floorplan

# placement: first placement and scan stitching, global placement, repair, detailed placement
place_inputs = $(RESULTS)/2_floorplan.def $(CONFIG_FILES) flow/scan_stitch.tcl flow/spares.tcl flow/channel_density.tcl flow/after_global_place.tcl
$(STAMPS)/place.sum: $(place_inputs)

place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(STAMPS)/place.sum
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=3_place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl

# the CI flow stops after global placement and fails on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
$(STAMPS)/global.sum: $(place_inputs)
global_inputs = $(place_inputs)

$(RESULTS)/3_3_place_gp.def: $(STAMPS)/global.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=3_3_place_gp

ci-flow: $(RESULTS)/3_3_place_gp.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	! grep -E "not found|does nothing" $(LOGS)/ci_checks.log

# layout picture for the documents, made from the placed DEF by flow/picture.tcl and
# reduced to a palette, which keeps it under 300 KB
picture_inputs = $(RESULTS)/3_place.def flow/picture.tcl scripts/png_palette.py
$(STAMPS)/picture.sum: $(picture_inputs)

picture: doc/images/pfu_placed.png
doc/images/pfu_placed.png: $(STAMPS)/picture.sum
	mkdir -p $(@D)
	PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$(BUILD)/pfu_placed.png $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(BUILD)/pfu_placed.png $@

early: $(RESULTS)/3_place.def
	signoff run signoff/pfu.toml --early $(RESULTS)/3_place.def --out build/signoff_early

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --netlist-def $(RESULTS)/2_floorplan.def --config flow/config.mk

# the bad case has a macro turned S, pins on the wrong edge and layer, and no chains, so
# the check must fail on each of these.
test-check-floorplan:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk > $(BUILD)/floorplan_bad.txt
	grep -q "FAIL  macro orientation" $(BUILD)/floorplan_bad.txt
	grep -q "FAIL  pin sides" $(BUILD)/floorplan_bad.txt
	grep -q "FAIL  scan chains" $(BUILD)/floorplan_bad.txt
	@echo "the bad floorplan fails as it must"

# equivalence of the last netlist of the CI flow with the RTL, scan held off
equivalence: $(RESULTS)/3_3_place_gp.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE=3_3_place_gp
	$(call prove_equal,$(BUILD)/equivalence,$(RTL),$(RESULTS)/3_3_place_gp_functional.v,$(BUILD)/synth/stages)

# equivalence of the routed netlist with the RTL, scan held off
equivalence-routed: $(RESULTS)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl STAGE=6_final
	$(call prove_equal,$(BUILD)/equivalence_routed,$(RTL),$(RESULTS)/6_final_functional.v,$(BUILD)/synth/stages)

# clock tree: the tree without the macros, the macros on its leaves, the trunk rule and
# the repair against the propagated clocks
cts_inputs = $(RESULTS)/3_place.def $(CONFIG_FILES) flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_reorder.tcl $(FUNC_SDC)
$(STAMPS)/cts.sum: $(cts_inputs)

cts: $(RESULTS)/4_cts.def
$(RESULTS)/4_cts.def: $(STAMPS)/cts.sum
	$(FLOW) do-cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=4_cts

# routing: global route and its repair, detailed route, filler cells
route_inputs = $(RESULTS)/4_cts.def $(CONFIG_FILES) flow/vt_recovery.tcl
$(STAMPS)/route.sum: $(route_inputs)

# global route with its repair and the threshold recovery, on which layout ideas are judged
global-route: $(RESULTS)/5_1_grt.def
$(RESULTS)/5_1_grt.def: $(STAMPS)/route.sum
	$(FLOW) do-5_1_grt
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=5_1_grt

route: $(RESULTS)/5_route.def
$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.def
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=5_route

# final database, DEF and netlist, then the GDS merge
gds_inputs = $(RESULTS)/5_route.def $(CONFIG_FILES) flow/final_layers.tcl
$(STAMPS)/gds.sum: $(gds_inputs)

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	$(FLOW) do-finish
	$(FLOW) do-gds

# small floorplan picture for the README: cell density, macros, pins by edge and the M8 and
# M9 mesh, without signal wiring
SPARE_PREFIX_FLOW := $(shell sed -n 's/^export PFU_SPARE_PREFIX = //p' flow/config.mk)
floorplan-picture: doc/images/pfu_floorplan.svg
doc/images/pfu_floorplan.svg: $(RESULTS)/6_final.gds scripts/floorplan_svg.py
	mkdir -p $(@D)
	python3 scripts/floorplan_svg.py --def $(RESULTS)/6_final.def --lef-folder $(FLOW_HOME)/platforms/asap7/lef \
	  --svg $@ --title "pfu, base revision, routed" --spare-prefix $(SPARE_PREFIX_FLOW)

# supply feed points at the bumps, written into the sign-off settings from the final DEF
power-sources: $(RESULTS)/6_final.gds
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --toml signoff/pfu.toml

# layout picture of the routed block
layout-picture_inputs = $(RESULTS)/6_final.gds flow/picture.tcl scripts/png_palette.py
$(STAMPS)/layout-picture.sum: $(layout-picture_inputs)

layout-picture: doc/images/pfu_layout.png
doc/images/pfu_layout.png: $(STAMPS)/layout-picture.sum
	mkdir -p $(@D)
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(BUILD)/pfu_layout.png $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(BUILD)/pfu_layout.png $@

# timing and electrical checks of sign-off on the routed layout, for use between layouts
slack: $(RESULTS)/6_final.gds
	signoff run signoff/pfu.toml --only slack,electrical --out build/signoff_slack

# the whole sign-off from a clean build. Only one runs on a machine at a time, since it
# takes most of the memory.
# release 1.5 in both revisions at 1.0 GHz: the base from the repaired RTL with release 1.2's
# settings, then the range as an ECO on that base's final database (mk/repair.mk). Beside them,
# in a lane of their own on the remaining cores, the same at 1.05 GHz with release 1.4's
# settings. Release 1.2's base is built first, since every level keeps its outline and pins.
# Each sign-off and each set of own checks runs even when one before failed, beside the
# hand-off views of all four (scripts/signoff_all.sh). The release bars apply, so nothing may
# stand open and the figures must lie near runs/signoff.csv. After a change that moves them,
# SIGNOFF_ARGS=--record writes them there instead.
SIGNOFF_ARGS ?= --release

signoff:
	rm -rf $(BUILD) build/views build/repair build/range-repair build/fast-repair build/range-fast-repair
	mkdir -p build
	{ $(MAKE) fast-repair-gds && $(MAKE) fast-repair-power-sources && $(MAKE) range-fast-repair-gds && \
	  $(MAKE) range-fast-repair-power-sources; } > build/grade_layouts.log 2>&1 & grade=$$!; \
	status=0; \
	{ $(MAKE) gds && $(MAKE) repair-gds && $(MAKE) repair-power-sources && $(MAKE) range-repair-gds && \
	  $(MAKE) range-repair-power-sources; } || status=1; \
	wait $$grade || { tail -40 build/grade_layouts.log; status=1; }; \
	exit $$status
	scripts/signoff_all.sh "$(SIGNOFF_ARGS)"

clean:
	rm -rf $(BUILD)

# continuous integration, on the design placed by the CI flow
.PHONY: ci early-ci check-floorplan-ci
ci:
	scripts/ci.sh

early-ci: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/pfu.toml --early $(RESULTS)/3_3_place_gp.def --out build/signoff_early_ci

# halos and keep-outs hold only once the cells are legal, so the floorplan check reads
# the CI placement after its repair and legalization, which go on from global placement
$(RESULTS)/3_5_place_dp.def: $(RESULTS)/3_3_place_gp.def
	$(FLOW) do-3_4_place_resized do-3_5_place_dp
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl STAGE=3_5_place_dp

check-floorplan-ci: $(RESULTS)/3_5_place_dp.def
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_5_place_dp.def --netlist-def $(RESULTS)/2_floorplan.def --config flow/config.mk

include mk/model.mk
include mk/checks.mk
include mk/bench.mk
include mk/views.mk
include mk/range.mk
include mk/eco.mk
include mk/formal.mk
include mk/metal1.mk
include mk/metal1_checks.mk
include mk/metal1_src.mk
include mk/fast.mk
include mk/reset_checks.mk
include mk/fast_checks.mk
include mk/repair.mk
