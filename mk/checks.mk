include tools/checks.mk

CHECKS = build/checks
FINAL_DEF = $(RESULTS)/6_final.def
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CHECK_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
             asap7sc7p5t_28_SL_1x_220121a.lef $(addsuffix .lef,$(MACROS)))
CELL_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
               SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
CORNER_NAMES = SS TT FF
# the core period that the level's constraints give, in ps
CORE_PERIOD_PS ?= 1000
SPARE_PREFIX := $(shell sed -n 's/^export PFU_SPARE_PREFIX = //p' flow/config.mk)
# the base's own sign-off folders only, never the range's (a glob with braces, read by
# the clock arrival script)
SIGNOFF_PARASITICS = build/{signoff/pfu,signoff_slack}/parasitics
# set to fail where sign-off's extraction is missing or older than the layout, in place of
# extracting in the session
SIGNOFF_PARASITICS_REQUIRED =
# a metal revision's list of changed pins, for the spare check and the scan trace
SPARE_LIST =
spare_list_option = $(if $(SPARE_LIST),--list $(SPARE_LIST))

OWN_CHECKS = check-scan check-reset check-cells check-clocks check-spares check-macro-duty report-enable-paths report-hold-buffers
OWN_CHECKS_BAD = check-scan-bad check-reset-bad check-slvt-bad check-utilization-bad check-clocks-bad check-clocks-other-bad \
                 check-spares-bad check-macro-duty-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# every check runs, and the target fails when any fails
own-checks:
	@mkdir -p $(CHECKS); failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check passed"; else echo "$$check FAILED"; failed=1; fi; \
	done; \
	grep -h -E '^(PASS|FAIL) ' $(addprefix $(CHECKS)/,scan.txt reset.txt cells.txt clocks.txt spares.txt) | tee $(CHECKS)/summary.txt; \
	test $$failed -eq 0

