include tools/views.mk

# the routed results of a revision are named by their full path, which no rule of the
# flow matches, so that the views never start a layout run and a missing file stops make
# make views writes release 1.5's four levels; views-NAME writes any revision whose layout stands
VIEWS_REVISIONS = repair range-repair fast-repair range-fast-repair
VIEWS_REVISION ?= repair
VIEWS_FROM_repair ?= $(CURDIR)/build/repair/flow/results/asap7/pfu/repair
VIEWS_FROM_range-repair ?= $(CURDIR)/build/range-repair/flow/results/asap7/pfu/range-repair
VIEWS_FROM_fast-repair ?= $(CURDIR)/build/fast-repair/flow/results/asap7/pfu/fast-repair
VIEWS_FROM_range-fast-repair ?= $(CURDIR)/build/range-fast-repair/flow/results/asap7/pfu/range-fast-repair
VIEWS_FROM_base ?= $(CURDIR)/$(RESULTS)
VIEWS_FROM_fast ?= $(CURDIR)/build/fast/flow/results/asap7/pfu/fast
VIEWS_FROM_range-fast ?= $(CURDIR)/build/range-fast/flow/results/asap7/pfu/range-fast
VIEWS_FROM_range ?= $(CURDIR)/build/range/flow/results/asap7/pfu/range
VIEWS_FROM_metal1 ?= $(CURDIR)/build/metal1/flow/results/asap7/pfu/metal1
VIEWS_FROM_range-metal1 ?= $(CURDIR)/build/range-metal1/flow/results/asap7/pfu/range-metal1
VIEWS_FROM = $(VIEWS_FROM_$(VIEWS_REVISION))
VIEWS_ODB = $(VIEWS_FROM)/6_final.odb

VIEWS = build/views/$(VIEWS_REVISION)
VIEWS_WORK = $(VIEWS)/work

# the 1.05 GHz grade's views are written from its own functional constraints at 952 ps,
# copied under the name of the mode, and from the shift constraints, which it keeps
VIEWS_GRADE = fast range-fast fast-repair range-fast-repair
VIEWS_SDC_DIR = $(if $(filter $(VIEWS_GRADE),$(VIEWS_REVISION)),$(VIEWS)/constraints,constraints)
ifneq ($(filter $(VIEWS_GRADE),$(VIEWS_REVISION)),)
$(VIEWS)/constraints/pfu_func.sdc: constraints/pfu_fast_func.sdc
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/constraints/pfu_shift.sdc: constraints/pfu_shift.sdc
	mkdir -p $(@D)
	cp $< $@
endif
VIEWS_SDC_SOURCE_func = $(if $(filter $(VIEWS_GRADE),$(VIEWS_REVISION)),constraints/pfu_fast_func.sdc,constraints/pfu_func.sdc)
VIEWS_SDC_SOURCE_shift = constraints/pfu_shift.sdc
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_TIMING = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),pfu_$(mode)_$(corner)))
# a metal revision keeps its release's placement, so it has no placed netlist of its own
VIEW_FILES = pfu.gds pfu.lef pfu.v runs.csv $(foreach corner,$(VIEW_CORNERS),pfu_$(corner).spef) \
             $(addsuffix .sdc,$(VIEW_TIMING)) $(addsuffix .lib,$(VIEW_TIMING)) \
             $(if $(filter metal1 range-metal1,$(VIEWS_REVISION)),,pfu_placed.v)
VIEWS_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)

# port slacks of the hand-off constraints may differ from sign-off's by the distance between
# the mean arrival at the port registers and sign-off's reference register, which the
# comparison measures at each corner (2.5 to 3.7 ps in release 1.1), and by this much more.
# The resets carry no budget of their own. In shift their paths run to the west readies under
# the reset bound, which ignores clock latency, so a plain output figure reads them looser
# than sign-off's by the mean arrival. They are compared on neither side, and their paths to
# the outputs are left out of both slack sessions.
VIEWS_SLACK_TOLERANCE = 1
VIEWS_UNCOMPARED = rst_n presetn

.PHONY: views views-revision views-base views-range views-metal1 views-range-metal1 views-fast views-range-fast check-views \
        check-views-pair check-views-metal check-views-bad check-views-grade views-repair views-range-repair views-fast-repair \
        views-range-fast-repair check-views-repair

views:
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=repair
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=range-repair
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=fast-repair
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=range-fast-repair
	$(MAKE) --no-print-directory check-views-repair
	@for revision in $(VIEWS_REVISIONS); do echo "build/views/$$revision:"; \
	  (cd build/views/$$revision && ls -l $$($(MAKE) --no-print-directory -s -C $(CURDIR) views-files VIEWS_REVISION=$$revision)); done

