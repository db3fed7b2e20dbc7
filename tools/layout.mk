# Floorplan, placement, clock tree, routing and hand-off views of the three
# levels with the place-and-route tool (laypnr), and the GDS merge in KLayout.
# Included by the root Makefile. Each stage saves its database and is redone
# when the content of one of its inputs changes.

LAYOUT_TOOL ?= laypnr
LAYOUT_PICTURE_TOOL ?= openroad
LAYOUT_THREADS ?= 4
LAYOUT_BUILD ?= build
LAYOUT_SDC_DIR ?= sdc
LAYOUT_FLOW := $(CURDIR)/flow
LAYOUT_LEVELS := dcn_tile dcn_offset dcn_top
LAYOUT_PARTITIONS := dcn_tile dcn_offset
LAYOUT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

LAYOUT_RESOLUTION_dcn_tile ?= 0.25
LAYOUT_RESOLUTION_dcn_offset ?= 0.2
LAYOUT_RESOLUTION_dcn_top ?= 0.6

LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_ROUTE_WNS_FLOOR_PS ?= -15
# At the top the flow's constraints leave scan_en free over one core cycle to
# every partition, a path that neither sign-off mode has (func holds scan_en
# low, shift runs at 10 ns); it sets the top's slack at global route.
LAYOUT_ROUTE_WNS_FLOOR_PS_dcn_top ?= -400

# A grade's settings over each level's own (LAYOUT_CFG_OVERLAY/LEVEL.cfg.tcl)
LAYOUT_CFG_OVERLAY ?=
layout_cfg = $(LAYOUT_FLOW)/$(1).cfg.tcl $(if $(LAYOUT_CFG_OVERLAY),$(LAYOUT_CFG_OVERLAY)/$(1).cfg.tcl)

# Extraction runs in OpenROAD, whose result equals sign-off's (flow/load.tcl)
LAYOUT_EXTRACT_TOOL ?= openroad
LAYOUT_SETTINGS := $(CURDIR)/tools/layout_settings.tcl
layout_common := $(LAYOUT_FLOW)/platform.tcl $(LAYOUT_FLOW)/load.tcl $(LAYOUT_FLOW)/derates.tcl \
  $(LAYOUT_FLOW)/extract.tcl $(LAYOUT_SETTINGS)
layout_views = $(foreach p,$(LAYOUT_PARTITIONS),$(CURDIR)/$(LAYOUT_BUILD)/$(p)/$(p))
# The same files as make names them in the partitions' rules
layout_view_files = $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/$(p))

# Stamp of the inputs' content: its time changes only when a hash does.
define layout_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |' > $@.$$PPID
	@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@; fi
endef

define layout_env
FLOW_DIR=$(LAYOUT_FLOW) LEVEL=$(1) THREADS=$(LAYOUT_THREADS) \
$(if $(LAYOUT_CFG_OVERLAY),LEVEL_OVERLAY=$(CURDIR)/$(LAYOUT_CFG_OVERLAY)/$(1).cfg.tcl) \
LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) EXTRACT_TOOL=$(LAYOUT_EXTRACT_TOOL) \
BUILD=$(CURDIR)/$(LAYOUT_BUILD)/$(1) \
NETLIST=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/1_synth.v \
SDC=$(CURDIR)/$(LAYOUT_SDC_DIR)/$(1).sdc \
$(if $(filter dcn_top,$(1)),BLOCK_VIEWS="$(layout_views)")
endef

define layout_level
# $(1): level
$(LAYOUT_BUILD)/$(1)/outline.stamp: $(LAYOUT_BUILD)/$(1)/1_synth.v $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(layout_common) $(LAYOUT_FLOW)/floorplan.tcl $(call layout_cfg,$(1)) \
    $(if $(filter dcn_top,$(1)),$(addsuffix .lef,$(layout_view_files))) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/2_1_outline.odb: $(LAYOUT_BUILD)/$(1)/outline.stamp
	$(call layout_env,$(1)) $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/floorplan.tcl > $(LAYOUT_BUILD)/$(1)/2_1_outline.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/2_1_outline.log; exit 1)

