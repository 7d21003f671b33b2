# ============================================================================
# tools.mk  Tool commands and how each stage invokes them
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
THREADS      ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,RTL_FILES,SDC,OUT_DIR,MACRO_LIBS,MACRO_LEFS)
synthesize = \
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$(2)" \
	SYNTH_INCLUDE=$(CURDIR)/rtl \
	SYNTH_SDC=$(3) \
	SYNTH_OUT=$(4) \
	SYNTH_MACRO_LIBS="$(5)" \
	SYNTH_CELL_LEFS="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(6)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(THREADS) \
	$(GATESYN) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout flow runs on the place-and-route tool from the synthesized
# netlist. Each stage is run by its do- target, so that the stamps of the
# project's Makefile, not the flow's file dates, decide what is redone.
# $(call layout,DESIGN,TARGETS)
layout = \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v \
	$(2)

# Results folder of the layout flow: $(call layout_results,DESIGN)
layout_results = $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base

# DEF of a saved database: $(call write_def,DB,DEF)
write_def = \
	DB_FILE=$(1) DEF_FILE=$(2) \
	$(LAYPNR) -no_init -no_splash -threads 1 -exit flow/common/db_to_def.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool_versions = \
	$(GATESYN) --version; $(LAYPNR) --version; poppy --version; eqcheck --version
