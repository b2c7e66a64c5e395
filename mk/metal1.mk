# first metal revision of release 1.2 (release 1.3): the release's final databases of both
# revisions, rewired on their spare cells by the change's lists, and the patched RTL
# resynthesized for the equivalence check

METAL1 = build/metal1
RANGE_METAL1 = build/range-metal1
METAL1_RESULTS = $(METAL1)/flow/results/asap7/pfu/metal1
RANGE_METAL1_RESULTS = $(RANGE_METAL1)/flow/results/asap7/pfu/range-metal1
RELEASE_1_2_RECORD = runs/release_1_2.rst

METAL1_RTL = $(filter $(METAL1)/src/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal1/design.json"))["files"]))' 2>/dev/null))
RANGE_METAL1_RTL = $(filter $(RANGE_METAL1)/src/rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/range-metal1/design.json"))["files"]))' 2>/dev/null))

# $(call metal1_flow,work folder,variant)
metal1_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(abspath $(1)) FLOW_VARIANT=$(2) $(FLOW_TOOL_ARGS)

.PHONY: metal1-synth range-metal1-synth metal1-layout range-metal1-layout metal1-gds range-metal1-gds \
        metal1-release-1-2 range-metal1-release-1-2 metal1-equivalence-routed range-metal1-equivalence-routed

# stamps by content, as for the base
$(METAL1)/stamps/layout-%.sum: FORCE
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX) && sha256sum $(metal1_$*_inputs) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# synthesis of the patched RTL, which sign-off's equivalence check takes as files.synth
metal1_synth_inputs = $(METAL1_RTL) tools/synth.tcl constraints/pfu_func.sdc
metal1_range_synth_inputs = $(RANGE_METAL1_RTL) tools/synth.tcl constraints/pfu_func.sdc
$(METAL1)/stamps/layout-synth.sum: $(METAL1)/src/patched
$(METAL1)/stamps/layout-range_synth.sum: $(RANGE_METAL1)/src/patched

metal1-synth: $(METAL1)/synth/pfu.v
$(METAL1)/synth/pfu.v: $(METAL1)/stamps/layout-synth.sum
	rm -rf $(METAL1)/synth && mkdir -p $(METAL1)/synth
	$(call synthesize,$(METAL1)/synth,$(METAL1_RTL),constraints/pfu_func.sdc)

range-metal1-synth: $(RANGE_METAL1)/synth/pfu.v
$(RANGE_METAL1)/synth/pfu.v: $(METAL1)/stamps/layout-range_synth.sum
	rm -rf $(RANGE_METAL1)/synth && mkdir -p $(RANGE_METAL1)/synth
	$(call synthesize,$(RANGE_METAL1)/synth,$(RANGE_METAL1_RTL),constraints/pfu_func.sdc)

# the change starts only from release 1.2 as recorded: the final DEF by its checksum, the
# GDS by a checksum without its record dates, which a rebuild changes
# $(call release_1_2,def,gds,revision)
define release_1_2
	test "$$(sha256sum < $(1) | cut -d' ' -f1)" = "$$(sed -n 's/^ *\([0-9a-f]\{64\}\)  $(3) 6_final.def$$/\1/p' $(RELEASE_1_2_RECORD))" || \
	  { echo "$(1) is not release 1.2's $(3) final DEF"; exit 1; }
	test "$$(python3 scripts/gds_digest.py $(2) | cut -d' ' -f1)" = \
	  "$$(sed -n 's/^ *\([0-9a-f]\{64\}\)  $(3) 6_final.gds without dates$$/\1/p' $(RELEASE_1_2_RECORD))" || \
	  { echo "$(2) differs from release 1.2's $(3) GDS"; exit 1; }
	@echo "$(3): release 1.2's final DEF and GDS"
endef

metal1-release-1-2: $(RESULTS)/6_final.gds
	$(call release_1_2,$(RESULTS)/6_final.def,$(RESULTS)/6_final.gds,base)

range-metal1-release-1-2: $(RANGE_RESULTS)/6_final.gds
	$(call release_1_2,$(RANGE_RESULTS)/6_final.def,$(RANGE_RESULTS)/6_final.gds,range)

# the metal-only stage: the list rewires the final database, the changed nets are routed
# in a scratch session with every other net held, and their wiring is spliced into the DEF
# $(call metal_stage,work folder,variant,start database,list)
define metal_stage
	rm -rf $(1)/flow && mkdir -p $(1)/flow/results/asap7/pfu/$(2)
	$(call metal1_flow,$(1)/flow,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/metal/connect.tcl RUN_LOG_NAME_STEM=metal_connect \
	  METAL_START_ODB=$(abspath $(3)) METAL_LIST=$(CURDIR)/$(4) \
	  METAL_CHANGED_NETS=$(abspath $(1)/flow/results/asap7/pfu/$(2)/changed_nets.txt) \
	  METAL_PATCHED_DEF=$(abspath $(1)/flow/results/asap7/pfu/$(2)/patched.def)
	test -s $(1)/flow/results/asap7/pfu/$(2)/patched.def
	$(call metal1_flow,$(1)/flow,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/metal/route.tcl RUN_LOG_NAME_STEM=metal_route \
	  METAL_PATCHED_DEF=$(abspath $(1)/flow/results/asap7/pfu/$(2)/patched.def) \
	  METAL_CHANGED_NETS=$(abspath $(1)/flow/results/asap7/pfu/$(2)/changed_nets.txt) \
	  METAL_DRC_REPORT=$(abspath $(1)/flow/reports/asap7/pfu/$(2)/metal_route_drc.rpt) \
	  METAL_ROUTED_DEF=$(abspath $(1)/flow/results/asap7/pfu/$(2)/routed.def)
	test -s $(1)/flow/results/asap7/pfu/$(2)/routed.def
	python3 scripts/splice_nets.py --patched $(1)/flow/results/asap7/pfu/$(2)/patched.def \
	  --routed $(1)/flow/results/asap7/pfu/$(2)/routed.def --nets $(1)/flow/results/asap7/pfu/$(2)/changed_nets.txt \
	  --out $(1)/flow/results/asap7/pfu/$(2)/6_final.def
	$(call metal1_flow,$(1)/flow,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/metal/final.tcl RUN_LOG_NAME_STEM=metal_final
	test -s $(1)/flow/results/asap7/pfu/$(2)/6_final.v
	$(call metal1_flow,$(1)/flow,$(2)) do-gds
	test -s $(1)/flow/results/asap7/pfu/$(2)/6_final.gds
endef

metal1_layout_inputs = $(RESULTS)/6_final.def $(RESULTS)/6_final.odb eco/metal1_base.list flow/config.mk \
                       flow/metal/connect.tcl flow/metal/route.tcl flow/metal/final.tcl scripts/splice_nets.py
$(METAL1)/stamps/layout-layout.sum: $(RESULTS)/6_final.gds

metal1-layout metal1-gds: $(METAL1_RESULTS)/6_final.gds
$(METAL1_RESULTS)/6_final.gds: $(METAL1)/stamps/layout-layout.sum
	$(MAKE) --no-print-directory metal1-release-1-2
	$(call metal_stage,$(METAL1),metal1,$(RESULTS)/6_final.odb,eco/metal1_base.list)

metal1_range_layout_inputs = $(RANGE_RESULTS)/6_final.def $(RANGE_RESULTS)/6_final.odb eco/metal1_range.list flow/config.mk \
                             flow/metal/connect.tcl flow/metal/route.tcl flow/metal/final.tcl scripts/splice_nets.py
$(METAL1)/stamps/layout-range_layout.sum: $(RANGE_RESULTS)/6_final.gds

range-metal1-layout range-metal1-gds: $(RANGE_METAL1_RESULTS)/6_final.gds
$(RANGE_METAL1_RESULTS)/6_final.gds: $(METAL1)/stamps/layout-range_layout.sum
	$(MAKE) --no-print-directory range-metal1-release-1-2
	$(call metal_stage,$(RANGE_METAL1),range-metal1,$(RANGE_RESULTS)/6_final.odb,eco/metal1_range.list)

# the change's report: spares used and left by group, and for each net that the change
# connects its length and the worst setup and hold path through it, at every corner
# $(call metal_report,folder,final def,list,sign-off folder)
define metal_report
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/metal_spares.py --def $(2) --list $(3) --prefix $(SPARE_PREFIX) > $(1)/spares.txt
	python3 scripts/metal_endpoints.py --list $(3) --timing $(4)/timing --endpoint '$(METAL1_WINDOW_REGISTER)/D' \
	  > $(1)/endpoints.tsv
	for corner in $(CORNER_NAMES); do \
	  CHECK_CORNER=$$corner CHECK_DEF=$(2) CHECK_MACROS="$(MACROS)" CHECK_SDC=constraints/pfu_func.sdc CHECK_LIST=$(3) \
	    CHECK_TABLE=$(1)/$$corner.tsv $(call check_layout,scripts/metal_report.tcl,$(1)/$$corner.log) || exit 1; \
	done
	cat $(1)/spares.txt $(1)/endpoints.tsv $(addprefix $(1)/,$(addsuffix .tsv,$(CORNER_NAMES)))
endef

# the window compare's register, behind the rewired input of the compare's last gate
METAL1_WINDOW_REGISTER = u_lookup.read_window$$_SDFF_PP0_

.PHONY: metal1-report range-metal1-report
metal1-report: $(METAL1_RESULTS)/6_final.gds
	$(call metal_report,$(METAL1)/report,$(METAL1_RESULTS)/6_final.def,eco/metal1_base.list,build/signoff/pfu-metal1)

range-metal1-report: $(RANGE_METAL1_RESULTS)/6_final.gds
	$(call metal_report,$(RANGE_METAL1)/report,$(RANGE_METAL1_RESULTS)/6_final.def,eco/metal1_range.list,build/signoff/pfu-range-metal1)

# equivalence of each routed netlist with its patched RTL, scan held off. The new register
# is a spare flip-flop under the spare's name; the copy that is compared carries the name
# that synthesis gives the RTL's register, since the checker found no pairing without it.
METAL1_REGISTER = u_registers.cfg_resident_off
METAL1_REGISTER_SPARE = eco_spare_g11_SDFHx1_0

# $(call metal1_named,routed netlist,synthesized netlist,copy)
define metal1_named
	python3 -c 'import re, sys; \
	  names = sorted(set(re.findall(r"\\($(METAL1_REGISTER)\$$\w+)", open(sys.argv[2]).read()))); \
	  assert len(names) == 1, f"{len(names)} registers named $(METAL1_REGISTER) in {sys.argv[2]}"; \
	  text, count = re.subn(r" $(METAL1_REGISTER_SPARE) \(", " \\\\" + names[0].replace("$$", "$$") + "  (", open(sys.argv[1]).read()); \
	  assert count == 1, f"{count} instances $(METAL1_REGISTER_SPARE) in {sys.argv[1]}"; \
	  open(sys.argv[3], "w").write(text)' $(1) $(2) $(3)
endef

metal1-equivalence-routed: $(METAL1_RESULTS)/6_final.gds $(METAL1)/synth/pfu.v
	$(call metal1_named,$(METAL1_RESULTS)/6_final_functional.v,$(METAL1)/synth/pfu.v,$(METAL1)/6_final_named.v)
	$(call prove_equal,$(METAL1)/equivalence_routed,$(METAL1_RTL),$(METAL1)/6_final_named.v,$(METAL1)/synth/stages)

range-metal1-equivalence-routed: $(RANGE_METAL1_RESULTS)/6_final.gds $(RANGE_METAL1)/synth/pfu.v
	$(call metal1_named,$(RANGE_METAL1_RESULTS)/6_final_functional.v,$(RANGE_METAL1)/synth/pfu.v,$(RANGE_METAL1)/6_final_named.v)
	$(call prove_equal,$(RANGE_METAL1)/equivalence_routed,$(RANGE_METAL1_RTL),$(RANGE_METAL1)/6_final_named.v,$(RANGE_METAL1)/synth/stages)

# constraints of the metal revisions before any layout, on the patched RTL's netlist, for CI
.PHONY: metal1-early range-metal1-early
metal1-early: $(METAL1)/synth/pfu.v
	signoff run signoff/pfu_metal1.toml --early $< --out build/signoff_metal1_early

range-metal1-early: $(RANGE_METAL1)/synth/pfu.v
	signoff run signoff/pfu_range_metal1.toml --early $< --out build/signoff_range_metal1_early

# layout pictures of the metal revisions: the block with the change's nets and spares
# highlighted, and the change at a larger scale
# $(call metal_picture,final def,list,picture,zoomed picture,folder)
define metal_picture
	mkdir -p $(5) doc/images
	PICTURE_DEF=$(1) PICTURE_LIST=$(2) PICTURE_SPARES=$(SPARE_PREFIX) PICTURE_PNG=$(5)/layout.png \
	  PICTURE_ZOOM_PNG=$(5)/change.png $(call picture_highlighted,flow/metal/picture.tcl) > $(5)/picture.log 2>&1
	python3 scripts/png_palette.py $(5)/layout.png $(3)
	python3 scripts/png_palette.py $(5)/change.png $(4)
endef

.PHONY: metal1-picture range-metal1-picture
metal1-picture: $(METAL1_RESULTS)/6_final.gds flow/metal/picture.tcl
	$(call metal_picture,$(METAL1_RESULTS)/6_final.def,eco/metal1_base.list,doc/images/pfu_metal1_layout.png,doc/images/pfu_metal1_change.png,$(METAL1)/picture)

range-metal1-picture: $(RANGE_METAL1_RESULTS)/6_final.gds flow/metal/picture.tcl
	$(call metal_picture,$(RANGE_METAL1_RESULTS)/6_final.def,eco/metal1_range.list,doc/images/pfu_range_metal1_layout.png,doc/images/pfu_range_metal1_change.png,$(RANGE_METAL1)/picture)
