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
# Each run writes a file of its own first, so that makes side by side can
# judge the same stamp.
define stamp
	@mkdir -p $(dir $(1))
	@new=$$(mktemp $(1).XXXXXX); \
	{ for file in $(2); do echo "$$file"; cat "$$file"; done; echo '$(3)'; } | sha256sum > $$new; \
	if cmp -s $$new $(1); then rm $$new; \
	else mv $$new $(1); echo "Stamp $(notdir $(1)): inputs changed"; fi
endef

# Settings of one stage from a layout configuration, by its ruled title.
# $(call config_section,CONFIG,TITLE)
config_section = $(shell awk -v want='$(2)' \
	'/^\# -+$$/ { rule = 1; next } \
	 rule && /^\# / { section = substr($$0, 3); rule = 0; next } \
	 { rule = 0 } \
	 section == want' $(1) | sha256sum)

# One setting of a layout configuration: $(call config_value,CONFIG,NAME)
config_value = $(shell awk '$$1 == "export" && $$2 == "$(2)" { print $$4 }' $(1))

# Repair on the routed database with extracted parasitics at both corners.
# $(call eco_repair,DB_IN,DB_OUT,SDC,SLOW_LIBS,FAST_LIBS,CONFIG)
ECO_SCRIPT := flow/common/eco_repair.tcl
eco_repair = \
	ECO_DB_IN=$(1) ECO_DB_OUT=$(2) ECO_SDC=$(3) ECO_REPORT=$(basename $(2)).rpt \
	SLOW_LIBS="$(4)" FAST_LIBS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	MIN_ROUTING_LAYER=$(call config_value,$(6),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,$(6),MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=M4 \
	ECO_SETUP_MARGIN=$(call config_value,$(6),ECO_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(call config_value,$(6),ECO_HOLD_MARGIN) \
	$(call layout_script,$(ECO_SCRIPT),$(basename $(2)).log); \
	cat $(basename $(2)).rpt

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
BANK_VIEWS   := $(BANK_BUILD)/views
BANK_SCAN    := $(BANK_BUILD)/scan

REGISTER_FILE_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
REGISTER_FILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

BANK_FLOORPLAN_HOOKS := \
	flow/common/core_size.tcl flow/common/scan_swap.tcl flow/common/tapcell.tcl \
	flow/$(BANK)/macro_place.tcl flow/$(BANK)/pdn.tcl flow/$(BANK)/pins.tcl
BANK_PLACE_HOOKS := \
	flow/common/scan_stitch.tcl flow/common/spare_cells.tcl flow/common/report_place.tcl
BANK_CTS_HOOKS := $(BANK_SDC) \
	flow/common/cts_prepare.tcl flow/common/cts_repair.tcl flow/common/report_stage.tcl
BANK_GRT_HOOKS := \
	flow/common/grt_report.tcl flow/common/report_stage.tcl
BANK_FINAL_HOOKS := \
	flow/common/final_report.tcl flow/common/report_stage.tcl

.PHONY: bank bank-synth bank-floorplan bank-place bank-picture bank-check bank-early
.PHONY: bank-cts bank-grt bank-route bank-eco bank-final bank-gds bank-views bank-equiv bank-scan
bank: bank-place bank-picture bank-check
bank-synth: $(BANK_BUILD)/synth.odb
bank-floorplan: $(BANK_BUILD)/floorplan.odb
bank-place: $(BANK_BUILD)/place.odb $(BANK_BUILD)/place.def
bank-picture: $(BANK_BUILD)/placed.png
bank-cts: $(BANK_BUILD)/cts.odb $(BANK_BUILD)/cts.def
bank-grt: $(BANK_BUILD)/grt.odb
bank-route: $(BANK_BUILD)/route.odb $(BANK_BUILD)/route.def
bank-eco: $(BANK_BUILD)/eco.odb
bank-final: $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.def $(BANK_BUILD)/routed.png
bank-gds: $(BANK_BUILD)/final/$(BANK).gds
bank-views: $(BANK_VIEWS)/$(BANK).lef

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

# Clock tree
$(BANK_STAMPS)/cts: $(BANK_BUILD)/place.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/place.odb $(BANK_CTS_HOOKS) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Clock tree))

$(BANK_BUILD)/cts.odb: $(BANK_STAMPS)/cts
	$(call layout,$(BANK),do-cts) > $(BANK_BUILD)/cts.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/cts.log; exit 1; }
	cp $(BANK_RESULTS)/4_cts.odb $@
	cp $(BANK_REPORTS)/cts_timing.rpt $(BANK_BUILD)/

$(BANK_BUILD)/cts.def: $(BANK_BUILD)/cts.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Global route
$(BANK_STAMPS)/grt: $(BANK_BUILD)/cts.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/cts.odb $(BANK_GRT_HOOKS) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Routing))

$(BANK_BUILD)/grt.odb: $(BANK_STAMPS)/grt
	$(call layout,$(BANK),do-5_1_grt) > $(BANK_BUILD)/grt.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/grt.log; exit 1; }
	cp $(BANK_RESULTS)/5_1_grt.odb $@
	cp $(BANK_REPORTS)/grt_timing.rpt $(BANK_BUILD)/

# Detailed route and fill
$(BANK_STAMPS)/route: $(BANK_BUILD)/grt.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/grt.odb tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Detailed routing))

