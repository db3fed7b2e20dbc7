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
# A level's folder is build/LEVEL unless OWN_SCAN_FOLDER_LEVEL names another
# (a later revision's), and its record is the flow's one in that folder
# unless OWN_SCAN_RECORD_LEVEL names another.
own_scan_stage = $(if $(filter final,$(OWN_STAGE)),6_final,3_place)
own_scan_folder = $(if $(OWN_SCAN_FOLDER_$(1)),$(OWN_SCAN_FOLDER_$(1)),$(BUILD)/$(1))
own_scan_netlist = $(if $(OWN_SCAN_NETLIST_$(1)),$(OWN_SCAN_NETLIST_$(1)),$(call own_scan_folder,$(1))/$(own_scan_stage).v)
own_scan_netlists = $(call own_scan_netlist,$(1)) $(if $(filter dcn_top,$(1)),$(foreach level,$(OWN_PARTITIONS),$(call own_scan_netlist,$(level))))
own_scan_record = $(if $(OWN_SCAN_RECORD_$(1)),$(OWN_SCAN_RECORD_$(1)),$(call own_scan_folder,$(1))/scan_chains.txt)
OWN_CELLS_DIR ?= $(OWN_DIR)/cells

$(OWN_CELLS_DIR)/primitives.v: scripts/cell_models.py
	@python3 scripts/cell_models.py $(OWN_CELL_MODELS) $(@D)

own-scan-%: $(OWN_CELLS_DIR)/primitives.v
	@mkdir -p $(OWN_DIR)/$*
	@python3 scripts/scan_chains.py $* $(addprefix --netlist ,$(call own_scan_netlists,$*)) \
	  --record $(call own_scan_record,$*) --bench $(OWN_DIR)/$*/scan_shift_tb.sv > $(OWN_DIR)/$*/scan_trace.log; \
	  status=$$?; cat $(OWN_DIR)/$*/scan_trace.log; exit $$status
	@$(POPPY) sim -nospecify --top scan_shift_tb $(OWN_DIR)/$*/scan_shift_tb.sv $(call own_scan_netlists,$*) \
	  $(addprefix $(OWN_CELLS_DIR)/,primitives.v cells_R.v cells_L.v cells_SL.v) $(OWN_MACRO_MODELS) \
	  > $(OWN_DIR)/$*/scan_shift.log 2>&1; \
	  status=$$?; grep -h '^PASS\|^FAIL' $(OWN_DIR)/$*/scan_shift.log; \
	  chains=$$(grep -c 'trace:' $(OWN_DIR)/$*/scan_trace.log); \
	  passed=$$(grep -c '^PASS scan chain .* shift:' $(OWN_DIR)/$*/scan_shift.log); \
	  if [ $$status -ne 0 ] || [ $$passed -ne $$chains ]; then \
	    echo "FAIL scan shift of $*: $$passed of $$chains chains passed, simulator exit $$status, see $(OWN_DIR)/$*/scan_shift.log"; exit 1; \
	  fi

# The same on the routed levels of the later revisions: the spared base, the
# ECO revision (spared tile, ECO offset partition and top) and the metal
# revision (spared tile, metal offset partition and top). Each revision runs
# the levels that it changed, and every level runs on after a failure. The
# metal stage adds no cell and writes no chain record, so its levels are held
# to the ECO revision's records.
OWN_SCAN_LEVELS ?=
own_scan_levels_spare := dcn_tile dcn_offset dcn_top
own_scan_levels_eco := dcn_offset dcn_top
own_scan_levels_metal := dcn_offset dcn_top
own_scan_settings_spare = OWN_SCAN_FOLDER_dcn_tile=$(SPARE_BUILD)/dcn_tile \
  OWN_SCAN_FOLDER_dcn_offset=$(SPARE_BUILD)/dcn_offset OWN_SCAN_FOLDER_dcn_top=$(SPARE_BUILD)/dcn_top
own_scan_settings_eco = OWN_SCAN_FOLDER_dcn_tile=$(SPARE_BUILD)/dcn_tile \
  OWN_SCAN_FOLDER_dcn_offset=$(ECO_BUILD)/dcn_offset OWN_SCAN_FOLDER_dcn_top=$(ECO_BUILD)/dcn_top
own_scan_settings_metal = OWN_SCAN_FOLDER_dcn_tile=$(SPARE_BUILD)/dcn_tile \
  OWN_SCAN_FOLDER_dcn_offset=$(METAL_BUILD)/dcn_offset OWN_SCAN_FOLDER_dcn_top=$(METAL_BUILD)/dcn_top \
  OWN_SCAN_RECORD_dcn_offset=$(ECO_BUILD)/dcn_offset/scan_chains.txt OWN_SCAN_RECORD_dcn_top=$(ECO_BUILD)/dcn_top/scan_chains.txt

