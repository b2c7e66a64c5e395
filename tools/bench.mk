# the testbench runs in poppy; included by mk/bench.mk, which sets the run list and sources

BENCH_SIM_SEED ?= 1

bench-sim: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/:+/_/; s/=/_/'); \
	  args="+test=$$(echo $$run | tr ':' ' ') +period_ns=$(BENCH_PERIOD_NS)"; \
	  poppy sim $(BENCH_SOURCES) --top $(BENCH_TOP) --seed $(BENCH_SIM_SEED) --cache $(BENCH_DIR)/sim/cache \
	    $$args > $(BENCH_DIR)/sim/$$name.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DIR)/sim/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim/$$name.log; then result=pass; \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %-5s %s\n' $$name $$result "$$(grep -m1 -E 'BENCH FAIL' $(BENCH_DIR)/sim/$$name.log)"; \
	done; \
	test $$failed -eq 0
