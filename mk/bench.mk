# testbench of pfu: every run in Verilator, and the same runs in the simulator through tools/bench.mk

BENCH_DIR ?= build/bench
BENCH_TOP := pfu_tb
BENCH_FILES := tb/pfu_tb_pkg.sv tb/pfu_tb_checks.sv tb/pfu_tb.sv
BENCH_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES)
BENCH_PERIOD_NS ?= 1
BENCH_JOBS ?= 8

# run names, with the plusargs that select them (a colon stands for a space)
BENCH_RUNS ?= workload merge release backpressure tracker core_reset apb_reset registers reenable sharers random:+seed=1 random:+seed=2

.PHONY: bench-verilator bench-sim

# $(call bench_verilate,folder,sources)
bench_verilate = verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(BENCH_TOP) -Mdir $(1) $(2) > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	$(call bench_verilate,$(BENCH_DIR)/verilator,$(BENCH_SOURCES))

# every run, then a summary; the target fails when any run misses BENCH PASS as its last line
# (the lines that Verilator adds after $finish start with a dash and are skipped)
bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/:+/_/; s/=/_/'); \
	  args="+test=$$(echo $$run | tr ':' ' ') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args > $(BENCH_DIR)/verilator/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/verilator/$$name.log | tail -n 1)" = "BENCH PASS" ]; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-5s %6.1f s  %s\n' $$name $$result $$seconds "$$(grep -m1 -E 'BENCH FAIL' $(BENCH_DIR)/verilator/$$name.log)"; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/verilator/workload.log || true; \
	test $$failed -eq 0

# failing cases of the assertions bound inside the design: each patch goes onto a copy of rtl, and one run
# must stop on the assertion's message
# $(call bench_bad,case,run,message)
define bench_bad
	rm -rf $(BENCH_DIR)/bad/$(1) && mkdir -p $(BENCH_DIR)/bad/$(1)/obj
	cp -r rtl $(BENCH_DIR)/bad/$(1)/rtl
	patch -s -p1 -d $(BENCH_DIR)/bad/$(1) < tests/cases/$(1).patch
	$(call bench_verilate,$(BENCH_DIR)/bad/$(1)/obj,$(BENCH_DIR)/bad/$(1)/rtl/*.sv \
	  $(filter-out rtl/%,$(BENCH_SOURCES)))
	-$(BENCH_DIR)/bad/$(1)/obj/V$(BENCH_TOP) +test=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/bad/$(1)/run.log 2>&1
	grep -m1 'Assertion failed' $(BENCH_DIR)/bad/$(1)/run.log
	grep -q 'Assertion failed.*$(3)' $(BENCH_DIR)/bad/$(1)/run.log
	! grep -q '^BENCH PASS' $(BENCH_DIR)/bad/$(1)/run.log
endef

BENCH_BAD = bench-bad-slot bench-bad-hold bench-bad-counter-gate bench-bad-macro bench-bad-answer-gate

.PHONY: bench-bad $(BENCH_BAD)

bench-bad:
	@failed=0; \
	for check in $(BENCH_BAD); do \
	  if $(MAKE) --no-print-directory -f mk/bench.mk $$check > /dev/null 2>&1; then echo "$$check failed as it must"; \
	  else echo "$$check: the bad case was not caught"; failed=1; fi; \
	done; \
	test $$failed -eq 0

bench-bad-slot:
	$(call bench_bad,tracker_slot_beyond_depth,tracker,tracker slot number 24 in read_slot at or above TRACKER_DEPTH 24)

bench-bad-hold:
	$(call bench_bad,waiter_answers_back_to_back,random +seed=1,waiter queue answer arrived while the hold register was full)

bench-bad-counter-gate:
	$(call bench_bad,counter_gate_open,workload,clock gate .*g_counter.9.*open on a quiet block)

# the bank's gate opens with its ce here, so the gate check can fire first on the same edge
bench-bad-macro:
	$(call bench_bad,waiter_bank_read_idle,workload,\(macro .*u_bank1.*enabled\|clock gate .*u_bank1.*open\) on a quiet block)

bench-bad-answer-gate:
	$(call bench_bad,request_sync_reset_high,core_reset,register answer gate open with no APB access in flight)

include tools/bench.mk
