# Tool commands, synthesis and equivalence rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# Layout stage scripts run in the router's Tcl shell
PNR ?= $(LAYPNR) -exit -no_init

# Runs repeat exactly at a fixed thread count. Synthesis takes four, as the layout
# stages do, so that the netlists that the recorded runs were made from are rebuilt as
# they were; the count is part of the synthesis stamp.
SYNTH_THREADS := 4
EQCHECK_THREADS := 4
EQCHECK_BUDGET_S := 1800

# Kit views at the slow corner. The first Liberty file sets the units, so the cells
# come before the macros.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_lib = $(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
sram_lef = $(KIT_REF)/sg13g2_sram/lef/$(1).lef

# Inferred clock gates take the scan enable on their test pin
CLOCK_GATE_CELL := sg13g2_slgcp_1
SCAN_ENABLE := scan_en

# Partition
FIT_PARTITION_FILES := rtl/files_partition.f
FIT_PARTITION_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FIT_PARTITION_RESETS := rst_n
FIT_PARTITION_CLOCKS := clk
FIT_PARTITION_LIBS := $(CELL_LIB) $(foreach macro,$(FIT_PARTITION_MACROS),$(call sram_lib,$(macro)))
FIT_PARTITION_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(FIT_PARTITION_MACROS),$(call sram_lef,$(macro)))
FIT_PARTITION_BOXES :=

# The last netlist of the layout flow, which equivalence proves. By default the synthesized
# netlist stands in until the flow has written it; one named on the command line must exist.
FIT_PARTITION_PLACED ?= build/fit_partition/4_gplace.v
ifeq ($(origin FIT_PARTITION_PLACED),file)
FIT_PARTITION_EQ_NETLIST ?= $(or $(wildcard $(FIT_PARTITION_PLACED)),build/fit_partition/synth.v)
else
FIT_PARTITION_EQ_NETLIST ?= $(FIT_PARTITION_PLACED)
endif

# Top, with the partitions as black boxes until their slow view exists
GAFFTOPSAIL_FILES := rtl/files_top.f
GAFFTOPSAIL_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
GAFFTOPSAIL_RESETS := rst_fit_n rst_apb_n
GAFFTOPSAIL_CLOCKS := clk_fit clk_apb clk_scan_top clk_scan_p0 clk_scan_p1 clk_scan_p2 clk_scan_p3
FIT_PARTITION_VIEW ?= build/fit_partition/views/fit_partition_slow.lib
GAFFTOPSAIL_LIBS := $(CELL_LIB) $(foreach macro,$(GAFFTOPSAIL_MACROS),$(call sram_lib,$(macro))) $(wildcard $(FIT_PARTITION_VIEW))
GAFFTOPSAIL_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(GAFFTOPSAIL_MACROS),$(call sram_lef,$(macro)))
GAFFTOPSAIL_BOXES := $(if $(wildcard $(FIT_PARTITION_VIEW)),,fit_partition)
GAFFTOPSAIL_EQ_NETLIST ?= build/gafftopsail/synth.v

.PHONY: synth synth-fit_partition synth-gafftopsail equivalence equivalence-fit_partition equivalence-gafftopsail \
	bench-sim bench-sim-selftest tool-versions
FORCE:

synth: synth-fit_partition synth-gafftopsail
equivalence: equivalence-fit_partition equivalence-gafftopsail

# Every testbench run in the four-state simulator, and its check on a corrupted track
bench-sim:
	@tools/sim_runs.sh

bench-sim-selftest:
	@tools/sim_runs.sh --selftest

tool-versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version

# Synthesis of one level: $(1) level, $(2) file list, $(3) Liberty, $(4) LEF, $(5) black boxes, $(6) resets
define synthesis_rules
synth-$(1): build/$(1)/synth.v build/$(1)/synth.sdc

build/$(1)/synth.stamp: FORCE
	@mkdir -p build/$(1)
	@$(GATESYN) --version > /dev/null
	@$(PYTHON) scripts/stamp.py $$@ --list $(2) tools/synth.tcl tools/netlist_edit.py tools/tools.mk \
	    constraints/$(1).sdc $(3) --text "$$$$($(GATESYN) --version)" \
	    --text "threads $(SYNTH_THREADS) boxes $(5) resets $(6) gate $(CLOCK_GATE_CELL)"

build/$(1)/synth.v build/$(1)/synth.sdc &: build/$(1)/synth.stamp
	@echo "synth: $(1), log in build/$(1)/synthesis/synth.log"
	@rm -rf build/$(1)/synthesis
	@mkdir -p build/$(1)/synthesis
	@$(GATESYN) tools/synth.tcl top=$(1) files=$(2) sdc=constraints/$(1).sdc out=build/$(1)/synthesis \
	    threads=$(SYNTH_THREADS) "libs=$(3)" "lefs=$(4)" "blackboxes=$(5)" "resets=$(6)" \
	    clock_gate=$(CLOCK_GATE_CELL) > build/$(1)/synthesis/synth.log 2>&1 \
	    || { tail -n 30 build/$(1)/synthesis/synth.log; echo "synth: $(1) failed"; exit 1; }
	@$(PYTHON) tools/netlist_edit.py build/$(1)/synthesis/synth.v -o build/$(1)/synthesis/synth.edited.v \
	    --top $(1) --test-enable $(SCAN_ENABLE) --gate-cell $(CLOCK_GATE_CELL)
	@{ grep -E '\[(FLOW-04[0-9]|SEQ-011|PROOF-001|OUT-012)\]' build/$(1)/synthesis/synth.log; \
	   echo "warnings $$$$(grep -c '^Warning' build/$(1)/synthesis/synth.log)"; \
	   cat build/$(1)/synthesis/synth_counts.txt; } > build/$(1)/synth_excerpt.txt
	@cp build/$(1)/synthesis/synth.sdc build/$(1)/synth.sdc
	@mv build/$(1)/synthesis/synth.edited.v build/$(1)/synth.v
	@cat build/$(1)/synth_excerpt.txt
