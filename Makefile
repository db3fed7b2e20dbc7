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
# The PREADY patches go on a copy of the RTL, whose top is laid onto the
# routed base top (tools/pready.mk). Spare groups are added to the routed base
# partitions and to that top (tools/spare.mk); the functional ECOs' patches
# go on a copy of the RTL, synthesized and laid onto the spared databases
# (tools/eco.mk).
.PHONY: eco
eco: eco-all
-include tools/pready.mk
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
include scripts/latency.mk
include scripts/grade_checks.mk

# APB RESET BENCH
# Transfers held through an APB reset, on the patched RTL of every revision
# (make own-apb-reset, and its fault twin own-apb-reset-fault).
include scripts/apb_reset.mk

# SIGN-OFF
# Every level is built from its RTL to GDS and views, with the PREADY ECO on
# the routed base top, the spare stage on the routed base levels, the ECO
# stage on the spared ones, the metal-only
# change on the ECO revision and the 1.2 GHz grade's own levels. The sign-off
# command then runs on each level of each revision into build/signoff/NAME,
# several levels at once under make -j. A top's run reads the reports of the
# partitions that its configuration's [[macro]] entries name, so it starts
# after their runs end, and it runs even when one of them failed. After all
# runs come the own checks on the base, and the spare census, supply grid,
# drop sum, flat timing, clock balance and scan shift of the later revisions
# and of the grade, with the unchanged wiring of the metal revision and the
# third ECO's bench on its RTL and routed netlists. Every run and check goes
# on after a failure, and the count of failures decides. Each run leaves its
# log, verdict and start and end times beside its folder (NAME.log,
# NAME.verdict, NAME.time), and the summary with the wall time of the whole
# command goes to build/signoff/signoff.summary. make signoff-1g2 signs off
# the grade alone with its own checks, its summary in signoff-1g2.summary.
# SIGNOFF_RELEASE=1 runs each level with the release bars. The feed points of
# the top follow its final DEF.
SIGNOFF_CMD ?= signoff
SIGNOFF_RELEASE ?=
# SIGNOFF_RECORD=1 renews runs/signoff.csv from these runs, for a commit of its own
SIGNOFF_RECORD ?=
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_BEGIN := $(shell date +%s)
SIGNOFF_CONFIGS := dcn_tile dcn_offset dcn_top dcn_tile_spare dcn_offset_spare dcn_top_spare dcn_offset_eco dcn_top_eco \
  dcn_offset_metal dcn_top_metal
SIGNOFF_1G2_CONFIGS := dcn_tile_1g2 dcn_offset_1g2 dcn_top_1g2
SIGNOFF_ALL_CONFIGS := $(SIGNOFF_CONFIGS) $(SIGNOFF_1G2_CONFIGS)

# Cores and runs at once
# Each run gets SIGNOFF_JOBS cores and waits for one of SIGNOFF_CORES /
# SIGNOFF_JOBS slots, so 4 runs of 3 cores share 12 of the machine's 15 cores
# however large make -j is. With --record the runs go one at a time on all 12,
# since every such run writes runs/signoff.csv.
SIGNOFF_CORES ?= 12
SIGNOFF_JOBS ?= $(if $(SIGNOFF_RECORD),$(SIGNOFF_CORES),3)
SIGNOFF_RUNS = $(or $(filter-out 0,$(shell echo $$(( $(SIGNOFF_CORES) / $(SIGNOFF_JOBS) )))),1)

# Layouts
# Both are built before any run, one after the other, since their sub-makes
# may reach the same files. Set empty, sign-off takes the layouts as they are.
SIGNOFF_LAYOUT ?= signoff-eco-layout
SIGNOFF_1G2_LAYOUT ?= signoff-1g2-layout

