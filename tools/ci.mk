# LAYOUT CHECKS OF CI
# flow/ci_checks.tcl holds the placed level to its constraints, macro rules
# and supply connections, in laypnr, once for each mode of the constraints.
CI_LAYOUT_TOOL ?= laypnr
CI_MODES := flow func shift

ci-layout-%: $(BUILD)/%/3_place.odb
	@status=0; \
	for mode in $(CI_MODES); do \
	  log=$(BUILD)/$*/ci_checks_$$mode.log; \
	  env $$([ $$mode = flow ] || echo SIGNOFF_MODE=$$mode) FLOW_DIR=$(CURDIR)/flow LEVEL=$* THREADS=$(THREADS) \
	    BUILD=$(CURDIR)/$(BUILD)/$* SDC=$(CURDIR)/sdc/$*.sdc IN_DB=$(CURDIR)/$(BUILD)/$*/3_place.odb \
	    $(CI_LAYOUT_TOOL) -exit flow/ci_checks.tcl > $$log 2>&1 || { status=1; echo "$$mode: checks failed, see $$log"; }; \
	  grep '^PASS\|^FAIL' $$log | sed "s/^/$$mode: /"; \
	  grep -q '^layout checks failed: 0$$' $$log || status=1; \
	done; \
	exit $$status

# CONSTRAINTS THAT MATCH NOTHING
# Both tools only warn on an SDC object that matches nothing: gatesyn with
# SDC-002, laypnr with STA "not found" and "does nothing". Every session of
# the flow that reads the SDC is searched, and a missing log fails.
ci_sdc_logs = $(BUILD)/$(1)/1_synth.log $(BUILD)/$(1)/2_1_outline.log $(BUILD)/$(1)/2_floorplan.log \
  $(BUILD)/$(1)/3_place.log $(foreach mode,$(CI_MODES),$(BUILD)/$(1)/ci_checks_$(mode).log)

ci-constraints-%: $(BUILD)/%/3_place.odb
	@status=0; \
	for log in $(call ci_sdc_logs,$*); do \
	  test -s $$log || { echo "missing log $$log"; status=1; }; \
	done; \
	grep -H 'SDC-002' $(BUILD)/$*/1_synth.log && status=1; \
	grep -H '^\[WARNING STA-[0-9]*\] .*\(not found\|does nothing\)' $(filter-out %/1_synth.log,$(call ci_sdc_logs,$*)) && status=1; \
	[ $$status -eq 0 ] && echo "no unmatched constraint in $(words $(call ci_sdc_logs,$*)) logs"; \
	exit $$status
