# OWN CHECKS OF THE 1.2 GHZ GRADE
# The checks of scripts/own_checks.mk on the grade's levels in build/1g2 and
# its sign-off runs LEVEL_1g2, beside the shipping revision of 1.2 (the spared
# tile, the metal offset partition and top). Each reads what the build has
# left and builds nothing. The simulation rules are in tools/grade_checks.mk.
GRADE_BUILD ?= $(BUILD)/1g2
GRADE_DIR ?= $(OWN_DIR)/1g2
GRADE_TOP_SDC ?= sdc/1g2/dcn_top.sdc
grade_runs := OWN_RUN_dcn_tile=dcn_tile_1g2 OWN_RUN_dcn_offset=dcn_offset_1g2 OWN_RUN_dcn_top=dcn_top_1g2

# Folders of release 1.2's base revision, which make signoff-1g2-layout
# builds. Its outlines, dies and stream logic are the shipping revision's,
# whose spare, ECO and metal stages the grade's sign-off does not build.
GRADE_BASE_FOLDER_dcn_tile ?= $(BUILD)/dcn_tile
GRADE_BASE_FOLDER_dcn_offset ?= $(BUILD)/dcn_offset
GRADE_BASE_FOLDER_dcn_top ?= $(BUILD)/dcn_top
GRADE_BASE_CLOCK_DIR ?= runs/r23_clock

.PHONY: own-timing-flat-1g2 own-clock-flat-1g2 own-ir-1g2 own-ir-top-1g2 own-spare-census-1g2 own-vt-1g2 \
  own-insertion-1g2 own-insertion-1g2-fault own-port-flops-1g2 own-port-flops-1g2-fault \
  own-utilization-1g2 own-utilization-1g2-fault

# FLAT TIMING AND CLOCK DISTRIBUTION
own-timing-flat-1g2:
	@$(MAKE) --no-print-directory own-timing-flat OWN_STAGE=final OWN_DIR=$(GRADE_DIR) OWN_TOP_SDC=$(GRADE_TOP_SDC) $(grade_runs)

own-clock-flat-1g2:
	@$(MAKE) --no-print-directory own-clock-flat OWN_STAGE=final OWN_CLOCK_DIR=$(GRADE_DIR)/clock OWN_TOP_SDC=$(GRADE_TOP_SDC) \
	  $(grade_runs)

# MEAN CLOCK INSERTION AT THE TOP'S REGISTERS
# The grade's mean insertion delay from the clk port to the top's own
# registers against 1.2's, at SS and at FF. A change beyond
# GRADE_INSERTION_BOUND ps changes what the chip's clock sees. The figures are
# the func rows of the clock distribution tables that own-clock-flat-1g2
# leaves, newer than the routed netlists and parasitics that it measured, and
# of release 1.2's tables in runs/r23_clock.
GRADE_INSERTION_BOUND := 25
grade_run_files = $(foreach run,$(1),$(BUILD)/signoff/$(run)/layout/final.v \
  $(foreach corner,SS FF,$(BUILD)/signoff/$(run)/parasitics/$(corner).spef))
grade_insertion = python3 scripts/insertion_change.py --grade $(1) --base $(GRADE_BASE_CLOCK_DIR) \
  --grade-inputs $(2) --bound $(GRADE_INSERTION_BOUND)

own-insertion-1g2:
	@$(call grade_insertion,$(GRADE_DIR)/clock,$(call grade_run_files,dcn_tile_1g2 dcn_offset_1g2 dcn_top_1g2))

# The same check on a copy of the grade's top netlist with delay buffers
# between the clk port and the root of its tree, measured again at SS and FF
# in func. It must fail at both corners.
GRADE_INSERTION_FAULT_BUFFERS ?= 4
GRADE_INSERTION_FAULT_DIR := $(GRADE_DIR)/insertion_fault
grade_insertion_fault_netlist := $(GRADE_INSERTION_FAULT_DIR)/dcn_top.v

