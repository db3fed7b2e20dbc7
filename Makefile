LEVELS := dcn_tile dcn_offset dcn_top
LEVEL ?= dcn_top
BUILD := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.NOTINTERMEDIATE: $(BUILD)/%/1_synth.inputs $(BUILD)/%/1_synth_equivalence.inputs $(BUILD)/%/1_synth_equivalence.pass \
  $(BUILD)/%/3_place_equivalence.inputs $(BUILD)/%/3_place_equivalence.pass $(BUILD)/%/1_synth.timing.rpt
.PHONY: synth synth-all equivalence equivalence-all equivalence-place timing timing-all floorplan place FORCE
FORCE:

# LEVELS
# The top is built with the partitions as black boxes; each partition has its own netlist.
dcn_tile_CLOCKS := clk
dcn_tile_RESETS := rst_n
dcn_offset_CLOCKS := clk
dcn_offset_RESETS := rst_n
dcn_top_CLOCKS := clk pclk
dcn_top_RESETS := rst_n presetn
dcn_top_BOXES := dcn_tile dcn_offset

# RTL of a level, packages first
rtl_of = $(shell python3 scripts/rtl_files.py $(1) $(if $($(1)_BOXES),--boxes $($(1)_BOXES)))

# SLOW CORNER
# LVT first (it sets the units), then SLVT and RVT; the memories last, whose
# Liberty is typical only and in ns.
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
MACRO_LIBS := $(patsubst %,$(ASAP7_LIB)/%.lib,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_64x28)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of its input files and of
# its settings. The stamp is rewritten only when that hash changes, so a stage
# is redone when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@; fi
endef

# SYNTHESIS AND EQUIVALENCE
synth: $(BUILD)/$(LEVEL)/1_synth.v
synth-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)
equivalence: equivalence-$(LEVEL)
equivalence-all: $(addprefix equivalence-,$(LEVELS))
equivalence-place: equivalence-place-$(LEVEL)
include tools/synth.mk

# PRE-LAYOUT TIMING
# The synthesized netlist at the slow corner, with ideal clocks and no wires,
# in each mode. The top is timed flat with its partitions' netlists.
timing: timing-$(LEVEL)
timing-all: $(addprefix timing-,$(LEVELS))
timing-%: $(BUILD)/%/1_synth.timing.rpt
	@grep -h '^MODE\|^worst\|^tns' $<

timing_netlists = $(foreach box,$($(1)_BOXES),$(BUILD)/$(box)/1_synth.v) $(BUILD)/$(1)/1_synth.v

$(BUILD)/%/1_synth.timing.rpt: $(BUILD)/%/1_synth.v sdc/%.sdc scripts/sta_synth.tcl $$(call timing_netlists,$$*)
	@rm -f $@.new
	@for mode in flow func shift; do \
	  env $$([ $$mode = flow ] || echo SIGNOFF_MODE=$$mode) TOP=$* SDC=sdc/$*.sdc \
	    NETLISTS="$(call timing_netlists,$*)" LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	    sta -no_init -exit scripts/sta_synth.tcl 2>&1 | grep -v '^Warning 1212' >> $@.new || exit 1; \
	done
	@mv $@.new $@

# EARLY SIGN-OFF
# Constraints and exceptions of each mode, held to the limits on the synthesized netlist.
.PHONY: early early-all
early: early-$(LEVEL)
early-all: $(addprefix early-,$(LEVELS))
early-%: $(BUILD)/%/1_synth.v
	signoff run signoff/$*.toml --early $<

# LAYOUT
# Floorplan and placement rules come from tools/layout.mk.
floorplan: $(BUILD)/$(LEVEL)/2_floorplan.odb
place: $(BUILD)/$(LEVEL)/3_place.odb

# Placement writes its netlist beside the database.
$(BUILD)/%/3_place.v: $(BUILD)/%/3_place.odb
	@test -f $@
-include tools/layout.mk
ifeq ($(wildcard tools/layout.mk),)
$(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_place.odb:
	@echo "$@: the layout rules (tools/layout.mk) are not in place" >&2; exit 1
endif

# SPARE CELLS AND FUNCTIONAL ECOS
# Spare groups are added to the routed base databases (tools/spare.mk); the
# patches in eco/ go on a copy of the RTL, synthesized and laid onto the
# spared databases (tools/eco.mk).
.PHONY: eco
eco: eco-all
-include tools/spare.mk
-include tools/eco.mk

# METAL REVISION
# The third ECO's patch on a copy of the RTL with the first two, and its
# synthesis (rules in tools/metal.mk).
-include tools/metal.mk
-include tools/grade.mk

# CONTINUOUS INTEGRATION
# The checks of every landing, from a clean checkout (.ci/run); the steps are in scripts/ci.mk.
.PHONY: ci
ci:
	@mkdir -p $(BUILD)
	@python3 scripts/ci.py
include scripts/ci.mk

# OWN CHECKS
# What sign-off doesn't measure (make own-checks); the simulations are in
# tools/own_checks.mk.
include scripts/own_checks.mk
-include tools/own_checks.mk
include scripts/grade_checks.mk

# SIGN-OFF
# Every level from its RTL to GDS and views; the spare stage on the routed
# base levels, the ECO stage on the spared ones and the metal-only change on
# the ECO revision; then the sign-off command on each level of each revision
# into build/signoff/NAME (partitions first, since a top's levels check reads
# their reports there), the own checks on the base, and the spare census,
# supply grid, drop sum, flat timing, clock balance and scan shift of the
# later revisions, with the unchanged wiring of the metal revision and the third
# ECO's bench on its RTL and routed netlists. Every run goes
# on after a failure, and the count of failures decides. SIGNOFF_RELEASE=1
# runs each level with the release bars. The feed points of the top follow
# its final DEF.
SIGNOFF_JOBS ?= 8
SIGNOFF_RELEASE ?=
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs, for a commit of its own
SIGNOFF_RECORD ?=
SIGNOFF_CONFIGS := dcn_tile dcn_offset dcn_top dcn_tile_spare dcn_offset_spare dcn_top_spare dcn_offset_eco dcn_top_eco \
  dcn_offset_metal dcn_top_metal
# The chip's M8 supply straps, east-west, as the integration notes state
M8_PITCH_UM := 40
.PHONY: signoff signoff-layout signoff-eco-layout own-ir-spare own-ir-eco own-ir-metal
signoff-layout: handoff-dcn_tile handoff-dcn_offset handoff-dcn_top final-dcn_tile final-dcn_offset final-dcn_top
	python3 scripts/power_feed.py $(BUILD)/dcn_top/6_final.def $(BUILD)/dcn_top/feed.toml --pitch $(M8_PITCH_UM)
	cmp $(BUILD)/dcn_top/feed.toml signoff/dcn_top.feed.toml

# The spared levels, the ECO and the metal revisions with their views; their grid is
# the base's, so the base feed points serve them.
signoff-eco-layout: signoff-layout
	$(MAKE) spare-all spare-handoff
	$(MAKE) eco-all eco-handoff
	$(MAKE) metal-all metal-handoff

signoff: signoff-eco-layout
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record) \
	    || { failed=$$((failed + 1)); echo "FAIL sign-off of $$config"; }; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_STAGE=final || { failed=$$((failed + 1)); echo "FAIL own checks"; }; \
	for check in own-spare-census own-grid-spare own-ir-spare own-timing-flat-spare own-clock-flat-spare own-scan-spare \
	  own-scan-spare-fault; do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
	done; \
	for check in own-ir-eco own-timing-flat-eco own-grid-eco own-clock-flat-eco own-scan-eco own-scan-eco-fault; do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
	done; \
	for check in own-eco3-bench own-eco3-bench-fault own-eco3-bench-gate own-eco3-bench-gate-fault own-wiring-metal own-wiring-metal-fault own-grid-metal own-ir-metal own-timing-flat-metal own-clock-flat-metal \
	  own-scan-metal own-scan-metal-fault; do \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
	done; \
	$(MAKE) --no-print-directory signoff-tables || { failed=$$((failed + 1)); echo "FAIL signoff-tables"; }; \
	echo "sign-off: $(words $(SIGNOFF_CONFIGS)) runs and the own checks, $$failed failed"; \
	test $$failed -eq 0

# Timing and IR of every level of both revisions, from the runs' reports
.PHONY: signoff-tables
signoff-tables:
	python3 scripts/signoff_table.py --reports $(BUILD)/signoff --out $(BUILD)/signoff/tables.rst $(SIGNOFF_CONFIGS)

# The drop sums of the spared levels and of the ECO revision (the spared
# tile, the ECO offset partition and the ECO top)
own-ir-spare:
	@python3 scripts/ir_budget.py --top dcn_top --partitions $(OWN_PARTITIONS) --reports $(BUILD)/signoff --limits signoff \
	  --run dcn_top=dcn_top_spare dcn_offset=dcn_offset_spare dcn_tile=dcn_tile_spare

own-ir-eco:
	@python3 scripts/ir_budget.py --top dcn_top --partitions $(OWN_PARTITIONS) --reports $(BUILD)/signoff --limits signoff \
	  --run dcn_top=dcn_top_eco dcn_offset=dcn_offset_eco dcn_tile=dcn_tile_spare

own-ir-metal:
	@python3 scripts/ir_budget.py --top dcn_top --partitions $(OWN_PARTITIONS) --reports $(BUILD)/signoff --limits signoff \
	  --run dcn_top=dcn_top_metal dcn_offset=dcn_offset_metal dcn_tile=dcn_tile_spare
