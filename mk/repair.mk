# release 1.5: release 1.3's logic repaired (eco/repair.patch) and laid out anew in both
# revisions, at 1.0 GHz with release 1.2's settings and in the 1.05 GHz grade with release
# 1.4's. Both clocks of one revision build from one tree of patched sources.
REPAIR = build/repair
RANGE_REPAIR = build/range-repair
FAST_REPAIR = build/fast-repair
RANGE_FAST_REPAIR = build/range-fast-repair
REPAIR_SOURCES = $(REPAIR)/src
RANGE_REPAIR_SOURCES = $(RANGE_REPAIR)/src
REPAIR_JOBS ?= 4

REPAIR_PATCH = eco/repair.patch
REPAIR_BENCH_PATCH = eco/repair_bench.patch
REPAIR_BENCH_RANGE_PATCH = $(firstword $(wildcard eco/repair_bench_range.patch) $(REPAIR_BENCH_PATCH))
REPAIR_FUNC_SDC = constraints/pfu_func.sdc
FAST_REPAIR_FUNC_SDC = constraints/pfu_fast_func.sdc

REPAIR_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/repair/design.json"))["files"]))' 2>/dev/null)
REPAIR_RTL = $(filter $(REPAIR_SOURCES)/rtl/%,$(REPAIR_DESIGN_FILES))
REPAIR_RESULTS = $(REPAIR)/flow/results/asap7/pfu/repair
FAST_REPAIR_RESULTS = $(FAST_REPAIR)/flow/results/asap7/pfu/fast-repair
RANGE_REPAIR_RESULTS = $(RANGE_REPAIR)/flow/results/asap7/pfu/range-repair
RANGE_FAST_REPAIR_RESULTS = $(RANGE_FAST_REPAIR)/flow/results/asap7/pfu/range-fast-repair

.PHONY: repair-src range-repair-src repair-bench range-repair-bench repair-model-test

# patched sources of the base: release 1.3's, then the repair and its bench runs
$(REPAIR)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/metal1.patch eco/metal1_bench.patch $(REPAIR_PATCH) $(REPAIR_BENCH_PATCH))

repair-src: $(REPAIR_SOURCES)/patched
$(REPAIR_SOURCES)/patched: $(REPAIR)/stamps/src.sum
	rm -rf $(REPAIR_SOURCES) $(REPAIR)/patch_logs && mkdir -p $(REPAIR_SOURCES) $(REPAIR)/patch_logs
	cp -r rtl tb model $(REPAIR_SOURCES)/
	$(call apply_exact,$(REPAIR_SOURCES),eco/metal1.patch,$(REPAIR)/patch_logs)
	$(call apply_exact,$(REPAIR_SOURCES),eco/metal1_bench.patch,$(REPAIR)/patch_logs)
	$(call apply_exact,$(REPAIR_SOURCES),$(REPAIR_PATCH),$(REPAIR)/patch_logs)
	$(call apply_exact,$(REPAIR_SOURCES),$(REPAIR_BENCH_PATCH),$(REPAIR)/patch_logs)
	touch $@

# patched sources of the range: release 1.3's range, then the repair, which may apply further
# down in files that eco/range.patch lengthens but never with fuzz. The files that the range
# patch leaves alone must come out as the base's.
$(RANGE_REPAIR)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/range.patch eco/metal1.patch eco/metal1_range.patch $(REPAIR_PATCH) \
	  $(REPAIR_BENCH_RANGE_PATCH))

