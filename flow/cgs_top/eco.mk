# ============================================================================
# eco.mk  Release 1.1 ECO of the top: transfers refused in reset
# ============================================================================

# The ECO starts from the routed top of release 1.0, which the rules of
# top.mk rebuild from the frozen RTL. Its layout results stay in a flow
# variant of their own, so the release 1.0 databases are never touched.
ECO          := cgs_top-eco
ECO_BUILD    := build/cgs_top_eco
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_FINAL    := $(ECO_BUILD)/final
ECO_RESULTS  := $(patsubst %/base,%/eco,$(TOP_RESULTS))
ECO_RESET    := flow/$(TOP)/eco_reset.tcl
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_DESIGN   := $(ECO_BUILD)/$(TOP).json

# The router's result depends on its thread count, and the ECO's sign-off
# goals hold the count of rerouted nets, so the stage always runs at four.
ECO_THREADS  := 4

.PHONY: eco-synth eco-layout eco-final eco-gds eco-design
eco-synth: $(ECO_SYNTH)/$(TOP).v
eco-layout: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_FINAL)/$(TOP).odb $(ECO_FINAL)/$(TOP).gds
eco-design: $(ECO_DESIGN)

# A copy of the checkout with every patch of eco/ applied, in name order.
# The checkout itself is never patched.
ECO_TREE := build/eco/tree

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	git ls-files -z | grep -zv '^build' | xargs -0 cp --parents -t $(ECO_TREE)
	@patches=$$(ls eco/*.patch 2>/dev/null | sort); \
	if [ -z "$$patches" ]; then echo "eco/ holds no patch: the copy is the checkout"; exit 0; fi; \
	for file in $$patches; do \
		echo "Applying $$file"; \
		patch -d $(ECO_TREE) -p1 --forward --batch < $$file || { echo "$$file does not apply"; exit 1; }; \
	done

# Patched copy of the sources
$(ECO_STAMPS)/tree: FORCE
	$(call stamp,$@,$(sort $(wildcard eco/*.patch)) $(shell git ls-files rtl tb sim designs),eco tree)

$(ECO_TREE)/.applied: $(ECO_STAMPS)/tree
	$(MAKE) --no-print-directory eco-tree
	touch $@

# Design description of the patched RTL and testbench, for the sign-off
# configuration: every path of designs/cgs_top.json taken from the copy
$(ECO_DESIGN): designs/$(TOP).json $(ECO_TREE)/.applied
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; \
		d = json.load(open(sys.argv[1])); \
		moved = lambda p: p if p.startswith("/") else sys.argv[2] + "/" + p; \
		d["files"] = [moved(p) for p in d["files"]]; \
		d["inc"] = [moved(p) for p in d["inc"]]; \
		d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
		d["bench"]["inc"] = [moved(p) for p in d["bench"]["inc"]]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(ECO_TREE) $@.new
	mv $@.new $@

# Synthesis of the patched top, the reference of the equivalence check
ECO_RTL = $(addprefix $(ECO_TREE)/,$(TOP_RTL))

$(ECO_SYNTH)/$(TOP).v: $(ECO_TREE)/.applied $(TOP_SDC) $(BANK_ABSTRACT) tools/synth.tcl
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(TOP),$(abspath $(ECO_RTL)),$(abspath $(TOP_SDC)),$(CURDIR)/$(ECO_SYNTH),$(abspath $(BANK_VIEWS)/cgs_bank_SS.lib),$(abspath $(BANK_VIEWS)/cgs_bank.lef))

# Spare gates mapped and wired on the routed database
$(ECO_STAMPS)/eco: $(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def FORCE
	$(call stamp,$@,$(TOP_FINAL)/$(TOP).odb $(TOP_FINAL)/$(TOP).def $(ECO_RESET) tools/tools.mk,eco $(ECO_THREADS))

$(ECO_BUILD)/eco.odb: THREADS := $(ECO_THREADS)
$(ECO_BUILD)/eco.odb: $(ECO_STAMPS)/eco
	ECO_DB_IN=$(TOP_FINAL)/$(TOP).odb ECO_DEF_IN=$(TOP_FINAL)/$(TOP).def ECO_DB_OUT=$@ ECO_REPORT=$(ECO_BUILD)/eco.rpt \
	PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=$(call config_value,$(TOP_CONFIG),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,$(TOP_CONFIG),MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
	$(call layout_script,$(ECO_RESET),$(ECO_BUILD)/eco.log)
	cat $(ECO_BUILD)/eco.rpt

# Extraction, netlist and reports as in the main flow, in the variant "eco".
# The variant's name comes last on the flow's command line, where it
# overrides the main one.
$(ECO_FINAL)/$(TOP).odb: $(ECO_BUILD)/eco.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $< $(ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call layout,$(TOP),$(TOP_LAYOUT) FLOW_VARIANT=eco do-finish) > $(ECO_BUILD)/final.log 2>&1 \
		|| { tail -30 $(ECO_BUILD)/final.log; exit 1; }
	for kind in def v sdc spef odb; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/$(TOP).$$kind; done

$(ECO_FINAL)/$(TOP).def: $(ECO_FINAL)/$(TOP).odb

# GDS, merged with the bank's
$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/$(TOP).odb $(BANK_GDS)
	$(call layout,$(TOP),$(TOP_LAYOUT) BANK_GDS=$(abspath $(BANK_GDS)) FLOW_VARIANT=eco do-gds) \
		> $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# Proof of the ECO netlist against the patched RTL, scan_en held low and the
# banks compared at their pins
.PHONY: eco-equiv eco-xcheck
eco-equiv: $(ECO_FINAL)/$(TOP).v $(ECO_SYNTH)/$(TOP).v
	EQUIV_TIED_PINS=scan_in:4 \
	$(call equivalence,$(TOP),$<,$(ECO_SYNTH)/stages,$(ECO_BUILD)/equiv,$(call corner_libs,SS) $(BANK_VIEWS)/cgs_bank_SS.lib,$(ECO_RTL))

# Four-state reset run on the patched RTL and testbench
eco-xcheck: $(ECO_TREE)/.applied
	@mkdir -p $(ECO_BUILD)/xcheck
	printf '%s\n' $(addprefix $(ECO_TREE)/,$(design_files) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
		tb/cgs_tb_pkg.sv tb/cgs_xcheck_tb.sv) > $(ECO_BUILD)/xcheck/files.f
	$(call simulate,$(ECO_BUILD)/xcheck/files.f,cgs_xcheck_tb,$(ECO_BUILD)/xcheck/sim.log) \
		|| { tail -20 $(ECO_BUILD)/xcheck/sim.log; exit 1; }
	tail -1 $(ECO_BUILD)/xcheck/sim.log | grep -q '^BENCH PASS'

# Worst path of each port group on release 1.0's sign-off data, for the
# comparison with the ECO
.PHONY: eco-ports-before
eco-ports-before:
	$(MAKE) --no-print-directory top-ports TOP_SIGNOFF=build/signoff/$(TOP)

# The stage on a copy of the routed top whose AOI21 spares are all taken has
# to stop for want of one
ECO_FAULT := $(ECO_BUILD)/fault

.PHONY: eco-spares-fault
eco-spares-fault: $(TOP_FINAL)/$(TOP).odb $(ECO_RESET) tests/cases/eco_used_spares.tcl
	@mkdir -p $(ECO_FAULT)
	FAULT_DB_IN=$< FAULT_DB_OUT=$(ECO_FAULT)/used_spares.odb \
	$(call layout_script,tests/cases/eco_used_spares.tcl,$(ECO_FAULT)/used_spares.log)
	if ( ECO_DB_IN=$(ECO_FAULT)/used_spares.odb ECO_DEF_IN=$(TOP_FINAL)/$(TOP).def ECO_DB_OUT=$(ECO_FAULT)/eco.odb \
		ECO_REPORT=$(ECO_FAULT)/eco.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
		MIN_ROUTING_LAYER=$(call config_value,$(TOP_CONFIG),MIN_ROUTING_LAYER) \
		MAX_ROUTING_LAYER=$(call config_value,$(TOP_CONFIG),MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=M4 \
		$(call layout_script,$(ECO_RESET),$(ECO_FAULT)/eco.log) ) > /dev/null; then \
		echo "The ECO stage passed a top without free AOI21 spares"; exit 1; fi
	grep -q 'no free spare AOI21x1_ASAP7_75t_R left for' $(ECO_FAULT)/eco.log
	@echo "ECO stage: a top without free AOI21 spares stops it"
