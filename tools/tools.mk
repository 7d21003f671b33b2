# ============================================================================
# tools.mk  Tool commands and how each stage invokes them
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
POPPY        ?= poppy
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
# The do- targets name no prerequisites, so they run one after another
# (-j1), also under a parallel make, which would otherwise start the fill
# before the detailed route has written its database.
# $(call layout,DESIGN,TARGETS)
layout = \
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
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

# A project script on the place-and-route tool, its settings in the
# environment: $(call layout_script,SCRIPT,LOG)
layout_script = \
	$(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Proof of a layout netlist against the RTL, in OUT_DIR/equiv.log.
# $(call equivalence,TOP,NETLIST,STAGES,OUT_DIR,LIBS,RTL_FILES)
equivalence = \
	EQUIV_THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" $(6) > $(4).log 2>&1 \
	|| { tail -20 $(4).log; exit 1; }

# Proof from reset of one module of a patched copy against the RTL's, in
# OUT_DIR.log: $(call module_proof,TOP,RESET=LEVEL,OUT_DIR,LIBS,RTL_FILE,PATCHED_FILE)
prove_module = \
	EQUIV_THREADS=$(THREADS) tools/prove_module.sh $(1) $(2) $(3) "$(4)" $(5) $(6) > $(3).log 2>&1

module_proof = \
	$(call prove_module,$(1),$(2),$(3),$(4),$(5),$(6)) || { tail -20 $(3).log; exit 1; }

# The same proof on a copy that has to differ. A pass fails, and so does a
# proof that ends without a verdict of difference.
module_differs = \
	if $(call prove_module,$(1),$(2),$(3),$(4),$(5),$(6)); then \
		cat $(3).log; echo "Proof passed a copy that has to differ: $(6)"; exit 1; fi; \
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(3).log \
		|| { tail -20 $(3).log; echo "No difference reported for $(6)"; exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Zero-delay Verilog models of the cells in LIBS: $(call cell_models,LIBS,FILE)
cell_models = \
	$(GATESYN) models $(foreach lib,$(1),--lib $(lib)) -o $(2) > $(2).log 2>&1 \
	|| { tail -20 $(2).log; exit 1; }

# A testbench run; the exit status is the simulator's, 1 on $$error.
# $(call simulate,FILE_LIST,TOP,LOG)
simulate = \
	$(POPPY) sim --timescale 1ns/1ps -f $(1) --top $(2) --seed 1 > $(3) 2>&1

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool_versions = \
	$(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; eqcheck --version
