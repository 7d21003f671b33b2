# ============================================================================
# top.mk  Top-level builds, stage by stage
# ============================================================================

TOP          := cgs_top
TOP_BUILD    := build/$(TOP)
TOP_STAMPS   := $(TOP_BUILD)/stamps
TOP_RESULTS  := $(call layout_results,$(TOP))
TOP_REPORTS  := $(subst /results/,/reports/,$(TOP_RESULTS))
TOP_CONFIG   := flow/$(TOP)/config.mk
TOP_SDC      := constraints/$(TOP).sdc
TOP_NETLIST  := $(TOP_BUILD)/synth/$(TOP).v

# The bank is a macro here, so its own module stays out of the sources and
# the instances bind to its abstract.
TOP_RTL      ?= rtl/cgs_pkg.sv $(filter-out rtl/cgs_pkg.sv rtl/cgs_bank.sv,$(sort $(wildcard rtl/*.sv)))
BANK_VIEWS   ?= build/cgs_bank/views
BANK_ABSTRACT = $(BANK_VIEWS)/cgs_bank.lef $(BANK_VIEWS)/cgs_bank_SS.lib $(BANK_VIEWS)/cgs_bank_FF.lib
TOP_LAYOUT    = BANK_VIEWS=$(abspath $(BANK_VIEWS))

TOP_FLOORPLAN_HOOKS := \
	flow/$(TOP)/outline.py flow/$(TOP)/macros.tcl flow/$(TOP)/tapcell.tcl \
	flow/$(TOP)/pdn.tcl flow/$(TOP)/pins.tcl flow/common/scan_swap.tcl
TOP_PLACE_HOOKS := \
	flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/repair_place.tcl flow/common/report_place.tcl

.PHONY: top top-synth top-floorplan top-place top-picture top-check top-early top-power-sources
top: top-place top-picture top-check
top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def
top-picture: $(TOP_BUILD)/placed.png
top-power-sources: $(TOP_BUILD)/power_sources.toml

# Synthesis
$(TOP_STAMPS)/synth: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(BANK_ABSTRACT) tools/synth.tcl tools/tools.mk,$(TOP_RTL))

$(TOP_BUILD)/synth.odb: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,$(TOP),$(abspath $(TOP_RTL)),$(abspath $(TOP_SDC)),$(CURDIR)/$(TOP_BUILD)/synth,$(abspath $(BANK_VIEWS)/cgs_bank_SS.lib),$(abspath $(BANK_VIEWS)/cgs_bank.lef))
	$(call layout,$(TOP),$(TOP_LAYOUT) do-yosys do-1_synth) > $(TOP_BUILD)/synth/layout.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/synth/layout.log; exit 1; }
	cp $(TOP_RESULTS)/1_synth.odb $@

# Floorplan, bank placement, power grid and pins
$(TOP_STAMPS)/floorplan: $(TOP_BUILD)/synth.odb FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(BANK_ABSTRACT) $(TOP_FLOORPLAN_HOOKS) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Floorplan))

$(TOP_BUILD)/floorplan.odb: $(TOP_STAMPS)/floorplan
	$(call layout,$(TOP),$(TOP_LAYOUT) do-floorplan) > $(TOP_BUILD)/floorplan.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# Placement
$(TOP_STAMPS)/place: $(TOP_BUILD)/floorplan.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/floorplan.odb $(TOP_PLACE_HOOKS) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Placement))

$(TOP_BUILD)/place.odb: $(TOP_STAMPS)/place
	$(call layout,$(TOP),$(TOP_LAYOUT) do-place) > $(TOP_BUILD)/place.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.odb $@
	cp $(TOP_REPORTS)/place_timing.rpt $(TOP_BUILD)/

$(TOP_BUILD)/place.def: $(TOP_BUILD)/place.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Picture, floorplan check, early sign-off and bump feed points
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/place.def flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_VIEWS)/cgs_bank.lef" \
	DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/$(TOP)/picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

top-check: $(TOP_BUILD)/place.def
	$(PYTHON) scripts/check_top_floorplan.py $< --lef $(BANK_VIEWS)/cgs_bank.lef

top-early: $(TOP_BUILD)/place.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early_top

$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/place.def flow/$(TOP)/bump_sources.py
	$(PYTHON) flow/$(TOP)/bump_sources.py $< > $@