range-repair-src: $(RANGE_REPAIR_SOURCES)/patched
$(RANGE_REPAIR_SOURCES)/patched: $(RANGE_REPAIR)/stamps/src.sum $(REPAIR_SOURCES)/patched
	rm -rf $(RANGE_REPAIR_SOURCES) $(RANGE_REPAIR)/patch_logs && mkdir -p $(RANGE_REPAIR_SOURCES) $(RANGE_REPAIR)/patch_logs
	cp -r rtl tb model $(RANGE_REPAIR_SOURCES)/
	$(call apply_exact,$(RANGE_REPAIR_SOURCES),eco/range.patch,$(RANGE_REPAIR)/patch_logs)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_REPAIR_SOURCES) < eco/metal1.patch
	$(call apply_exact,$(RANGE_REPAIR_SOURCES),eco/metal1_range.patch,$(RANGE_REPAIR)/patch_logs)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_REPAIR_SOURCES) < $(REPAIR_PATCH)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_REPAIR_SOURCES) < $(REPAIR_BENCH_RANGE_PATCH)
	for file in $$(sed -n 's,^+++ b/,,p' $(REPAIR_PATCH)); do \
	  grep -q "^+++ b/$$file" eco/range.patch || cmp $(REPAIR_SOURCES)/$$file $(RANGE_REPAIR_SOURCES)/$$file || exit 1; \
	done
	touch $@

# benches of both revisions, every run of the design files (mk/bench.mk's rules)
REPAIR_BENCH_RUNS := $(shell python3 scripts/design_runs.py eco/repair/design.json 2>/dev/null)
RANGE_REPAIR_BENCH_RUNS := $(shell python3 scripts/design_runs.py eco/range-repair/design.json 2>/dev/null)

repair-bench: $(REPAIR_SOURCES)/patched
	$(call metal1_bench,$(REPAIR_SOURCES),build/bench-repair,$(REPAIR_BENCH_RUNS),bench-verilator)

range-repair-bench: $(RANGE_REPAIR_SOURCES)/patched
	$(call metal1_bench,$(RANGE_REPAIR_SOURCES),build/bench-repair-range,$(RANGE_REPAIR_BENCH_RUNS),bench-verilator)

repair-bench-sim: $(REPAIR_SOURCES)/patched
	$(call metal1_bench,$(REPAIR_SOURCES),build/bench-repair,$(REPAIR_BENCH_RUNS),bench-sim)

# one model serves both revisions
repair-model-test: $(REPAIR_SOURCES)/patched $(RANGE_REPAIR_SOURCES)/patched
	cmp $(REPAIR_SOURCES)/model/pfu_model.py $(RANGE_REPAIR_SOURCES)/model/pfu_model.py
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(REPAIR_SOURCES)/model

# the Makefile's stages in the repair's folders
# $(call repair_stage,target)
repair_stage = $(MAKE) --no-print-directory BUILD=$(REPAIR)/flow VARIANT=repair FLOW_CONFIG=eco/repair/config.mk \
               CONFIG_FILES="eco/repair/config.mk flow/config.mk" FUNC_SDC=$(REPAIR_FUNC_SDC) RTL="$(REPAIR_RTL)" \
               CHECKS=$(REPAIR)/checks $(1)
fast_repair_stage = $(MAKE) --no-print-directory BUILD=$(FAST_REPAIR)/flow VARIANT=fast-repair FLOW_CONFIG=eco/fast-repair/config.mk \
                    CONFIG_FILES="$(sort eco/fast-repair/config.mk eco/fast/config.mk eco/fast/settings.mk eco/fast/cts_finish.tcl) flow/config.mk" \
                    FUNC_SDC=$(FAST_REPAIR_FUNC_SDC) CORE_PERIOD_PS=952 RTL="$(REPAIR_RTL)" CHECKS=$(FAST_REPAIR)/checks $(1)

# the range of each clock: mk/range.mk's rules on its base's final database
range_repair_stage = $(call repair_stage,RANGE=$(RANGE_REPAIR) RANGE_VARIANT=range-repair \
                     RANGE_DESIGN=eco/range-repair/design.json RANGE_CONFIG_MK=eco/range-repair/config.mk \
                     RANGE_CONFIG="eco/range-repair/config.mk eco/range/config.mk flow/config.mk" \
                     RANGE_FUNC_SDC=$(REPAIR_FUNC_SDC) RANGE_SIGNOFF=signoff/pfu_range_repair.toml \
                     RANGE_EARLY_OUT=build/signoff_range_repair_early RANGE_SIGNOFF_OUT=$(RANGE_REPAIR_SIGNOFF_OUT) \
                     RANGE_SLACK_OUT=$(RANGE_REPAIR_SLACK_OUT) $(1))
