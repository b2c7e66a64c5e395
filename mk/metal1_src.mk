METAL1 = build/metal1
RANGE_METAL1 = build/range-metal1
METAL1_SOURCES = $(METAL1)/src
RANGE_METAL1_SOURCES = $(RANGE_METAL1)/src
METAL1_BENCH = build/bench-metal1
RANGE_METAL1_BENCH = build/bench-metal1-range
METAL1_JOBS ?= 4

METAL1_RUNS = revision resident_off resident_off_traffic resident_off_idle resident_off_core_reset \
              resident_off_reset_write resident_off_apb_reset
METAL1_CHAIN = revision.resident_off.resident_off_traffic.resident_off_idle.resident_off_core_reset.resident_off_reset_write.resident_off_apb_reset

# every run of release 1.2, the new runs alone, and the chains that sign-off runs
METAL1_BENCH_RUNS = workload merge release backpressure tracker core_reset apb_reset registers reenable sharers \
                    random:+seed=1 random:+seed=2 $(METAL1_RUNS) $(METAL1_CHAIN).sharers
RANGE_METAL1_BENCH_RUNS = workload merge release backpressure tracker core_reset apb_reset registers reenable sharers \
                          random:+seed=1 random:+seed=2 range_race range_entries range_order range_tracker range_reset \
                          range_backpressure range_latency $(METAL1_RUNS) merge.sharers.$(METAL1_CHAIN)

# each fault of the new logic, and the run that must fail on it
METAL1_FAULTS = resident_off_stuck_0:resident_off resident_off_stuck_1:resident_off \
                resident_off_qualifier_inverted:resident_off resident_off_reset_lost:resident_off_core_reset \
                resident_off_select_lost:resident_off resident_off_readback_lost:resident_off \
                resident_off_counter_clock:resident_off_idle metal_revision_wrong:revision

.PHONY: metal1-src range-metal1-src metal1-bench range-metal1-bench metal1-bench-sim range-metal1-bench-sim \
        metal1-model-test metal1-faults range-metal1-faults FORCE

FORCE:

# stamps by content, as for the range
# $(call content_stamp,inputs)
define content_stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(1) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

metal1_tree = $(sort $(shell find rtl tb model -type f ! -name '*.pyc' ! -path '*/.pytest_cache/*'))

# every hunk must apply at its own lines and without fuzz
# $(call apply_exact,tree,patch,log folder)
define apply_exact
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) < $(2) > $(3)/$(notdir $(2)).log 2>&1 || { cat $(3)/$(notdir $(2)).log; exit 1; }
	! grep -E 'offset|fuzz' $(3)/$(notdir $(2)).log
endef

# patched sources of the base
$(METAL1)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/metal1.patch eco/metal1_bench.patch)

metal1-src: $(METAL1_SOURCES)/patched
$(METAL1_SOURCES)/patched: $(METAL1)/stamps/src.sum
	rm -rf $(METAL1_SOURCES) $(METAL1)/patch_logs && mkdir -p $(METAL1_SOURCES) $(METAL1)/patch_logs
	cp -r rtl tb model $(METAL1_SOURCES)/
	$(call apply_exact,$(METAL1_SOURCES),eco/metal1.patch,$(METAL1)/patch_logs)
	$(call apply_exact,$(METAL1_SOURCES),eco/metal1_bench.patch,$(METAL1)/patch_logs)
	touch $@

# patched sources of the range. eco/range.patch adds lines above some hunks of the shared patch, which
# therefore apply further down there. They must still apply without fuzz, and the shared patch applied to
# the base before eco/range.patch must give the same RTL and model.
$(RANGE_METAL1)/stamps/src.sum: FORCE
	$(call content_stamp,$(metal1_tree) eco/range.patch eco/metal1.patch eco/metal1_range.patch)

range-metal1-src: $(RANGE_METAL1_SOURCES)/patched
$(RANGE_METAL1_SOURCES)/patched: $(RANGE_METAL1)/stamps/src.sum
	rm -rf $(RANGE_METAL1_SOURCES) $(RANGE_METAL1)/patch_logs $(RANGE_METAL1)/commuted
	mkdir -p $(RANGE_METAL1_SOURCES) $(RANGE_METAL1)/patch_logs $(RANGE_METAL1)/commuted
	cp -r rtl tb model $(RANGE_METAL1_SOURCES)/
	$(call apply_exact,$(RANGE_METAL1_SOURCES),eco/range.patch,$(RANGE_METAL1)/patch_logs)
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_METAL1_SOURCES) < eco/metal1.patch
	$(call apply_exact,$(RANGE_METAL1_SOURCES),eco/metal1_range.patch,$(RANGE_METAL1)/patch_logs)
	cp -r rtl tb model $(RANGE_METAL1)/commuted/
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_METAL1)/commuted < eco/metal1.patch
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(RANGE_METAL1)/commuted < eco/range.patch
	diff -r -x __pycache__ $(RANGE_METAL1)/commuted/rtl $(RANGE_METAL1_SOURCES)/rtl
	diff -r -x __pycache__ $(RANGE_METAL1)/commuted/model $(RANGE_METAL1_SOURCES)/model
	touch $@

