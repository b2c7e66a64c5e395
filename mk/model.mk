MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT ?= 300
MODEL_CFLAGS = -O2 -mcx16
MODEL_THREADS ?= 4
MODELS = pfu_messages pfu_pipeline pfu_pipeline_pressure \
         pfu_messages_range pfu_pipeline_range pfu_pipeline_range_pressure

.PHONY: model model-test model-tools
.SECONDARY: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).m $(MODEL_BUILD)/$(name).c)

model-tools:
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	@command -v rumur > /dev/null

# each pipeline model again with one-record fault and waiter queues, so that queue pressure is explored
$(MODEL_BUILD)/%_pressure.m: murphi/%.m
	@mkdir -p $(@D)
	sed -e 's/^  FAULT_DEPTH: 2;/  FAULT_DEPTH: 1;/' -e 's/^  WAITER_DEPTH: 2;/  WAITER_DEPTH: 1;/' $< > $@
	grep -q '^  FAULT_DEPTH: 1;' $@
	grep -q '^  WAITER_DEPTH: 1;' $@

$(MODEL_BUILD)/%.m: murphi/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# every verifier runs on each call, and a failed or overlong run fails the target
model: $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@rm -f $(MODEL_BUILD)/summary.txt
	@for name in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  explored=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then result=pass; else result=FAIL; fi; \
	  echo "$$name $$result ($$seconds s wall): $$explored" | tee -a $(MODEL_BUILD)/summary.txt; \
	done
	@! grep -q FAIL $(MODEL_BUILD)/summary.txt

model-test:
	python3 -m pytest -q model