own-insertion-1g2-fault:
	@mkdir -p $(GRADE_INSERTION_FAULT_DIR)
	@test -f $(BUILD)/signoff/dcn_top_1g2/layout/final.v || { echo "FAIL insertion fault: no $(BUILD)/signoff/dcn_top_1g2/layout/final.v"; exit 1; }
	@awk -v count=$(GRADE_INSERTION_FAULT_BUFFERS) -v cell=$(OWN_CLOCK_FAULT_CELL) ' \
	  /\.[A-Za-z0-9_]+\(clk\)/ { moved += gsub(/\(clk\)/, "(clk_fault_" count ")") } \
	  /^endmodule/ && moved { \
	    for (step = 1; step <= count; step++) { \
	      print " wire clk_fault_" step ";"; \
	      print " " cell " clk_fault_delay_" step " (.A(" (step == 1 ? "clk" : "clk_fault_" (step - 1)) "), .Y(clk_fault_" step "));" \
	    } \
	    moved = 0 \
	  } \
	  { print }' $(BUILD)/signoff/dcn_top_1g2/layout/final.v > $(grade_insertion_fault_netlist)
	@grep -q 'clk_fault_delay_1 ' $(grade_insertion_fault_netlist) || { echo "FAIL insertion fault: no load of the clk port found"; exit 1; }
	@$(MAKE) --no-print-directory own-clock-flat-1g2 OWN_MODES=func OWN_CLOCK_TOP_NETLIST=$(grade_insertion_fault_netlist) \
	  GRADE_DIR=$(GRADE_INSERTION_FAULT_DIR) > $(GRADE_INSERTION_FAULT_DIR)/clock.log 2>&1; \
	  $(call grade_insertion,$(GRADE_INSERTION_FAULT_DIR)/clock,$(grade_insertion_fault_netlist) \
	    $(filter-out %/dcn_top_1g2/layout/final.v,$(call grade_run_files,dcn_tile_1g2 dcn_offset_1g2 dcn_top_1g2))) \
	  > $(GRADE_INSERTION_FAULT_DIR)/check.log; \
	  status=$$?; cat $(GRADE_INSERTION_FAULT_DIR)/check.log; \
	  seen=$$(grep -c '^FAIL insertion clk' $(GRADE_INSERTION_FAULT_DIR)/check.log); \
	  if [ $$status -ne 0 ] && [ $$seen -eq 2 ]; then \
	    echo "PASS insertion fault: with $(GRADE_INSERTION_FAULT_BUFFERS) delay buffers ahead of the clock root, the insertion check failed at SS and FF"; \
	  else \
	    echo "FAIL insertion fault: the insertion check failed at $$seen of 2 corners, exit $$status"; exit 1; \
	  fi

# IR DROP
# The sum of the grade's levels, each level's share from the grade's limits
own-ir-1g2:
	@python3 scripts/ir_budget.py --top dcn_top --partitions $(OWN_PARTITIONS) --reports $(BUILD)/signoff --limits signoff \
	  --limits-suffix _1g2 --run dcn_top=dcn_top_1g2 dcn_offset=dcn_offset_1g2 dcn_tile=dcn_tile_1g2

own-ir-top-1g2:
	@python3 scripts/top_grid_drop.py --def $(BUILD)/signoff/dcn_top_1g2/layout/final.def \
	  --lef $(foreach level,$(OWN_PARTITIONS),$(GRADE_BUILD)/$(level)/$(level).lef) \
	  --power $(BUILD)/signoff/dcn_top_1g2/power/instances.tsv \
	  --partition-reports $(foreach level,$(OWN_PARTITIONS),$(BUILD)/signoff/$(level)_1g2/report.json) \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(OWN_TECH_LEF) \
	  --pitch $(M8_PITCH_UM) --limits signoff/dcn_top_1g2.limits.toml

# SPARE CELLS AND SLVT SHARE
# The census with 1.2's counts and pitch, and the SLVT share of each routed level
own-spare-census-1g2:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  echo "$$level:"; \
	  for file in $(GRADE_BUILD)/$$level/6_final.def $(foreach level,$(OWN_PARTITIONS),$(GRADE_BUILD)/$(level)/$(level).lef); do \
	    test -f $$file || { echo "FAIL spare census of $$level: no $$file"; status=1; continue 2; }; \
	  done; \
	  $(MAKE) --no-print-directory own-spare-census-$$level OWN_SPARE_BUILD=$(GRADE_BUILD) OWN_DIR=$(GRADE_DIR) || status=1; \
	done; \
	exit $$status

own-vt-1g2:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  python3 scripts/vt_share.py $$level $(GRADE_BUILD)/$$level/6_final.v || status=1; \
	done; \
	exit $$status

# PORT FLOPS OF THE STREAMS
# Every stream input lands on flop D pins through buffers only, and each
# ready output comes from a flop whose D pin sees no input port, in the top's
# synthesized and routed netlists.
grade_port_flops = python3 scripts/port_flops.py $(1) --name "$(2)" --lef $(OWN_CELL_LEFS) \
  $(foreach level,$(OWN_PARTITIONS),$(3)/$(level)/$(level).lef)

own-port-flops-1g2:
	@status=0; \
	for stage in 1_synth 6_final; do \
	  $(call grade_port_flops,$(GRADE_BUILD)/dcn_top/$$stage.v,grade $$stage,$(GRADE_BUILD)) || status=1; \
	done; \
	exit $$status