# the grade's range is synthesized at high effort: at the default its repaired logic took
# 36,484 cells at 952 ps, over the specification's 36,400, where release 1.4's took 36,226
range_fast_repair_stage = $(call fast_repair_stage,RANGE=$(RANGE_FAST_REPAIR) RANGE_SOURCES=$(RANGE_REPAIR_SOURCES) \
                          RANGE_SYNTH_EFFORT=high \
                          RANGE_VARIANT=range-fast-repair RANGE_DESIGN=eco/range-fast-repair/design.json \
                          RANGE_CONFIG_MK=eco/range-fast-repair/config.mk \
                          RANGE_CONFIG="eco/range-fast-repair/config.mk eco/range-fast/config.mk eco/range/config.mk eco/fast/settings.mk eco/fast/cts_finish.tcl flow/config.mk" \
                          RANGE_FUNC_SDC=$(FAST_REPAIR_FUNC_SDC) RANGE_SIGNOFF=signoff/pfu_range_fast_repair.toml \
                          RANGE_EARLY_OUT=build/signoff_range_fast_repair_early RANGE_SIGNOFF_OUT=$(RANGE_FAST_REPAIR_SIGNOFF_OUT) \
                          RANGE_SLACK_OUT=$(RANGE_FAST_REPAIR_SLACK_OUT) $(1))

REPAIR_STAGES = synth floorplan place cts global-route route gds ci-flow equivalence check-floorplan-ci
RANGE_REPAIR_STAGES = synth floorplan place global cts global-route route gds early power-sources picture equivalence-routed \
                      check-reset check-reset-bad
.PHONY: $(addprefix repair-,$(REPAIR_STAGES)) $(addprefix fast-repair-,$(REPAIR_STAGES)) \
        $(addprefix range-repair-,$(RANGE_REPAIR_STAGES)) $(addprefix range-fast-repair-,$(RANGE_REPAIR_STAGES)) \
        repair-global fast-repair-global repair-early fast-repair-early repair-power-sources fast-repair-power-sources

$(addprefix repair-,$(REPAIR_STAGES)): repair-%: $(REPAIR_SOURCES)/patched
	$(call repair_stage,$*)

$(addprefix fast-repair-,$(REPAIR_STAGES)): fast-repair-%: $(REPAIR_SOURCES)/patched
	$(call fast_repair_stage,$*)

$(addprefix range-repair-,$(RANGE_REPAIR_STAGES)): range-repair-%: $(RANGE_REPAIR_SOURCES)/patched
	$(call range_repair_stage,range-$*)

$(addprefix range-fast-repair-,$(RANGE_REPAIR_STAGES)): range-fast-repair-%: $(RANGE_REPAIR_SOURCES)/patched
	$(call range_fast_repair_stage,range-$*)

repair-global: $(REPAIR_SOURCES)/patched
	$(call repair_stage,$(REPAIR_RESULTS)/3_3_place_gp.def)

fast-repair-global: $(REPAIR_SOURCES)/patched
	$(call fast_repair_stage,$(FAST_REPAIR_RESULTS)/3_3_place_gp.def)

repair-early: repair-global
	signoff run signoff/pfu_repair.toml --early $(REPAIR_RESULTS)/3_3_place_gp.def --out build/signoff_repair_early

fast-repair-early: fast-repair-global
	signoff run signoff/pfu_fast_repair.toml --early $(FAST_REPAIR_RESULTS)/3_3_place_gp.def --out build/signoff_fast_repair_early

# supply feed points at the bumps, from each base's final DEF
repair-power-sources: repair-gds
	python3 scripts/power_sources.py --def $(REPAIR_RESULTS)/6_final.def --toml signoff/pfu_repair.toml

fast-repair-power-sources: fast-repair-gds
	python3 scripts/power_sources.py --def $(FAST_REPAIR_RESULTS)/6_final.def --toml signoff/pfu_fast_repair.toml

