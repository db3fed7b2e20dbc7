# Floorplan and placement of the three levels with the place-and-route tool
# (laypnr). Included by the root Makefile. Each stage saves its database and
# is redone when the content of one of its inputs changes.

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

layout_common := $(LAYOUT_FLOW)/platform.tcl $(LAYOUT_FLOW)/load.tcl
layout_views = $(foreach p,$(LAYOUT_PARTITIONS),$(CURDIR)/$(LAYOUT_BUILD)/$(p)/$(p))

# Stamp of the inputs' content: its time changes only when a hash does.
define layout_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define layout_env
FLOW_DIR=$(LAYOUT_FLOW) LEVEL=$(1) THREADS=$(LAYOUT_THREADS) \
BUILD=$(CURDIR)/$(LAYOUT_BUILD)/$(1) \
NETLIST=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/1_synth.v \
SDC=$(CURDIR)/$(LAYOUT_SDC_DIR)/$(1).sdc \
$(if $(filter dcn_top,$(1)),BLOCK_VIEWS="$(layout_views)")
endef

define layout_level
# $(1): level
$(LAYOUT_BUILD)/$(1)/outline.stamp: $(LAYOUT_BUILD)/$(1)/1_synth.v $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(layout_common) $(LAYOUT_FLOW)/floorplan.tcl $(LAYOUT_FLOW)/$(1).cfg.tcl \
    $(if $(filter dcn_top,$(1)),$(addsuffix .lef,$(layout_views))) FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/2_1_outline.odb: $(LAYOUT_BUILD)/$(1)/outline.stamp
	$(call layout_env,$(1)) $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/floorplan.tcl > $(LAYOUT_BUILD)/$(1)/2_1_outline.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/2_1_outline.log; exit 1)

$(LAYOUT_BUILD)/$(1)/macro_plan.csv: $(LAYOUT_BUILD)/$(1)/2_1_outline.odb $(LAYOUT_FLOW)/plan_macros.py
	python3 $(LAYOUT_FLOW)/plan_macros.py $(LAYOUT_BUILD)/$(1)/outline.json $(LAYOUT_LEF_DIR) $$@ $$(LAYOUT_PLAN_ARGS_$(1)) > /dev/null

$(LAYOUT_BUILD)/$(1)/floorplan.stamp: $(LAYOUT_BUILD)/$(1)/2_1_outline.odb $(LAYOUT_BUILD)/$(1)/macro_plan.csv \
    $(layout_common) $(LAYOUT_FLOW)/$(1).cfg.tcl $(LAYOUT_FLOW)/finish_floorplan.tcl $(LAYOUT_FLOW)/macros.tcl \
    $(LAYOUT_FLOW)/pins.tcl $(LAYOUT_FLOW)/taps.tcl $(LAYOUT_FLOW)/pdn.tcl $(LAYOUT_FLOW)/scan_swap.tcl \
    $(LAYOUT_FLOW)/regions.tcl FORCE
	$$(layout_stamp)

$(LAYOUT_BUILD)/$(1)/2_floorplan.odb: $(LAYOUT_BUILD)/$(1)/floorplan.stamp
	$(call layout_env,$(1)) IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/2_1_outline.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/finish_floorplan.tcl > $(LAYOUT_BUILD)/$(1)/2_floorplan.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/2_floorplan.log; exit 1)

$(LAYOUT_BUILD)/$(1)/place.stamp: $(LAYOUT_BUILD)/$(1)/2_floorplan.odb $(layout_common) $(LAYOUT_FLOW)/$(1).cfg.tcl \
    $(LAYOUT_FLOW)/place.tcl $(LAYOUT_FLOW)/scan_stitch.tcl $(LAYOUT_SDC_DIR)/$(1).sdc \
    $(if $(filter dcn_top,$(1)),$(addsuffix _slow.lib,$(layout_views)) \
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
	python3 $(LAYOUT_FLOW)/check_floorplan.py $(1) $(LAYOUT_BUILD)/$(1)/3_place.def $(LAYOUT_FLOW)/$(1).cfg.tcl \
	  $(if $(filter dcn_top,$(1)),$(addsuffix .lef,$(layout_views)))

.PHONY: layout-$(1)
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# PARTITION ABSTRACTS FOR THE TOP
# LEF and slow view in one session, the fast and typical views in one each,
# all from the constraints without port drivers (SDC_VIEW).
define layout_abstract
$(LAYOUT_BUILD)/$(1)/$(1).lef $(LAYOUT_BUILD)/$(1)/$(1)_slow.lib &: $(LAYOUT_BUILD)/$(1)/3_place.odb $(layout_common) $(LAYOUT_FLOW)/abstract.tcl $(LAYOUT_SDC_DIR)/$(1).sdc
	$(call layout_env,$(1)) SDC_VIEW=1 CORNER=slow IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/3_place.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/abstract.tcl > $(LAYOUT_BUILD)/$(1)/abstract_slow.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/abstract_slow.log; exit 1)

$(LAYOUT_BUILD)/$(1)/$(1)_%.lib: $(LAYOUT_BUILD)/$(1)/3_place.odb $(layout_common) $(LAYOUT_FLOW)/abstract.tcl $(LAYOUT_SDC_DIR)/$(1).sdc
	$(call layout_env,$(1)) SDC_VIEW=1 CORNER=$$* IN_DB=$(CURDIR)/$(LAYOUT_BUILD)/$(1)/3_place.odb \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_FLOW)/abstract.tcl > $(LAYOUT_BUILD)/$(1)/abstract_$$*.log 2>&1 \
	  || (tail -5 $(LAYOUT_BUILD)/$(1)/abstract_$$*.log; exit 1)

# The chain lengths that the top's stitch reads come with the placement
$(LAYOUT_BUILD)/$(1)/scan_chains.txt: $(LAYOUT_BUILD)/$(1)/3_place.odb ;

layout-views-$(1): $(LAYOUT_BUILD)/$(1)/$(1).lef $(foreach c,slow fast typical,$(LAYOUT_BUILD)/$(1)/$(1)_$(c).lib)
.PHONY: layout-views-$(1)
endef
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call layout_abstract,$(p))))

LAYOUT_PLAN_ARGS_dcn_top = $(shell sed -n 's/^set \(west_region\|south_band\|channel\)_*[a-z]* \([0-9.]*\).*/\1 \2/p' $(LAYOUT_FLOW)/dcn_top.cfg.tcl)

layout: $(addprefix layout-,$(LAYOUT_LEVELS))

.PHONY: layout FORCE
FORCE:
