include tools/views.mk

VIEWS = build/views
VIEWS_FROM ?= $(RESULTS)
VIEW_CORNERS = SS TT FF
VIEW_FILES = pfu.gds pfu.lef pfu.v pfu_func.sdc pfu_shift.sdc $(foreach corner,$(VIEW_CORNERS),pfu_$(corner).lib pfu_$(corner).spef)

.PHONY: views check-views check-views-bad

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory check-views
	@cd $(VIEWS) && ls -l $(VIEW_FILES)

# routed block: the flow's own results by default, or those of another build given as
# VIEWS_FROM, which are then taken as they stand
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds

# layout and netlist as routed
$(VIEWS)/pfu.gds: $(VIEWS_FROM)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pfu.v: $(VIEWS_FROM)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# mode constraints
$(VIEWS)/pfu_%.sdc: constraints/pfu_%.sdc
	mkdir -p $(@D)
	cp $< $@

# abstract with pins on their layers and every used layer blocked
$(VIEWS)/pfu.lef: $(VIEWS_FROM)/6_final.odb flow/views/abstract.tcl
	mkdir -p $(VIEWS)/work
	VIEWS_ODB=$< VIEWS_LEF=$@ $(call views_session,flow/views/abstract.tcl,$(VIEWS)/work/abstract.log)

# timing views, one session a corner
# the chip's own drivers take the place of the driving cell, which the model would
# otherwise count into every arc.
$(VIEWS)/work/pfu_func.sdc: constraints/pfu_func.sdc
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS)/pfu_%.lib $(VIEWS)/pfu_%.spef &: $(VIEWS_FROM)/6_final.odb $(VIEWS)/work/pfu_func.sdc flow/views/timing.tcl
	VIEWS_CORNER=$* VIEWS_ODB=$< VIEWS_SDC=$(VIEWS)/work/pfu_func.sdc VIEWS_MACROS="$(MACROS)" \
	  VIEWS_LIB=$(VIEWS)/pfu_$*.lib VIEWS_SPEF=$(VIEWS)/pfu_$*.spef \
	  $(call views_session,flow/views/timing.tcl,$(VIEWS)/work/timing_$*.log)

# sanity: every port of the block in the abstract and in each timing view
check-views: $(VIEWS_FROM)/6_final.odb $(addprefix $(VIEWS)/,pfu.lef $(foreach corner,$(VIEW_CORNERS),pfu_$(corner).lib))
	VIEWS_ODB=$< VIEWS_LEF=$(VIEWS)/pfu.lef VIEWS_LIBS="$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pfu_$(corner).lib)" \
	  VIEWS_REPORT=$(VIEWS)/work/check.txt $(call views_session,flow/views/check.tcl,$(VIEWS)/work/check.log)
	cat $(VIEWS)/work/check.txt

# the check must fail on an abstract and a timing view that each lack one pin
check-views-bad: $(VIEWS_FROM)/6_final.odb $(VIEWS)/pfu.lef $(VIEWS)/pfu_SS.lib
	rm -rf $(VIEWS)/bad && mkdir -p $(VIEWS)/bad
	tclsh flow/views/drop_pin.tcl $(VIEWS)/pfu.lef fault_active $(VIEWS)/bad/pfu.lef
	tclsh flow/views/drop_pin.tcl $(VIEWS)/pfu_SS.lib pslverr $(VIEWS)/bad/pfu_SS.lib
	! VIEWS_ODB=$< VIEWS_LEF=$(VIEWS)/bad/pfu.lef VIEWS_LIBS=$(VIEWS)/bad/pfu_SS.lib VIEWS_REPORT=$(VIEWS)/bad/check.txt \
	  $(call views_session,flow/views/check.tcl,$(VIEWS)/bad/check.log)
	grep -q 'FAIL  pfu.lef: 1 of [0-9]* ports missing (fault_active)' $(VIEWS)/bad/check.txt
	grep -q 'FAIL  pfu_SS.lib: 1 of [0-9]* ports missing (pslverr)' $(VIEWS)/bad/check.txt
	@echo "the views with a pin removed fail as they must"
