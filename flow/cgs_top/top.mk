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
	flow/$(TOP)/scan_stitch.tcl flow/common/spare_cells.tcl flow/$(TOP)/repair_place.tcl flow/common/report_place.tcl
TOP_CTS_HOOKS := $(TOP_SDC) \
	flow/$(TOP)/cts_prepare.tcl flow/$(TOP)/cts_repair.tcl flow/$(TOP)/report_stage.tcl
TOP_ROUTE_HOOKS := \
	flow/$(TOP)/grt_report.tcl flow/$(TOP)/report_stage.tcl
TOP_FINAL_HOOKS := \
	flow/$(TOP)/final_prepare.tcl flow/$(TOP)/final_report.tcl flow/$(TOP)/report_stage.tcl
TOP_FINAL    := $(TOP_BUILD)/final
BANK_GDS     ?= build/cgs_bank/final/cgs_bank.gds

# The released top, which the hand-off views and the checks on the routed
# top take: release 1.2, the top of this checkout through the whole flow
RELEASE_BUILD  := $(TOP_BUILD)
RELEASE_FINAL  := $(TOP_FINAL)
RELEASE_CONFIG := $(TOP)

.PHONY: top top-synth top-floorplan top-place top-picture top-check top-early top-power-sources
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-routed-picture top-flat top-final-check top-equiv top-scan handoff
top: top-place top-picture top-check
top-synth: $(TOP_BUILD)/synth.odb
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def
top-cts: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.def
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def
top-gds: $(TOP_FINAL)/$(TOP).gds top-routed-picture
top-routed-picture: $(TOP_BUILD)/routed.png
top-flat: $(RELEASE_BUILD)/flat/func.pass $(RELEASE_BUILD)/flat/shift.pass
top-picture: $(TOP_BUILD)/placed.png
top-power-sources: signoff/$(TOP).power.toml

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

# Clock tree
$(TOP_STAMPS)/cts: $(TOP_BUILD)/place.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/place.odb $(TOP_CTS_HOOKS) $(BANK_ABSTRACT) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Clock tree))

$(TOP_BUILD)/cts.odb: $(TOP_STAMPS)/cts
	$(call layout,$(TOP),$(TOP_LAYOUT) do-cts) > $(TOP_BUILD)/cts.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.odb $@
	cp $(TOP_REPORTS)/cts_timing.rpt $(TOP_BUILD)/

$(TOP_BUILD)/cts.def: $(TOP_BUILD)/cts.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Global route
$(TOP_STAMPS)/grt: $(TOP_BUILD)/cts.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/cts.odb $(TOP_ROUTE_HOOKS) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Routing))

$(TOP_BUILD)/grt.odb: $(TOP_STAMPS)/grt
	$(call layout,$(TOP),$(TOP_LAYOUT) do-5_1_grt) > $(TOP_BUILD)/grt.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	cp $(TOP_REPORTS)/grt_timing.rpt $(TOP_BUILD)/

# Detailed route and fill
$(TOP_STAMPS)/route: $(TOP_BUILD)/grt.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/grt.odb tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Routing))

$(TOP_BUILD)/route.odb: $(TOP_STAMPS)/route
	$(call layout,$(TOP),$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
		> $(TOP_BUILD)/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route_drc.rpt

$(TOP_BUILD)/route.def: $(TOP_BUILD)/route.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Repair on the routed database
$(TOP_STAMPS)/eco: $(TOP_BUILD)/route.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/route.odb $(TOP_SDC) $(BANK_ABSTRACT) $(ECO_SCRIPT) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),ECO))

$(TOP_BUILD)/eco.odb: $(TOP_STAMPS)/eco
	$(call eco_repair,$(TOP_BUILD)/route.odb,$@,$(TOP_SDC),\
		$(call corner_libs,SS) $(BANK_VIEWS)/$(BANK)_SS.lib,$(call corner_libs,FF) $(BANK_VIEWS)/$(BANK)_FF.lib,$(TOP_CONFIG))

# Final database, netlist, parasitics and timing
$(TOP_STAMPS)/final: $(TOP_BUILD)/eco.odb FORCE
	$(call stamp,$@,$(TOP_BUILD)/eco.odb $(TOP_FINAL_HOOKS) tools/tools.mk,\
		$(call config_section,$(TOP_CONFIG),Design) $(call config_section,$(TOP_CONFIG),Final))