.PHONY: own-scan-spare own-scan-eco own-scan-metal
own-scan-spare own-scan-eco own-scan-metal: own-scan-%: $(OWN_CELLS_DIR)/primitives.v
	@failed=0; \
	for level in $(or $(OWN_SCAN_LEVELS),$(own_scan_levels_$*)); do \
	  $(MAKE) --no-print-directory own-scan-$$level OWN_STAGE=final OWN_DIR=$(OWN_DIR)/$* OWN_CELLS_DIR=$(OWN_CELLS_DIR) \
	    $(own_scan_settings_$*) || { failed=$$((failed + 1)); echo "FAIL own-scan-$$level of the $* revision"; }; \
	done; \
	echo "scan shift of the $* revision: $(words $(or $(OWN_SCAN_LEVELS),$(own_scan_levels_$*))) levels, $$failed failed"; \
	test $$failed -eq 0

# The same check on a copy of one level's netlist in which one flop that the
# revision put on a chain has its scan enable tied low: a spare flop of the
# spared base, a flag flop of the ECO and the spare flop that the metal change
# took. The trace still finds that flop on its chain, so only the shift can
# fail, and it must fail on exactly one chain.
own_scan_fault_level := dcn_offset
own_scan_fault_flop_spare := spare_requant0_flop0
own_scan_fault_flop_eco := \u_requant.saturation$$_SDFF_PP0_
own_scan_fault_flop_metal := spare_pins_flop0
own_scan_fault_folder_spare = $(SPARE_BUILD)
own_scan_fault_folder_eco = $(ECO_BUILD)
own_scan_fault_folder_metal = $(METAL_BUILD)

.PHONY: own-scan-spare-fault own-scan-eco-fault own-scan-metal-fault
own-scan-spare-fault own-scan-eco-fault own-scan-metal-fault: own-scan-%-fault: $(OWN_CELLS_DIR)/primitives.v
	@mkdir -p $(OWN_DIR)/fault/$*
	@test -f $(own_scan_fault_folder_$*)/$(own_scan_fault_level)/6_final.v || \
	  { echo "FAIL scan fault of the $* revision: no $(own_scan_fault_folder_$*)/$(own_scan_fault_level)/6_final.v"; exit 1; }
	@flop='$(own_scan_fault_flop_$*)'; FLOP=$$flop awk ' \
	  $$2 == ENVIRON["FLOP"] && $$1 ~ /^SDF/ { inside = 1 } \
	  inside && sub(/\.SE\([^)]*\)/, ".SE(1\047b0)") { tied++ } \
	  inside && /\);$$/ { inside = 0 } \
	  { print } \
	  END { exit tied != 1 }' $(own_scan_fault_folder_$*)/$(own_scan_fault_level)/6_final.v \
	  > $(OWN_DIR)/fault/$*/$(own_scan_fault_level).v || \
	  { echo "FAIL scan fault of the $* revision: no scan enable of $$flop found"; exit 1; }
	@$(MAKE) --no-print-directory own-scan-$* OWN_DIR=$(OWN_DIR)/fault OWN_CELLS_DIR=$(OWN_CELLS_DIR) \
	  OWN_SCAN_LEVELS=$(own_scan_fault_level) OWN_SCAN_NETLIST_$(own_scan_fault_level)=$(OWN_DIR)/fault/$*/$(own_scan_fault_level).v \
	  > $(OWN_DIR)/fault/$*/check.log 2>&1; \
	  status=$$?; flop='$(own_scan_fault_flop_$*)'; grep '^PASS\|^FAIL' $(OWN_DIR)/fault/$*/check.log; \
	  traced=$$(grep -c '^PASS scan chain .* trace:' $(OWN_DIR)/fault/$*/check.log); \
	  shifted=$$(grep -c '^FAIL scan chain .* shift:' $(OWN_DIR)/fault/$*/check.log); \
	  if [ $$status -ne 0 ] && [ $$traced -gt 0 ] && ! grep -q '^FAIL scan chain .* trace:' $(OWN_DIR)/fault/$*/check.log && [ $$shifted -eq 1 ]; then \
	    echo "PASS scan fault of the $* revision: with the scan enable of $$flop tied low, all $$traced chains of $(own_scan_fault_level) traced and 1 failed its shift"; \
	  else \
	    echo "FAIL scan fault of the $* revision: exit $$status, $$traced chains traced, $$shifted failed their shift, see $(OWN_DIR)/fault/$*/check.log"; exit 1; \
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
