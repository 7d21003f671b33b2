# ============================================================================
# Makefile  Bank and top builds, stage by stage
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk

OPENROAD ?= openroad
PYTHON   ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds a hash of the inputs of one stage and is rewritten only
# when that hash changes. A stage is therefore redone when the content of an
# input changes, whatever the dates of its files.
# $(call stamp,STAMP,FILES,TEXT)
define stamp
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; echo '$(3)'; } \
		| sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	else mv $(1).new $(1); echo "Stamp $(notdir $(1)): inputs changed"; fi
endef

# Settings of one stage from a layout configuration, by its ruled title.
# $(call config_section,CONFIG,TITLE)
config_section = $(shell awk -v want='$(2)' \
	'/^\# -+$$/ { rule = 1; next } \
	 rule && /^\# / { section = substr($$0, 3); rule = 0; next } \
	 { rule = 0 } \
	 section == want' $(1) | sha256sum)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

BANK         := cgs_bank
BANK_BUILD   := build/$(BANK)
BANK_STAMPS  := $(BANK_BUILD)/stamps
BANK_RESULTS := $(call layout_results,$(BANK))
BANK_REPORTS := $(subst /results/,/reports/,$(BANK_RESULTS))
BANK_CONFIG  := flow/$(BANK)/config.mk
BANK_SDC     := constraints/$(BANK).sdc
BANK_DESIGN  := designs/$(BANK).json
BANK_RTL     ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BANK_DESIGN))
BANK_NETLIST := $(BANK_BUILD)/synth/$(BANK).v

REGISTER_FILE_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
REGISTER_FILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

BANK_FLOORPLAN_HOOKS := \
	flow/common/core_size.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl \
	flow/$(BANK)/macro_place.tcl flow/$(BANK)/pdn.tcl flow/$(BANK)/pins.tcl
BANK_PLACE_HOOKS := \
	flow/common/scan_stitch.tcl flow/common/report_place.tcl

.PHONY: bank bank-synth bank-floorplan bank-place bank-picture bank-check bank-early
bank: bank-place bank-picture bank-check
bank-synth: $(BANK_BUILD)/synth.odb
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-place: $(BANK_BUILD)/place.odb $(BANK_BUILD)/place.def
bank-picture: $(BANK_BUILD)/placed.png

# Synthesis
$(BANK_STAMPS)/synth: FORCE
	$(call stamp,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk,$(BANK_RTL))

$(BANK_BUILD)/synth.odb: $(BANK_STAMPS)/synth
	@mkdir -p $(BANK_BUILD)/synth
	$(call synthesize,$(BANK),$(abspath $(BANK_RTL)),$(abspath $(BANK_SDC)),$(CURDIR)/$(BANK_BUILD)/synth,$(REGISTER_FILE_LIB),$(REGISTER_FILE_LEF))
	$(call layout,$(BANK),do-yosys do-1_synth) > $(BANK_BUILD)/synth/layout.log 2>&1 \
		|| { tail -20 $(BANK_BUILD)/synth/layout.log; exit 1; }
	cp $(BANK_RESULTS)/1_synth.odb $@

# Floorplan
$(BANK_STAMPS)/floorplan: $(BANK_BUILD)/synth.odb FORCE
	$(call stamp,$@,$(BANK_NETLIST) $(BANK_SDC) $(BANK_FLOORPLAN_HOOKS) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Floorplan))

$(BANK_BUILD)/floorplan.odb: $(BANK_STAMPS)/floorplan
	$(call layout,$(BANK),do-floorplan) > $(BANK_BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/floorplan.log; exit 1; }
	cp $(BANK_RESULTS)/2_floorplan.odb $@

# Placement
$(BANK_STAMPS)/place: $(BANK_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/floorplan.odb $(BANK_PLACE_HOOKS) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Placement))

$(BANK_BUILD)/place.odb: $(BANK_STAMPS)/place
	$(call layout,$(BANK),do-place) > $(BANK_BUILD)/place.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/place.log; exit 1; }
	cp $(BANK_RESULTS)/3_place.odb $@
	cp $(BANK_REPORTS)/place_timing.rpt $(BANK_REPORTS)/scan_chains.rpt $(BANK_BUILD)/

$(BANK_BUILD)/place.def: $(BANK_BUILD)/place.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Picture and checks of the placed bank
$(BANK_BUILD)/placed.png: $(BANK_BUILD)/place.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(REGISTER_FILE_LEF)" \
	DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

bank-check: $(BANK_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --netlist $(BANK_NETLIST) \
		--config $(BANK_CONFIG) --lef $(PLATFORM_DIR)/lef --lef $(REGISTER_FILE_LEF)

bank-early: $(BANK_BUILD)/place.def
	signoff run -j $(THREADS) signoff/$(BANK).toml --early $< --out build/signoff_early_bank

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

include flow/cgs_top/top.mk

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

.PHONY: all versions
all: bank

versions:
	@$(tool_versions)