$(LAYOUT_BUILD)/$(1)/macro_plan.csv: $(LAYOUT_BUILD)/$(1)/2_1_outline.odb $(LAYOUT_FLOW)/plan_macros.py
	python3 $(LAYOUT_FLOW)/plan_macros.py $(LAYOUT_BUILD)/$(1)/outline.json $(LAYOUT_LEF_DIR) $$@ $$(LAYOUT_PLAN_ARGS_$(1)) > /dev/null

$(LAYOUT_BUILD)/$(1)/floorplan.stamp: $(LAYOUT_BUILD)/$(1)/2_1_outline.odb $(LAYOUT_BUILD)/$(1)/macro_plan.csv \
    $(layout_common) $(call layout_cfg,$(1)) $(LAYOUT_FLOW)/finish_floorplan.tcl $(LAYOUT_FLOW)/macros.tcl \
    $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/taps.tcl $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/scan_swap.tcl \
    $(LAYOUT_FLOW)/regions.tcl FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/2_floorplan.odb: $(LAYOUT_BUILD)/$(1)/floorplan.stamp
	$(call layout_env,$(1)) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/2_1_outline.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/finish_floorplan.tcl > $(LAYOUT_BUILD)/$(1)/2_floorplan.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/2_floorplan.log; exit 1)

$(LAYOUT_BUILD)/$(1)/place.stamp: $(LAYOUT_BUILD)/$(1)/2_floorplan.odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/place.tcl $(LAYOUT_FLOW)/scan_stitch.tcl $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(if $(filter dcn_top,$(1)),$(addsuffix _slow.lib,$(layout_view_files)) \
      $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/scan_chains.txt)) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/3_place.odb: $(LAYOUT_BUILD)/$(1)/place.stamp
	$(call layout_env,$(1)) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/2_floorplan.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/place.tcl > $(LAYOUT_BUILD)/$(1)/3_place.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/3_place.log; exit 1)

$(LAYOUT_BUILD)/$(1)/3_place_figures.txt: $(LAYOUT_BUILD)/$(1)/3_place.odb $(LAYOUT_FLOW)/report.tcl $(LAYOUT_SDC_DIR)/$(1).sdc
	$(call layout_env,$(1)) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/3_place.odb STAGE=3_place \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/report.tcl > $(LAYOUT_BUILD)/$(1)/3_place_report.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/3_place_report.log; exit 1)
	awk '/^Total /{print "overflow", $$$$NF}' $(LAYOUT_BUILD)/$(1)/3_place_report.log >> $$@
	cat $$@

$(LAYOUT_BUILD)/$(1)/3_place.png: $(LAYOUT_BUILD)/$(1)/3_place.odb $(LAYOUT_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(LAYOUT_FLOW) DEF=$(LAYOUT_BUILD)/$(1)/3_place.def IMAGE=$$@ \
	  RESOLUTION=$(LAYOUT_RESOLUTION_$(1)) $(if $(filter dcn_top,$(1)),BLOCK_VIEWS="$(layout_views)") \
	  $(LAYOUT_PICTURE_TOOL) -no_init -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_BUILD)/$(1)/3_place_picture.log 2>&1

layout-$(1): $(LAYOUT_BUILD)/$(1)/3_place_figures.txt $(LAYOUT_BUILD)/$(1)/3_place.png
	cat $(call layout_cfg,$(1)) > $(LAYOUT_BUILD)/$(1)/settings.tcl
	python3 $(LAYOUT_FLOW)/check_floorplan.py $(1) $(LAYOUT_BUILD)/$(1)/3_place.def $(LAYOUT_BUILD)/$(1)/settings.tcl \
	  $(if $(filter dcn_top,$(1)),$(addsuffix .lef,$(layout_views)))