endef

$(eval $(call synthesis_rules,fit_partition,$(FIT_PARTITION_FILES),$(FIT_PARTITION_LIBS),$(FIT_PARTITION_LEFS),$(FIT_PARTITION_BOXES),$(FIT_PARTITION_RESETS)))
$(eval $(call synthesis_rules,gafftopsail,$(GAFFTOPSAIL_FILES),$(GAFFTOPSAIL_LIBS),$(GAFFTOPSAIL_LEFS),$(GAFFTOPSAIL_BOXES),$(GAFFTOPSAIL_RESETS)))

# Equivalence of one level: $(1) level, $(2) file list, $(3) Liberty, $(4) black boxes, $(5) netlist, $(6) clocks
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with every input copied one folder below.
define equivalence_rules
equivalence-$(1): build/$(1)/synth.v $(5)
	@echo "eqcheck: $(1), $(5) against the RTL"
	@$(EQCHECK) --version > /dev/null
	@rm -rf build/eqcheck/$(1)
	@mkdir -p build/eqcheck/$(1)/inputs
	@$(GATESYN) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	    --remove-port scan_out -o build/eqcheck/$(1)/inputs/reference.v \
	    --findings build/eqcheck/$(1)/reference.findings -f $(2) > build/eqcheck/$(1)/reference.log 2>&1 \
	    || { cat build/eqcheck/$(1)/reference.log; exit 1; }
	@$(PYTHON) tools/netlist_edit.py $(5) -o build/eqcheck/$(1)/inputs/netlist.v --top $(1) --remove-port scan_out
	@cp -r build/$(1)/synthesis/stages build/eqcheck/$(1)/inputs/stages
	@sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(EQCHECK_THREADS)|g' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|g' \
	    -e "s|@LIBS@|$(foreach lib,$(3),'$(or $(realpath $(lib)),$(lib))',)|" -e "s|@CLOCKS@|$(foreach clock,$(6),'$(clock)',)|" \
	    -e 's|,\]|]|g' tools/eqcheck/$(1).yaml > build/eqcheck/$(1)/job.yaml
	@cd "$$$$(realpath build/eqcheck/$(1))" && start=$$$$(date +%s) && \
	    { timeout $$$$(($(EQCHECK_BUDGET_S) + 300)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; } ; \
	    echo "$$$$(( $$$$(date +%s) - start )) s" > eqcheck.time; \
	    tail -n 3 eqcheck.out; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck: $(1) failed with exit $$$$status after $$$$(cat eqcheck.time)"; exit 1; fi; \
	    echo "eqcheck: $(1) equivalent after $$$$(cat eqcheck.time)"
endef

$(eval $(call equivalence_rules,fit_partition,$(FIT_PARTITION_FILES),$(FIT_PARTITION_LIBS),$(FIT_PARTITION_BOXES),$(FIT_PARTITION_EQ_NETLIST),$(FIT_PARTITION_CLOCKS)))
$(eval $(call equivalence_rules,gafftopsail,$(GAFFTOPSAIL_FILES),$(GAFFTOPSAIL_LIBS),$(GAFFTOPSAIL_BOXES),$(GAFFTOPSAIL_EQ_NETLIST),$(GAFFTOPSAIL_CLOCKS)))

# Equivalence of each level's routed netlist with the RTL, one of the own checks
.PHONY: check-equivalence check-equivalence-selftest
check-equivalence:
	@$(MAKE) -s equivalence-fit_partition FIT_PARTITION_EQ_NETLIST=build/fit_partition/final.v
	@$(MAKE) -s equivalence-gafftopsail GAFFTOPSAIL_EQ_NETLIST=build/gafftopsail/final.v

# It must fail on a routed partition netlist with one AND gate turned into an OR gate
check-equivalence-selftest: build/fit_partition/final.v
	@mkdir -p build/checks/selftest
	@awk '!done && /^ *sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' \
	    build/fit_partition/final.v > build/checks/selftest/or_for_and.v
	@if cmp -s build/fit_partition/final.v build/checks/selftest/or_for_and.v; then \
	    echo "selftest: no AND gate to change"; exit 1; fi
	@if $(MAKE) -s equivalence-fit_partition FIT_PARTITION_EQ_NETLIST=build/checks/selftest/or_for_and.v \
	    > build/checks/selftest/equivalence.log 2>&1; then \
	    echo "selftest: equivalence passed a netlist with an OR for an AND"; exit 1; fi
	@grep -q "failed with exit" build/checks/selftest/equivalence.log || { \
	    echo "selftest: equivalence failed for another reason"; tail -n 20 build/checks/selftest/equivalence.log; exit 1; }
	@grep -m 2 -E "Verdict|failed with exit" build/checks/selftest/equivalence.log
	@echo "selftest: equivalence fails on the changed netlist, as it must"
