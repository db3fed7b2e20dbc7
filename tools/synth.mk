GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_DERATE ?= 0.05
EQCHECK_BUDGET_S ?= 3600

gatesyn_version := $(shell $(GATESYN) --version)
eqcheck_version := $(shell $(EQCHECK) --version)

# SYNTHESIS
synth_options = top $(1) out $(BUILD)/$(1) sdc sdc/$(1).sdc rtl "$(call rtl_of,$(1))" \
  libs "$(SLOW_LIBS) $(MACRO_LIBS)" resets "$($(1)_RESETS)" blackboxes "$($(1)_BOXES)" \
  threads $(THREADS) effort $(SYNTH_EFFORT) leak_price $(SYNTH_LEAK_PRICE) derate $(SYNTH_DERATE)

$(BUILD)/%/1_synth.inputs: FORCE
	$(call content_stamp,$(call rtl_of,$*) sdc/$*.sdc tools/synth.tcl $(SLOW_LIBS) $(MACRO_LIBS),$(gatesyn_version) $(call synth_options,$*))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	@rm -rf $(@D)/1_synth.stages
	@echo "synthesis of $*: $(@D)/1_synth.log"
	@$(GATESYN) tools/synth.tcl $(call synth_options,$*) > $(@D)/1_synth.log 2>&1 \
	  || { tail -20 $(@D)/1_synth.log; exit 1; }
	@grep -h 'FLOW-040\|FLOW-042\|FLOW-046' $(@D)/1_synth.log | sed 's/^Note: //' >> $(@D)/1_synth.summary.rpt
	@cat $(@D)/1_synth.summary.rpt

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so it
# runs in the real build folder, with its inputs one folder below.
eqcheck_dir = $(realpath $(BUILD))/$(1)/1_eqcheck
comma := ,
eqcheck_list = $(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))

$(BUILD)/%/1_eqcheck.inputs: $(BUILD)/%/1_synth.v tools/eqcheck.yaml.in FORCE
	$(call content_stamp,$(BUILD)/$*/1_synth.v $(call rtl_of,$*) tools/eqcheck.yaml.in $(SLOW_LIBS) $(MACRO_LIBS),$(eqcheck_version) $(gatesyn_version) $($*_CLOCKS) $($*_BOXES) $(EQCHECK_BUDGET_S))

$(BUILD)/%/1_eqcheck.pass: $(BUILD)/%/1_eqcheck.inputs
	@rm -f $@
	@rm -rf $(call eqcheck_dir,$*) && mkdir -p $(call eqcheck_dir,$*)/in
	@cp $(BUILD)/$*/1_synth.v $(call eqcheck_dir,$*)/in/net.v
	@cp -r $(BUILD)/$*/1_synth.stages $(call eqcheck_dir,$*)/in/st
	@$(GATESYN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$($*_BOXES)) \
	  --threads $(THREADS) -o $(call eqcheck_dir,$*)/in/ref.v --findings $(call eqcheck_dir,$*)/in/ref.findings \
	  $(call rtl_of,$*) > $(call eqcheck_dir,$*)/ref.log 2>&1 || { tail -20 $(call eqcheck_dir,$*)/ref.log; exit 1; }
	@sed -e "s|@TOP@|$*|g" \
	  -e "s|@LIBS@|$(call eqcheck_list,$(SLOW_LIBS) $(MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(call eqcheck_list,$($*_CLOCKS))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$($*_CLOCKS)),off,on)|" \
	  -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/eqcheck.yaml.in > $(call eqcheck_dir,$*)/job.yaml
	@echo "equivalence of $*: $(call eqcheck_dir,$*)/eqcheck.out"
	@cd $(call eqcheck_dir,$*) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ]; then grep -h 'diagnosis\|Verdict' eqcheck.out; echo "equivalence of $* failed, exit $$status" >&2; exit 1; fi
	@grep -h 'Verdict' $(call eqcheck_dir,$*)/eqcheck.out > $@

eqcheck-%: $(BUILD)/%/1_eqcheck.pass
	@cat $<