$(TOP_FINAL)/$(TOP).odb: $(TOP_STAMPS)/final
	@mkdir -p $(TOP_FINAL)
	cp $(TOP_BUILD)/eco.odb $(TOP_RESULTS)/5_route.odb
	$(call layout,$(TOP),$(TOP_LAYOUT) do-finish) > $(TOP_BUILD)/final.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	for kind in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/$(TOP).$$kind; done
	cp $(TOP_REPORTS)/final_timing.rpt $(TOP_BUILD)/

$(TOP_FINAL)/$(TOP).def: $(TOP_FINAL)/$(TOP).odb

# GDS, merged with the bank's
$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).odb $(BANK_GDS)
	$(call layout,$(TOP),$(TOP_LAYOUT) BANK_GDS=$(abspath $(BANK_GDS)) do-gds) > $(TOP_BUILD)/gds.log 2>&1 \
		|| { tail -30 $(TOP_BUILD)/gds.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.gds $@

# Hand-off views. Each corner's timing view is written in a session of its
# own, from constraints without set_driving_cell, and each mode's resolved
# constraints likewise, for the top and for the bank. The netlist holds both
# levels, and the flat netlist the same cells in one module.
HANDOFF := build/handoff
HANDOFF_SDC := $(wildcard constraints/$(TOP)*.sdc constraints/$(BANK)*.sdc)

handoff: $(HANDOFF)/$(TOP).lef

$(TOP_STAMPS)/handoff: $(RELEASE_FINAL)/$(TOP).gds FORCE
	$(call stamp,$@,$(RELEASE_FINAL)/$(TOP).odb $(RELEASE_FINAL)/$(TOP).spef $(RELEASE_FINAL)/$(TOP).gds \
		$(HANDOFF_SDC) $(BANK_VIEWS)/$(BANK).lef $(foreach corner,SS TT FF,$(BANK_VIEWS)/$(BANK)_$(corner).lib) \
		$(BANK_VIEWS)/$(BANK).v $(BANK_VIEWS)/$(BANK).spef $(BANK_BUILD)/final.odb $(BANK_VIEW_SCRIPT) \
		scripts/flatten_netlist.py tools/tools.mk,handoff)

$(HANDOFF)/$(TOP).lef: $(TOP_STAMPS)/handoff
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/constraints
	for file in $(HANDOFF_SDC); do grep -v '^set_driving_cell' $$file > $(HANDOFF)/constraints/$$(basename $$file); done
	$(foreach mode,func shift,\
		VIEW_LIBS="$(call corner_libs,SS) $(BANK_VIEWS)/$(BANK)_SS.lib" VIEW_DB=$(RELEASE_FINAL)/$(TOP).odb \
		VIEW_SDC=$(HANDOFF)/constraints/$(TOP).$(mode).sdc VIEW_SPEF=$(RELEASE_FINAL)/$(TOP).spef \
		VIEW_SDC_OUT=$(HANDOFF)/$(TOP).$(mode).sdc VIEW_NAME= VIEW_LIB= VIEW_LEF= DESIGN_NAME=$(TOP) \
		$(call layout_script,$(BANK_VIEW_SCRIPT),$(HANDOFF)/$(mode).log);)
	$(foreach mode,func shift,\
		VIEW_LIBS="$(call corner_libs,SS)" VIEW_DB=$(BANK_BUILD)/final.odb \
		VIEW_SDC=$(HANDOFF)/constraints/$(BANK).$(mode).sdc VIEW_SPEF=$(BANK_VIEWS)/$(BANK).spef \
		VIEW_SDC_OUT=$(HANDOFF)/$(BANK).$(mode).sdc VIEW_NAME= VIEW_LIB= VIEW_LEF= DESIGN_NAME=$(BANK) \
		$(call layout_script,$(BANK_VIEW_SCRIPT),$(HANDOFF)/$(BANK)_$(mode).log);)
	$(foreach corner,SS TT FF,\
		VIEW_LIBS="$(call corner_libs,$(corner)) $(BANK_VIEWS)/$(BANK)_$(corner).lib" VIEW_DB=$(RELEASE_FINAL)/$(TOP).odb \
		VIEW_SDC=$(HANDOFF)/constraints/$(TOP).func.sdc VIEW_SPEF=$(RELEASE_FINAL)/$(TOP).spef \
		VIEW_NAME=$(TOP)_$(corner) VIEW_LIB=$(HANDOFF)/$(TOP)_$(corner).lib DESIGN_NAME=$(TOP) \
		VIEW_LEF=$(if $(filter SS,$(corner)),$@.new) \
		$(call layout_script,$(BANK_VIEW_SCRIPT),$(HANDOFF)/$(corner).log);)
	cp $(RELEASE_FINAL)/$(TOP).gds $(RELEASE_FINAL)/$(TOP).spef $(HANDOFF)/
	cat $(RELEASE_FINAL)/$(TOP).v $(BANK_VIEWS)/$(BANK).v > $(HANDOFF)/$(TOP).v
	$(PYTHON) scripts/flatten_netlist.py --top $(TOP) --out $(HANDOFF)/$(TOP)_flat.v \
		$(RELEASE_FINAL)/$(TOP).v $(BANK_VIEWS)/$(BANK).v
	cp $(BANK_VIEWS)/$(BANK).lef $(BANK_VIEWS)/$(BANK).spef $(BANK_VIEWS)/$(BANK)_*.lib $(HANDOFF)/
	mv $@.new $@

# Flat timing of the top with the banks' netlists and parasitics. A mode
# passes with no negative slack, and its report stays either way.
BANK_NETLIST_FINAL ?= $(BANK_VIEWS)/cgs_bank.v
BANK_SPEF          ?= $(BANK_VIEWS)/cgs_bank.spef
FLAT_SETTINGS       = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(RELEASE_FINAL)/$(TOP).v \
	BANK_NETLIST=$(BANK_NETLIST_FINAL) BANK_SPEF=$(BANK_SPEF)

$(RELEASE_BUILD)/flat/%.pass: $(RELEASE_FINAL)/$(TOP).odb $(BANK_NETLIST_FINAL) $(BANK_SPEF) \
		scripts/flat_timing.tcl constraints/$(TOP).%.sdc $(TOP_SDC)
	@mkdir -p $(dir $@)
	( FLAT_MODE=$* FLAT_REPORT=$(RELEASE_BUILD)/flat/$*.rpt TOP_SPEF=$(RELEASE_FINAL)/$(TOP).spef $(FLAT_SETTINGS) \
		$(call layout_script,scripts/flat_timing.tcl,$(RELEASE_BUILD)/flat/$*.log) ) \
		|| { head -5 $(RELEASE_BUILD)/flat/$*.rpt; exit 1; }
	head -5 $(RELEASE_BUILD)/flat/$*.rpt
	touch $@

# Proof of the flat hand-off netlist against the routed netlists of both
# levels, then the same on a copy with the data pins of two bank flops
# swapped, which has to differ.
FLAT_EQUIV     := $(RELEASE_BUILD)/flat_equiv
FLAT_EQUIV_RUN  = EQUIV_THREADS=$(THREADS) tools/netlist_equiv.sh
FLAT_GOLDEN     = $(RELEASE_FINAL)/$(TOP).v $(BANK_VIEWS)/$(BANK).v
FLAT_SWAP      ?= 'u_bank3/g_lane[0].u_lane.u_queue.count[0]$$_SDFF_PP0_/D' \
	'u_bank3/g_lane[0].u_lane.u_queue.count[1]$$_SDFF_PP0_/D'

.PHONY: handoff-flat-equiv
handoff-flat-equiv: $(HANDOFF)/$(TOP).lef
	@mkdir -p $(FLAT_EQUIV)
	$(FLAT_EQUIV_RUN) $(TOP) $(FLAT_EQUIV)/proof "$(call corner_libs,SS)" $(HANDOFF)/$(TOP)_flat.v $(FLAT_GOLDEN) \
		> $(FLAT_EQUIV)/proof.log 2>&1 || { tail -20 $(FLAT_EQUIV)/proof.log; exit 1; }
	$(PYTHON) scripts/flatten_netlist.py --top $(TOP) --out $(FLAT_EQUIV)/$(TOP)_swapped.v \
		--swap $(FLAT_SWAP) $(FLAT_GOLDEN)
	$(FLAT_EQUIV_RUN) --differs $(TOP) $(FLAT_EQUIV)/swapped "$(call corner_libs,SS)" $(FLAT_EQUIV)/$(TOP)_swapped.v \
		$(FLAT_GOLDEN) > $(FLAT_EQUIV)/swapped.log 2>&1 || { tail -20 $(FLAT_EQUIV)/swapped.log; exit 1; }
	@echo "Flat netlist: equal to both levels, and the copy with two pins swapped differs"

# Worst slack of each port group and of the paths across the bank pins,
# with the top timed on the bank abstracts and timed flat on every bank's
# parasitics: setup at SS, hold at FF, in func. Each view is timed in a
# session of its own, and a third joins them into the table.
CORRELATION := $(RELEASE_BUILD)/correlation
CORRELATION_SETTINGS = CORRELATION_SDC=constraints/$(TOP).func.sdc CORRELATION_MODE=func \
	TOP_NETLIST=$(RELEASE_FINAL)/$(TOP).v TOP_SPEF=$(RELEASE_FINAL)/$(TOP).spef

.PHONY: top-correlation
top-correlation: $(RELEASE_BUILD)/correlation.rpt

$(RELEASE_BUILD)/correlation.rpt: $(RELEASE_FINAL)/$(TOP).v $(RELEASE_FINAL)/$(TOP).spef $(BANK_NETLIST_FINAL) $(BANK_SPEF) \
		$(BANK_VIEWS)/$(BANK)_SS.lib $(BANK_VIEWS)/$(BANK)_FF.lib scripts/correlation.tcl constraints/$(TOP).func.sdc $(TOP_SDC)
	@mkdir -p $(CORRELATION)
	CORRELATION_VIEW=abstract CORRELATION_OUT=$(CORRELATION)/abstract.txt $(CORRELATION_SETTINGS) \
		SLOW_LIBS="$(call corner_libs,SS) $(BANK_VIEWS)/$(BANK)_SS.lib" \
		FAST_LIBS="$(call corner_libs,FF) $(BANK_VIEWS)/$(BANK)_FF.lib" \
		$(call layout_script,scripts/correlation.tcl,$(CORRELATION)/abstract.log)
	CORRELATION_VIEW=flat CORRELATION_OUT=$(CORRELATION)/flat.txt $(CORRELATION_SETTINGS) \
		BANK_NETLIST=$(BANK_NETLIST_FINAL) BANK_SPEF=$(BANK_SPEF) \
		SLOW_LIBS="$(call corner_libs,SS)" FAST_LIBS="$(call corner_libs,FF)" \
		$(call layout_script,scripts/correlation.tcl,$(CORRELATION)/flat.log)
	CORRELATION_VIEW=table CORRELATION_COLUMNS="$(CORRELATION)/abstract.txt $(CORRELATION)/flat.txt" \
		CORRELATION_REPORT=$@.new $(CORRELATION_SETTINGS) \
		$(call layout_script,scripts/correlation.tcl,$(CORRELATION)/table.log)
	mv $@.new $@
	cat $@

# The func mode on a copy of the top's parasitics with the capacitance unit
# doubled has to fail on negative setup slack. The fault goes into the
# parasitics, not the clock period, because the flat timing script reads the
# mode's constraints from constraints/ only.
FLAT_FAULT ?= $(RELEASE_BUILD)/flat/fault

.PHONY: top-flat-fault
top-flat-fault: $(RELEASE_BUILD)/flat/func.pass
	@mkdir -p $(FLAT_FAULT)
	rm -f $(FLAT_FAULT)/func.rpt
	sed '1,30s/^\*C_UNIT 1 PF$$/*C_UNIT 2 PF/' $(RELEASE_FINAL)/$(TOP).spef > $(FLAT_FAULT)/$(TOP).spef
	grep -q '^\*C_UNIT 2 PF$$' $(FLAT_FAULT)/$(TOP).spef
	if ( FLAT_MODE=func FLAT_REPORT=$(FLAT_FAULT)/func.rpt TOP_SPEF=$(FLAT_FAULT)/$(TOP).spef $(FLAT_SETTINGS) \
		$(call layout_script,scripts/flat_timing.tcl,$(FLAT_FAULT)/func.log) ) > /dev/null; then \
		echo "Flat timing passed doubled parasitics"; exit 1; fi
	head -5 $(FLAT_FAULT)/func.rpt
	grep -Eq '^func +slow +setup +-[0-9.]+ ' $(FLAT_FAULT)/func.rpt
	@echo "Flat timing: the func mode fails on doubled parasitics"

# Worst path of each port group, on the layout and parasitics of the last
# whole sign-off run: setup at SS, hold at FF. The sign-off's database is
# read by OpenROAD, which wrote it.
TOP_SIGNOFF := build/signoff/$(RELEASE_CONFIG)

.PHONY: top-ports
top-ports:
	$(foreach corner,SS FF,\
		PORT_DB=$(TOP_SIGNOFF)/layout/final.odb PORT_SPEF=$(TOP_SIGNOFF)/parasitics/$(corner).spef \
		PORT_LIBS="$(call corner_libs,$(corner)) $(BANK_VIEWS)/$(BANK)_$(corner).lib" \
		PORT_SDC=constraints/$(TOP).func.sdc PORT_CORNER=$(corner) PORT_REPORT=$(TOP_SIGNOFF)/ports_$(corner).rpt \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/port_groups.tcl \
		> $(TOP_SIGNOFF)/ports_$(corner).log 2>&1 || { tail -20 $(TOP_SIGNOFF)/ports_$(corner).log; exit 1; };)
	cat $(TOP_SIGNOFF)/ports_SS.rpt $(TOP_SIGNOFF)/ports_FF.rpt

# Picture, floorplan check, early sign-off and bump feed points
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/place.def flow/$(TOP)/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_VIEWS)/cgs_bank.lef" \
	DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/$(TOP)/picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