views-files:
	@echo $(VIEW_FILES)

views-base views-range views-metal1 views-range-metal1 views-fast views-range-fast views-repair views-range-repair views-fast-repair \
  views-range-fast-repair: views-%:
	$(MAKE) --no-print-directory views-revision VIEWS_REVISION=$*

views-revision: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory check-views VIEWS_REVISION=$(VIEWS_REVISION)

# layout, netlists and runs table as they stand
$(VIEWS)/pfu.gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pfu.v: $(VIEWS_FROM)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/runs.csv: runs/runs.csv
	mkdir -p $(@D)
	cp $< $@

# scan netlist before the clock tree: placed, chains stitched and repaired
$(VIEWS)/pfu_placed.v: $(VIEWS_FROM)/3_place.odb flow/views/netlist.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_NETLIST=$@ $(call views_session,flow/views/netlist.tcl,$(VIEWS_WORK)/netlist.log)

# abstract with pins on their layers and every used layer blocked
$(VIEWS)/pfu.lef: $(VIEWS_ODB) flow/views/abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_LEF=$@ $(call views_session,flow/views/abstract.tcl,$(VIEWS_WORK)/abstract.log)

# parasitics
# the kit has one set of extraction rules, so one extraction serves every corner
$(VIEWS_WORK)/pfu.spef: $(VIEWS_ODB) flow/views/extract.tcl
	mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_SPEF=$@ $(call views_session,flow/views/extract.tcl,$(VIEWS_WORK)/extract.log)

$(VIEWS)/pfu_%.spef: $(VIEWS_WORK)/pfu.spef
	cp $< $@

# constraints of a mode before their figures, read to find the clock arrivals
$(VIEWS_WORK)/pfu_%_skeleton.sdc: $(VIEWS_SDC_DIR)/pfu_%.sdc flow/views/handoff_sdc.tcl
	mkdir -p $(@D)
	tclsh flow/views/handoff_sdc.tcl $< "" $@ "$* constraints before their port figures"

# the chip's own drivers take the place of the driving cell, which the timing model would
# otherwise count into every arc
$(VIEWS_WORK)/pfu_%_model.sdc: $(VIEWS)/pfu_%.sdc
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# constraints, timing views and port slacks of each mode at one corner, one session each
views_session_files = VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_WORK)/pfu.spef VIEWS_MACROS="$(MACROS)"
views_timing_scripts = flow/views/load.tcl $(VIEWS_WORK)/pfu.spef $(VIEWS_ODB)

define corner_views
$(VIEWS_WORK)/arrival_%_$(1).tsv: $(VIEWS_WORK)/pfu_%_skeleton.sdc flow/views/arrival.tcl $(views_timing_scripts)
	VIEWS_MODE=$$* VIEWS_CORNER=$(1) VIEWS_SDC=$$< VIEWS_ARRIVAL=$$@ $(views_session_files) \
	  $$(call views_session,flow/views/arrival.tcl,$(VIEWS_WORK)/arrival_$$*_$(1).log)

$(VIEWS)/pfu_%_$(1).sdc: $(VIEWS_SDC_DIR)/pfu_%.sdc $(VIEWS_WORK)/arrival_%_$(1).tsv flow/views/handoff_sdc.tcl
	tclsh flow/views/handoff_sdc.tcl $$< $(VIEWS_WORK)/arrival_$$*_$(1).tsv $$@ \
	  "$$* constraints of pfu, $(VIEWS_REVISION) revision at $(1), written from $$(VIEWS_SDC_SOURCE_$$*) at $(VIEWS_COMMIT)"

$(VIEWS)/pfu_%_$(1).lib: $(VIEWS_WORK)/pfu_%_$(1)_model.sdc flow/views/timing.tcl $(views_timing_scripts)
	VIEWS_MODE=$$* VIEWS_CORNER=$(1) VIEWS_SDC=$$< VIEWS_LIB=$$@ $(views_session_files) \
	  $$(call views_session,flow/views/timing.tcl,$(VIEWS_WORK)/timing_$$*_$(1).log)

$(VIEWS_WORK)/slacks_%_$(1)_signoff.tsv: $(VIEWS_SDC_DIR)/pfu_%.sdc flow/views/slacks.tcl $(views_timing_scripts)
	VIEWS_CORNER=$(1) VIEWS_SDC=$$< VIEWS_SLACKS=$$@ VIEWS_UNCOMPARED="$(VIEWS_UNCOMPARED)" $(views_session_files) \
	  $$(call views_session,flow/views/slacks.tcl,$(VIEWS_WORK)/slacks_$$*_$(1)_signoff.log)