# Own checks of the later revisions and of the grade
REVISION_OWN_CHECKS := own-apb-reset own-apb-reset-fault own-latency own-latency-stage-fault own-latency-offset-fault \
  own-latency-wire-fault own-latency-once own-latency-once-fault own-latency-held own-grid-pready own-spare-census own-grid-spare own-ir-spare own-timing-flat-spare own-clock-flat-spare \
  own-scan-spare own-scan-spare-fault \
  own-ir-eco own-timing-flat-eco own-grid-eco own-clock-flat-eco own-scan-eco own-scan-eco-fault \
  own-eco3-bench own-eco3-bench-fault own-eco3-bench-gate own-eco3-bench-gate-fault own-wiring-metal \
  own-wiring-metal-fault own-grid-metal own-ir-metal own-timing-flat-metal own-clock-flat-metal own-scan-metal \
  own-scan-metal-fault own-register-setup own-register-setup-fault
GRADE_OWN_CHECKS := own-clock-flat-1g2 own-insertion-1g2 own-insertion-1g2-fault own-timing-flat-1g2 own-ir-1g2 \
  own-ir-top-1g2 own-scan-1g2 own-scan-1g2-fault own-spare-census-1g2 own-vt-1g2 own-utilization-1g2 \
  own-utilization-1g2-fault own-port-flops-1g2 own-port-flops-1g2-fault own-eco3-bench-1g2 own-eco3-bench-gate-1g2

# The chip's M8 supply straps, east-west, as the integration notes state
M8_PITCH_UM := 40
.PHONY: signoff signoff-1g2 signoff-layout signoff-eco-layout own-ir-spare own-ir-eco own-ir-metal
signoff-layout: handoff-dcn_tile handoff-dcn_offset handoff-dcn_top final-dcn_tile final-dcn_offset final-dcn_top
	python3 scripts/power_feed.py $(BUILD)/dcn_top/6_final.def $(BUILD)/dcn_top/feed.toml --pitch $(M8_PITCH_UM)
	cmp $(BUILD)/dcn_top/feed.toml signoff/dcn_top.feed.toml

# The base top with the PREADY ECO, the spared levels, the ECO and the metal
# revisions with their views; their grid is the base's, so the base feed
# points serve them.
signoff-eco-layout: signoff-layout
	$(MAKE) pready-all pready-handoff
	$(MAKE) spare-all spare-handoff
	$(MAKE) eco-all eco-handoff
	$(MAKE) metal-all metal-handoff

# Runs
# A run takes a free slot and holds it on descriptor 9, which the sign-off
# command does not inherit. Alone, a failed run stops make. Under signoff and
# signoff-1g2 it goes on and leaves its verdict to the summary.
signoff_reads = $(shell test -f signoff/$(1).toml && python3 -c "import sys, tomllib; \
  macros = tomllib.load(open(sys.argv[1], 'rb')).get('macro', []); \
  print(' '.join(m['report'].split('/')[-2] for m in macros if m.get('report', '').startswith('$(SIGNOFF_DIR)/')))" \
  signoff/$(1).toml)
signoff_targets := $(addprefix signoff-,$(SIGNOFF_ALL_CONFIGS))
.PHONY: $(signoff_targets)
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): $(SIGNOFF_LAYOUT)
$(addprefix signoff-,$(SIGNOFF_1G2_CONFIGS)): $(SIGNOFF_1G2_LAYOUT)
$(signoff_targets): signoff-%: $$(addprefix signoff-,$$(call signoff_reads,$$*))
	@mkdir -p $(SIGNOFF_DIR)
	@rm -rf $(SIGNOFF_DIR)/$* $(SIGNOFF_DIR)/$*.verdict $(SIGNOFF_DIR)/$*.time
	@slot=; \
	while [ -z "$$slot" ]; do \
	  for number in $$(seq $(SIGNOFF_RUNS)); do \
	    exec 9>> $(SIGNOFF_DIR)/.slot$$number; \
	    if flock -n 9; then slot=$$number; break; fi; \
	    exec 9>&-; \
	  done; \
	  [ -n "$$slot" ] || sleep 5; \
	done; \
	echo "start $$(date -u '+%s %FT%TZ')" > $(SIGNOFF_DIR)/$*.time; \
	echo "sign-off of $* started"; \
	$(SIGNOFF_CMD) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record) \
	  > $(SIGNOFF_DIR)/$*.log 2>&1 9>&-; \
	status=$$?; \
	echo "end $$(date -u '+%s %FT%TZ')" >> $(SIGNOFF_DIR)/$*.time; \
	exec 9>&-; \
	result=pass; [ $$status -eq 0 ] || result=fail; \
	echo "$$result, exit $$status: $$(tail -n 1 $(SIGNOFF_DIR)/$*.log)" > $(SIGNOFF_DIR)/$*.verdict; \
	echo "sign-off of $* $$(cat $(SIGNOFF_DIR)/$*.verdict)"; \
	[ $$status -eq 0 ] || [ -n "$(SIGNOFF_GO_ON)" ]