.PHONY: layout-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# CLOCK TREE, ROUTING AND FINAL DATABASE
# Sessions from the tree on load the slow and fast corners together. The
# detailed route starts only on a global route without overflow whose setup
# slack at the slow corner is above LAYOUT_ROUTE_WNS_FLOOR_PS.
layout_corners := CORNERS="slow fast"
layout_after_tree := $(layout_corners) CLOCK_TREE_BUILT=1
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
layout_gds_lefs = $(LAYOUT_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LAYOUT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(patsubst %,$(LAYOUT_LEF_DIR)/%.lef,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256 fakeram7_64x28) \
  $(if $(filter dcn_top,$(1)),$(addsuffix .lef,$(layout_views)))
layout_gds_cells = $(foreach vt,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter dcn_top,$(1)),$(foreach p,$(LAYOUT_PARTITIONS),$(CURDIR)/$(LAYOUT_BUILD)/$(p)/6_final.gds))

# The top's tree (spine, hub and partition branches) has a script of its own.
LAYOUT_CTS_SCRIPT_dcn_top := top_clock.tcl

# Spares designed in: with LAYOUT_SPARES set, flow/spares.tcl adds each
# level's spare groups and scan flops to the database after the tree
# (4_1_spares.odb), which global route then reads, and the level's chain
# record comes from that stage. Without it global route stops where that
# record is newer than the placement, since the top would stitch with it.
LAYOUT_SPARES ?=
layout_route_start := $(if $(LAYOUT_SPARES),4_1_spares,4_cts)

define layout_route
# $(1): level
$(LAYOUT_BUILD)/$(1)/cts.stamp: $(LAYOUT_BUILD)/$(1)/3_place.odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/$(or $(LAYOUT_CTS_SCRIPT_$(1)),cts.tcl) $(LAYOUT_FLOW)/clock_latency.tcl $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(if $(filter dcn_top,$(1)),$(addsuffix _insertion.txt,$(layout_view_files))) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/4_cts.odb: $(LAYOUT_BUILD)/$(1)/cts.stamp
	$(call layout_env,$(1)) $(layout_corners) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/3_place.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/$(or $(LAYOUT_CTS_SCRIPT_$(1)),cts.tcl) > $(LAYOUT_BUILD)/$(1)/4_cts.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/4_cts.log; exit 1)

$(LAYOUT_BUILD)/$(1)/spares.stamp: $(LAYOUT_BUILD)/$(1)/4_cts.odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/spares.tcl $(LAYOUT_FLOW)/spares_$(1).tcl $(LAYOUT_FLOW)/eco_common.tcl $(LAYOUT_FLOW)/figures.tcl \
    $(LAYOUT_SDC_DIR)/$(1).sdc $(if $(filter dcn_top,$(1)),$(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/scan_chains.txt)) FORCE
	$$(layout_stamp)

# The placement writes the chain record anew, so a new 3_place.odb runs the
# stage again even where the tree comes out the same.
$(LAYOUT_BUILD)/$(1)/4_1_spares.odb: $(LAYOUT_BUILD)/$(1)/spares.stamp $(LAYOUT_BUILD)/$(1)/3_place.odb
	$(call layout_env,$(1)) $(layout_after_tree) SPARES_PLACED=1 BASE=$(CURDIR)/$(LAYOUT_BUILD)/$(1) \
	  IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/4_cts.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/spares.tcl > $(LAYOUT_BUILD)/$(1)/4_1_spares.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/4_1_spares.log; exit 1)
	cat $(LAYOUT_BUILD)/$(1)/4_1_spares.rpt

$(LAYOUT_BUILD)/$(1)/grt.stamp: $(LAYOUT_BUILD)/$(1)/$(layout_route_start).odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/global_route.tcl $(LAYOUT_FLOW)/repair_design.tcl $(LAYOUT_FLOW)/figures.tcl $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(if $(filter dcn_top,$(1)),$(LAYOUT_FLOW)/hold_modes.tcl) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/5_1_grt.odb: $(LAYOUT_BUILD)/$(1)/grt.stamp
	$(if $(LAYOUT_SPARES),,@test ! $(LAYOUT_BUILD)/$(1)/4_1_spares.odb -nt $(LAYOUT_BUILD)/$(1)/3_place.odb \
	  || { echo "$(LAYOUT_BUILD)/$(1)/scan_chains.txt counts the spare flops: place again without LAYOUT_SPARES" >&2; exit 1; })
	$(call layout_env,$(1)) $(layout_after_tree) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/$(layout_route_start).odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/global_route.tcl > $(LAYOUT_BUILD)/$(1)/5_1_grt.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/5_1_grt.log; exit 1)
	awk '/^Total /{total = $$$$NF} END {print "overflow", total}' $(LAYOUT_BUILD)/$(1)/5_1_grt.log >> $(LAYOUT_BUILD)/$(1)/5_1_grt_figures.txt
	cat $(LAYOUT_BUILD)/$(1)/5_1_grt_figures.txt