$(VIEWS_WORK)/slacks_%_$(1)_handoff.tsv: $(VIEWS)/pfu_%_$(1).sdc flow/views/slacks.tcl $(views_timing_scripts)
	VIEWS_CORNER=$(1) VIEWS_SDC=$$< VIEWS_SLACKS=$$@ VIEWS_UNCOMPARED="$(VIEWS_UNCOMPARED)" $(views_session_files) \
	  $$(call views_session,flow/views/slacks.tcl,$(VIEWS_WORK)/slacks_$$*_$(1)_handoff.log)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_views,$(corner))))

# kept for the record of each run
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/pfu_$(mode)_skeleton.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/arrival_$(mode)_$(corner).tsv $(VIEWS_WORK)/pfu_$(mode)_$(corner)_model.sdc))

# every port of the block in the abstract and in each timing view, and the port slacks of
# the hand-off constraints at sign-off's, each mode at each corner
VIEW_SLACKS = $(foreach view,$(VIEW_TIMING),$(VIEWS_WORK)/slacks_$(subst pfu_,,$(view))_signoff.tsv \
                                              $(VIEWS_WORK)/slacks_$(subst pfu_,,$(view))_handoff.tsv)

check-views: $(VIEWS_ODB) $(VIEWS)/pfu.lef $(addprefix $(VIEWS)/,$(addsuffix .lib,$(VIEW_TIMING))) $(VIEW_SLACKS)
	@status=0; \
	VIEWS_ODB=$< VIEWS_LEF=$(VIEWS)/pfu.lef VIEWS_LIBS="$(addprefix $(VIEWS)/,$(addsuffix .lib,$(VIEW_TIMING)))" \
	  VIEWS_REPORT=$(VIEWS_WORK)/ports.txt sh -c '$(call views_session,flow/views/check.tcl,$(VIEWS_WORK)/check.log)' || status=1; \
	cat $(VIEWS_WORK)/ports.txt > $(VIEWS_WORK)/check.txt; \
	for view in $(subst pfu_,,$(VIEW_TIMING)); do \
	  tclsh flow/views/compare_slacks.tcl $(VIEWS_WORK)/slacks_$${view}_signoff.tsv $(VIEWS_WORK)/slacks_$${view}_handoff.tsv \
	    "$$(echo $$view | tr _ ' ')" $(VIEWS_SLACK_TOLERANCE) "$(VIEWS_UNCOMPARED)" $(VIEWS_WORK)/arrival_$${view}.tsv \
	    >> $(VIEWS_WORK)/check.txt || status=1; \
	done; \
	cat $(VIEWS_WORK)/check.txt; exit $$status

# the two revisions go into the chip in one place, so their abstracts must be alike
check-views-pair: build/views/base/pfu.lef build/views/range/pfu.lef
	tclsh flow/views/compare_abstracts.tcl $^ > build/views/pair.txt; status=$$?; cat build/views/pair.txt; exit $$status

# a metal revision goes into the chip's place of its release, whose abstract it must keep
VIEWS_METAL_LEFS = build/views/base/pfu.lef:build/views/metal1/pfu.lef build/views/range/pfu.lef:build/views/range-metal1/pfu.lef

