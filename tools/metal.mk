# Sources and synthesis of the metal revision (make metal-synth). Included by
# the root Makefile after tools/eco.mk. The three ECO patches and the bench
# patches that exist are applied to a copy of the RTL and bench, and the copy
# is synthesized with the base recipe (gatesyn, tools/synth.tcl). The ECO
# revision's build is not read or written.

METAL_PATCHES ?= eco1 eco2 eco3
METAL_BUILD ?= $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_LEVELS := dcn_offset dcn_top

# PATCHED SOURCES
# RTL and bench patches in the order of METAL_PATCHES. A bench file that no
# patch touches, such as a new one, is copied as it stands.
metal_patch_files = $(foreach p,$(METAL_PATCHES),eco/$(p).patch $(wildcard eco/$(p)_tb.patch))

$(METAL_BUILD)/src.inputs: FORCE
	$(call content_stamp,$(metal_patch_files) $(wildcard rtl/*.sv tb/*.sv),$(METAL_PATCHES))

$(METAL_SRC)/.patched: $(METAL_BUILD)/src.inputs
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -a rtl tb $(METAL_SRC)/
	@for patch in $(metal_patch_files); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -N -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@touch $@

metal-src: $(METAL_SRC)/.patched
.PHONY: metal-src

# SYNTHESIS OF THE PATCHED RTL
# As the ECO rules do it: the base options with the output folder and the RTL
# list of the copy.
metal_rtl_list = python3 scripts/rtl_files.py $(1) --rtl $(METAL_SRC)/rtl $(if $($(1)_BOXES),--boxes $($(1)_BOXES))
metal_synth_options = $(call synth_options,$(1)) out $(METAL_BUILD)/$(1)

define metal_synth
$(METAL_BUILD)/$(1)/1_synth.inputs: $(METAL_SRC)/.patched FORCE
	$$(call content_stamp,$(METAL_SRC)/rtl/*.sv sdc/$(1).sdc tools/synth.tcl $(SLOW_LIBS) $(MACRO_LIBS),$(gatesyn_version) $$(call metal_synth_options,$(1)))

$(METAL_BUILD)/$(1)/1_synth.v: $(METAL_BUILD)/$(1)/1_synth.inputs
	@rm -rf $$(@D)/1_synth.stages
	@echo "synthesis of $(1) with $(METAL_PATCHES): $$(@D)/1_synth.log"
	@rtl="$$$$($(call metal_rtl_list,$(1)))" && test -n "$$$$rtl" && \
	  $(GATESYN) tools/synth.tcl $$(call metal_synth_options,$(1)) rtl "$$$$rtl" > $$(@D)/1_synth.log 2>&1 \
	  || { tail -20 $$(@D)/1_synth.log; exit 1; }
	@cat $$(@D)/1_synth.summary.rpt

metal-synth-$(1): $(METAL_BUILD)/$(1)/1_synth.v
.PHONY: metal-synth-$(1)
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_synth,$(level))))

metal-synth: $(addprefix metal-synth-,$(METAL_LEVELS))
.PHONY: metal-synth
