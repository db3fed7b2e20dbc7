# OWN CHECKS
# What sign-off does not measure: scan shift through every chain, unknown
# control outputs after reset, flat timing and the clock distribution across
# the levels, the SLVT share of each level, the sum of the levels' IR drops,
# the floorplan targets, and the supply grid of the ECO levels.
# Each check reads what the build has left and builds nothing, so a missing
# netlist, report or view fails it. The simulation rules are in
# tools/own_checks.mk.
OWN_DIR ?= $(BUILD)/own_checks
OWN_LEVELS := dcn_tile dcn_offset dcn_top
OWN_PARTITIONS := dcn_tile dcn_offset
OWN_TARGETS := $(addprefix own-scan-,$(OWN_LEVELS)) own-xcheck own-timing-flat own-clock-flat \
  $(addprefix own-vt-,$(OWN_LEVELS)) own-ir own-ir-top $(addprefix own-floorplan-,$(OWN_LEVELS))

.PHONY: own-checks own-timing-flat own-clock-flat own-clock-flat-fault own-ir own-ir-top own-xcheck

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
# A level's sign-off run is the level's name, unless OWN_RUN_LEVEL names
# another (the ECO revision's runs)
own_run = $(or $(OWN_RUN_$(1)),$(1))
own_netlist_final = $(BUILD)/signoff/$(call own_run,$(1))/layout/final.v
own_spef_final = $(BUILD)/signoff/$(call own_run,$(1))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
own_netlists = $(foreach level,$(OWN_PARTITIONS) dcn_top,$(call own_netlist_$(OWN_STAGE),$(level)))
own_top_spef = $(if $(filter final,$(OWN_STAGE)),$(call own_spef_final,dcn_top,$(1)))
own_partition_spef = $(if $(filter final,$(OWN_STAGE)),$(foreach level,$(OWN_PARTITIONS),$(level) $(call own_spef_final,$(level),$(1))))
OWN_TOP_SDC ?= sdc/dcn_top.sdc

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
	      TOP_SPEF="$$top_spef" PARTITION_SPEF="$$partition_spef" SDC=$(OWN_TOP_SDC) \
	      sta -no_init -exit scripts/sta_flat.tcl > $$log 2>&1 || status=1; \
	    grep -h '^PASS\|^FAIL\|^note' $$log; \
	    grep -q '^PASS hold' $$log && grep -q '^PASS setup' $$log && grep -q '^PASS clocks' $$log || status=1; \
	  done; \
	done; \
	exit $$status

# The same on the spared levels, and on the ECO revision's: the spared tile,
# the ECO offset partition and the ECO top
.PHONY: own-timing-flat-spare own-timing-flat-eco
own-timing-flat-spare:
	@$(MAKE) --no-print-directory own-timing-flat OWN_STAGE=final OWN_DIR=$(OWN_DIR)/spare \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_spare OWN_RUN_dcn_top=dcn_top_spare

own-timing-flat-eco:
	@$(MAKE) --no-print-directory own-timing-flat OWN_STAGE=final OWN_DIR=$(OWN_DIR)/eco \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_eco OWN_RUN_dcn_top=dcn_top_eco

.PHONY: own-timing-flat-metal
own-timing-flat-metal:
	@$(MAKE) --no-print-directory own-timing-flat OWN_STAGE=final OWN_DIR=$(OWN_DIR)/metal \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_metal OWN_RUN_dcn_top=dcn_top_metal

# CLOCK DISTRIBUTION
# Insertion delay from the clk and pclk ports to every register and memory
# clock pin of the strip, read as in the flat timing check from the levels'
# routed netlists and parasitics. The placed netlists hold no clock tree, so
# only OWN_STAGE=final measures anything. The bound in ps on the spread of
# the levels' mean insertion delays is the specification's (Clock tree).
OWN_CLOCK_BALANCE := 10
OWN_MEMORIES := $(basename $(notdir $(MACRO_LIBS)))
OWN_CLOCK_DIR ?= $(OWN_DIR)/clock
OWN_CLOCK_TOP_NETLIST ?= $(call own_netlist_final,dcn_top)
own_clock_netlists = $(foreach level,$(OWN_PARTITIONS),$(call own_netlist_final,$(level))) $(OWN_CLOCK_TOP_NETLIST)
own_clock_header := clock mode  cor group      sinks     min    mean     max   skew