check-views-metal: $(subst :, ,$(VIEWS_METAL_LEFS)) scripts/same_abstract.py
	@status=0; \
	for pair in $(VIEWS_METAL_LEFS); do \
	  python3 scripts/same_abstract.py $${pair%%:*} $${pair##*:} || status=1; \
	done; exit $$status

# the grade goes into the chip in release 1.2's place: its abstract keeps release 1.2's outline,
# pins and obstructions, and its two revisions' abstracts are alike
check-views-grade: build/views/base/pfu.lef build/views/fast/pfu.lef build/views/range-fast/pfu.lef
	@status=0; \
	tclsh flow/views/compare_abstracts.tcl build/views/base/pfu.lef build/views/fast/pfu.lef > build/views/grade_place.txt || status=1; \
	tclsh flow/views/compare_abstracts.tcl build/views/fast/pfu.lef build/views/range-fast/pfu.lef > build/views/grade_pair.txt || status=1; \
	cat build/views/grade_place.txt build/views/grade_pair.txt; exit $$status

# release 1.5 goes into the chip in release 1.2's place, at either clock: the four abstracts
# hold one outline, one set of pins and one set of obstructions
check-views-repair: $(foreach revision,$(VIEWS_REVISIONS),build/views/$(revision)/pfu.lef)
	@status=0; rm -f build/views/repair_pairs.txt; \
	for revision in range-repair fast-repair range-fast-repair; do \
	  tclsh flow/views/compare_abstracts.tcl build/views/repair/pfu.lef build/views/$$revision/pfu.lef \
	    >> build/views/repair_pairs.txt || status=1; \
	done; cat build/views/repair_pairs.txt; exit $$status

# failing cases: an abstract and a timing view that each lack one pin, hand-off constraints
# with one input budget 10 ps longer, and a range abstract with one pin moved one M4 track
VIEWS_BAD = $(VIEWS)/bad

check-views-bad: $(VIEWS_ODB) $(VIEWS)/pfu.lef $(VIEWS)/pfu_func_SS.lib $(VIEWS)/pfu_func_SS.sdc \
                 $(VIEWS_WORK)/slacks_func_SS_signoff.tsv build/views/base/pfu.lef build/views/range/pfu.lef
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	tclsh flow/views/drop_pin.tcl $(VIEWS)/pfu.lef fault_active $(VIEWS_BAD)/pfu.lef
	tclsh flow/views/drop_pin.tcl $(VIEWS)/pfu_func_SS.lib pslverr $(VIEWS_BAD)/pfu_func_SS.lib
	! VIEWS_ODB=$< VIEWS_LEF=$(VIEWS_BAD)/pfu.lef VIEWS_LIBS=$(VIEWS_BAD)/pfu_func_SS.lib VIEWS_REPORT=$(VIEWS_BAD)/ports.txt \
	  $(call views_session,flow/views/check.tcl,$(VIEWS_BAD)/check.log)
	grep -q 'FAIL  pfu.lef: 1 of [0-9]* ports missing (fault_active)' $(VIEWS_BAD)/ports.txt
	grep -q 'FAIL  pfu_func_SS.lib: 1 of [0-9]* ports missing (pslverr)' $(VIEWS_BAD)/ports.txt
	tclsh flow/views/change_delay.tcl $(VIEWS)/pfu_func_SS.sdc set_input_delay invalidate_ready 10 $(VIEWS_BAD)/pfu_func_SS.sdc
	VIEWS_CORNER=SS VIEWS_SDC=$(VIEWS_BAD)/pfu_func_SS.sdc VIEWS_SLACKS=$(VIEWS_BAD)/slacks.tsv VIEWS_UNCOMPARED="$(VIEWS_UNCOMPARED)" $(views_session_files) \
	  $(call views_session,flow/views/slacks.tcl,$(VIEWS_BAD)/slacks.log)
	! tclsh flow/views/compare_slacks.tcl $(VIEWS_WORK)/slacks_func_SS_signoff.tsv $(VIEWS_BAD)/slacks.tsv \
	  "func SS" $(VIEWS_SLACK_TOLERANCE) "$(VIEWS_UNCOMPARED)" $(VIEWS_WORK)/arrival_func_SS.tsv > $(VIEWS_BAD)/slacks.txt
	grep -q -E '^FAIL  func SS: 1 of [0-9]+ port slacks .*\(invalidate_ready setup -[0-9.]+ ps\)' $(VIEWS_BAD)/slacks.txt
	tclsh flow/views/move_pin.tcl build/views/range/pfu.lef fault_active 0 0.288 $(VIEWS_BAD)/range.lef
	! tclsh flow/views/compare_abstracts.tcl build/views/base/pfu.lef $(VIEWS_BAD)/range.lef > $(VIEWS_BAD)/pair.txt
	grep -q '^FAIL  pin fault_active:' $(VIEWS_BAD)/pair.txt
	test $$(grep -c '^FAIL' $(VIEWS_BAD)/pair.txt) -eq 1
	! $(MAKE) --no-print-directory check-views-metal VIEWS_METAL_LEFS=build/views/range/pfu.lef:$(VIEWS_BAD)/range.lef \
	  > $(VIEWS_BAD)/metal.txt
	grep -q '^FAIL  $(VIEWS_BAD)/range.lef: differs from build/views/range/pfu.lef in 1 place (PIN fault_active)' $(VIEWS_BAD)/metal.txt
	@cat $(VIEWS_BAD)/ports.txt $(VIEWS_BAD)/slacks.txt $(VIEWS_BAD)/pair.txt $(VIEWS_BAD)/metal.txt
	@echo "the views with a pin removed, a budget changed and a pin moved fail as they must, the moved pin also against its metal revision"
