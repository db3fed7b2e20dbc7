GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.2
SYNTH_DERATE ?= 0.05
EQUIVALENCE_BUDGET_S ?= 3600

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
# The synthesized netlist, and the placed one with its scan chains. eqcheck
# refuses a path through a link and inputs in its working folder, so it runs
# in the real build folder, with its inputs one folder below. The placed
# netlist's scan outputs are taken off it and off the reference, since the RTL
# ties them low; its tap cells have no function.
eqcheck_dir = $(realpath $(BUILD))/$(1)/$(2)_eqcheck
comma := ,
eqcheck_list = $(subst ' ','$(comma) ',$(strip $(foreach item,$(1),'$(item)')))
eqcheck_scan_1_synth :=
eqcheck_scan_3_place := scan_out
eqcheck_ignored_1_synth :=
eqcheck_ignored_3_place := TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL

define eqcheck_stage
$$(BUILD)/%/$(1)_equivalence.inputs: $$(BUILD)/%/$(1).v $$(BUILD)/%/1_synth.v tools/eqcheck.yaml.in FORCE
	$$(call content_stamp,$$(BUILD)/$$*/$(1).v $$(call rtl_of,$$*) tools/eqcheck.yaml.in scripts/drop_output.py $$(SLOW_LIBS) $$(MACRO_LIBS),$$(eqcheck_version) $$(gatesyn_version) $$($$*_CLOCKS) $$($$*_BOXES) $$(EQUIVALENCE_BUDGET_S))

$$(BUILD)/%/$(1)_equivalence.pass: $$(BUILD)/%/$(1)_equivalence.inputs
	@rm -f $$@
	@rm -rf $$(call eqcheck_dir,$$*,$(1)) && mkdir -p $$(call eqcheck_dir,$$*,$(1))/in
	@cp $$(BUILD)/$$*/$(1).v $$(call eqcheck_dir,$$*,$(1))/in/net.v
	@$$(foreach port,$$(eqcheck_scan_$(1)),python3 scripts/drop_output.py $$(BUILD)/$$*/$(1).v $$* $$(port) $$(call eqcheck_dir,$$*,$(1))/in/net.v &&) true
	@cp -r $$(BUILD)/$$*/1_synth.stages $$(call eqcheck_dir,$$*,$(1))/in/st
	@$$(GATESYN) ref --top $$* $$(addprefix --lib ,$$(SLOW_LIBS) $$(MACRO_LIBS)) $$(addprefix --blackbox ,$$($$*_BOXES)) \
	  $$(addprefix --remove-port ,$$(eqcheck_scan_$(1))) --threads $$(THREADS) \
	  -o $$(call eqcheck_dir,$$*,$(1))/in/ref.v --findings $$(call eqcheck_dir,$$*,$(1))/in/ref.findings \
	  $$(call rtl_of,$$*) > $$(call eqcheck_dir,$$*,$(1))/ref.log 2>&1 || { tail -20 $$(call eqcheck_dir,$$*,$(1))/ref.log; exit 1; }
	@sed -e "s|@TOP@|$$*|g" \
	  -e "s|@LIBS@|$$(call eqcheck_list,$$(SLOW_LIBS) $$(MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$$(call eqcheck_list,$$($$*_CLOCKS))|" \
	  -e "s|@CONTROL_RULE@|$$(if $$(word 2,$$($$*_CLOCKS)),off,on)|" \
	  -e "s|@IGNORED@|$$(call eqcheck_list,$$(eqcheck_ignored_$(1)))|" \
	  -e "s|@BUDGET@|$$(EQUIVALENCE_BUDGET_S)|" -e "s|@THREADS@|$$(THREADS)|" \
	  tools/eqcheck.yaml.in > $$(call eqcheck_dir,$$*,$(1))/job.yaml
	@echo "equivalence of $$* $(1): $$(call eqcheck_dir,$$*,$(1))/eqcheck.out"
	@cd $$(call eqcheck_dir,$$*,$(1)) && $$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; \
	  if [ $$$$status -ne 0 ]; then grep -h 'diagnosis\|Verdict' eqcheck.out; echo "equivalence of $$* $(1) failed, exit $$$$status" >&2; exit 1; fi
	@grep -h 'Verdict' $$(call eqcheck_dir,$$*,$(1))/eqcheck.out > $$@
endef
$(eval $(call eqcheck_stage,1_synth))
$(eval $(call eqcheck_stage,3_place))

equivalence-%: $(BUILD)/%/1_synth_equivalence.pass
	@cat $<

equivalence-place-%: $(BUILD)/%/3_place_equivalence.pass
	@cat $<