own-clock-flat:
	@test "$(OWN_STAGE)" = final || { echo "FAIL clock distribution: the netlists of OWN_STAGE=$(OWN_STAGE) hold no clock tree to measure; the check reads the routed levels (OWN_STAGE=final)"; exit 1; }
	@mkdir -p $(OWN_CLOCK_DIR)
	@status=0; \
	echo "$(own_clock_header)" > $(OWN_CLOCK_DIR)/distribution.txt; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    log=$(OWN_CLOCK_DIR)/$${mode}_$${corner}.log; table=$(OWN_CLOCK_DIR)/$${mode}_$${corner}.txt; \
	    rm -f $$table; \
	    libs="$(own_libs_slow)"; top_spef="$(call own_spef_final,dcn_top,slow)"; \
	    partition_spef="$(foreach level,$(OWN_PARTITIONS),$(level) $(call own_spef_final,$(level),slow))"; \
	    if [ $$corner = fast ]; then \
	      libs="$(own_libs_fast)"; top_spef="$(call own_spef_final,dcn_top,fast)"; \
	      partition_spef="$(foreach level,$(OWN_PARTITIONS),$(level) $(call own_spef_final,$(level),fast))"; \
	    fi; \
	    env SIGNOFF_MODE=$$mode CORNER=$$corner TOP=dcn_top LIBS="$$libs" NETLISTS="$(own_clock_netlists)" \
	      TOP_SPEF="$$top_spef" PARTITION_SPEF="$$partition_spef" SDC=$(OWN_TOP_SDC) \
	      CLOCKS="clk pclk" BALANCED_CLOCKS=clk BALANCE=$(OWN_CLOCK_BALANCE) MEMORIES="$(OWN_MEMORIES)" TABLE=$$table \
	      sta -no_init -exit scripts/clock_flat.tcl > $$log 2>&1 || status=1; \
	    test -f $$table && cat $$table >> $(OWN_CLOCK_DIR)/distribution.txt; \
	    grep -h '^PASS\|^FAIL' $$log || echo "FAIL clock distribution $$mode $$corner: no verdict, the session ended with: $$(tail -n 1 $$log)"; \
	    grep -q '^PASS balance clk' $$log && grep -q '^PASS sinks pclk' $$log || status=1; \
	  done; \
	done; \
	cat $(OWN_CLOCK_DIR)/distribution.txt; \
	exit $$status

# The same on the spared levels and on the ECO revision's
.PHONY: own-clock-flat-spare own-clock-flat-eco
own-clock-flat-spare:
	@$(MAKE) --no-print-directory own-clock-flat OWN_STAGE=final OWN_CLOCK_DIR=$(OWN_DIR)/spare/clock \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_spare OWN_RUN_dcn_top=dcn_top_spare

own-clock-flat-eco:
	@$(MAKE) --no-print-directory own-clock-flat OWN_STAGE=final OWN_CLOCK_DIR=$(OWN_DIR)/eco/clock \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_eco OWN_RUN_dcn_top=dcn_top_eco

.PHONY: own-clock-flat-metal
own-clock-flat-metal:
	@$(MAKE) --no-print-directory own-clock-flat OWN_STAGE=final OWN_CLOCK_DIR=$(OWN_DIR)/metal/clock \
	  OWN_RUN_dcn_tile=dcn_tile_spare OWN_RUN_dcn_offset=dcn_offset_metal OWN_RUN_dcn_top=dcn_top_metal

# The same check on a copy of the top's netlist in which one partition's
# branch drives its clock pin through extra delay buffers. It must fail with
# that copy as the latest level in every mode and corner.
OWN_CLOCK_FAULT_COPY ?= u_tile3
OWN_CLOCK_FAULT_BUFFERS ?= 3
OWN_CLOCK_FAULT_CELL := BUFx2_ASAP7_75t_L

own-clock-flat-fault:
	@mkdir -p $(OWN_CLOCK_DIR)/fault
	@awk -v copy=$(OWN_CLOCK_FAULT_COPY) -v count=$(OWN_CLOCK_FAULT_BUFFERS) -v cell=$(OWN_CLOCK_FAULT_CELL) ' \
	  $$2 == copy && $$3 ~ /^\(/ { inside = 1 } \
	  inside && match($$0, /\.clk\([^)]*\)/) { \
	    branch = substr($$0, RSTART + 5, RLENGTH - 6); sub(/\.clk\([^)]*\)/, ".clk(clk_fault_" count ")") \
	  } \
	  inside && /\);$$/ { inside = 0 } \
	  /^endmodule/ && branch != "" { \
	    for (step = 1; step <= count; step++) { \
	      print " wire clk_fault_" step ";"; \
	      print " " cell " clk_fault_delay_" step " (.A(" (step == 1 ? branch : "clk_fault_" (step - 1)) "), .Y(clk_fault_" step "));" \
	    } \
	    branch = "" \
	  } \
	  { print }' $(call own_netlist_final,dcn_top) > $(OWN_CLOCK_DIR)/fault/dcn_top.v
	@grep -q 'clk_fault_delay_1 ' $(OWN_CLOCK_DIR)/fault/dcn_top.v || { echo "FAIL clock fault: no clock pin of $(OWN_CLOCK_FAULT_COPY) found"; exit 1; }
	@$(MAKE) --no-print-directory own-clock-flat OWN_STAGE=final OWN_CLOCK_DIR=$(OWN_CLOCK_DIR)/fault \
	  OWN_CLOCK_TOP_NETLIST=$(OWN_CLOCK_DIR)/fault/dcn_top.v > $(OWN_CLOCK_DIR)/fault/check.log; \
	  status=$$?; grep '^PASS\|^FAIL' $(OWN_CLOCK_DIR)/fault/check.log; \
	  seen=$$(grep -c '^FAIL balance clk .* to $(OWN_CLOCK_FAULT_COPY) ' $(OWN_CLOCK_DIR)/fault/check.log); \
	  if [ $$status -ne 0 ] && [ $$seen -eq $(words $(foreach mode,$(OWN_MODES),$(OWN_CORNERS))) ]; then \
	    echo "PASS clock fault: with $(OWN_CLOCK_FAULT_BUFFERS) delay cells ahead of its clock pin, $(OWN_CLOCK_FAULT_COPY) failed $$seen of $(words $(foreach mode,$(OWN_MODES),$(OWN_CORNERS))) sessions as the latest level"; \
	  else \
	    echo "FAIL clock fault: $(OWN_CLOCK_FAULT_COPY) failed as the latest level in $$seen of $(words $(foreach mode,$(OWN_MODES),$(OWN_CORNERS))) sessions"; exit 1; \
	  fi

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

# SUPPLY GRID OF THE SPARED AND ECO LEVELS
# The supply nets' special wires and vias, their via definitions and the
# supply pins of each spared level against its base DEF, and of each ECO
# level against its spared DEF. Sign-off's frozen check can't hold them,
# because every layer of the grid also carries the stages' signal wires.
OWN_SPARE_BUILD ?= $(BUILD)/spare
OWN_ECO_BUILD ?= $(BUILD)/eco
OWN_ECO_LEVELS := dcn_offset dcn_top
.PHONY: own-grid-spare own-grid-eco own-grid-eco-fault

# The base top with the PREADY ECO against the base top
.PHONY: own-grid-pready
own-grid-pready:
	@python3 scripts/grid_frozen.py $(BUILD)/dcn_top/6_final.def $(PREADY_BUILD)/dcn_top/6_final.def --name "PREADY dcn_top"

own-grid-spare-%:
	@python3 scripts/grid_frozen.py $(BUILD)/$*/6_final.def $(OWN_SPARE_BUILD)/$*/6_final.def --name "spared $*"

own-grid-spare:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  $(MAKE) --no-print-directory own-grid-spare-$$level || status=1; \
	done; \
	exit $$status

own-grid-eco-%:
	@python3 scripts/grid_frozen.py $(OWN_SPARE_BUILD)/$*/6_final.def $(OWN_ECO_BUILD)/$*/6_final.def --name "ECO $*"

OWN_METAL_BUILD ?= $(BUILD)/metal
.PHONY: own-grid-metal
own-grid-metal-%:
	@python3 scripts/grid_frozen.py $(OWN_ECO_BUILD)/$*/6_final.def $(OWN_METAL_BUILD)/$*/6_final.def --name "metal $*"

own-grid-metal:
	@status=0; \
	for level in $(OWN_ECO_LEVELS); do \
	  $(MAKE) --no-print-directory own-grid-metal-$$level || status=1; \
	done; \
	exit $$status

own-grid-eco:
	@status=0; \
	for level in $(OWN_ECO_LEVELS); do \
	  $(MAKE) --no-print-directory own-grid-eco-$$level || status=1; \
	done; \
	exit $$status

# The same check on altered copies of the ECO offset partition's DEF: one
# M5 strap moved by 54 nm, one V5 array dropped, no SPECIALNETS section and
# a point that can't be read, and a DEF that is missing. Each must fail.
OWN_GRID_FAULT_DIR := $(OWN_DIR)/grid_fault
own_grid_fault_def := $(OWN_ECO_BUILD)/dcn_offset/6_final.def
own_grid_special = /^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 }

own-grid-eco-fault:
	@mkdir -p $(OWN_GRID_FAULT_DIR)
	@test -f $(own_grid_fault_def) || { echo "FAIL grid fault: no $(own_grid_fault_def)"; exit 1; }
	@awk '$(own_grid_special) special && !done && $$1 == "NEW" && $$2 == "M5" && $$3 != "0" && $$6 == "STRIPE" { $$8 += 54; $$12 += 54; done = 1 } { print }' \
	  $(own_grid_fault_def) > $(OWN_GRID_FAULT_DIR)/moved.def
	@awk '$(own_grid_special) special && !done && $$1 == "NEW" && $$2 == "M5" && $$NF ~ /^via5_6/ { done = 1; next } { print }' \
	  $(own_grid_fault_def) > $(OWN_GRID_FAULT_DIR)/dropped.def
	@awk '$(own_grid_special) !special && !/^END SPECIALNETS/ { print }' $(own_grid_fault_def) > $(OWN_GRID_FAULT_DIR)/no_section.def
	@awk '$(own_grid_special) special && !done && $$1 == "NEW" && $$2 == "M5" && $$3 != "0" { $$8 = $$8 ".5"; done = 1 } { print }' \
	  $(own_grid_fault_def) > $(OWN_GRID_FAULT_DIR)/unread.def
	@failed=0; \
	for copy in moved dropped no_section unread missing; do \
	  python3 scripts/grid_frozen.py $(OWN_SPARE_BUILD)/dcn_offset/6_final.def $(OWN_GRID_FAULT_DIR)/$$copy.def --name "$$copy copy" \
	    > $(OWN_GRID_FAULT_DIR)/$$copy.log; status=$$?; \
	  grep '^FAIL' $(OWN_GRID_FAULT_DIR)/$$copy.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL' $(OWN_GRID_FAULT_DIR)/$$copy.log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 5 ]; then echo "PASS grid fault: all 5 altered inputs failed"; \
	else echo "FAIL grid fault: $$failed of 5 altered inputs failed"; exit 1; fi

# SPARE CELLS
# The spares of each spared level by kind, their ties and free-running
# clocks, the largest distance from a standard cell to the nearest spare
# gate and flop, and at the top the repeaters' pitch along both bands. The
# counts and the pitch are the specification's (ECOs, spare cells).
OWN_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
own_spare_options_dcn_tile := --min-gates 80 --min-flops 8
own_spare_options_dcn_offset := --min-gates 100 --min-flops 8
own_spare_options_dcn_top := --min-gates 100 --min-flops 8 --clocks clk pclk --band-pitch-um 100 \
  --lef $(foreach level,$(OWN_PARTITIONS),$(OWN_SPARE_BUILD)/$(level)/$(level).lef)
.PHONY: own-spare-census

own-spare-census-%:
	@mkdir -p $(OWN_DIR)/spare
	@python3 scripts/spare_census.py $(OWN_SPARE_BUILD)/$*/6_final.def --lef $(OWN_CELL_LEFS) $(own_spare_options_$*) \
	  --out $(OWN_DIR)/spare/census_$*.txt

own-spare-census:
	@status=0; \
	for level in $(OWN_LEVELS); do \
	  echo "$$level:"; \
	  $(MAKE) --no-print-directory own-spare-census-$$level || status=1; \
	done; \
	exit $$status

# UNCHANGED WIRING OF THE METAL REVISION
# Every net that the metal-only change does not list keeps its pins and its
# wiring, clock nets included, against the ECO revision's DEF, and the
# changed nets use only the layers of each level's route, with M1 for the
# via pads on cell pins.
OWN_METAL_LAYERS_dcn_offset ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
OWN_METAL_LAYERS_dcn_top ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
OWN_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
.PHONY: own-wiring-metal own-wiring-metal-fault

own-wiring-metal-%:
	@python3 scripts/wiring_compare.py $(OWN_ECO_BUILD)/$*/6_final.def $(OWN_METAL_BUILD)/$*/6_final.def \
	  $(OWN_METAL_BUILD)/$*/changed_nets.txt --lef $(OWN_TECH_LEF) --layers $(OWN_METAL_LAYERS_$*) --name "metal $*"

own-wiring-metal:
	@status=0; \
	for level in $(OWN_ECO_LEVELS); do \
	  $(MAKE) --no-print-directory own-wiring-metal-$$level || status=1; \
	done; \
	exit $$status

# The same check on altered copies of the metal offset partition's DEF: one
# clock net's wire moved by 54 nm, and one unchanged net left out. Each must
# fail.
OWN_WIRING_FAULT_DIR := $(OWN_DIR)/wiring_fault
own_wiring_fault_def := $(OWN_METAL_BUILD)/dcn_offset/6_final.def

own-wiring-metal-fault:
	@mkdir -p $(OWN_WIRING_FAULT_DIR)
	@test -f $(own_wiring_fault_def) || { echo "FAIL wiring fault: no $(own_wiring_fault_def)"; exit 1; }
	@awk '/^NETS/ { nets = 1 } nets && !net && /^    - clknet_/ { net = 1 } \
	  net && !done && match($$0, /\( [0-9]+ [0-9]+ \)/) { split(substr($$0, RSTART + 2), point, " "); \
	  sub(/\( [0-9]+ /, "( " point[1] + 54 " "); done = 1 } { print }' $(own_wiring_fault_def) > $(OWN_WIRING_FAULT_DIR)/moved.def
	@awk '/^NETS/ { nets = 1; sub(/[0-9]+/, $$2 - 1) } nets && !gone && /^    - _[0-9]+_ / { skip = 1; gone = 1 } \
	  !skip { print } skip && /;[ ]*$$/ { skip = 0 }' $(own_wiring_fault_def) > $(OWN_WIRING_FAULT_DIR)/missing.def
	@failed=0; \
	for copy in moved missing; do \
	  python3 scripts/wiring_compare.py $(OWN_ECO_BUILD)/dcn_offset/6_final.def $(OWN_WIRING_FAULT_DIR)/$$copy.def \
	    $(OWN_METAL_BUILD)/dcn_offset/changed_nets.txt --name "$$copy copy" > $(OWN_WIRING_FAULT_DIR)/$$copy.log; status=$$?; \
	  grep '^FAIL' $(OWN_WIRING_FAULT_DIR)/$$copy.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL' $(OWN_WIRING_FAULT_DIR)/$$copy.log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 2 ]; then echo "PASS wiring fault: both altered inputs failed"; \
	else echo "FAIL wiring fault: $$failed of 2 altered inputs failed"; exit 1; fi

# TOP REGISTER SETUP AGAINST RELEASE 1.1
# Each top's worst register-to-register setup at SS in its sign-off run may
# lie at most 5 ps under release 1.1's (run r20: base top +89.0 ps, ECO top
# +87.2 ps), and never under its own figure before the PREADY change (runs
# r20 and r23). Pairs of run, 1.1's figure and the figure before.
OWN_REGISTER_SETUP := dcn_top:89.0:89.0 dcn_top_spare:89.0:88.6 dcn_top_eco:87.2:80.4 dcn_top_metal:87.2:76.0

own-register-setup:
	@status=0; \
	for entry in $(OWN_REGISTER_SETUP); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  python3 scripts/register_setup.py $(BUILD)/signoff/$$1 --reference $$2 --before $$3 || status=1; \
	done; \
	exit $$status

# The same check on the worst ends of run r27's ECO top, which must fail
own-register-setup-fault:
	@python3 scripts/register_setup.py tests/register_setup/r27_dcn_top_eco.tsv --reference 87.2 --before 80.4; \
	if [ $$? -eq 1 ]; then echo "PASS register setup fault: run r27's ECO top failed"; \
	else echo "FAIL register setup fault: run r27's ECO top was not refused"; exit 1; fi
.PHONY: own-register-setup own-register-setup-fault