# pictures of the four routed layouts, from the final DEFs by flow/picture.tcl, and the
# floorplan of the 1.0 GHz base drawn from its final DEF (cell density, macros, pins, top mesh)
.PHONY: repair-pictures
REPAIR_PICTURES = doc/images/pfu_repair_floorplan.svg doc/images/pfu_repair_layout.png doc/images/pfu_range_repair_layout.png \
                  doc/images/pfu_fast_repair_layout.png doc/images/pfu_range_fast_repair_layout.png
repair-pictures: $(REPAIR_PICTURES)

# $(call repair_picture,final DEF,folder)
define repair_picture
	mkdir -p $(@D) $(2)
	PICTURE_DEF=$(1) PICTURE_PNG=$(2)/$(notdir $@) $(call picture,flow/picture.tcl)
	python3 scripts/png_palette.py $(2)/$(notdir $@) $@
endef

doc/images/pfu_repair_floorplan.svg: $(REPAIR_RESULTS)/6_final.def scripts/floorplan_svg.py
	mkdir -p $(@D)
	python3 scripts/floorplan_svg.py --def $< --lef-folder $(FLOW_HOME)/platforms/asap7/lef \
	  --svg $@ --title "pfu, release 1.5, base revision at 1.0 GHz, routed" --spare-prefix $(SPARE_PREFIX_FLOW)

doc/images/pfu_repair_layout.png: $(REPAIR_RESULTS)/6_final.def flow/picture.tcl scripts/png_palette.py
	$(call repair_picture,$<,$(REPAIR))

doc/images/pfu_range_repair_layout.png: $(RANGE_REPAIR_RESULTS)/6_final.def flow/picture.tcl scripts/png_palette.py
	$(call repair_picture,$<,$(RANGE_REPAIR))

doc/images/pfu_fast_repair_layout.png: $(FAST_REPAIR_RESULTS)/6_final.def flow/picture.tcl scripts/png_palette.py
	$(call repair_picture,$<,$(FAST_REPAIR))

doc/images/pfu_range_fast_repair_layout.png: $(RANGE_FAST_REPAIR_RESULTS)/6_final.def flow/picture.tcl scripts/png_palette.py
	$(call repair_picture,$<,$(RANGE_FAST_REPAIR))

include mk/repair_checks.mk

# each new run of the repair's bench must fail on release 1.3's RTL, which lacks the repair:
# the bench patches go onto the metal levels' sources alone
REPAIR_NEW_RUNS = fault_disable core_reset_read core_reset_write short_reset_write apb_reset_ready

.PHONY: repair-unrepaired range-repair-unrepaired

# $(call repair_unrepaired,metal sources,bench patch,folder)
define repair_unrepaired
	rm -rf $(3) && mkdir -p $(3)/obj
	cp -r $(1)/rtl $(1)/tb $(3)/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(3) < $(2)
	verilator --binary --timing -j $(REPAIR_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module pfu_tb -Mdir $(3)/obj \
	  $(3)/rtl/*.sv $(3)/tb/macros/*.v $(3)/tb/cells/*.v $(3)/tb/pfu_tb_pkg.sv $(3)/tb/pfu_tb_checks.sv $(3)/tb/pfu_tb.sv \
	  > $(3)/obj/build.log 2>&1 || { tail -20 $(3)/obj/build.log; exit 1; }
	@failed=0; \
	for run in $(REPAIR_NEW_RUNS); do \
	  $(3)/obj/Vpfu_tb +test=$$run +period_ns=1 > $(3)/$$run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(3)/$$run.log && ! grep -q '^BENCH PASS' $(3)/$$run.log; then \
	    echo "$$run fails on release 1.3's RTL: $$(grep -m1 '^BENCH FAIL' $(3)/$$run.log)"; \
	  else \
	    echo "$$run does not fail on release 1.3's RTL"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

repair-unrepaired: $(METAL1_SOURCES)/patched
	$(call repair_unrepaired,$(METAL1_SOURCES),$(REPAIR_BENCH_PATCH),$(REPAIR)/unrepaired)

range-repair-unrepaired: $(RANGE_METAL1_SOURCES)/patched
	$(call repair_unrepaired,$(RANGE_METAL1_SOURCES),$(REPAIR_BENCH_RANGE_PATCH),$(RANGE_REPAIR)/unrepaired)