$(BANK_BUILD)/route.odb: $(BANK_STAMPS)/route
	$(call layout,$(BANK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(BANK_BUILD)/route.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/route.log; exit 1; }
	cp $(BANK_RESULTS)/5_route.odb $@
	cp $(BANK_REPORTS)/5_route_drc.rpt $(BANK_BUILD)/route_drc.rpt

$(BANK_BUILD)/route.def: $(BANK_BUILD)/route.odb
	$(call write_def,$(CURDIR)/$<,$(CURDIR)/$@)

# Repair on the routed database
$(BANK_STAMPS)/eco: $(BANK_BUILD)/route.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/route.odb $(BANK_SDC) $(ECO_SCRIPT) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),ECO))

$(BANK_BUILD)/eco.odb: $(BANK_STAMPS)/eco
	$(call eco_repair,$(BANK_BUILD)/route.odb,$@,$(BANK_SDC),$(call corner_libs,SS),$(call corner_libs,FF),$(BANK_CONFIG))

# Fill, extraction and final timing
$(BANK_STAMPS)/final: $(BANK_BUILD)/eco.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/eco.odb $(BANK_FINAL_HOOKS) tools/tools.mk,\
		$(call config_section,$(BANK_CONFIG),Design) $(call config_section,$(BANK_CONFIG),Finishing))

$(BANK_BUILD)/final.odb: $(BANK_STAMPS)/final
	cp $(BANK_BUILD)/eco.odb $(BANK_RESULTS)/5_route.odb
	$(call layout,$(BANK),do-finish) > $(BANK_BUILD)/final.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/final.log; exit 1; }
	cp $(BANK_RESULTS)/6_final.odb $@
	cp $(BANK_RESULTS)/6_final.def $(BANK_BUILD)/final.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_BUILD)/final.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_BUILD)/final.spef
	cp $(BANK_REPORTS)/final_timing.rpt $(BANK_BUILD)/

$(BANK_BUILD)/final.def $(BANK_BUILD)/final.v $(BANK_BUILD)/final.spef: $(BANK_BUILD)/final.odb

$(BANK_BUILD)/routed.png: $(BANK_BUILD)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(REGISTER_FILE_LEF)" \
	DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

# GDS, the register files left empty
$(BANK_STAMPS)/gds: $(BANK_BUILD)/final.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/final.def tools/tools.mk,$(call config_section,$(BANK_CONFIG),Design))

$(BANK_BUILD)/final/$(BANK).gds: $(BANK_STAMPS)/gds
	$(call layout,$(BANK),do-gds) > $(BANK_BUILD)/gds.log 2>&1 \
		|| { tail -30 $(BANK_BUILD)/gds.log; exit 1; }
	@mkdir -p $(dir $@)
	cp $(BANK_RESULTS)/6_final.gds $@

# Views for the top: a timing view of each corner, each in a session of its
# own, the abstract, and copies of the netlist, parasitics and constraints.
# The constraints lose set_driving_cell, which the views would otherwise
# count into every port arc.
BANK_VIEW_SCRIPT := flow/common/write_views.tcl
corner_libs = $(foreach vt,L R SL,$(foreach family,AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz \
	OA_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)VT_$(1),$(family)))) $(REGISTER_FILE_LIB)

$(BANK_STAMPS)/views: $(BANK_BUILD)/final.odb FORCE
	$(call stamp,$@,$(BANK_BUILD)/final.odb $(BANK_BUILD)/final.spef $(BANK_SDC) $(BANK_VIEW_SCRIPT) tools/tools.mk,views)

$(BANK_VIEWS)/$(BANK).lef: $(BANK_STAMPS)/views
	@mkdir -p $(BANK_VIEWS)
	grep -v '^set_driving_cell' $(BANK_SDC) > $(BANK_VIEWS)/$(BANK).sdc
	cp $(BANK_BUILD)/final.v $(BANK_VIEWS)/$(BANK).v
	cp $(BANK_BUILD)/final.spef $(BANK_VIEWS)/$(BANK).spef
	$(foreach corner,SS TT FF,\
		VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_DB=$(BANK_BUILD)/final.odb \
		VIEW_SDC=$(BANK_VIEWS)/$(BANK).sdc VIEW_SPEF=$(BANK_BUILD)/final.spef \
		VIEW_NAME=$(BANK)_$(corner) VIEW_LIB=$(BANK_VIEWS)/$(BANK)_$(corner).lib DESIGN_NAME=$(BANK) \
		VIEW_LEF=$(if $(filter SS,$(corner)),$@) \
		$(call layout_script,$(BANK_VIEW_SCRIPT),$(BANK_VIEWS)/$(corner).log);)

# Equivalence of the final netlist with the RTL, scan_en held low
BANK_SLOW_LIBS := $(call corner_libs,SS)

bank-equiv: $(BANK_BUILD)/final.v
	$(call equivalence,$(BANK),$<,$(BANK_BUILD)/synth/stages,$(BANK_BUILD)/equiv,$(BANK_SLOW_LIBS),$(BANK_RTL))

# Scan shift through every chain of the final netlist, balanced within 10%,
# then the same on a copy with one chain cut, which has to fail.
$(BANK_SCAN)/cells.v: tools/tools.mk
	@mkdir -p $(BANK_SCAN)
	$(call cell_models,$(BANK_SLOW_LIBS),$@)