$(TOP_BUILD)/routed.png: $(TOP_FINAL)/$(TOP).def flow/$(TOP)/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_VIEWS)/cgs_bank.lef" \
	DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/$(TOP)/routed_picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

top-check: $(TOP_BUILD)/place.def
	$(PYTHON) scripts/check_top_floorplan.py $< --lef $(BANK_VIEWS)/cgs_bank.lef

top-final-check: $(RELEASE_FINAL)/$(TOP).def
	$(PYTHON) scripts/check_top_floorplan.py $< --lef $(BANK_VIEWS)/cgs_bank.lef

top-early: $(TOP_BUILD)/place.def
	signoff run signoff/$(TOP).toml --early $< --out build/signoff_early_top

signoff/$(TOP).power.toml: $(TOP_FINAL)/$(TOP).def flow/$(TOP)/bump_sources.py
	$(PYTHON) flow/$(TOP)/bump_sources.py $< > $@.new && mv $@.new $@

# Equivalence of the final netlist with the RTL, scan_en held low and the
# banks compared at their pins
top-equiv: $(TOP_FINAL)/$(TOP).v
	EQUIV_TIED_PINS=scan_in:4 \
	$(call equivalence,$(TOP),$<,$(TOP_BUILD)/synth/stages,$(TOP_BUILD)/equiv,$(call corner_libs,SS) $(BANK_VIEWS)/cgs_bank_SS.lib,$(TOP_RTL))

