# OWN CHECKS IN THE SIMULATOR (poppy)
# Included by the root Makefile after scripts/own_checks.mk, which holds the
# other own checks and the own-checks target.
POPPY ?= poppy
OWN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MACRO_MODELS := $(wildcard sim/macros/*.sv)
OWN_RTL ?= rtl

# SCAN SHIFT
# The chains are traced in the placed netlist (the routed one with
# OWN_STAGE=final) and held to the flow's record of their lengths, then every
# chain is shifted in poppy from an unknown start, with the kit's cell models,
# no delays and no timing checks. The top is simulated with its partitions'
# netlists.
own_scan_stage = $(if $(filter final,$(OWN_STAGE)),6_final,3_place)
own_scan_netlists = $(BUILD)/$(1)/$(own_scan_stage).v $(if $(filter dcn_top,$(1)),$(foreach level,$(OWN_PARTITIONS),$(BUILD)/$(level)/$(own_scan_stage).v))

$(OWN_DIR)/cells/primitives.v: scripts/cell_models.py
	@python3 scripts/cell_models.py $(OWN_CELL_MODELS) $(@D)

own-scan-%: $(OWN_DIR)/cells/primitives.v
	@mkdir -p $(OWN_DIR)/$*
	@python3 scripts/scan_chains.py $* $(addprefix --netlist ,$(call own_scan_netlists,$*)) \
	  --record $(BUILD)/$*/scan_chains.txt --bench $(OWN_DIR)/$*/scan_shift_tb.sv > $(OWN_DIR)/$*/scan_trace.log; \
	  status=$$?; cat $(OWN_DIR)/$*/scan_trace.log; exit $$status
	@$(POPPY) sim -nospecify --top scan_shift_tb $(OWN_DIR)/$*/scan_shift_tb.sv $(call own_scan_netlists,$*) \
	  $(addprefix $(OWN_DIR)/cells/,primitives.v cells_R.v cells_L.v cells_SL.v) $(OWN_MACRO_MODELS) \
	  > $(OWN_DIR)/$*/scan_shift.log 2>&1; \
	  status=$$?; grep -h '^PASS\|^FAIL' $(OWN_DIR)/$*/scan_shift.log; \
	  chains=$$(grep -c 'trace:' $(OWN_DIR)/$*/scan_trace.log); \
	  passed=$$(grep -c '^PASS scan chain .* shift:' $(OWN_DIR)/$*/scan_shift.log); \
	  if [ $$status -ne 0 ] || [ $$passed -ne $$chains ]; then \
	    echo "FAIL scan shift of $*: $$passed of $$chains chains passed, simulator exit $$status, see $(OWN_DIR)/$*/scan_shift.log"; exit 1; \
	  fi

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# The top's RTL in four states from an unknown start. The RTL's assertions
# see unknown values in the first cycles, before the reset pipeline has
# taken a value, and those before the release are only counted; any after it,
# or any from the testbench, fails.
own-xcheck:
	@mkdir -p $(OWN_DIR)/xcheck
	@$(POPPY) sim --top dcn_top_xcheck_tb tb/dcn_top_xcheck_tb.sv $(shell python3 scripts/rtl_files.py dcn_top --rtl $(OWN_RTL)) $(OWN_MACRO_MODELS) \
	  sim/cells/ICGx1_ASAP7_75t_R.sv > $(OWN_DIR)/xcheck/run.log 2>&1; \
	  log=$(OWN_DIR)/xcheck/run.log; \
	  grep -h '^PASS\|^FAIL' $$log; \
	  release=$$(sed -n 's/^resets released at \([0-9]*\) ps$$/\1/p' $$log); \
	  if [ -z "$$release" ] || ! grep -q '^control outputs checked$$' $$log; then \
	    echo "FAIL xcheck: the run did not finish, see $$log"; exit 1; \
	  fi; \
	  awk -v release=$$release ' \
	    /^ERROR: / { source = $$2; next } \
	    /^ +Time: / && source != "" { \
	      if (source !~ /^tb\//) { if ($$2 + 0 < release) before++; else after++ } source = "" } \
	    END { \
	      printf "%s RTL assertions after reset: %d failed after the release at %d ps, %d before it\n", \
	        after ? "FAIL" : "PASS", after, release, before; \
	      exit (after > 0) }' $$log || exit 1; \
	  test $$(grep -c '^PASS' $$log) -eq 6 && ! grep -q '^FAIL' $$log