$(LAYOUT_BUILD)/$(1)/route.stamp: $(LAYOUT_BUILD)/$(1)/5_1_grt.odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/detail_route.tcl $(LAYOUT_FLOW)/recover_hold.tcl $(LAYOUT_FLOW)/repair_design.tcl \
    $(if $(filter dcn_top,$(1)),$(LAYOUT_FLOW)/hold_modes.tcl $(LAYOUT_FLOW)/balance_routed.tcl $(LAYOUT_FLOW)/balance_swap.tcl $(LAYOUT_FLOW)/clock_latency.tcl \
      $(addsuffix _insertion.txt,$(layout_view_files))) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/5_route.odb: $(LAYOUT_BUILD)/$(1)/route.stamp
	awk -v floor=$(or $(LAYOUT_ROUTE_WNS_FLOOR_PS_$(1)),$(LAYOUT_ROUTE_WNS_FLOOR_PS)) '/^overflow / && $$$$2 > 0 {print "global route overflows: " $$$$2; bad = 1} \
	  /^wns_slow_ps / && $$$$2 < floor {print "setup at global route " $$$$2 " ps, under " floor; bad = 1} END {exit bad}' \
	  $(LAYOUT_BUILD)/$(1)/5_1_grt_figures.txt
	$(call layout_env,$(1)) $(layout_after_tree) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/5_1_grt.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/detail_route.tcl > $(LAYOUT_BUILD)/$(1)/5_route.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/5_route.log; exit 1)

$(LAYOUT_BUILD)/$(1)/final.stamp: $(LAYOUT_BUILD)/$(1)/5_route.odb $(layout_common) $(call layout_cfg,$(1)) \
    $(LAYOUT_FLOW)/final.tcl $(LAYOUT_FLOW)/figures.tcl $(LAYOUT_SDC_DIR)/$(1).sdc FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/6_final.odb $(LAYOUT_BUILD)/$(1)/6_final.def $(LAYOUT_BUILD)/$(1)/6_final.v \
    $(LAYOUT_BUILD)/$(1)/6_final.sdc $(LAYOUT_BUILD)/$(1)/6_final.spef $(LAYOUT_BUILD)/$(1)/$(1)_insertion.txt &: $(LAYOUT_BUILD)/$(1)/final.stamp
	$(call layout_env,$(1)) $(layout_after_tree) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/5_route.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/final.tcl > $(LAYOUT_BUILD)/$(1)/6_final.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/6_final.log; exit 1)

# The fake memories ship no layout, so their cells stay empty in the GDS
$(LAYOUT_BUILD)/$(1)/6_final.gds: $(LAYOUT_BUILD)/$(1)/6_final.def $(LAYOUT_FLOW)/merge_gds.py
	$(LAYOUT_PYTHON) $(LAYOUT_FLOW)/merge_gds.py --tech $(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(call layout_gds_lefs,$(1)) --gds $(call layout_gds_cells,$(1)) --allow-empty 'fake.*' \
	  --top $(1) $$< $$@ > $(LAYOUT_BUILD)/$(1)/6_final_gds.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/6_final_gds.log; exit 1)

$(LAYOUT_BUILD)/$(1)/6_final.png: $(LAYOUT_BUILD)/$(1)/6_final.def $(LAYOUT_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(LAYOUT_FLOW) DEF=$(LAYOUT_BUILD)/$(1)/6_final.def IMAGE=$$@ \
	  RESOLUTION=$(LAYOUT_RESOLUTION_$(1)) $(if $(filter dcn_top,$(1)),BLOCK_VIEWS="$(layout_views)") \
	  $(LAYOUT_PICTURE_TOOL) -no_init -exit $(LAYOUT_FLOW)/picture.tcl > $(LAYOUT_BUILD)/$(1)/6_final_picture.log 2>&1

cts-$(1): $(LAYOUT_BUILD)/$(1)/4_cts.odb
spares-$(1): $(LAYOUT_BUILD)/$(1)/4_1_spares.odb
grt-$(1): $(LAYOUT_BUILD)/$(1)/5_1_grt.odb
route-$(1): $(LAYOUT_BUILD)/$(1)/5_route.odb
final-$(1): $(LAYOUT_BUILD)/$(1)/6_final.gds $(LAYOUT_BUILD)/$(1)/6_final.png
.PHONY: cts-$(1) spares-$(1) grt-$(1) route-$(1) final-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_route,$(level))))

# PARTITION ABSTRACTS FOR THE TOP
# LEF and slow view in one session, the fast and typical views in one each,
# all from the constraints without port drivers (SDC_VIEW), on the routed
# database (LAYOUT_VIEW_STAGE; 3_place gives placed views for an early top).
LAYOUT_VIEW_STAGE ?= 6_final
layout_view_env = $(if $(filter 3_place,$(LAYOUT_VIEW_STAGE)),,CLOCK_TREE_BUILT=1)

define layout_abstract
$(LAYOUT_BUILD)/$(1)/$(1).lef $(LAYOUT_BUILD)/$(1)/$(1)_slow.lib &: $(LAYOUT_BUILD)/$(1)/$(LAYOUT_VIEW_STAGE).odb $(layout_common) $(LAYOUT_FLOW)/abstract.tcl $(LAYOUT_SDC_DIR)/$(1).sdc
	$(call layout_env,$(1)) $(layout_view_env) SDC_VIEW=1 CORNER=slow IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/$(LAYOUT_VIEW_STAGE).odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/abstract.tcl > $(LAYOUT_BUILD)/$(1)/abstract_slow.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/abstract_slow.log; exit 1)

$(LAYOUT_BUILD)/$(1)/$(1)_%.lib: $(LAYOUT_BUILD)/$(1)/$(LAYOUT_VIEW_STAGE).odb $(layout_common) $(LAYOUT_FLOW)/abstract.tcl $(LAYOUT_SDC_DIR)/$(1).sdc
	$(call layout_env,$(1)) $(layout_view_env) SDC_VIEW=1 CORNER=$$* IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/$(LAYOUT_VIEW_STAGE).odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/abstract.tcl > $(LAYOUT_BUILD)/$(1)/abstract_$$*.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/abstract_$$*.log; exit 1)

# The chain lengths that the top's stitch reads come with the placement,
# or with the spares when they are designed in
$(LAYOUT_BUILD)/$(1)/scan_chains.txt: $(LAYOUT_BUILD)/$(1)/$(if $(LAYOUT_SPARES),4_1_spares,3_place).odb ;

# Hand-off views: LEF, Liberty at three corners, netlist, constraints,
# parasitics and GDS
layout-views-$(1): $(LAYOUT_BUILD)/$(1)/$(1).lef $(foreach c,slow fast typical,$(LAYOUT_BUILD)/$(1)/$(1)_$(c).lib)
handoff-$(1): layout-views-$(1) $(foreach f,v sdc spef gds,$(LAYOUT_BUILD)/$(1)/6_final.$(f))
.PHONY: layout-views-$(1) handoff-$(1)
endef
$(foreach p,$(LAYOUT_LEVELS),$(eval $(call layout_abstract,$(p))))

LAYOUT_PLAN_ARGS_dcn_top = $(shell sed -n 's/^set \(west_region\|south_band\|channel\)_*[a-z]* \([0-9.]*\).*/\1 \2/p' $(LAYOUT_FLOW)/dcn_top.cfg.tcl)

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

.PHONY: layout FORCE
FORCE:
