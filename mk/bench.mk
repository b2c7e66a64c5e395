# testbench of pfu: every run in Verilator, and the same runs in the simulator through tools/bench.mk

BENCH_DIR ?= build/bench
BENCH_TOP := pfu_tb
BENCH_FILES := tb/pfu_tb_pkg.sv tb/pfu_tb.sv
BENCH_SOURCES = $(wildcard rtl/*.sv) $(wildcard tb/macros/*.v) $(wildcard tb/cells/*.v) $(BENCH_FILES)
BENCH_PERIOD_NS ?= 1
BENCH_JOBS ?= 8

# run names, with the plusargs that select them (a colon stands for a space)
BENCH_RUNS ?= workload merge release backpressure tracker core_reset apb_reset registers reenable sharers random:+seed=1 random:+seed=2

.PHONY: bench-verilator bench-sim

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator/build.log; exit 1)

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

include tools/bench.mk