# benches of both revisions, through the rules of mk/bench.mk
# $(call metal1_bench_sources,sources)
metal1_bench_sources = $(wildcard $(1)/rtl/*.sv) $(wildcard $(1)/tb/macros/*.v) $(wildcard $(1)/tb/cells/*.v) \
                       $(1)/tb/pfu_tb_pkg.sv $(1)/tb/pfu_tb_checks.sv $(1)/tb/pfu_tb.sv

# $(call metal1_bench,sources,bench folder,runs,target)
metal1_bench = $(MAKE) --no-print-directory -f mk/bench.mk $(4) BENCH_DIR=$(2) BENCH_JOBS=$(METAL1_JOBS) \
               BENCH_SOURCES="$(call metal1_bench_sources,$(1))" BENCH_RUNS="$(3)"

metal1-bench: $(METAL1_SOURCES)/patched
	$(call metal1_bench,$(METAL1_SOURCES),$(METAL1_BENCH),$(METAL1_BENCH_RUNS),bench-verilator)

range-metal1-bench: $(RANGE_METAL1_SOURCES)/patched
	$(call metal1_bench,$(RANGE_METAL1_SOURCES),$(RANGE_METAL1_BENCH),$(RANGE_METAL1_BENCH_RUNS),bench-verilator)

# the new runs in the simulator
metal1-bench-sim: $(METAL1_SOURCES)/patched
	$(call metal1_bench,$(METAL1_SOURCES),$(METAL1_BENCH),$(METAL1_RUNS),bench-sim)

range-metal1-bench-sim: $(RANGE_METAL1_SOURCES)/patched
	$(call metal1_bench,$(RANGE_METAL1_SOURCES),$(RANGE_METAL1_BENCH),$(METAL1_RUNS),bench-sim)

# one model serves both revisions, and each tree's copy runs
metal1-model-test: $(METAL1_SOURCES)/patched $(RANGE_METAL1_SOURCES)/patched
	cmp $(METAL1_SOURCES)/model/pfu_model.py $(RANGE_METAL1_SOURCES)/model/pfu_model.py
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(METAL1_SOURCES)/model
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(RANGE_METAL1_SOURCES)/model

# each fault goes onto a copy of the patched RTL, and its run must end in BENCH FAIL. The range's copy of
# the lookup has more lines above the qualifier, so a fault may apply further down there, but never with fuzz.
# $(call metal1_faults,sources,bench folder)
define metal1_faults
	@failed=0; \
	for item in $(METAL1_FAULTS); do \
	  case=$${item%%:*}; run=$${item#*:}; folder=$(2)/faults/$$case; \
	  rm -rf $$folder && mkdir -p $$folder/obj && cp -r $(1)/rtl $$folder/rtl; \
	  if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d $$folder < tests/cases/$$case.patch > $$folder/patch.log 2>&1; then \
	    echo "$$case: the fault does not apply"; cat $$folder/patch.log; failed=1; continue; \
	  fi; \
	  if ! verilator --binary --timing -j $(METAL1_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module pfu_tb -Mdir $$folder/obj \
	         $$folder/rtl/*.sv $(filter-out $(1)/rtl/%,$(call metal1_bench_sources,$(1))) > $$folder/obj/build.log 2>&1; then \
	    echo "$$case: the build failed"; tail -20 $$folder/obj/build.log; failed=1; continue; \
	  fi; \
	  $$folder/obj/Vpfu_tb +test=$$run +period_ns=1 > $$folder/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$folder/run.log && ! grep -q '^BENCH PASS' $$folder/run.log; then \
	    echo "$$case: $$run fails, $$(grep -m1 '^BENCH FAIL' $$folder/run.log)"; \
	  else \
	    echo "$$case: $$run does not fail"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
endef

metal1-faults: $(METAL1_SOURCES)/patched
	$(call metal1_faults,$(METAL1_SOURCES),$(METAL1_BENCH))

range-metal1-faults: $(RANGE_METAL1_SOURCES)/patched
	$(call metal1_faults,$(RANGE_METAL1_SOURCES),$(RANGE_METAL1_BENCH))