# Checks and summary
signoff_checks = for check in $(1); do \
  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
done;
signoff_summary = mkdir -p $(SIGNOFF_DIR); rm -f $(2); \
for config in $(1); do \
  verdict=$$(cat $(SIGNOFF_DIR)/$$config.verdict 2>/dev/null); \
  case "$$verdict" in pass*) ;; *) failed=$$((failed + 1)); verdict="$${verdict:-fail, no verdict}";; esac; \
  times=$$(awk '$$1 == "start" { start = $$2; from = $$3 } $$1 == "end" { end = $$2; to = $$3 } \
    END { if (start && end) printf "%s to %s, %d:%02d:%02d", from, to, \
    (end - start) / 3600, (end - start) % 3600 / 60, (end - start) % 60 }' $(SIGNOFF_DIR)/$$config.time 2>/dev/null); \
  echo "$$config: $$verdict ($${times:-no times})" | tee -a $(2); \
done; \
seconds=$$(($$(date +%s) - $(SIGNOFF_BEGIN))); \
printf 'sign-off: %d runs and the own checks, %d failed, wall time %d:%02d:%02d\n' $(words $(1)) $$failed \
  $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$((seconds % 60)) | tee -a $(2); \
test $$failed -eq 0

signoff signoff-1g2: SIGNOFF_GO_ON := 1
signoff: $(SIGNOFF_LAYOUT) .WAIT $(SIGNOFF_1G2_LAYOUT) .WAIT $(signoff_targets)
	@failed=0; \
	$(MAKE) --no-print-directory own-checks OWN_STAGE=final || { failed=$$((failed + 1)); echo "FAIL own checks"; }; \
	$(call signoff_checks,$(REVISION_OWN_CHECKS) $(GRADE_OWN_CHECKS) signoff-tables) \
	$(call signoff_summary,$(SIGNOFF_ALL_CONFIGS),$(SIGNOFF_DIR)/signoff.summary)

signoff-1g2: $(SIGNOFF_1G2_LAYOUT) .WAIT $(addprefix signoff-,$(SIGNOFF_1G2_CONFIGS))
	@failed=0; \
	$(call signoff_checks,$(GRADE_OWN_CHECKS) signoff-tables-1g2) \
	$(call signoff_summary,$(SIGNOFF_1G2_CONFIGS),$(SIGNOFF_DIR)/signoff-1g2.summary)

# Timing and IR of every level of every revision, and of the grade alone, from the runs' reports
.PHONY: signoff-tables signoff-tables-1g2
signoff-tables:
	python3 scripts/signoff_table.py --reports $(SIGNOFF_DIR) --out $(SIGNOFF_DIR)/tables.rst \
	  --title "Timing and IR of every revision" $(SIGNOFF_ALL_CONFIGS)

signoff-tables-1g2:
	python3 scripts/signoff_table.py --reports $(SIGNOFF_DIR) --out $(SIGNOFF_DIR)/tables_1g2.rst \
	  --title "Timing and IR of the 1.2 GHz grade" $(SIGNOFF_1G2_CONFIGS)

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