# The same check on 1.2's base top, whose ready outputs come from flops fed
# from their valid inputs. Both netlists must fail, feat_ready among them.
own-port-flops-1g2-fault:
	@mkdir -p $(GRADE_DIR)/port_flops_fault
	@failed=0; \
	for stage in 1_synth 6_final; do \
	  log=$(GRADE_DIR)/port_flops_fault/$$stage.log; \
	  $(call grade_port_flops,$(GRADE_BASE_FOLDER_dcn_top)/$$stage.v,1.2 base $$stage,$(GRADE_BUILD)) > $$log; \
	  status=$$?; cat $$log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL ready output feat_ready .* input ports .*feat_valid' $$log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 2 ]; then echo "PASS port flops fault: both netlists of 1.2's base top failed, feat_ready's flop fed from feat_valid"; \
	else echo "FAIL port flops fault: $$failed of 2 netlists of 1.2's base top failed on feat_ready"; exit 1; fi

# UTILIZATION AT THE OUTLINE
# Each level's die against the partitions' locked outlines and the top's
# 1.2 DEF, and the standard cells' share of the placement rows in the placed
# and routed DEFs beside 1.2's. The bound is the level's placement density:
# global placement spreads the cells to at most that density, and the tree,
# repair and hold buffers are legalized into the same rows.
GRADE_OUTLINE_dcn_tile := 179.82 77.76
GRADE_OUTLINE_dcn_offset := 77.976 77.76
grade_settings = $(or $(GRADE_SETTINGS_$(1)),flow/$(1).cfg.tcl)
grade_density = $(shell sed -n 's/^set place_density \([0-9.]*\)$$/\1/p' $(call grade_settings,$(1)) 2>/dev/null)
grade_bound = $(if $(call grade_density,$(1)),$(shell awk 'BEGIN { print 100 * $(call grade_density,$(1)) }'))
grade_utilization = python3 scripts/outline_utilization.py $(1) --grade $(2) \
  --base $(BUILD)/$(1)/3_place.def $(GRADE_BASE_FOLDER_$(1))/6_final.def --lef $(OWN_CELL_LEFS) \
  $(if $(GRADE_OUTLINE_$(1)),--outline $(GRADE_OUTLINE_$(1))) --bound $(3)

own-utilization-1g2-%:
	@test -n "$(call grade_bound,$*)" || { echo "FAIL utilization of $*: no place_density in $(call grade_settings,$*)"; exit 1; }
	@$(call grade_utilization,$*,$(GRADE_BUILD)/$*/3_place.def $(GRADE_BUILD)/$*/6_final.def,$(call grade_bound,$*))

own-utilization-1g2:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  $(MAKE) --no-print-directory own-utilization-1g2-$$level || status=1; \
	done; \
	exit $$status

# The same check on the grade's routed tile with its die 0.54 um wider, and
# with a bound below its figure. Each must fail.
GRADE_UTILIZATION_FAULT_DIR := $(GRADE_DIR)/utilization_fault

own-utilization-1g2-fault:
	@mkdir -p $(GRADE_UTILIZATION_FAULT_DIR)
	@test -f $(GRADE_BUILD)/dcn_tile/6_final.def || { echo "FAIL utilization fault: no $(GRADE_BUILD)/dcn_tile/6_final.def"; exit 1; }
	@awk '/^DIEAREA / && !done { $$7 += 540; done = 1 } { print }' $(GRADE_BUILD)/dcn_tile/6_final.def \
	  > $(GRADE_UTILIZATION_FAULT_DIR)/6_final.def
	@failed=0; \
	$(call grade_utilization,dcn_tile,$(GRADE_BUILD)/dcn_tile/3_place.def $(GRADE_UTILIZATION_FAULT_DIR)/6_final.def,$(call grade_bound,dcn_tile)) \
	  > $(GRADE_UTILIZATION_FAULT_DIR)/wider.log; \
	status=$$?; grep '^FAIL' $(GRADE_UTILIZATION_FAULT_DIR)/wider.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL outline of dcn_tile 6_final' $(GRADE_UTILIZATION_FAULT_DIR)/wider.log; then failed=$$((failed + 1)); fi; \
	$(call grade_utilization,dcn_tile,$(GRADE_BUILD)/dcn_tile/3_place.def $(GRADE_BUILD)/dcn_tile/6_final.def,1) \
	  > $(GRADE_UTILIZATION_FAULT_DIR)/bound.log; \
	status=$$?; grep '^FAIL' $(GRADE_UTILIZATION_FAULT_DIR)/bound.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL utilization of dcn_tile 6_final' $(GRADE_UTILIZATION_FAULT_DIR)/bound.log; then failed=$$((failed + 1)); fi; \
	if [ $$failed -eq 2 ]; then echo "PASS utilization fault: the wider die and the bound of 1% both failed"; \
	else echo "FAIL utilization fault: $$failed of 2 altered inputs failed"; exit 1; fi

-include tools/grade_checks.mk