# every failing case must fail, each for its own reason
own-checks-bad:
	@failed=0; \
	for check in $(OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check; then echo "$$check failed as it must"; \
	  else echo "$$check: the bad case was not caught"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# routed netlist
$(CHECKS)/pfu_final.v: $(FINAL_DEF) scripts/final_netlist.tcl
	mkdir -p $(@D)
	CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$@ CHECK_MACROS="$(MACROS)" \
	  $(call check_layout,scripts/final_netlist.tcl,$(CHECKS)/final_netlist.log)

# cell models from Liberty; the clock gate, which Liberty leaves without a function,
# comes from the bench's own model
$(CHECKS)/cells/cells.v: $(CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }

# the macro clock gates are a larger size of the same cell, so their model is the bench's
# small gate renamed
MACRO_GATE_CELL := $(shell sed -n 's/^export PFU_MACRO_GATE_CELL = //p' flow/config.mk)
$(CHECKS)/cells/$(MACRO_GATE_CELL).v: tb/cells/ICGx1_ASAP7_75t_L.v flow/config.mk
	mkdir -p $(@D)
	test -n "$(MACRO_GATE_CELL)"
	sed 's/ICGx1_ASAP7_75t_L/$(MACRO_GATE_CELL)/' $< > $@

# scan shift: trace the chains, shift random bits through all eight, and compare each
# scan output with its input delayed by the chain length, inverted once for each
# inversion on the way. The trace may fail and the simulation still runs.
# $(call scan_shift,netlist,folder,report)
define scan_shift
	rm -rf $(2) $(3) && mkdir -p $(2)
	-python3 scripts/scan_chains.py --netlist $(1) --chains $(2)/chains.json --bench $(2)/scan_tb.sv \
	  --spare-prefix $(SPARE_PREFIX) $(spare_list_option) > $(2)/trace.txt
	cat $(2)/trace.txt
	$(call check_verilate,scan_tb,$(2),$(abspath $(CHECKS)/cells/cells.v tb/cells/ICGx1_ASAP7_75t_L.v $(CHECKS)/cells/$(MACRO_GATE_CELL).v \
	  $(wildcard tb/macros/*.v) $(1) $(2)/scan_tb.sv))
	timeout 300 $(2)/obj/Vscan_tb +cycles=$$(python3 -c 'import json; print(json.load(open("$(2)/chains.json"))["cycles"])') \
	  $(check_verilate_run) > $(2)/shift.log 2>&1
	{ cat $(2)/trace.txt; python3 scripts/scan_chains.py --netlist $(1) --chains $(2)/chains.json --log $(2)/shift.log; } \
	  > $(3); status=$$?; tail -n 12 $(3); exit $$status
endef

check-scan: $(CHECKS)/pfu_final.v $(CHECKS)/cells/cells.v $(CHECKS)/cells/$(MACRO_GATE_CELL).v
	$(call scan_shift,$(CHECKS)/pfu_final.v,$(CHECKS)/scan,$(CHECKS)/scan.txt)

# reset: both domains reset in four states, every control output known from the time
# the synchronizers pass the reset on; data may be unknown while its valid is low
# $(call reset_run,rtl folder,report,folder[,design file])
define reset_run
	mkdir -p $(3)
	python3 -c 'import json; print("\n".join(json.load(open("$(or $(4),design.json)"))["files"]))' | sed 's|^rtl/|$(1)/|' > $(3)/files.f
	echo tb/cells/ICGx1_ASAP7_75t_L.v >> $(3)/files.f
	echo tb/cells/AO22x1_ASAP7_75t_L.v >> $(3)/files.f
	echo scripts/reset_tb.sv >> $(3)/files.f
	$(call check_four_state,$(3)/files.f,reset_tb,$(3)); status=$$?; \
	{ grep -h '^RESET CHECKS' $(3)/sim.log; grep -o 'RESET FAIL [a-z_0-9]*' $(3)/sim.log | sort | uniq -c; } > $(2); \
	if [ $$status -eq 0 ] && grep -q '^RESET PASS' $(3)/sim.log; then echo "PASS  reset: no control output unknown" >> $(2); \
	else echo "FAIL  reset: control outputs unknown, or the simulation did not finish (exit $$status)" >> $(2); fi; \
	cat $(2); grep -q '^PASS' $(2)
endef

check-reset:
	$(call reset_run,rtl,$(CHECKS)/reset.txt,$(CHECKS)/reset)

# threshold share and utilization
# The utilization target holds the base netlist as the floorplan takes it (scan flops and
# taps, before buffering, repair and the clock tree), since that netlist fixes the outline.
# The spares join the layout after global placement, so their area comes from the final DEF.
check-cells: $(CHECKS)/pfu_final.v $(FINAL_DEF)
	python3 scripts/cell_checks.py --netlist $(CHECKS)/pfu_final.v --def $(RESULTS)/2_floorplan.def --lef $(CHECK_LEFS) \
	  --spares-def $(FINAL_DEF) --spare-prefix $(SPARE_PREFIX) \
	  > $(CHECKS)/cells.txt; status=$$?; cat $(CHECKS)/cells.txt; exit $$status

# clock arrivals, one session a corner
# $(call clock_arrivals,corner,folder,extra script)
clock_arrivals = CHECK_CORNER=$(1) CHECK_DEF=$(FINAL_DEF) CHECK_MACROS="$(MACROS)" CHECK_SDC=$(FUNC_SDC) CHECK_PERIOD=$(CORE_PERIOD_PS) \
                 CHECK_PARASITICS="$(SIGNOFF_PARASITICS)" CHECK_PARASITICS_REQUIRED=$(SIGNOFF_PARASITICS_REQUIRED) \
                 CHECK_TABLE=$(2)/$(1).tsv CHECK_EXTRA=$(3) \
                 $(call check_layout,scripts/clock_arrivals.tcl,$(2)/$(1).log)

check-clocks: $(FINAL_DEF)
	rm -rf $(CHECKS)/clocks && mkdir -p $(CHECKS)/clocks
	$(foreach corner,$(CORNER_NAMES),$(call clock_arrivals,$(corner),$(CHECKS)/clocks,);)
	python3 scripts/clock_skew.py $(foreach corner,$(CORNER_NAMES),$(CHECKS)/clocks/$(corner).tsv) $(CLOCK_OTHER) \
	  > $(CHECKS)/clocks.txt; status=$$?; cat $(CHECKS)/clocks.txt; exit $$status

# enable paths of the macros and their clock gates at SS, with the tree on placed wires and
# on the routed layout
CTS_DEF = $(RESULTS)/4_cts.def
enable_paths = CHECK_CORNER=SS CHECK_DEF=$(1) CHECK_WIRES=$(2) CHECK_MACROS="$(MACROS)" CHECK_SDC=$(FUNC_SDC) \
               CHECK_TABLE=$(CHECKS)/enable/$(2).tsv $(call check_layout,scripts/enable_paths.tcl,$(CHECKS)/enable/$(2).log)

report-enable-paths: $(FINAL_DEF)
	rm -rf $(CHECKS)/enable && mkdir -p $(CHECKS)/enable
	$(call enable_paths,$(CTS_DEF),placed)
	$(call enable_paths,$(FINAL_DEF),routed)
	cat $(CHECKS)/enable/placed.tsv $(CHECKS)/enable/routed.tsv

# hold buffers by class at FF, where every one of them binds
HOLD_LOGS = $(LOGS)

report-hold-buffers: $(FINAL_DEF)
	rm -rf $(CHECKS)/hold && mkdir -p $(CHECKS)/hold
	CHECK_CORNER=FF CHECK_DEF=$(FINAL_DEF) CHECK_MACROS="$(MACROS)" CHECK_SDC=$(FUNC_SDC) \
	  CHECK_TABLE=$(CHECKS)/hold/FF.tsv $(call check_layout,scripts/hold_buffers.tcl,$(CHECKS)/hold/FF.log)
	python3 scripts/hold_buffers.py $(CHECKS)/hold/FF.tsv --logs $(HOLD_LOGS) > $(CHECKS)/hold_buffers.txt; \
	  status=$$?; cat $(CHECKS)/hold_buffers.txt; exit $$status

# each macro's power against the edges on which its gate opens, from sign-off's power run
SIGNOFF_POWER = build/signoff/pfu

check-macro-duty:
	python3 scripts/macro_duty.py $(SIGNOFF_POWER) > $(CHECKS)/macro_duty.txt; status=$$?; cat $(CHECKS)/macro_duty.txt; exit $$status

check-macro-duty-bad:
	mkdir -p $(CHECKS)/bad
	sh tests/cases/macro_duty_enable_lost.sh $(SIGNOFF_POWER) $(CHECKS)/bad/enable_lost.tcl
	! python3 scripts/macro_duty.py $(SIGNOFF_POWER) --activity $(CHECKS)/bad/enable_lost.tcl > $(CHECKS)/bad/macro_duty.txt 2>&1
	grep -q 'u_waiter_queue.u_bank0.u_clock_gate.u_icg.ENA has no activity' $(CHECKS)/bad/macro_duty.txt

# spare cells
# $(call spare_check,def,report)
spare_check = python3 scripts/check_spares.py --def $(1) --lef $(CHECK_LEFS) --config flow/config.mk $(spare_list_option) > $(2)

check-spares: $(FINAL_DEF)
	mkdir -p $(CHECKS)
	$(call spare_check,$(FINAL_DEF),$(CHECKS)/spares.txt); status=$$?; cat $(CHECKS)/spares.txt; exit $$status

# failing cases
check-scan-bad: $(CHECKS)/pfu_final.v $(CHECKS)/cells/cells.v $(CHECKS)/cells/$(MACRO_GATE_CELL).v
	mkdir -p $(CHECKS)/bad
	python3 scripts/scan_chains.py --netlist $(CHECKS)/pfu_final.v --chains /dev/null \
	  --cut tests/cases/scan_chain_cut.json --write $(CHECKS)/bad/pfu_cut.v --spare-prefix $(SPARE_PREFIX) $(spare_list_option)
	! $(MAKE) --no-print-directory scan-cut > $(CHECKS)/bad/scan.log 2>&1
	grep -q 'FAIL  chain 3: 0 scan links' $(CHECKS)/bad/scan.txt
	grep -q -E 'FAIL  chain 3: [0-9]+ of [0-9]+ bits wrong' $(CHECKS)/bad/scan.txt

.PHONY: scan-cut
scan-cut:
	$(call scan_shift,$(CHECKS)/bad/pfu_cut.v,$(CHECKS)/bad/scan,$(CHECKS)/bad/scan.txt)

check-reset-bad:
	rm -rf $(CHECKS)/bad/reset && mkdir -p $(CHECKS)/bad/reset
	cp -r rtl $(CHECKS)/bad/reset/rtl
	patch -s -p1 -d $(CHECKS)/bad/reset < tests/cases/reset_fault_valid_removed.patch
	! $(MAKE) --no-print-directory reset-removed > $(CHECKS)/bad/reset.log 2>&1
	grep -q 'RESET FAIL fault_valid' $(CHECKS)/bad/reset.txt

.PHONY: reset-removed
reset-removed:
	$(call reset_run,$(CHECKS)/bad/reset/rtl,$(CHECKS)/bad/reset.txt,$(CHECKS)/bad/reset/sim)

check-slvt-bad:
	mkdir -p $(CHECKS)/bad
	! python3 scripts/cell_checks.py --netlist tests/cases/slvt_over.v > $(CHECKS)/bad/slvt.txt
	grep -q 'FAIL  SLVT share' $(CHECKS)/bad/slvt.txt

check-utilization-bad:
	mkdir -p $(CHECKS)/bad
	! python3 scripts/cell_checks.py --def tests/cases/utilization_over.def --lef $(CHECK_LEFS) \
	  > $(CHECKS)/bad/utilization.txt
	grep -q 'FAIL  utilization' $(CHECKS)/bad/utilization.txt

# one port register of the core clock gets 60 ps more clock wire at the slow corner
check-clocks-bad: $(FINAL_DEF)
	rm -rf $(CHECKS)/bad/clocks && mkdir -p $(CHECKS)/bad/clocks
	$(call clock_arrivals,SS,$(CHECKS)/bad/clocks,tests/cases/clock_port_register_late.tcl)
	! python3 scripts/clock_skew.py $(CHECKS)/bad/clocks/SS.tsv --corners SS > $(CHECKS)/bad/clocks.txt
	pin=$$(sed -n 's/^late clock pin: //p' $(CHECKS)/bad/clocks/SS.log); \
	test -n "$$pin" && grep -q -F "latest $$pin" $(CHECKS)/bad/clocks.txt

# the core clock 10 ps later at its source than in the other revision's table, which is
# the same layout timed as it stands
check-clocks-other-bad: $(FINAL_DEF)
	rm -rf $(CHECKS)/bad/clocks_other && mkdir -p $(CHECKS)/bad/clocks_other/as_built $(CHECKS)/bad/clocks_other/late
	$(call clock_arrivals,SS,$(CHECKS)/bad/clocks_other/as_built,)
	$(call clock_arrivals,SS,$(CHECKS)/bad/clocks_other/late,tests/cases/clock_source_late.tcl)
	! python3 scripts/clock_skew.py $(CHECKS)/bad/clocks_other/late/SS.tsv --corners SS \
	  --other $(CHECKS)/bad/clocks_other/as_built/SS.tsv > $(CHECKS)/bad/clocks_other.txt
	grep -q 'FAIL  SS clk: port registers.* mean arrival +10.0 ps from the other revision' $(CHECKS)/bad/clocks_other.txt

# a floating spare input, and a whole group removed
check-spares-bad: $(FINAL_DEF)
	mkdir -p $(CHECKS)/bad
	python3 tests/cases/spares_faults.py --def $(FINAL_DEF) --floating $(SPARE_PREFIX)g05_NAND2xp67_1 B \
	  --write $(CHECKS)/bad/spares_floating.def
	! $(call spare_check,$(CHECKS)/bad/spares_floating.def,$(CHECKS)/bad/spares_floating.txt)
	grep -q 'FAIL  spare ties .*$(SPARE_PREFIX)g05_NAND2xp67_1 B on no net' $(CHECKS)/bad/spares_floating.txt
	test $$(grep -c '^FAIL' $(CHECKS)/bad/spares_floating.txt) -eq 1
	python3 tests/cases/spares_faults.py --def $(FINAL_DEF) --drop-group 6 --prefix $(SPARE_PREFIX) \
	  --write $(CHECKS)/bad/spares_group_removed.def
	! $(call spare_check,$(CHECKS)/bad/spares_group_removed.def,$(CHECKS)/bad/spares_group_removed.txt)
	grep -q 'FAIL  group numbers .*missing $(SPARE_PREFIX)g06' $(CHECKS)/bad/spares_group_removed.txt
	grep -q 'FAIL  tile groups .*(0 groups)' $(CHECKS)/bad/spares_group_removed.txt
