# release 1.4: the 1.05 GHz grade of release 1.3 in both revisions
# The base of the grade runs the rules of the Makefile again, in a folder of its own and with
# its own settings (eco/fast/config.mk) and constraints at 952 ps; its sources are release
# 1.2's with eco/metal1.patch and, where it exists, eco/fast.patch.
FAST = build/fast
FAST_SOURCES = $(FAST)/src
FAST_FUNC_SDC = constraints/pfu_fast_func.sdc
FAST_PATCH = $(wildcard eco/fast.patch)
FAST_BENCH_PATCH = $(wildcard eco/fast_bench.patch)

FAST_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/fast/design.json"))["files"]))' 2>/dev/null)
FAST_RTL = $(filter $(FAST_SOURCES)/rtl/%,$(FAST_DESIGN_FILES))
FAST_RESULTS = $(FAST)/flow/results/asap7/pfu/fast
FAST_CHECKS = $(FAST)/checks

RANGE_FAST = build/range-fast
RANGE_FAST_SOURCES = $(RANGE_FAST)/src
RANGE_FAST_CHECKS = $(RANGE_FAST)/checks
FAST_RANGE_PATCH = $(wildcard eco/fast_range.patch)

.PHONY: fast-src range-fast-src fast-synth fast-floorplan fast-place fast-global fast-cts fast-global-route fast-route fast-gds


# patched sources: the metal levels' patches, then the grade's own, each without fuzz
$(FAST)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/metal1.patch eco/metal1_bench.patch $(FAST_PATCH) $(FAST_BENCH_PATCH))

fast-src: $(FAST_SOURCES)/patched
$(FAST_SOURCES)/patched: $(FAST)/stamps/src.sum
	rm -rf $(FAST_SOURCES) $(FAST)/patch_logs && mkdir -p $(FAST_SOURCES) $(FAST)/patch_logs
	cp -r rtl tb model $(FAST_SOURCES)/
	$(call apply_exact,$(FAST_SOURCES),eco/metal1.patch,$(FAST)/patch_logs)
	$(call apply_exact,$(FAST_SOURCES),eco/metal1_bench.patch,$(FAST)/patch_logs)
	$(if $(FAST_PATCH),$(call apply_exact,$(FAST_SOURCES),eco/fast.patch,$(FAST)/patch_logs))
	$(if $(FAST_BENCH_PATCH),$(call apply_exact,$(FAST_SOURCES),eco/fast_bench.patch,$(FAST)/patch_logs))
	touch $@

# patched sources of the range: the range metal level's, then the grade's patch and its
# range hunks
$(RANGE_FAST)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/range.patch eco/metal1.patch eco/metal1_range.patch $(FAST_PATCH) \
	  $(FAST_RANGE_PATCH) $(FAST_BENCH_PATCH))

range-fast-src: $(RANGE_FAST_SOURCES)/patched
$(RANGE_FAST_SOURCES)/patched: $(RANGE_FAST)/stamps/src.sum
	rm -rf $(RANGE_FAST_SOURCES) $(RANGE_FAST)/patch_logs && mkdir -p $(RANGE_FAST_SOURCES) $(RANGE_FAST)/patch_logs
	cp -r rtl tb model $(RANGE_FAST_SOURCES)/
	$(call apply_exact,$(RANGE_FAST_SOURCES),eco/range.patch,$(RANGE_FAST)/patch_logs)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_FAST_SOURCES) < eco/metal1.patch
	$(call apply_exact,$(RANGE_FAST_SOURCES),eco/metal1_range.patch,$(RANGE_FAST)/patch_logs)
	$(if $(FAST_PATCH),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_FAST_SOURCES) < eco/fast.patch)
	$(if $(FAST_RANGE_PATCH),$(call apply_exact,$(RANGE_FAST_SOURCES),eco/fast_range.patch,$(RANGE_FAST)/patch_logs))
	$(if $(FAST_BENCH_PATCH),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_FAST_SOURCES) < eco/fast_bench.patch)
	touch $@