# Scan shift through every chain of the final netlist, the banks' chains
# included, then the same on a copy with one chain cut among the top's own
# flops, which has to fail. The chains must be balanced within 10% and may not
# end on the first stage of a synchronizer (u_*_sync.stage[0]).
top-scan: $(RELEASE_FINAL)/$(TOP).v $(BANK_NETLIST_FINAL) $(BANK_SCAN)/cells.v scripts/scan_check.py
	$(PYTHON) scripts/scan_check.py --netlist $< --top $(TOP) --chains 16 --block cgs_bank=$(BANK_NETLIST_FINAL) \
		--balance 10 --first-stage '_sync\.stage\[0\]' --out $(RELEASE_BUILD)/scan/chains \
		--models $(BANK_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v
	$(call simulate,$(RELEASE_BUILD)/scan/chains/files.f,scan_tb,$(RELEASE_BUILD)/scan/chains/sim.log) \
		|| { tail -20 $(RELEASE_BUILD)/scan/chains/sim.log; exit 1; }
	grep -q '^scan: 16 passed, 0 failed' $(RELEASE_BUILD)/scan/chains/sim.log
	$(PYTHON) scripts/scan_check.py --netlist $< --top $(TOP) --chains 16 --block cgs_bank=$(BANK_NETLIST_FINAL) \
		--out $(RELEASE_BUILD)/scan/cut --break-chain 5 \
		--models $(BANK_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v
	if $(call simulate,$(RELEASE_BUILD)/scan/cut/files.f,scan_tb,$(RELEASE_BUILD)/scan/cut/sim.log); then \
		echo "Scan check passed a cut chain"; exit 1; fi
	grep -q '^scan: 15 passed, 1 failed' $(RELEASE_BUILD)/scan/cut/sim.log
	@echo "Scan: 16 chains shift through both levels, and the cut chain fails"