bank-scan: $(BANK_BUILD)/final.v $(BANK_SCAN)/cells.v scripts/scan_check.py
	$(PYTHON) scripts/scan_check.py --netlist $< --chains 4 --balance 10 --out $(BANK_SCAN)/chains \
		--models $(BANK_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v
	$(call simulate,$(BANK_SCAN)/chains/files.f,scan_tb,$(BANK_SCAN)/chains/sim.log) \
		|| { tail -20 $(BANK_SCAN)/chains/sim.log; exit 1; }
	grep -q '^scan: 4 passed, 0 failed' $(BANK_SCAN)/chains/sim.log
	$(PYTHON) scripts/scan_check.py --netlist $< --chains 4 --out $(BANK_SCAN)/cut --break-chain 2 \
		--models $(BANK_SCAN)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v
	if $(call simulate,$(BANK_SCAN)/cut/files.f,scan_tb,$(BANK_SCAN)/cut/sim.log); then \
		echo "Scan check passed a cut chain"; exit 1; fi
	grep -q '^scan: 3 passed, 1 failed' $(BANK_SCAN)/cut/sim.log
	$(call must_fail,$(BANK_SCAN)/three_chains.log,'flops on no chain',\
		$(PYTHON) scripts/scan_check.py --netlist $< --chains 3 --out $(BANK_SCAN)/three_chains \
		--models $(BANK_SCAN)/cells.v)
	@echo "Scan: 4 chains shift through, the cut chain fails, and three chains leave flops out"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

include flow/cgs_top/top.mk

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# Sources of the top and of each testbench, in the order of designs/cgs_top.json
design_files = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/cgs_top.json")); print(" ".join(d["files"]))')

.PHONY: model-test function function-bank function-top xcheck slvt
model-test:
	$(PYTHON) -m unittest discover -s model

# Lock, design description, every bench run and the coverage of each level,
# through the sign-off command, and the mutants of the top's RTL, whose draw
# covers the bank's modules too. The bank's own draw runs in the whole
# sign-off.
MUTANT_THREADS ?= 6

function: function-bank function-top

function-bank:
	signoff run -j $(THREADS) signoff/$(BANK).toml --only lock,design,bench,coverage --out build/ci/bank_function

function-top:
	signoff run -j $(MUTANT_THREADS) signoff/cgs_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function

# Four-state reset run: no control output and no AHB slave state unknown
# after reset
xcheck:
	@mkdir -p build/xcheck
	printf '%s\n' $(design_files) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
		tb/cgs_tb_pkg.sv tb/cgs_xcheck_tb.sv > build/xcheck/files.f
	$(call simulate,build/xcheck/files.f,cgs_xcheck_tb,build/xcheck/sim.log) \
		|| { tail -20 build/xcheck/sim.log; exit 1; }
	tail -1 build/xcheck/sim.log | grep -q '^BENCH PASS'

# The same run on a copy whose skid buffers lose the reset of their valid
# flags has to fail. A clock gate without the reset in its enable (design
# review R6) is not caught here, since RTL simulation takes an unknown
# condition as false; the gate-level runs of the sign-off command cover it.
.PHONY: xcheck-fault
xcheck-fault: xcheck
	@mkdir -p build/xcheck/fault
	sed '/out_valid   <= 1.b0;/d; /spare_valid <= 1.b0;/d' rtl/cgs_skid_buffer.sv > build/xcheck/fault/cgs_skid_buffer.sv
	! cmp -s rtl/cgs_skid_buffer.sv build/xcheck/fault/cgs_skid_buffer.sv
	sed 's|^rtl/cgs_skid_buffer.sv$$|build/xcheck/fault/cgs_skid_buffer.sv|' build/xcheck/files.f > build/xcheck/fault/files.f
	if $(call simulate,build/xcheck/fault/files.f,cgs_xcheck_tb,build/xcheck/fault/sim.log); then \
		echo "Four-state check passed the faulty copy"; exit 1; fi
	grep -q 'control output unknown' build/xcheck/fault/sim.log
	@echo "Four-state check: the copy without valid resets fails"

# Lane bounds and queue checks on the RTL: the twelve runs on the trace
# build, which hands the banks' pins to the testbench. Every lane is probed,
# and in the latency and starve runs a claimed scrub and a pick each wait at
# most 16 cycles. Every run checks ev<i>_ready against the entries that the
# banks free, and the starve run times its lane heads and its grant-lost
# event by them, each within 86 cycles. The runs and the check on a copy
# whose lanes withhold the first-grant priority only after 12 demands go
# side by side, three build threads and one. The copy runs the starve run
# alone, built at -O0 to halve its compile time.
LANE_BOUNDS       := build/lane_bounds
LANE_BOUNDS_FAULT := $(LANE_BOUNDS)/first_run
LANE_BOUNDS_RUNS  := workload latency credit scrub backpressure echo reset ahb starve order rotation paths

# $(call lane_bounds,BUILD,RTL,THREADS,OPTIMIZATION,TESTS,LANE_TESTS)
# The results are read also from runs that failed, and then the runs fail.
lane_bounds = ( status=0; \
	BENCH_BUILD=$(1) BENCH_RTL=$(2) BENCH_JOBS=$(3) BENCH_OPT=$(4) tests/run_bench.sh --probe $(5) || status=$$?; \
	$(PYTHON) scripts/lane_bounds.py $(1) $(5) --lanes $(6) || exit 1; \
	exit $$status )

.PHONY: lane-bounds lane-bounds-rtl lane-bounds-fault
lane-bounds:
	rm -rf $(LANE_BOUNDS)
	$(MAKE) --no-print-directory -j2 lane-bounds-rtl lane-bounds-fault

lane-bounds-rtl:
	$(call lane_bounds,$(LANE_BOUNDS)/rtl,rtl,3,-Os,$(LANE_BOUNDS_RUNS),latency starve)

lane-bounds-fault:
	@mkdir -p $(LANE_BOUNDS_FAULT)/rtl
	cp rtl/*.sv $(LANE_BOUNDS_FAULT)/rtl/
	sed 's/^  localparam int FIRST_RUN   = 8;$$/  localparam int FIRST_RUN   = 12;/' rtl/cgs_lane.sv \
		> $(LANE_BOUNDS_FAULT)/rtl/cgs_lane.sv
	test "$$(diff rtl/cgs_lane.sv $(LANE_BOUNDS_FAULT)/rtl/cgs_lane.sv | grep -c '^[<>]')" = 2
	$(call must_fail,$(LANE_BOUNDS_FAULT)/check.log,'FAIL: a claimed scrub waited' 'FAIL: a pick waited',\
		$(call lane_bounds,$(LANE_BOUNDS_FAULT)/bench,$(LANE_BOUNDS_FAULT)/rtl,1,-O0,starve,starve))
	grep '^FAIL' $(LANE_BOUNDS_FAULT)/check.log

# Idle-port latency under the uniform load, from 144 start states with a
# 10,000-cycle window each, eight runs at a time on one build of the bench.
# A demand that meets a lane with all four first-grant entries taken comes
# up in only a few runs in a hundred, so fewer seeds can miss it. The table
# is read also from runs that failed. A run fails only as a known miss of
# tests/load_latency_misses.txt, which the reader checks to the demand, and
# xargs then returns 123; any other status of xargs fails the target.
# LOAD_LATENCY_RTL and LOAD_LATENCY select another RTL folder and build
# folder, for a copy of the RTL, and LOAD_LATENCY_BUILD_JOBS sets the
# build's threads.
LOAD_LATENCY            ?= build/load_latency
LOAD_LATENCY_RTL        ?= rtl
LOAD_LATENCY_SEEDS      := $(shell seq 1 144)
LOAD_LATENCY_CYCLES     := 10000
LOAD_LATENCY_JOBS       ?= 8
LOAD_LATENCY_BUILD_JOBS ?= $(LOAD_LATENCY_JOBS)
LOAD_LATENCY_MISSES     := tests/load_latency_misses.txt

.PHONY: load-latency
load-latency:
	rm -f $(LOAD_LATENCY)/workload,seed=*.log
	BENCH_BUILD=$(LOAD_LATENCY) BENCH_RTL=$(LOAD_LATENCY_RTL) BENCH_JOBS=$(LOAD_LATENCY_BUILD_JOBS) \
		tests/run_bench.sh --build
	status=0; \
	printf '%s\n' $(LOAD_LATENCY_SEEDS) | xargs -P $(LOAD_LATENCY_JOBS) -I SEED sh -c \
		'timeout 300 $(LOAD_LATENCY)/obj/cgs_tb +test=workload +seed=SEED +load_cycles=$(LOAD_LATENCY_CYCLES) \
		+period_ns=0.952 > "$(LOAD_LATENCY)/workload,seed=SEED.log" 2>&1' || status=$$?; \
	$(PYTHON) scripts/load_latency.py $(LOAD_LATENCY) --cycles $(LOAD_LATENCY_CYCLES) \
		--seeds $(LOAD_LATENCY_SEEDS) --known $(LOAD_LATENCY_MISSES) || exit 1; \
	[ $$status -eq 0 ] || [ $$status -eq 123 ]

# The same testbench on the routed netlists of both levels, scan_en low and
# every flop unknown at the start. The layout resizes clock gates, and each
# size runs on the model of the gate that the RTL instantiates.
NETLIST_XCHECK      := build/netlist_xcheck
NETLIST_XCHECK_TOP  ?= $(RELEASE_FINAL)/$(TOP).v
NETLIST_XCHECK_BANK ?= $(BANK_BUILD)/final.v
NETLIST_XCHECK_RUN  ?= $(NETLIST_XCHECK)/final

$(NETLIST_XCHECK)/cells.v: tools/tools.mk
	@mkdir -p $(NETLIST_XCHECK)
	$(call cell_models,$(call corner_libs,SS),$@)

# $(call netlist_xcheck,TOP_NETLIST,BANK_NETLIST,FOLDER)
netlist_xcheck = \
	mkdir -p $(3) && \
	for cell in $$(grep -ho '^ *ICG[A-Za-z0-9_]*' $(1) $(2) | sort -u); do \
		[ $$cell = ICGx1_ASAP7_75t_R ] || printf 'module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input  ENA, SE, CLK;\n  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n' $$cell; \
	done > $(3)/clock_gates.v && \
	printf '%s\n' +define+CGS_NETLIST $(NETLIST_XCHECK)/cells.v sim/ICGx1_ASAP7_75t_R.v sim/fakeregfile_128x64.v \
		$(3)/clock_gates.v $(2) $(1) tb/cgs_xcheck_tb.sv > $(3)/files.f && \
	$(call simulate,$(3)/files.f,cgs_xcheck_tb,$(3)/sim.log)

.PHONY: netlist-xcheck netlist-xcheck-fault
netlist-xcheck: $(NETLIST_XCHECK_TOP) $(NETLIST_XCHECK_BANK) $(NETLIST_XCHECK)/cells.v
	$(call netlist_xcheck,$(NETLIST_XCHECK_TOP),$(NETLIST_XCHECK_BANK),$(NETLIST_XCHECK_RUN)) \
		|| { tail -20 $(NETLIST_XCHECK_RUN)/sim.log; exit 1; }
	tail -1 $(NETLIST_XCHECK_RUN)/sim.log | grep -q '^BENCH PASS'

# A top synthesized from a copy of the slave without the branch that sets
# the state after two idle edges of the bus reset view has to fail.
NETLIST_XCHECK_FAULT := $(NETLIST_XCHECK)/fault
NETLIST_FAULT_RTL    := $(abspath $(subst rtl/cgs_ahb_slave.sv,$(NETLIST_XCHECK_FAULT)/cgs_ahb_slave.sv,$(TOP_RTL)))

netlist-xcheck-fault: netlist-xcheck
	@mkdir -p $(NETLIST_XCHECK_FAULT)/synth
	sed '/view_idle == 2.b11)$$/,+1d; s/^    else if (!bus_rst_n)$$/    if (!bus_rst_n)/' rtl/cgs_ahb_slave.sv \
		> $(NETLIST_XCHECK_FAULT)/cgs_ahb_slave.sv
	! cmp -s rtl/cgs_ahb_slave.sv $(NETLIST_XCHECK_FAULT)/cgs_ahb_slave.sv
	$(call synthesize,$(TOP),$(NETLIST_FAULT_RTL),$(abspath $(TOP_SDC)),$(CURDIR)/$(NETLIST_XCHECK_FAULT)/synth,$(abspath $(BANK_VIEWS)/cgs_bank_SS.lib),$(abspath $(BANK_VIEWS)/cgs_bank.lef))
	if $(call netlist_xcheck,$(NETLIST_XCHECK_FAULT)/synth/$(TOP).v,$(NETLIST_XCHECK_BANK),$(NETLIST_XCHECK_FAULT)); then \
		echo "Four-state netlist check passed the faulty top"; exit 1; fi
	grep -q 'AHB slave state unknown' $(NETLIST_XCHECK_FAULT)/sim.log
	grep -q 'control output unknown' $(NETLIST_XCHECK_FAULT)/sim.log
	@echo "Four-state netlist check: the top without the slave's idle-view branch fails"

# SLVT share of all cells, the bank counted eight times
slvt: $(BANK_BUILD)/final.v $(RELEASE_FINAL)/$(TOP).v
	$(PYTHON) scripts/slvt_share.py $^ --weights $(BANK_BUILD)/final.v=8

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# Mutants that the benches leave alive are proved equal to the RTL from
# reset. Each proof runs on a copy patched from tests/cases, and a copy with
# a slot counter that resets to 64 has to be found different.
MUTANT_PROOFS := build/mutant_proofs

# $(call patched_copy,PATCH,RTL_FILE,FOLDER)
patched_copy = \
	mkdir -p $(3)/$(dir $(2)) && cp $(2) $(3)/$(2) && \
	patch -d $(3) -p1 --forward --batch < $(1) && \
	! cmp -s $(2) $(3)/$(2)

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(MUTANT_PROOFS)
	$(call patched_copy,tests/cases/mutant13_scrubber.patch,rtl/cgs_scrubber.sv,$(MUTANT_PROOFS)/mutant13)
	$(call module_proof,cgs_scrubber,reset=1,$(MUTANT_PROOFS)/mutant13/proof,$(BANK_SLOW_LIBS),\
		rtl/cgs_scrubber.sv,$(MUTANT_PROOFS)/mutant13/rtl/cgs_scrubber.sv)
	$(call patched_copy,tests/cases/scrubber_slot_reset.patch,rtl/cgs_scrubber.sv,$(MUTANT_PROOFS)/slot_reset)
	$(call module_differs,cgs_scrubber,reset=1,$(MUTANT_PROOFS)/slot_reset/proof,$(BANK_SLOW_LIBS),\
		rtl/cgs_scrubber.sv,$(MUTANT_PROOFS)/slot_reset/rtl/cgs_scrubber.sv)
	$(MAKE) --no-print-directory delivered-proof
	$(MAKE) --no-print-directory dispatch-proof
	@echo "Mutant proofs: the scrubber's wait count reset to 8 (mutant 14 of release 1.2's draw, 13 of release 1.1's) equals the RTL, the slot reset of 64 differs"
	@echo "Mutant proofs: the egress without the reset of delivered differs at the bank's pin register"
	@echo "Mutant proofs: the first-grant pointer moving without take equals the RTL after reset, the top without the ready flag on its event inputs fails"

# An egress copy without the reset of delivered is compared with the RTL in
# the formal tool, each behind the bank's pin registers and both under one
# reset tree with rst_n low for at least 8 cycles. The copy holds delivered
# through the reset and the bank samples it at the release, so the proof has
# to end in a counterexample on delivered_pin, while an unchanged copy has to
# pass by induction.
DELIVERED_PROOF := $(MUTANT_PROOFS)/delivered
DELIVERED_SBY   := tests/cases/egress_delivered_proof.sby

.PHONY: delivered-proof
delivered-proof:
	rm -rf $(DELIVERED_PROOF)
	mkdir -p $(DELIVERED_PROOF)/copies
	sed -e 's/^module cgs_egress$$/module cgs_egress_copy/' rtl/cgs_egress.sv \
		> $(DELIVERED_PROOF)/copies/control.sv
	sed -e 's/^module cgs_egress$$/module cgs_egress_copy/' -e '/^ *delivered *<= 1.b0;$$/d' rtl/cgs_egress.sv \
		> $(DELIVERED_PROOF)/copies/mutant.sv
	test "$$(diff rtl/cgs_egress.sv $(DELIVERED_PROOF)/copies/control.sv | grep -c '^[<>]')" = 2
	test "$$(diff rtl/cgs_egress.sv $(DELIVERED_PROOF)/copies/mutant.sv | grep -c '^[<>]')" = 3
	EGRESS_COPIES=$(DELIVERED_PROOF)/copies sby -j 2 --prefix $(DELIVERED_PROOF)/proof $(DELIVERED_SBY) control \
		> $(DELIVERED_PROOF)/control.log 2>&1 || { tail -20 $(DELIVERED_PROOF)/control.log; exit 1; }
	grep -q 'successful proof by k-induction' $(DELIVERED_PROOF)/control.log
	status=0; EGRESS_COPIES=$(DELIVERED_PROOF)/copies sby -j 2 --prefix $(DELIVERED_PROOF)/proof $(DELIVERED_SBY) mutant \
		> $(DELIVERED_PROOF)/mutant.log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ]; then tail -20 $(DELIVERED_PROOF)/mutant.log; echo "No counterexample for the egress copy"; exit 1; fi
	grep -q 'returned FAIL for basecase' $(DELIVERED_PROOF)/mutant.log
	grep -q 'failed assertion egress_delivered_proof.equal_delivered_pin' $(DELIVERED_PROOF)/mutant.log
	grep 'failed assertion' $(DELIVERED_PROOF)/mutant.log

# A dispatch copy whose first-grant pointer moves whenever its request is
# high, even without take, can differ from the RTL only in a cycle where a
# queue entry is valid in a bank whose initialisation is not done. The lemmas
# of the .sby file prove by induction that no such cycle follows a reset, and
# a top copy whose event inputs are enabled without the ready flag, and the
# lane without the bank's rule, have to end in a counterexample.
DISPATCH_PROOF := $(MUTANT_PROOFS)/dispatch
DISPATCH_SBY   := tests/cases/dispatch_take_proof.sby
DISPATCH_RUN    = DISPATCH_COPIES=$(DISPATCH_PROOF)/copies sby -j 2 --prefix $(DISPATCH_PROOF)/proof $(DISPATCH_SBY)

.PHONY: dispatch-proof
dispatch-proof:
	rm -rf $(DISPATCH_PROOF)
	mkdir -p $(DISPATCH_PROOF)/copies
	sed -e 's/^module cgs_event_dispatch$$/module cgs_event_dispatch_copy/' \
		-e 's/^    end else if (take) begin$$/    end else if (take || first_request) begin/' \
		rtl/cgs_event_dispatch.sv > $(DISPATCH_PROOF)/copies/dispatch.sv
	sed -e 's/^  assign ingress_enable = ready & bank_rst_n;$$/  assign ingress_enable = bank_rst_n;/' \
		rtl/cgs_top.sv > $(DISPATCH_PROOF)/copies/top.sv
	test "$$(diff rtl/cgs_event_dispatch.sv $(DISPATCH_PROOF)/copies/dispatch.sv | grep -c '^[<>]')" = 4
	test "$$(diff rtl/cgs_top.sv $(DISPATCH_PROOF)/copies/top.sv | grep -c '^[<>]')" = 2
	for task in init top bank lane; do \
		$(DISPATCH_RUN) $$task > $(DISPATCH_PROOF)/$$task.log 2>&1 \
			|| { tail -20 $(DISPATCH_PROOF)/$$task.log; exit 1; }; \
		grep -q 'successful proof by k-induction' $(DISPATCH_PROOF)/$$task.log || exit 1; \
	done
	for task in top_fault lane_free; do \
		status=0; $(DISPATCH_RUN) $$task > $(DISPATCH_PROOF)/$$task.log 2>&1 || status=$$?; \
		if [ $$status -ne 2 ]; then tail -20 $(DISPATCH_PROOF)/$$task.log; echo "No counterexample for $$task"; exit 1; fi; \
		grep -q 'returned FAIL for basecase' $(DISPATCH_PROOF)/$$task.log || exit 1; \
	done
	grep -q 'failed assertion dispatch_take_top.*events_rule' $(DISPATCH_PROOF)/top_fault.log
	grep -q 'failed assertion dispatch_take_lane.equal_' $(DISPATCH_PROOF)/lane_free.log
	grep 'failed assertion' $(DISPATCH_PROOF)/top_fault.log $(DISPATCH_PROOF)/lane_free.log

# The input register's valid bit of each event input is reset, but no
# check at the pins can tell a copy without that reset: the input is
# enabled from the tree stage ahead of the internal reset, so no event is
# accepted in a cycle that applies it. The proof shows that the bit equals
# a register without reset from the third edge on, and a copy whose input
# is enabled by the ready flag alone has to end in a counterexample.
INGRESS_PROOF := build/ingress_proof
INGRESS_SBY   := tests/cases/ingress_held_proof.sby

.PHONY: ingress-proof
ingress-proof:
	rm -rf $(INGRESS_PROOF)
	mkdir -p $(INGRESS_PROOF)
	sby --prefix $(INGRESS_PROOF)/proof $(INGRESS_SBY) rtl > $(INGRESS_PROOF)/rtl.log 2>&1 \
		|| { tail -20 $(INGRESS_PROOF)/rtl.log; exit 1; }
	grep -q 'successful proof by k-induction' $(INGRESS_PROOF)/rtl.log
	status=0; sby --prefix $(INGRESS_PROOF)/proof $(INGRESS_SBY) tree_free > $(INGRESS_PROOF)/tree_free.log 2>&1 \
		|| status=$$?; \
	if [ $$status -ne 2 ]; then tail -20 $(INGRESS_PROOF)/tree_free.log; echo "No counterexample for tree_free"; exit 1; fi
	grep -q 'failed assertion ingress_held_proof.equal_held' $(INGRESS_PROOF)/tree_free.log
	@echo "Ingress proof: the valid bit needs no reset behind the tree stage, and the input enabled without it differs"

# ----------------------------------------------------------------------------
# Documentation pictures
# ----------------------------------------------------------------------------

# Small pictures of the routed levels for the documents, committed with this
# rule as their generator
.PHONY: doc-pictures
doc-pictures: $(BANK_BUILD)/final.def $(RELEASE_FINAL)/$(TOP).def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.3 \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(REGISTER_FILE_LEF)" \
	DEF_FILE=$(BANK_BUILD)/final.def IMAGE_FILE=doc/images/cgs_bank_routed.png \
	$(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > build/doc_bank_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.8 \
	LEF_FILES="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(BANK_VIEWS)/$(BANK).lef" \
	DEF_FILE=$(RELEASE_FINAL)/$(TOP).def IMAGE_FILE=doc/images/cgs_top_routed.png \
	$(OPENROAD) -no_init -no_splash -exit flow/cgs_top/routed_picture.tcl > build/doc_top_picture.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Both levels at full size through detailed routing, their checks and proofs,
# and the sign-off command's early, routing, slack, constraint, macro, grid
# and placement checks, which fail on any miss that signoff/pending does not
# list. The function checks, the small checks and the layout run side by
# side. The layout stages keep THREADS, so that CI builds the same layout as
# make signoff, and the checks on it run three at a time with CHECK_THREADS.
CHECK_THREADS ?= 3

.PHONY: ci ci-quick ci-layout ci-bank-checks ci-top-checks layout-checks script-tests
ci:
	$(MAKE) --no-print-directory -j4 ci-quick function-bank function-top ci-layout

ci-quick: model-test script-tests xcheck-fault mutant-proofs ingress-proof lane-bounds load-latency

ci-layout: layout-checks

# The project's own checks on the small cases of tests/cases. A bad case has
# to fail and print every message listed with it, so that a crash or a miss
# for another reason does not count.
SCRIPT_TESTS ?= build/script_tests
LANE_BOUNDS_CASE := latency starve order --lanes latency starve

# $(call must_fail,LOG,'MESSAGE' ...,COMMAND)
must_fail = \
	if $(3) > $(1) 2>&1; then cat $(1); echo "Passed a bad case: $(1)"; exit 1; fi; \
	for message in $(2); do \
		grep -qF -- "$$message" $(1) || { cat $(1); echo "$(1) lacks '$$message'"; exit 1; }; \
	done; \
	echo "Bad case fails as expected: $(1)"

script-tests:
	@mkdir -p $(SCRIPT_TESTS)

# Latency reader
	$(PYTHON) scripts/netlist_latency.py tests/cases/latency_good
	$(call must_fail,$(SCRIPT_TESTS)/latency_bad.log,'FAIL: a latency is over the bound',\
		$(PYTHON) scripts/netlist_latency.py tests/cases/latency_bad)
	$(call must_fail,$(SCRIPT_TESTS)/latency_nonote.log,'busy note for bank [3]',\
		$(PYTHON) scripts/netlist_latency.py tests/cases/latency_nonote)
	$(call must_fail,$(SCRIPT_TESTS)/latency_noburst.log,'0 lines of the burst figure',\
		$(PYTHON) scripts/netlist_latency.py tests/cases/latency_noburst)
	$(call must_fail,$(SCRIPT_TESTS)/latency_noincast.log,'0 lines of the incast figure',\
		$(PYTHON) scripts/netlist_latency.py tests/cases/latency_noincast)
	$(call must_fail,$(SCRIPT_TESTS)/latency_overload.log,'FAIL: a latency is over the bound',\
		$(PYTHON) scripts/netlist_latency.py tests/cases/latency_overload)

# Uniform-load reader
	$(PYTHON) scripts/load_latency.py tests/cases/load_latency_good --cycles 10000 --seeds 1 2
	$(PYTHON) scripts/load_latency.py tests/cases/load_latency_listed --cycles 10000 --seeds 1 2 \
		--known tests/cases/load_latency_listed/misses.txt
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_unlisted.log,'FAIL: the run of seed 1 did not pass',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_listed --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_other.log,'FAIL: seed 1: the listed miss',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_listed --cycles 10000 --seeds 1 2 \
		--known tests/cases/load_latency_listed/misses_other.txt)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_notrun.log,'FAIL: seed 3: listed miss',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_listed --cycles 10000 --seeds 1 2 \
		--known tests/cases/load_latency_listed/misses_notrun.txt)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_missing.log,'FAIL: no log of seed 2',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_missing --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_nofigure.log,'0 lines of idle_port_latency_under_load',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_nofigure --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_unparsed.log,'unparsed line: FIGURE idle_port_latency_under_load 1 2',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_unparsed --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_failed.log,'FAIL: the run of seed 2 did not pass',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_failed --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_over.log,'FAIL: seed 1: worst latency 17 cycles',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_over --cycles 10000 --seeds 1 2)
	$(call must_fail,$(SCRIPT_TESTS)/load_latency_window.log,'FAIL: seed 2 measured 8000 cycles',\
		$(PYTHON) scripts/load_latency.py tests/cases/load_latency_window --cycles 10000 --seeds 1 2)

# Probe build reader
	$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_good $(LANE_BOUNDS_CASE)
	$(call must_fail,$(SCRIPT_TESTS)/lane_bounds_pick.log,'FAIL: a pick waited 17 cycles',\
		$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_pick $(LANE_BOUNDS_CASE))
	$(call must_fail,$(SCRIPT_TESTS)/lane_bounds_noready.log,'no result of the ready check',\
		$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_noready $(LANE_BOUNDS_CASE))
	$(call must_fail,$(SCRIPT_TESTS)/lane_bounds_unparsed.log,'unparsed probe line: TRACE probe ready: 157480',\
		$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_unparsed $(LANE_BOUNDS_CASE))
	$(call must_fail,$(SCRIPT_TESTS)/lane_bounds_heads.log,'FAIL: a lane head waited 90 cycles',\
		$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_heads $(LANE_BOUNDS_CASE))
	$(call must_fail,$(SCRIPT_TESTS)/lane_bounds_nolost.log,'the grant-lost event was not timed',\
		$(PYTHON) scripts/lane_bounds.py tests/cases/lane_bounds_nolost $(LANE_BOUNDS_CASE))

# Bank floorplan, one message for each of its five items
	$(call must_fail,$(SCRIPT_TESTS)/bank_floorplan_bad.log,\
		'synthesized 9.9% of a 60.048 x 95.040 um core' 'is R0 and' 'clk is not on the east edge' \
		'shapes on M4 M6 M7' 'chain 0 breaks after 1 flops',\
		$(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_bank_floorplan.def \
		--netlist tests/cases/bad_bank_floorplan.v --config $(BANK_CONFIG) \
		--lef $(PLATFORM_DIR)/lef --lef $(REGISTER_FILE_LEF))

# Top floorplan
	$(call must_fail,$(SCRIPT_TESTS)/top_floorplan_bad.log,\
		'not taller than wide' 'cell input1 (BUFx2_ASAP7_75t_R) in the keep-out' \
		'AHB-Lite pin ahb_hsel is not on the west edge' '4 banks placed' \
		'bank u_bank1 on the east side is N' 'channel of 13.672 um',\
		$(PYTHON) scripts/check_top_floorplan.py tests/cases/top_floorplan_bad/placed.def \
		--lef tests/cases/top_floorplan_bad/banks.lef)

# SLVT share
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt_good.v
	$(call must_fail,$(SCRIPT_TESTS)/slvt_bad.log,'FAIL SLVT share 33.3% of 6 cells',\
		$(PYTHON) scripts/slvt_share.py tests/cases/slvt_bad.v)

# The bank first, then its checks beside the top's build, then the top's
# checks
# The bank's files that both sides read are made first, so that the bank's
# checks and the top's build and checks can then run side by side in two
# makes without building one file twice.
layout-checks:
	$(MAKE) --no-print-directory bank-final bank-gds bank-views \
		$(BANK_BUILD)/final.v $(BANK_BUILD)/place.def $(BANK_SCAN)/cells.v
	$(MAKE) --no-print-directory -j2 ci-bank-checks ci-top-side

.PHONY: ci-top-side
ci-top-side:
	$(MAKE) --no-print-directory top-final top-gds handoff
	$(MAKE) --no-print-directory -j3 THREADS=$(CHECK_THREADS) ci-top-checks

# The sign-off command's layout checks are the longest, so they come first.
LAYOUT_GROUPS := routing,slack,electrical,constrained,sdc,macros,grid,placement

.PHONY: ci-bank-signoff ci-top-signoff
ci-bank-checks:
	$(MAKE) --no-print-directory -j2 THREADS=$(CHECK_THREADS) ci-bank-signoff bank-check bank-early bank-equiv bank-scan

ci-top-checks: ci-top-signoff top-check top-final-check top-early top-equiv top-scan top-flat netlist-xcheck-fault \
	top-flat-fault slvt handoff-flat-equiv top-correlation

# With six threads the bank's constraint audits of both modes, its longest
# step, run at once.
CI_BANK_SIGNOFF_THREADS ?= 6

ci-bank-signoff:
	signoff run -j $(CI_BANK_SIGNOFF_THREADS) signoff/$(BANK).toml --only $(LAYOUT_GROUPS) --out build/ci/bank_layout

# The top's routing check is CI's longest step, so it gets the most threads.
CI_TOP_SIGNOFF_THREADS ?= 8

ci-top-signoff: $(RELEASE_FINAL)/$(TOP).gds
	signoff run -j $(CI_TOP_SIGNOFF_THREADS) signoff/$(RELEASE_CONFIG).toml --only $(LAYOUT_GROUPS) \
		--out build/ci/top_layout

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Release 1.2: every level from this checkout to GDS, the whole sign-off of
# the bank and then of the top, and the project's own checks. The top's
# power, drop and levels checks take each bank's power and verdict from the
# bank's finished run, so the bank is signed off first. Releases 1.0 and 1.1
# are rebuilt from their own commits (README).
.PHONY: signoff signoff-bank signoff-top
# SIGNOFF_FLAGS=--record writes the figures of a run whose layout moved them
# into runs/signoff.csv.
SIGNOFF_FLAGS        ?=
SIGNOFF_BANK_THREADS ?= 10
SIGNOFF_TOP_THREADS  ?= 10

signoff: layout-checks xcheck netlist-xcheck model-test
	$(MAKE) --no-print-directory signoff-bank
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory top-ports
	$(PYTHON) scripts/netlist_latency.py build/signoff/$(BANK)
	$(PYTHON) scripts/netlist_latency.py build/signoff/$(TOP)

signoff-bank:
	signoff run -j $(SIGNOFF_BANK_THREADS) $(SIGNOFF_FLAGS) signoff/$(BANK).toml --out build/signoff/$(BANK)

signoff-top: $(RELEASE_FINAL)/$(TOP).gds
	signoff run -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml --out build/signoff/$(TOP)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

.PHONY: all versions
all: bank-views top-gds handoff

versions:
	@$(tool_versions)