# the Makefile's stages in a folder of the grade's, with a configuration of its own
# $(call fast_stage,folder,configuration,target)
fast_stage = $(MAKE) --no-print-directory BUILD=$(1) VARIANT=fast FLOW_CONFIG=$(2) \
             CONFIG_FILES="$(sort $(2) eco/fast/config.mk eco/fast/settings.mk eco/fast/cts_finish.tcl) flow/config.mk" \
             FUNC_SDC=$(FAST_FUNC_SDC) CORE_PERIOD_PS=952 RTL="$(FAST_RTL)" $(3)

FAST_STAGES = synth floorplan place cts global-route route gds ci-flow
$(addprefix fast-,$(FAST_STAGES)): fast-%: $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,$*)

# supply feed points at the bumps, from the grade's final DEF
.PHONY: fast-power-sources fast-early
fast-power-sources: fast-gds
	python3 scripts/power_sources.py --def $(FAST_RESULTS)/6_final.def --toml signoff/pfu_fast.toml

fast-early: fast-global
	signoff run signoff/pfu_fast.toml --early $(FAST_RESULTS)/3_3_place_gp.def --out build/signoff_fast_early

fast-global: $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,$(FAST_RESULTS)/3_3_place_gp.def)

# setup ends by class after the tree and its repair and after global route (flow/report_ends.tcl)
# $(call fast_ends,folder,configuration,stage)
fast_ends = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$(abspath $(1)) \
            $(FLOW_TOOL_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/report_ends.tcl RUN_LOG_NAME_STEM=ends_$(3) REPORT_STAGE=$(3) \
            REPORT_FILE=$(abspath $(1))/ends_$(3).txt

.PHONY: fast-ends
fast-ends: $(FAST_SOURCES)/patched
	$(call fast_ends,$(FAST)/flow,eco/fast/config.mk,4_cts)
	$(call fast_ends,$(FAST)/flow,eco/fast/config.mk,5_1_grt)

# the trials of other floorplans (runs/fast_trial.rst), each with the grade's settings and a
# file of its own in eco/fast: release 1.2's floorplan (r12), the gap widened out of the port
# columns (columns), and the residency channels widened out of the gap (residency).
# make fast-NAME-STAGE runs a stage in build/fast-NAME, make fast-NAME-ends reports its ends.
FAST_TRIALS = r12 columns residency
define fast_trial
$(addprefix fast-$(1)-,$(FAST_STAGES)): fast-$(1)-%: $(FAST_SOURCES)/patched
	$$(call fast_stage,$(FAST)-$(1)/flow,eco/fast/config_$(1).mk,$$*)

.PHONY: fast-$(1)-ends
fast-$(1)-ends: $(FAST_SOURCES)/patched
	$$(call fast_ends,$(FAST)-$(1)/flow,eco/fast/config_$(1).mk,4_cts)
	$$(call fast_ends,$(FAST)-$(1)/flow,eco/fast/config_$(1).mk,5_1_grt)
endef
$(foreach trial,$(FAST_TRIALS),$(eval $(call fast_trial,$(trial))))

# the grade's range: the rules of mk/range.mk in a folder of its own, on the grade's base
# final database
range_fast_stage = $(call fast_stage,$(FAST)/flow,eco/fast/config.mk,RANGE=$(RANGE_FAST) RANGE_VARIANT=range-fast \
                   RANGE_DESIGN=eco/range-fast/design.json RANGE_CONFIG_MK=eco/range-fast/config.mk \
                   RANGE_CONFIG="eco/range-fast/config.mk eco/range/config.mk eco/fast/settings.mk eco/fast/cts_finish.tcl flow/config.mk" \
                   RANGE_FUNC_SDC=$(FAST_FUNC_SDC) RANGE_SIGNOFF=signoff/pfu_range_fast.toml \
                   RANGE_EARLY_OUT=build/signoff_range_fast_early RANGE_SIGNOFF_OUT=$(RANGE_FAST_SIGNOFF_OUT) \
                   RANGE_SLACK_OUT=$(RANGE_FAST_SLACK_OUT) $(1))

RANGE_FAST_STAGES = synth floorplan place global cts global-route route gds early power-sources picture equivalence-routed
.PHONY: $(addprefix range-fast-,$(RANGE_FAST_STAGES))
$(addprefix range-fast-,$(RANGE_FAST_STAGES)): range-fast-%: $(RANGE_FAST_SOURCES)/patched $(FAST_SOURCES)/patched
	$(call range_fast_stage,range-$*)

# pictures of the grade: the floorplan of its base drawn from the final DEF (cell density,
# macros, pins and the top mesh), and both routed layouts, from the final DEFs by flow/picture.tcl
.PHONY: fast-pictures
FAST_PICTURES = doc/images/pfu_fast_floorplan.svg doc/images/pfu_fast_layout.png doc/images/pfu_range_fast_layout.png
fast-pictures: $(FAST_PICTURES)

doc/images/pfu_fast_floorplan.svg: $(FAST_RESULTS)/6_final.def scripts/floorplan_svg.py
	mkdir -p $(@D)
	python3 scripts/floorplan_svg.py --def $< --lef-folder $(FLOW_HOME)/platforms/asap7/lef \
	  --svg $@ --title "pfu, 1.05 GHz grade, base revision, routed" --spare-prefix $(SPARE_PREFIX_FLOW)

doc/images/pfu_fast_layout.png: $(FAST_RESULTS)/6_final.def flow/picture.tcl scripts/png_palette.py
	mkdir -p $(@D) $(FAST)
	PICTURE_DEF=$< PICTURE_PNG=$(FAST)/pfu_fast_layout.png $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(FAST)/pfu_fast_layout.png $@

doc/images/pfu_range_fast_layout.png: $(RANGE_FAST)/flow/results/asap7/pfu/range-fast/6_final.def flow/picture.tcl scripts/png_palette.py
	mkdir -p $(@D) $(RANGE_FAST)
	PICTURE_DEF=$< PICTURE_PNG=$(RANGE_FAST)/pfu_range_fast_layout.png $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(RANGE_FAST)/pfu_range_fast_layout.png $@

# trials of the grade's range to global route in a folder of their own, on a given base
# floorplan and spares (runs/fast_trial.rst): RF_TRIAL names the folder, RF_CONFIG the settings,
# RF_FROM the base DEF whose floorplan it takes and RF_SPARES the DEF whose spares it copies
RF_TRIAL ?= a
RF_CONFIG ?= eco/range-fast/config.mk
RF_FROM ?= $(FAST_RESULTS)/2_floorplan.def
RF_SPARES ?= $(FAST_RESULTS)/3_3_place_gp.def
.PHONY: range-fast-trial
range-fast-trial: $(RANGE_FAST_SOURCES)/patched $(FAST_SOURCES)/patched
	$(call fast_stage,$(FAST)/flow,eco/fast/config.mk,RANGE=$(RANGE_FAST)-$(RF_TRIAL) RANGE_SOURCES=$(RANGE_FAST_SOURCES) \
	  RANGE_VARIANT=range-fast RANGE_DESIGN=eco/range-fast/design.json RANGE_CONFIG_MK=$(RF_CONFIG) \
	  RANGE_CONFIG="$(sort $(RF_CONFIG) eco/range-fast/config.mk) eco/range/config.mk eco/fast/settings.mk eco/fast/cts_finish.tcl flow/config.mk" \
	  RANGE_FUNC_SDC=$(FAST_FUNC_SDC) RANGE_FROM_DEF=$(RF_FROM) RANGE_SPARES_FROM=$(RF_SPARES) range-global-route)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(RF_CONFIG) \
	  WORK_HOME=$(abspath $(RANGE_FAST)-$(RF_TRIAL)/flow) $(FLOW_TOOL_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/report_ends.tcl \
	  RUN_LOG_NAME_STEM=ends_5_1_grt REPORT_STAGE=5_1_grt REPORT_FILE=$(abspath $(RANGE_FAST)-$(RF_TRIAL)/flow)/ends_5_1_grt.txt
