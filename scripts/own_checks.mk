# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, unknown
# control outputs after reset, flat timing across the levels, the SLVT share
# of each level, the sum of the levels' IR drops, and the floorplan targets.
# Each check reads what the build has left and builds nothing, so a missing
# netlist, report or view fails it. The simulation rules are in
# tools/own_checks.mk.
OWN_DIR ?= $(BUILD)/own_checks
OWN_LEVELS := dcn_tile dcn_offset dcn_top
OWN_PARTITIONS := dcn_tile dcn_offset
OWN_TARGETS := $(addprefix own-scan-,$(OWN_LEVELS)) own-xcheck own-timing-flat \
  $(addprefix own-vt-,$(OWN_LEVELS)) own-ir own-ir-top $(addprefix own-floorplan-,$(OWN_LEVELS))

.PHONY: own-checks own-timing-flat own-ir own-ir-top own-xcheck

# Every check runs, and the count of failed targets decides.
own-checks:
	@failed=0; \
	for target in $(OWN_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "FAIL $$target"; }; \
	done; \
	echo "own checks: $(words $(OWN_TARGETS)) targets, $$failed failed"; \
	test $$failed -eq 0

# FLAT TIMING
# OWN_STAGE=place times the placed netlists without parasitics. OWN_STAGE=final
# reads each level's routed netlist and parasitics from its full sign-off run,
# and every one of those files must exist.
OWN_STAGE ?= place
OWN_MODES := func shift
OWN_CORNERS := slow fast
FAST_LIBS := $(foreach vt,LVT SLVT RVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz)
own_libs_slow := $(SLOW_LIBS) $(MACRO_LIBS)
own_libs_fast := $(FAST_LIBS) $(MACRO_LIBS)
own_netlist_place = $(BUILD)/$(1)/3_place.v
own_netlist_final = $(BUILD)/signoff/$(1)/layout/final.v
own_spef_final = $(BUILD)/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
own_netlists = $(foreach level,$(OWN_PARTITIONS) dcn_top,$(call own_netlist_$(OWN_STAGE),$(level)))
own_top_spef = $(if $(filter final,$(OWN_STAGE)),$(call own_spef_final,dcn_top,$(1)))
own_partition_spef = $(if $(filter final,$(OWN_STAGE)),$(foreach level,$(OWN_PARTITIONS),$(level) $(call own_spef_final,$(level),$(1))))

own-timing-flat:
	@mkdir -p $(OWN_DIR)/timing
	@test -n "$(filter $(OWN_STAGE),place final)" || { echo "FAIL flat timing: unknown stage $(OWN_STAGE)"; exit 1; }
	@status=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    log=$(OWN_DIR)/timing/$${mode}_$${corner}.log; \
	    libs="$(own_libs_slow)"; top_spef="$(call own_top_spef,slow)"; partition_spef="$(call own_partition_spef,slow)"; \
	    if [ $$corner = fast ]; then \
	      libs="$(own_libs_fast)"; top_spef="$(call own_top_spef,fast)"; partition_spef="$(call own_partition_spef,fast)"; \
	    fi; \
	    env SIGNOFF_MODE=$$mode CORNER=$$corner TOP=dcn_top LIBS="$$libs" NETLISTS="$(own_netlists)" \
	      TOP_SPEF="$$top_spef" PARTITION_SPEF="$$partition_spef" SDC=sdc/dcn_top.sdc \
	      sta -no_init -exit scripts/sta_flat.tcl > $$log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL\|^note' $$log; \
	    grep -q '^PASS hold' $$log && grep -q '^PASS setup' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# SLVT SHARE
OWN_VT_STAGES ?= 1_synth 3_place

own-vt-%:
	@python3 scripts/vt_share.py $* $(foreach stage,$(OWN_VT_STAGES),$(BUILD)/$*/$(stage).v)

# IR DROP OF THE LEVELS TOGETHER
own-ir:
	@python3 scripts/ir_budget.py --top dcn_top --partitions $(OWN_PARTITIONS) --reports $(BUILD)/signoff --limits signoff

# The top's grid with each partition's current spread evenly over the vias on
# its supply pins, fed at the chip's M8 rows, and the rail's sum with the
# worst partition. It stands in for the top's sign-off drop, which takes each
# partition's current in at the middle of its pin straps.
own-ir-top:
	@python3 scripts/top_grid_drop.py --def $(BUILD)/signoff/dcn_top/layout/final.def \
	  --lef $(foreach level,$(OWN_PARTITIONS),$(BUILD)/$(level)/$(level).lef) \
	  --power $(BUILD)/signoff/dcn_top/power/instances.tsv \
	  --partition-reports $(foreach level,$(OWN_PARTITIONS),$(BUILD)/signoff/$(level)/report.json) \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --pitch $(M8_PITCH_UM) --limits signoff/dcn_top.limits.toml

# FLOORPLAN TARGETS
# The placed level's utilization, keep-outs, pin edges, layers and chains, and
# at the top the channels and the strip's aspect, from its DEF.
own_floorplan_lefs = $(if $(filter dcn_top,$(1)),$(foreach level,$(OWN_PARTITIONS),$(BUILD)/$(level)/$(level).lef))

own-floorplan-%:
	@for file in $(BUILD)/$*/3_place.def $(call own_floorplan_lefs,$*); do \
	  test -f $$file || { echo "FAIL floorplan of $*: no $$file"; exit 1; }; \
	done
	@FLOW_HOME=$(FLOW_HOME) python3 flow/check_floorplan.py $* $(BUILD)/$*/3_place.def flow/$*.cfg.tcl $(call own_floorplan_lefs,$*)
