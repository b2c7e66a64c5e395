ECO_PYTHON = $(or $(PYTHON_EXE),python3)
ECO_CHECKS = build/eco_checks
ECO_BAD = build/eco_bad
ECO_BASE_GDS = $(RESULTS)/6_final.gds
ECO_COMPARE =
ECO_LAYERS = --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
             --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: check-base-layers check-base-layers-bad

# everything a metal-only change must keep, for a changed GDS against the one taped out
check-base-layers:
	@test -n "$(TAPED_OUT_GDS)" -a -n "$(ECO_GDS)" || \
	  { echo "check-base-layers: give the GDS as taped out and the changed one, as TAPED_OUT_GDS=... ECO_GDS=..."; exit 1; }
	mkdir -p $(ECO_CHECKS)
	$(ECO_PYTHON) scripts/compare_base_layers.py --taped-out $(TAPED_OUT_GDS) --changed $(ECO_GDS) $(ECO_LAYERS) \
	  > $(ECO_CHECKS)/base_layers.txt; status=$$?; cat $(ECO_CHECKS)/base_layers.txt; exit $$status

# one case against the base's final GDS. A passing case prints no FAIL line, and a failing
# one exactly one, in the group given and with the text given among its lines.
# $(call base_layers_case,case,FAIL group or empty,text of the fault)
define base_layers_case
{ start=$$(date +%s); \
  $(ECO_PYTHON) scripts/compare_base_layers.py --taped-out $(ECO_BASE_GDS) --changed $(ECO_BAD)/$(1).gds \
    $(ECO_LAYERS) $(ECO_COMPARE) > $(ECO_BAD)/$(1).report; status=$$?; \
  cat $(ECO_BAD)/$(1).report; \
  fails=$$(grep -c '^FAIL' $(ECO_BAD)/$(1).report); \
  if [ -z "$(2)" ]; then \
    test $$status -eq 0 -a $$fails -eq 0 && verdict="passed as it must"; \
  else \
    test $$status -eq 1 -a $$fails -eq 1 && grep -q '^FAIL  $(2)' $(ECO_BAD)/$(1).report && \
      grep -qF -- "$(3)" $(ECO_BAD)/$(1).report && verdict="failed as it must"; \
  fi; \
  echo "$(1): $${verdict:-NOT AS EXPECTED (exit $$status, $$fails FAIL lines)} in $$(( $$(date +%s) - start )) s"; \
  test -n "$$verdict"; }
endef

# The copies are made anew each time from the base's final GDS, which must be there: it
# is not named as a prerequisite, to avoid running the flow from this target.
check-base-layers-bad:
	@test -f $(ECO_BASE_GDS) || { echo "check-base-layers-bad: $(ECO_BASE_GDS) is missing, make gds first"; exit 1; }
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	$(ECO_PYTHON) tests/cases/eco_gds_cases.py --gds $(ECO_BASE_GDS) --out $(ECO_BAD)
	@failed=0; \
	$(call base_layers_case,metal_only,,) || failed=1; \
	$(call base_layers_case,cell_moved,cell instances,$$(cut -d' ' -f1 $(ECO_BAD)/cell_moved.txt)) || failed=1; \
	$(call base_layers_case,m1_removed,top-level shapes,M1 19/0:) || failed=1; \
	$(call base_layers_case,strap_shortened,rails and straps,M5:) || failed=1; \
	test $$failed -eq 0
