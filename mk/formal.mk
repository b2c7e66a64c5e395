FORMAL = build/formal
WAITER_PROOF = $(FORMAL)/waiter_enable
WAITER_PROOF_FILES = formal/waiter_enable.sby formal/waiter_enable_top.sv formal/waiter_bank_stub.sv formal/clock_gate_stub.sv
RANGE_PATCH ?= eco/range.patch

.PHONY: prove-waiter-enable prove-waiter-enable-range prove-waiter-enable-bad

# proof of one copy of the waiter queue, in a folder of its own. The exit code is kept
# for the caller, since a proof that fails, stays undecided or times out must each be
# told apart from a tool error.
# $(call waiter_proof,folder,waiter queue source)
define waiter_proof
	rm -rf $(1) && mkdir -p $(1)
	cp $(WAITER_PROOF_FILES) $(2) $(1)/
	cd $(1) && { sby -j 2 -f waiter_enable.sby > sby.log 2>&1; echo $$? > sby.rc; }
	grep -E 'summary: (engine_0|successful|Elapsed clock)|DONE' $(1)/sby.log || { tail -20 $(1)/sby.log; exit 1; }
endef

# $(call waiter_passed,folder)
define waiter_passed
	test "$$(cat $(1)/sby.rc)" = 0
	grep -q '^PASS ' $(1)/waiter_enable/status
	grep -q 'successful proof by k-induction' $(1)/sby.log
endef

# base, then the range whenever its patch changes the waiter queue
prove-waiter-enable:
	$(call waiter_proof,$(WAITER_PROOF)/base,rtl/pfu_waiter_queue.sv)
	$(call waiter_passed,$(WAITER_PROOF)/base)
	rm -rf $(FORMAL)/range_src && mkdir -p $(FORMAL)/range_src
	cp -r rtl tb $(FORMAL)/range_src/
	patch -s -p1 --no-backup-if-mismatch -d $(FORMAL)/range_src < $(RANGE_PATCH)
	@if cmp -s rtl/pfu_waiter_queue.sv $(FORMAL)/range_src/rtl/pfu_waiter_queue.sv; then \
	  echo "the range keeps the base's waiter queue, so the base's proof covers it"; \
	else $(MAKE) --no-print-directory -f mk/formal.mk prove-waiter-enable-range; fi

prove-waiter-enable-range:
	$(call waiter_proof,$(WAITER_PROOF)/range,$(FORMAL)/range_src/rtl/pfu_waiter_queue.sv)
	$(call waiter_passed,$(WAITER_PROOF)/range)

# failing case: the enable without its hold_valid term. The proof must end in FAIL
# (exit code 2) with a trace from reset, not in an error, UNKNOWN or a time-out.
prove-waiter-enable-bad:
	rm -rf $(FORMAL)/bad_src && mkdir -p $(FORMAL)/bad_src
	cp -r rtl $(FORMAL)/bad_src/
	patch -s -p1 -d $(FORMAL)/bad_src < tests/cases/waiter_enable_term_removed.patch
	$(call waiter_proof,$(WAITER_PROOF)/bad,$(FORMAL)/bad_src/rtl/pfu_waiter_queue.sv)
	test "$$(cat $(WAITER_PROOF)/bad/sby.rc)" = 2
	grep -q '^FAIL ' $(WAITER_PROOF)/bad/waiter_enable/status
	grep -q 'counterexample trace \[basecase\]' $(WAITER_PROOF)/bad/sby.log
	grep -E 'failed assertion .*u_bank[01]\.ce_covered .* step [0-9]+' $(WAITER_PROOF)/bad/sby.log
	@echo "the enable without hold_valid fails the proof as it must"
