LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_, \
               AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
               SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
               $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

# synthesis: gatesyn, by the script beside this file
# $(call synthesize,folder,rtl files,sdc[,effort: medium when empty, or high])
synthesize = SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_TOP=pfu SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=8 \
             SYNTH_EFFORT=$(4) \
             gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }; \
             grep -E "FLOW-04[0-9]|PROOF-001" $(1)/synth.log

# place and route: the stock flow runs on laypnr, which takes OpenROAD's commands
FLOW_TOOL_ARGS = OPENROAD_EXE=/usr/local/bin/laypnr

# pictures: openroad itself, since laypnr draws none
picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(1)
# highlights need the GUI, which draws off screen here
picture_highlighted = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash $(1)

# equivalence: eqcheck against gatesyn's reference of the RTL, with the scan outputs
# taken off both sides, scan_en held low and both resets named. Where the reference
# findings name an unknown or undriven value, an x of the RTL may take any value: with
# golden_x free such a search ran past 15 minutes without an answer.
# $(call prove_equal,folder,rtl files,netlist without scan outputs,synthesis stages)
prove_equal = rm -rf $(1) && mkdir -p $(1)/in && \
              gatesyn ref --top pfu $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
                --findings $(1)/findings.txt -o $(1)/in/ref.v $(2) && \
              cp $(3) $(1)/in/net.v && cp -r $(4) $(1)/in/stages && \
              golden_x=$$(grep -qE '^(x|undriven) ' $(1)/findings.txt && echo dont_care || echo free) && \
              sed -e 's|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(SLOW_LIBERTY))|' -e "s|@GOLDEN_X@|$$golden_x|" \
                tools/eqcheck_job.yaml > $(1)/job.yaml && \
              cd $$(realpath $(1)) && eqcheck --config job.yaml
comma = ,

# simulation
simulate = poppy sim $(1)
