# Gafftopsail-TF build

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk

.PHONY: all cases model-test precision-study precision-study-selftest bench ci signoff signoff-partition signoff-ci early-fit_partition early-gafftopsail clean \
	drc-extra-fit_partition drc-extra-gafftopsail drc-deck-fit_partition drc-deck-gafftopsail \
	antenna-strict-fit_partition antenna-strict-gafftopsail antenna-strict-selftest check-kit-deck-selftest \
	check-area-markers check-area-markers-selftest drc-deck-edges check-edge-gds-selftest \
	check-edge-markers check-edge-markers-selftest

all: layout

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model

# Status-0 tracks against least squares, in parameters and chi2, at five THRESH values, for
# tracks near x0, tracks with far hits or missing layers, tracks anywhere in the strip range
# and sectors at the resolution edge. The self-test turns each precision rule off in turn and
# must see the study fail each time: the quarter rule, the floor, the clamp rule, the residual
# sum and chi2 formed again from the residuals. Each failure must also show its reason. Where a
# rule sets status 2, every track beyond a limit must have status 2 with the model's own rules,
# and chi2 by subtraction must fail the chi2 limit. The study's population reaches no track that
# needs the dx range alone, so the model test of a track 12,700 strips from x0 stands in for it.
precision-study:
	$(PYTHON) model/precision_study.py

PRECISION_SELFTESTS := ratio:--precision-ratio=0 floor:--d-floor=0 clamp:--no-clamp-guard \
	residual:--residual-limit=0 chi2:--chi2-by-subtraction

precision-study-selftest:
	@mkdir -p build
	@status=0; for test in $(PRECISION_SELFTESTS); do \
	  name=$${test%%:*}; option=$${test#*:}; \
	  case $$name in \
	    chi2) reason="^PRECISION FAIL: [0-9]+ status-0 tracks beyond the chi2 bound";; \
	    *) reason="^every track beyond a limit has status 2 with the model's own rules";; \
	  esac; \
	  echo "precision study with $$option, which must fail"; \
	  log=build/precision-selftest-$$name.log; \
	  $(PYTHON) model/precision_study.py $$option > $$log 2>&1; \
	  result=$$?; tail -4 $$log; \
	  if [ $$result -ne 1 ] || ! grep -q "^PRECISION FAIL" $$log; then \
	    echo "self-test FAIL: the study exited $$result with $$option, without its failure line"; status=1; \
	  elif ! grep -q -E "$$reason" $$log; then \
	    echo "self-test FAIL: the study failed with $$option, but not for its reason ($$reason)"; status=1; \
	  else \
	    echo "self-test pass: the study failed with $$option, for its reason"; \
	  fi; \
	done; exit $$status

# Testbench runs on the RTL
bench:
	tb/run.sh

# Whole sign-off of both levels, one run at a time, then the own checks
# The top is built by a second make, which reads the partition's slow view once it exists,
# so that synthesis of the top sees the partition's timing. Both runs go ahead, and the
# target fails if either does.
signoff:
	$(MAKE) final-fit_partition
	$(MAKE) final-gafftopsail
	$(MAKE) handoff
	status=0; \
	signoff run signoff/fit_partition.toml || status=1; \
	signoff run signoff/gafftopsail.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-partition:
	$(MAKE) final-fit_partition
	signoff run signoff/fit_partition.toml

# Sign-off groups that need only the sources
signoff-ci:
	signoff run signoff/fit_partition.toml --only lock,design,bench --out build/signoff/ci-fit_partition
	signoff run signoff/gafftopsail.toml --only lock,design,bench --out build/signoff/ci-gafftopsail

# Constraints and taps before routing
early-fit_partition: build/fit_partition/4_gplace.odb
	signoff run signoff/fit_partition.toml --early build/fit_partition/4_gplace.def --out build/signoff/early-fit_partition

# The top's early run traces paths into the partitions through their routed views, or
# through the placed partition's view while no routed view exists.
EARLY_PARTITION_VIEWS = $(if $(wildcard build/fit_partition/views/fit_partition_slow.lib),build/fit_partition/views,build/fit_partition/early_views)

early-gafftopsail: build/gafftopsail/synth.v
	$(MAKE) -s $(if $(findstring early,$(EARLY_PARTITION_VIEWS)),early-views,views)
	signoff run signoff/gafftopsail.toml --early build/gafftopsail/synth.v -D partition_views=$(EARLY_PARTITION_VIEWS) \
	    --out build/signoff/early-gafftopsail

# The kit's extra DRC rules on a level's final GDS
# Each level's configuration leaves them out, as a release of this size does. This run reads
# a copy of it that turns them on, and runs the drc check alone (over an hour on one core).
build/signoff-extra/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed 's/^extra_rules = false$$/extra_rules = true/' $< > $@
	grep -q '^extra_rules = true$$' $@

drc-extra-fit_partition drc-extra-gafftopsail: drc-extra-%: build/%/final.gds build/signoff-extra/%.toml
	signoff run build/signoff-extra/$*.toml --only drc --out build/signoff/drc-extra-$*

# The kit's decks run by KLayout outside the sign-off command:
# - drc-deck-LEVEL: the kit's full rule set, extra rules included, in the deck's deep
#   (hierarchical) mode on KIT_DECK_THREADS threads, on the GDS that the level's whole
#   sign-off run checked (build/signoff/LEVEL/drc/checked.gds, in which the top holds each
#   partition as a black box, as the drc check reads it). The drc check's own extra-rules
#   run reads the top flat on one core, which is estimated at 7.5 hours.
# - antenna-strict-LEVEL: the kit's antenna rules, with a diode counted only on the layers
#   at and above the one that joins it (scripts/write_strict_antenna_deck.sh), on the
#   flow's whole GDS (build/LEVEL/final.gds), so that the gates inside the partitions that
#   the top's nets drive are counted.
# Each passes only when KLayout ends with 0, its log shows the deck's end and no rule has a
# marker (scripts/check_kit_deck.py). The deck's run also writes progress.log, its printed
# lines with the time at which each appeared (scripts/klayout_unbuffered.rb).
KIT_RULE_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_DECK_THREADS ?= 8
KIT_DECK_GDS = build/signoff/$*/drc/checked.gds
KIT_DECK_OUT = $(CHECKS)/drc-deck-$*
ANTENNA_GDS = build/$*/final.gds
ANTENNA_GDS_TOP = build/gafftopsail/final.gds

drc-deck-fit_partition drc-deck-gafftopsail: drc-deck-%: scripts/check_kit_deck.py
	@test -f $(KIT_DECK_GDS) || { echo "drc-deck-$*: no $(KIT_DECK_GDS): run the level's whole sign-off first"; exit 1; }
	@rm -rf $(KIT_DECK_OUT) && mkdir -p $(KIT_DECK_OUT)
	cd $(KIT_DECK_OUT) && { /usr/bin/time -v klayout -b -rm $(abspath scripts/klayout_unbuffered.rb) \
	    -r $(KIT_RULE_DECKS)/sg13g2_maximal.drc \
	    -rd input=$(abspath $(KIT_DECK_GDS)) -rd report=$$PWD/maximal.lyrdb -rd topcell=$* -rd top_cell=$* \
	    -rd run_mode=deep -rd threads=$(KIT_DECK_THREADS) -rd thr=$(KIT_DECK_THREADS) -rd no_recommended=false \
	    -rd log=$$PWD/deck.log 2> time.log | tee maximal.log \
	    | perl -MPOSIX -ne 'BEGIN { $$| = 1 } print strftime("%H:%M:%S ", localtime), $$_' > progress.log; \
	    echo $${PIPESTATUS[0]} > rc; }
	$(PYTHON) scripts/check_kit_deck.py --report $(KIT_DECK_OUT)/maximal.lyrdb --log $(KIT_DECK_OUT)/maximal.log \
	    --rc $(KIT_DECK_OUT)/rc --done 'DRC run for maximum ruleSet completed' --name drc_deck

antenna-strict-fit_partition antenna-strict-gafftopsail: antenna-strict-%: scripts/check_kit_deck.py \
	    scripts/write_strict_antenna_deck.sh
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict-$*: no $(ANTENNA_GDS): build the level's layout first"; exit 1; }
	@rm -rf $(CHECKS)/antenna-strict-$* && mkdir -p $(CHECKS)/antenna-strict-$*
	scripts/write_strict_antenna_deck.sh $(KIT_RULE_DECKS) $(CHECKS)/antenna-strict-$*/strict.drc
	cd $(CHECKS)/antenna-strict-$* && { /usr/bin/time -v klayout -b -r $$PWD/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$* -rd report=$$PWD/antenna.lyrdb > antenna.log 2> time.log; echo $$? > rc; }
	$(PYTHON) scripts/check_kit_deck.py --report $(CHECKS)/antenna-strict-$*/antenna.lyrdb \
	    --log $(CHECKS)/antenna-strict-$*/antenna.log --rc $(CHECKS)/antenna-strict-$*/rc \
	    --done 'Strict antenna deck: every rule ran' --name antenna_strict

# The top's minimum-area markers of drc-deck-gafftopsail, measured in the whole GDS: the
# GDS that sign-off checks holds each partition as a black box, so a top wire that ends on a
# partition's pin stands there as a stub. The self-test measures the same markers in that
# black-boxed GDS, where they must fall below the minimum.
AREA_MARKERS_REPORT = $(CHECKS)/drc-deck-gafftopsail/maximal.lyrdb
AREA_MARKERS_GDS = build/gafftopsail/final.gds
AREA_MARKERS_BLACK_BOX = build/signoff/gafftopsail/drc/checked.gds

check-area-markers: scripts/check_area_markers.py
	$(PYTHON_EXE) scripts/check_area_markers.py --report $(AREA_MARKERS_REPORT) --gds $(AREA_MARKERS_GDS) --top gafftopsail

check-area-markers-selftest: scripts/check_area_markers.py
	$(call must_fail,area_markers_black_box,below 0.144,$(PYTHON_EXE) scripts/check_area_markers.py \
	    --report $(AREA_MARKERS_REPORT) --gds $(AREA_MARKERS_BLACK_BOX) --top gafftopsail)

# The strict antenna run fails the top's GDS with the diodes of its top cell taken out
# (about an hour on one core, like the run itself)
antenna-strict-selftest: scripts/check_kit_deck.py scripts/write_strict_antenna_deck.sh scripts/strip_diodes.py
	@test -f $(ANTENNA_GDS_TOP) || { echo "antenna-strict-selftest: no $(ANTENNA_GDS_TOP): build the top's layout first"; exit 1; }
	@rm -rf $(SELFTEST)/antenna-strict && mkdir -p $(SELFTEST)/antenna-strict
	$(PYTHON_EXE) scripts/strip_diodes.py $(ANTENNA_GDS_TOP) $(SELFTEST)/antenna-strict/no_diodes.gds
	scripts/write_strict_antenna_deck.sh $(KIT_RULE_DECKS) $(SELFTEST)/antenna-strict/strict.drc
	cd $(SELFTEST)/antenna-strict && { klayout -b -r $$PWD/strict.drc -rd input=$$PWD/no_diodes.gds -rd topcell=gafftopsail \
	    -rd report=$$PWD/antenna.lyrdb > antenna.log 2>&1; echo $$? > rc; }
	$(call must_fail,antenna_strict_no_diodes,markers under,$(PYTHON) scripts/check_kit_deck.py \
	    --report $(SELFTEST)/antenna-strict/antenna.lyrdb --log $(SELFTEST)/antenna-strict/antenna.log \
	    --rc $(SELFTEST)/antenna-strict/rc --done 'Strict antenna deck: every rule ran' --name antenna_strict)

# The judge of both fails a marker, a run that stopped and an unreadable database
check-kit-deck-selftest: scripts/check_kit_deck.py tests/kit_deck/one_marker.lyrdb tests/kit_deck/no_marker.lyrdb
	$(call must_fail,kit_deck_marker,1 markers under 1 rules,$(PYTHON) scripts/check_kit_deck.py \
	    --report tests/kit_deck/one_marker.lyrdb --log tests/kit_deck/done.log --rc tests/kit_deck/rc_0 --done 'run completed in')
	$(call must_fail,kit_deck_unfinished,the deck did not finish,$(PYTHON) scripts/check_kit_deck.py \
	    --report tests/kit_deck/no_marker.lyrdb --log tests/kit_deck/unfinished.log --rc tests/kit_deck/rc_0 --done 'run completed in')
	$(call must_fail,kit_deck_exit,exit code 143,$(PYTHON) scripts/check_kit_deck.py \
	    --report tests/kit_deck/no_marker.lyrdb --log tests/kit_deck/done.log --rc tests/kit_deck/rc_143 --done 'run completed in')
	$(call must_fail,kit_deck_no_database,marker database not read,$(PYTHON) scripts/check_kit_deck.py \
	    --report tests/kit_deck/done.log --log tests/kit_deck/done.log --rc tests/kit_deck/rc_0 --done 'run completed in')
	@$(PYTHON) scripts/check_kit_deck.py --report tests/kit_deck/no_marker.lyrdb --log tests/kit_deck/done.log \
	    --rc tests/kit_deck/rc_0 --done 'run completed in' | tail -n 1

# The kit's full deck on the top with each partition cut down to its edges
# (scripts/write_edge_gds.py). The deck's deep run on the top's whole GDS did not end within a
# session; the partition's own GDS and the top with the partitions as black boxes have each
# had a full run. This GDS keeps, uncut, every instance and shape of a partition that touches
# a band of EDGE_BAND_UM inside its outline, and all of the partition's shapes on the layers
# that the top's own wires and straps cross over it (EDGE_FULL_LAYERS: Metal5, TopVia1 and
# TopMetal1; the top adds TopVia2 and TopMetal2 there). The band is twice the deck's longest
# reach on the layers that the design draws (LU.a, 20 um). The written GDS is compared with
# the whole GDS in every band and over each partition on those layers before the deck runs.
EDGE_BAND_UM ?= 40
EDGE_FULL_LAYERS ?= 67,125,126
EDGE_DIR = $(CHECKS)/drc-deck-edges
EDGE_WRITE = $(PYTHON_EXE) scripts/write_edge_gds.py --top gafftopsail --partition fit_partition \
	--band $(EDGE_BAND_UM) --full-layers $(EDGE_FULL_LAYERS)

drc-deck-edges: scripts/write_edge_gds.py scripts/check_kit_deck.py scripts/klayout_unbuffered.rb
	@test -f $(ANTENNA_GDS_TOP) || { echo "drc-deck-edges: no $(ANTENNA_GDS_TOP): build the top's layout first"; exit 1; }
	@rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)
	$(EDGE_WRITE) --gds $(ANTENNA_GDS_TOP) --out $(EDGE_DIR)/gafftopsail_edges.gds
	$(EDGE_WRITE) --gds $(ANTENNA_GDS_TOP) --verify $(EDGE_DIR)/gafftopsail_edges.gds > $(EDGE_DIR)/verify.log 2>&1 \
	    || { cat $(EDGE_DIR)/verify.log; exit 1; }
	@tail -n 1 $(EDGE_DIR)/verify.log
	$(MAKE) -s drc-deck-gafftopsail KIT_DECK_GDS=$(EDGE_DIR)/gafftopsail_edges.gds KIT_DECK_OUT=$(EDGE_DIR)/deck

# The edge GDS cuts no shape, but a kept wire can end on a neighbour that lies wholly inside
# the band's inner edge and was left out, so the deck may mark minimum areas there.
# check-edge-markers measures every marker of drc-deck-edges in the top's whole GDS, at each
# placement of the partition (scripts/check_area_markers.py); its self-test measures them in
# the edge GDS itself, where they must fall below the minimum.
check-edge-markers: scripts/check_area_markers.py
	$(PYTHON_EXE) scripts/check_area_markers.py --report $(EDGE_DIR)/deck/maximal.lyrdb --gds $(ANTENNA_GDS_TOP) \
	    --top gafftopsail

check-edge-markers-selftest: scripts/check_area_markers.py
	$(call must_fail,edge_markers_in_edge_gds,below 0.144,$(PYTHON_EXE) scripts/check_area_markers.py \
	    --report $(EDGE_DIR)/deck/maximal.lyrdb --gds $(EDGE_DIR)/gafftopsail_edges.gds --top gafftopsail)

# The edge GDS's comparison on a small case that tests/edge_gds/make_case.py writes: a band
# written too narrow, and an inside that was left out, must each fail it.
check-edge-gds-selftest: scripts/write_edge_gds.py tests/edge_gds/make_case.py
	@rm -rf $(SELFTEST)/edge-gds && mkdir -p $(SELFTEST)/edge-gds
	@$(PYTHON) tests/edge_gds/make_case.py $(SELFTEST)/edge-gds/whole.gds
	@$(PYTHON) scripts/write_edge_gds.py --gds $(SELFTEST)/edge-gds/whole.gds --top top --partition part \
	    --full-layers 126 --band 5 --out $(SELFTEST)/edge-gds/band5.gds
	@$(PYTHON) scripts/write_edge_gds.py --gds $(SELFTEST)/edge-gds/whole.gds --top top --partition part \
	    --full-layers 126 --band 2 --out $(SELFTEST)/edge-gds/band2.gds
	$(call must_fail,edge_gds_narrow_band,8/0: 1.000 um2 differ in,$(PYTHON) scripts/write_edge_gds.py \
	    --gds $(SELFTEST)/edge-gds/whole.gds --top top --partition part --full-layers 126 --band 5 \
	    --verify $(SELFTEST)/edge-gds/band2.gds)
	$(call must_fail,edge_gds_inside_left_out,8/0: 5.000 um2 differ in,$(PYTHON) scripts/write_edge_gds.py \
	    --gds $(SELFTEST)/edge-gds/whole.gds --top top --partition part --full-layers 126 --band 60 \
	    --verify $(SELFTEST)/edge-gds/band5.gds)
	@$(PYTHON) scripts/write_edge_gds.py --gds $(SELFTEST)/edge-gds/whole.gds --top top --partition part \
	    --full-layers 126 --band 5 --verify $(SELFTEST)/edge-gds/band5.gds | tail -n 1

# Every check that CI runs, with a summary line
ci:
	scripts/ci.sh

clean:
	rm -rf build/*

# Own checks
# Each check reads a level's final layout once it exists, else its placed layout, and
# says which it measured. A check that cannot run fails.

.PHONY: own-checks own-checks-selftest check-scan check-scan-full check-xprop check-flat-timing check-idle-power \
	check-ir check-stagger check-chains check-hold-buffers check-scan-selftest check-xprop-selftest \
	check-flat-timing-selftest check-idle-power-selftest check-ir-selftest check-stagger-selftest \
	check-chains-selftest check-hold-buffers-selftest check-mutant-survivors check-mutant-survivors-selftest

CHECKS := build/checks
CHECK_LEVELS := fit_partition gafftopsail
OWN_CHECK_TIMEOUT := 3600
XPROP_RUN ?= tools/xprop.sh
# The router's placement estimate leaves out the nets of repair buffers, so OpenROAD writes
# the parasitics that the checks read.
PARASITICS_TOOL ?= openroad -exit -no_init -no_splash

# Layouts, chain descriptions and the partition abstract that the top was placed with
CHECK_LAYOUT_fit_partition ?= $(firstword $(wildcard build/fit_partition/final.def) build/fit_partition/5_place.def)
CHECK_LAYOUT_gafftopsail ?= $(firstword $(wildcard build/gafftopsail/final.def) build/gafftopsail/5_place.def)
CHECK_BLOCK_LEF ?= $(firstword $(wildcard build/fit_partition/views/fit_partition.lef) build/fit_partition/fit_partition.lef)
CHECK_BLOCK_LEFS_fit_partition :=
CHECK_BLOCK_LEFS_gafftopsail = $(CHECK_BLOCK_LEF)
CHECK_CHAINS_fit_partition ?= build/fit_partition/scan_chains.txt
CHECK_CHAINS_gafftopsail ?= build/gafftopsail/scan_chains.txt
CHECK_CHAINS_full ?= $(CHECKS)/scan/full/gafftopsail_scan_chains.txt

# Cell models from the typical Liberty, with the clock gate's own model
CHECK_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_CELLS := $(CHECKS)/cells/cells.v tb/sg13g2_slgcp_1.sv

# Hold repair names its buffers hold*, and delay cells serve hold alone
HOLD_NAMES ?= hold*
DELAY_CELLS ?= sg13g2_dlygate*

$(CHECKS)/cells/cells.v: $(CHECK_CELL_LIB)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	    || { cat $(@D)/yosys.log; exit 1; }

# Netlist and parasitics of one level's layout
define check_inputs
# The layouts are named, not required, so that a check never starts the layout flow.
$(CHECKS)/$(1)/layout.txt: FORCE
	@mkdir -p $$(@D)
	@test -f $$(CHECK_LAYOUT_$(1)) || { echo "checks: $$(CHECK_LAYOUT_$(1)) is missing"; exit 1; }
	@echo "$$(CHECK_LAYOUT_$(1)) $$$$(stat -c %Y $$(CHECK_LAYOUT_$(1))) $$(CHECK_BLOCK_LEFS_$(1))" | cmp -s - $$@ \
	    || echo "$$(CHECK_LAYOUT_$(1)) $$$$(stat -c %Y $$(CHECK_LAYOUT_$(1))) $$(CHECK_BLOCK_LEFS_$(1))" > $$@

$(CHECKS)/$(1)/netlist.v: $(CHECKS)/$(1)/layout.txt scripts/check_inputs.tcl
	@echo "checks: $(1) netlist from $$(CHECK_LAYOUT_$(1))"
	@LEVEL=$(1) WHAT=netlist DEF=$$(CHECK_LAYOUT_$(1)) OUT=$(CHECKS)/$(1) BLOCK_LEFS="$$(CHECK_BLOCK_LEFS_$(1))" \
	    $$(PNR) scripts/check_inputs.tcl > $(CHECKS)/$(1)/netlist.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/$(1)/netlist.log; exit 1; }

$(CHECKS)/$(1)/parasitics.spef: $(CHECKS)/$(1)/layout.txt scripts/check_inputs.tcl
	@echo "checks: $(1) parasitics from $$(CHECK_LAYOUT_$(1))"
	@LEVEL=$(1) WHAT=parasitics DEF=$$(CHECK_LAYOUT_$(1)) OUT=$(CHECKS)/$(1) BLOCK_LEFS="$$(CHECK_BLOCK_LEFS_$(1))" \
	    timeout $(OWN_CHECK_TIMEOUT) $$(PARASITICS_TOOL) scripts/check_inputs.tcl > $(CHECKS)/$(1)/parasitics.log 2>&1 \
	    || { tail -n 20 $(CHECKS)/$(1)/parasitics.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_inputs,$(level))))

CHECK_NETLISTS := $(CHECKS)/gafftopsail/netlist.v $(CHECKS)/fit_partition/netlist.v
CHECK_PARASITICS := $(CHECKS)/gafftopsail/parasitics.spef $(CHECKS)/fit_partition/parasitics.spef

# The flat design of the top and its partitions, clocks propagated once both are routed
FLAT_DESIGN = TOP_NETLIST=$(CHECKS)/gafftopsail/netlist.v PART_NETLIST=$(CHECKS)/fit_partition/netlist.v \
	TOP_SPEF=$(CHECKS)/gafftopsail/parasitics.spef PART_SPEF=$(CHECKS)/fit_partition/parasitics.spef \
	TREE_BUILT=$$(cat $(CHECKS)/fit_partition/stage.txt $(CHECKS)/gafftopsail/stage.txt | grep -c '^routed' | awk '{ print ($$1 == 2) }')

# Show where a check's figures come from
check_stage = echo "checks: measured on $$(awk '{ print $$2 " (" $$1 ")" }' $(CHECKS)/fit_partition/stage.txt) and $$(awk '{ print $$2 " (" $$1 ")" }' $(CHECKS)/gafftopsail/stage.txt)"

# Scan shift through every chain, each level alone and the whole block
check-scan: check-scan-fit_partition check-scan-gafftopsail check-scan-full

check-scan-%: $(CHECKS)/%/netlist.v $(CHECKS)/fit_partition/netlist.v $(CHECK_CELLS) scripts/check_scan.py
	@$(PYTHON) scripts/check_scan.py --level $* --netlist $(CHECKS)/$*/netlist.v --chains $(CHECK_CHAINS_$*) \
	    --partition-netlist $(CHECKS)/fit_partition/netlist.v --cells $(CHECK_CELLS) --out $(CHECKS)/scan/$* \
	    --timeout $(OWN_CHECK_TIMEOUT)
	@echo "checks: measured on $$(awk '{ print $$2 " (" $$1 ")" }' $(CHECKS)/$*/stage.txt)"

# Whole block through the top's scan ports
# The block's description is written from both levels' as the hand-off writes it, unless
# CHECK_CHAINS_full names another.
check-scan-full: $(CHECK_NETLISTS) $(CHECK_CELLS) scripts/check_scan.py scripts/scan_description.py
	@mkdir -p $(CHECKS)/scan/full
	@$(PYTHON) scripts/scan_description.py --top $(CHECK_CHAINS_gafftopsail) --partition $(CHECK_CHAINS_fit_partition) \
	    --out $(CHECKS)/scan/full/gafftopsail_scan_chains.txt
	@$(PYTHON) scripts/check_scan.py --level full --netlist $(CHECKS)/gafftopsail/netlist.v \
	    --partition-netlist $(CHECKS)/fit_partition/netlist.v --chains $(CHECK_CHAINS_full) --cells $(CHECK_CELLS) \
	    --out $(CHECKS)/scan/full --timeout $(OWN_CHECK_TIMEOUT)
	@$(check_stage)

# Control outputs known after reset, in four states
check-xprop: $(CHECK_NETLISTS) scripts/check_xprop.py
	@status=0; \
	$(PYTHON) scripts/check_xprop.py --name rtl --kind rtl --files rtl/files_top.f --runner $(XPROP_RUN) \
	    --out $(CHECKS)/xprop || status=1; \
	$(PYTHON) scripts/check_xprop.py --name synth --kind netlist --files build/gafftopsail/synth.v \
	    build/fit_partition/synth.v --runner $(XPROP_RUN) --out $(CHECKS)/xprop || status=1; \
	$(PYTHON) scripts/check_xprop.py --name layout --kind netlist --files $(CHECK_NETLISTS) --runner $(XPROP_RUN) \
	    --out $(CHECKS)/xprop || status=1; \
	$(check_stage); \
	exit $$status

# Flat timing in func mode at both corners
check-flat-timing: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_flat_timing.tcl scripts/check_flat_load.tcl
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	for mode in func shift capture; do for corner in slow fast; do \
	    echo "checks: flat timing, $$mode at $$corner"; \
	    CORNER=$$corner MODE=$$mode $(FLAT_DESIGN) timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_flat_timing.tcl \
	        > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|check_flat_timing|Error)' $(CHECKS)/flat/$${mode}_$$corner.log; \
	    grep -q '^check_flat_timing: PASS hold' $(CHECKS)/flat/$${mode}_$$corner.log || status=1; \
	done; done; \
	$(check_stage); \
	exit $$status

# Test clock edges at the registers in shift and capture
check-stagger: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_stagger.tcl scripts/check_flat_load.tcl
	@mkdir -p $(CHECKS)/stagger
	@status=0; \
	for mode in shift capture; do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner $(FLAT_DESIGN) timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_stagger.tcl \
	            > $(CHECKS)/stagger/$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E '^(FIGURE|stagger|check_stagger|Error)' $(CHECKS)/stagger/$${mode}_$$corner.log; \
	        grep -q '^check_stagger: PASS' $(CHECKS)/stagger/$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	$(check_stage); \
	exit $$status

# Chain count, balance, ends and regions over both levels
check-chains: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_chains.tcl scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)/chains
	@$(foreach level,$(CHECK_LEVELS),echo "checks: chain items of the floorplan check on $(level)"; \
	    LEVEL=$(level) DEF=$(CHECK_LAYOUT_$(level)) BLOCK_LEFS="$(CHECK_BLOCK_LEFS_$(level))" CHAINS=$(CHECK_CHAINS_$(level)) \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_floorplan.tcl > $(CHECKS)/chains/$(level).log 2>&1;) true
	@MODE=shift CORNER=slow $(FLAT_DESIGN) TOP_CHAINS=$(CHECK_CHAINS_gafftopsail) PART_CHAINS=$(CHECK_CHAINS_fit_partition) \
	    FLOORPLAN_LOGS="$(foreach level,$(CHECK_LEVELS),$(CHECKS)/chains/$(level).log)" \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_chains.tcl > $(CHECKS)/chains/chains.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|check_chains|Error)' $(CHECKS)/chains/chains.log; \
	$(check_stage); \
	exit $$status

# Hold buffer area at each level
check-hold-buffers: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/$(level)/layout.txt) scripts/check_hold_buffers.tcl
	@mkdir -p $(CHECKS)/hold
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),LEVEL=$(level) DEF=$(CHECK_LAYOUT_$(level)) BLOCK_LEFS="$(CHECK_BLOCK_LEFS_$(level))" \
	    HOLD_NAMES='$(HOLD_NAMES)' DELAY_CELLS='$(DELAY_CELLS)' timeout $(OWN_CHECK_TIMEOUT) \
	    $(PNR) scripts/check_hold_buffers.tcl > $(CHECKS)/hold/$(level).log 2>&1 || status=1; \
	    grep -E '^(FIGURE|hold_buffers|check_hold_buffers|Error)' $(CHECKS)/hold/$(level).log;) \
	exit $$status

# Activity of the bench's workload, idle and peak windows on the layout netlists
ACTIVITY_SCOPE := activity_dump/bench/dut

$(CHECKS)/activity/done.txt: $(CHECK_NETLISTS) $(CHECK_CELLS) tb/gafftopsail_tb.sv scripts/check_activity.py
	@$(PYTHON) scripts/check_activity.py --top-netlist $(CHECKS)/gafftopsail/netlist.v \
	    --part-netlist $(CHECKS)/fit_partition/netlist.v --cells $(CHECK_CELLS) --rtl rtl/files_top.f \
	    --rtl-models tb/sg13g2_slgcp_1.sv tb/sg13g2_mux2_2.sv --out $(CHECKS)/activity --timeout $(OWN_CHECK_TIMEOUT)
	@cat $(CHECKS)/*/stage.txt > $@

# Idle power against the sustained workload
check-idle-power: $(CHECKS)/activity/done.txt $(CHECK_PARASITICS) scripts/check_idle_power.tcl scripts/check_flat_load.tcl
	@mkdir -p $(CHECKS)/power
	@MODE=func CORNER=typ $(FLAT_DESIGN) WORKLOAD_SAIF=$(CHECKS)/activity/workload.saif IDLE_SAIF=$(CHECKS)/activity/idle.saif \
	    SCOPE=$(ACTIVITY_SCOPE) timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_idle_power.tcl > $(CHECKS)/power/idle.log 2>&1; \
	status=$$?; \
	grep -E '^(FIGURE|idle_power|check_idle_power|Error)' $(CHECKS)/power/idle.log; \
	$(check_stage); \
	exit $$status

# Static IR drop of each level at the peak and shift loads
# The limits are 1.0% a level and 2.0% for the two levels together, on each rail. The
# partition's four SRAMs count four times, and the block has 18.
# The peak functional load is the busier of the sustained workload and the peak run. A
# partition draws more in the workload, where clean candidates keep the lanes and the
# constant SRAMs busier than two rejections a candidate do.
IR_SAIFS := $(CHECKS)/activity/workload.saif $(CHECKS)/activity/peak.saif
IR_SUM_LIMIT_PCT := 2.0
IR_SRAMS := 18

check-ir: $(CHECKS)/activity/done.txt $(CHECK_PARASITICS) scripts/check_ir.tcl
	@mkdir -p $(CHECKS)/ir
	@status=0; \
	for load in peak shift; do \
	    LEVEL=fit_partition LOAD=$$load DEF=$(CHECK_LAYOUT_fit_partition) BLOCK_LEFS= \
	        SPEF=$(CHECKS)/fit_partition/parasitics.spef SAIFS="$(IR_SAIFS)" \
	        SCOPES="$(foreach part,0 1 2 3,$(ACTIVITY_SCOPE)/u_part$(part))" OUT=$(CHECKS)/ir/fit_partition \
	        timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_ir.tcl > $(CHECKS)/ir/fit_partition.$$load.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|check_ir|Error)' $(CHECKS)/ir/fit_partition.$$load.log; \
	    cp $(CHECKS)/ir/fit_partition/partition_power.txt $(CHECKS)/ir/partition_power.$$load.txt || status=1; \
	    LEVEL=gafftopsail LOAD=$$load DEF=$(CHECK_LAYOUT_gafftopsail) BLOCK_LEFS="$(CHECK_BLOCK_LEFS_gafftopsail)" \
	        SPEF=$(CHECKS)/gafftopsail/parasitics.spef SAIFS="$(IR_SAIFS)" SCOPES=$(ACTIVITY_SCOPE) \
	        PART_POWER=$(CHECKS)/ir/partition_power.$$load.txt OUT=$(CHECKS)/ir/gafftopsail \
	        timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_ir.tcl > $(CHECKS)/ir/gafftopsail.$$load.log 2>&1 || status=1; \
	    grep -E '^(FIGURE|check_ir|Error)' $(CHECKS)/ir/gafftopsail.$$load.log; \
	done; \
	cat $(CHECKS)/ir/fit_partition.*.log $(CHECKS)/ir/gafftopsail.*.log | awk -v limit=$(IR_SUM_LIMIT_PCT) -v srams=$(IR_SRAMS) ' \
	    /^FIGURE ir_(fit_partition|gafftopsail)_(peak|shift)_(VDD|VSS)_pct / { \
	        parts = split($$2, name, "_"); level = (name[2] == "fit") ? "fit_partition" : "gafftopsail"; rail = name[parts - 1]; \
	        if (!((level, rail) in worst) || $$3 > worst[level, rail]) worst[level, rail] = $$3; found++ } \
	    /^FIGURE sram_count_fit_partition / { part = $$3 } \
	    /^FIGURE sram_count_gafftopsail / { top = $$3 } \
	    END { \
	        if (found != 8) { print "check_ir: FAIL " found " of 8 drop figures found"; exit 1 } \
	        status = 0; \
	        for (l = 1; l <= 2; l++) { level = (l == 1) ? "fit_partition" : "gafftopsail"; \
	            printf "FIGURE ir_drop_%s_pct %.3f\n", level, (worst[level, "VDD"] > worst[level, "VSS"]) ? worst[level, "VDD"] : worst[level, "VSS"] } \
	        for (r = 1; r <= 2; r++) { rail = (r == 1) ? "VDD" : "VSS"; sum = worst["fit_partition", rail] + worst["gafftopsail", rail]; \
	            printf "FIGURE ir_drop_sum_%s_pct %.3f\n", rail, sum; \
	            if (sum > limit) { printf "check_ir: FAIL %s: %.3f%% over both levels, limit %.1f%%\n", rail, sum, limit; status = 1 } } \
	        if (4 * part + top != srams) { printf "check_ir: FAIL %d SRAMs in the block, expected %d\n", 4 * part + top, srams; status = 1 } \
	        else printf "check_ir: the loads hold all %d SRAMs\n", srams; \
	        exit status }' || status=1; \
	$(check_stage); \
	exit $$status

# Mutants that sign-off no longer tries for equivalence, simulated against the clean RTL with
# every port compared in every cycle. A simulation of the bench's runs, not a proof.
MUTANT_SURVIVORS := tests/mutants/request_sync_reset.diff tests/mutants/lane_operand_valid_reset.diff
MUTANT_SELFTEST := tests/mutants/thresh_reset_value.diff
MUTANT_SEEDS ?= 1-16
MUTANT_JOBS ?= 4
MUTANT_RUN ?= tools/sim_ports.sh
MUTANT_SOURCES := $(MUTANT_SURVIVORS) tests/mutants/probes.sv tb/port_trace.sv tb/gafftopsail_tb.sv \
	scripts/check_mutant_survivors.py scripts/compare_ports.py $(MUTANT_RUN)

check-mutant-survivors: $(MUTANT_SOURCES)
	@$(PYTHON) scripts/check_mutant_survivors.py $(foreach patch,$(MUTANT_SURVIVORS),--mutant $(patch)) \
	    --runner $(MUTANT_RUN) --seeds $(MUTANT_SEEDS) --jobs $(MUTANT_JOBS) --out $(CHECKS)/mutants

# Every own check, with a summary line
OWN_CHECKS := check-scan check-xprop check-flat-timing check-idle-power check-ir check-stagger check-chains check-hold-buffers \
	check-equivalence check-handoff check-mutant-survivors

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    if $(MAKE) -s $$check; then passed=$$((passed + 1)); echo "=== $$check: pass"; \
	    else failed=$$((failed + 1)); echo "=== $$check: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views, read as an integrator reads them
# The constraints are read in the open timer, which an integrator without the project's
# tools has; the abstracts and views are read in the router's session.
.PHONY: check-handoff check-handoff-selftest
HANDOFF_STA ?= sta -no_init -no_splash -exit
HANDOFF_TIMER ?= $(PNR)
HANDOFF_LEF_READER ?= $(PNR)
HANDOFF_CHECKS := $(CHECKS)/handoff
empty :=
comma := ,
comma_list = $(subst $(empty) $(empty),$(comma),$(strip $(1)))
HANDOFF_LIBS_gafftopsail := $(CELL_LIB) $(foreach macro,$(GAFFTOPSAIL_MACROS),$(call sram_lib,$(macro))) \
	$(HANDOFF)/fit_partition_func_slow.lib
HANDOFF_LIBS_fit_partition := $(CELL_LIB) $(foreach macro,$(FIT_PARTITION_MACROS),$(call sram_lib,$(macro)))
HANDOFF_SDC_LEVELS := $(foreach level,$(LAYOUT_LEVELS),--level $(level) $(HANDOFF)/$(level).v constraints/$(level).sdc \
	$(call comma_list,$(HANDOFF_LIBS_$(level))))
HANDOFF_ABSTRACT := --tech-lef $(KIT_LEF)/sg13g2_tech.lef --map $(LAYER_MAP) --reader "$(HANDOFF_LEF_READER)"
HANDOFF_SUPPLY_gafftopsail := --supply-layer TopMetal2 --taps 6
HANDOFF_SUPPLY_fit_partition := --supply-layer TopMetal1
HANDOFF_TIMING := --handoff $(HANDOFF) --kit $(KIT_REF) --cell-libs $(FLOW_HOME)/platforms/ihp-sg13g2/lib \
	--sta "$(HANDOFF_TIMER)"
HANDOFF_TIMING_gafftopsail := $(HANDOFF_TIMING) $(foreach macro,$(GAFFTOPSAIL_MACROS),--macro $(macro))
HANDOFF_TIMING_fit_partition := $(HANDOFF_TIMING) --cell fit_partition --block none \
	$(foreach macro,$(FIT_PARTITION_MACROS),--macro $(macro))
HANDOFF_SCRIPTS := scripts/check_handoff_sdc.py scripts/check_handoff_abstract.py scripts/handoff_lef.tcl \
	scripts/check_handoff_timing.py scripts/handoff_timing.tcl

# Manifest, constraints, abstracts against the GDS, and the top's timing views against its routed timing
check-handoff: $(HANDOFF_SCRIPTS)
	@test -f $(HANDOFF)/MANIFEST.sha256 || { echo "check_handoff: FAIL, no $(HANDOFF)/MANIFEST.sha256"; exit 1; }
	@status=0; \
	echo "checks: hand-off manifest"; \
	(cd $(HANDOFF) && sha256sum --quiet -c MANIFEST.sha256) && echo "check_handoff: PASS manifest" \
	    || { echo "check_handoff: FAIL manifest"; status=1; }; \
	echo "checks: hand-off constraints"; \
	$(PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) $(HANDOFF_SDC_LEVELS) --sta "$(HANDOFF_STA)" \
	    --out $(HANDOFF_CHECKS)/sdc || status=1; \
	for level in $(LAYOUT_LEVELS); do \
	    echo "checks: hand-off abstract of $$level"; \
	    supply="$(HANDOFF_SUPPLY_gafftopsail)"; [ $$level = gafftopsail ] || supply="$(HANDOFF_SUPPLY_fit_partition)"; \
	    $(PYTHON_EXE) scripts/check_handoff_abstract.py --lef $(HANDOFF)/$$level.lef --gds $(HANDOFF)/$$level.gds \
	        --cell $$level $(HANDOFF_ABSTRACT) $$supply --out $(HANDOFF_CHECKS)/abstract || status=1; \
	done; \
	echo "checks: hand-off timing views of the top"; \
	$(PYTHON) scripts/check_handoff_timing.py $(HANDOFF_TIMING_gafftopsail) --out $(HANDOFF_CHECKS)/timing || status=1; \
	echo "checks: hand-off timing views of the partition"; \
	$(PYTHON) scripts/check_handoff_timing.py $(HANDOFF_TIMING_fit_partition) --out $(HANDOFF_CHECKS)/timing_partition \
	    || status=1; \
	exit $$status

# It must fail on a moved pin, a missing supply pin, a view with one arc 1 ns optimistic, and the
# project's own constraints handed off as they are
check-handoff-selftest: $(HANDOFF_SCRIPTS) scripts/check_selftest.py
	@mkdir -p $(SELFTEST)/handoff_sdc
	@$(PYTHON) scripts/check_selftest.py move-pin $(HANDOFF)/gafftopsail.lef --out $(SELFTEST)/moved_pin.lef
	$(call must_fail,handoff_moved_pin,cand_valid on Metal5 .* lies off its LEF pin,$(PYTHON_EXE) \
	    scripts/check_handoff_abstract.py --lef $(SELFTEST)/moved_pin.lef --gds $(HANDOFF)/gafftopsail.gds \
	    --cell gafftopsail $(HANDOFF_ABSTRACT) $(HANDOFF_SUPPLY_gafftopsail) --out $(SELFTEST)/moved_pin)
	@$(PYTHON) scripts/check_selftest.py drop-supply-pin $(HANDOFF)/gafftopsail.lef --out $(SELFTEST)/no_supply_pin.lef
	$(call must_fail,handoff_supply_pin,VDD has 2 north,$(PYTHON_EXE) \
	    scripts/check_handoff_abstract.py --lef $(SELFTEST)/no_supply_pin.lef --gds $(HANDOFF)/gafftopsail.gds \
	    --cell gafftopsail $(HANDOFF_ABSTRACT) $(HANDOFF_SUPPLY_gafftopsail) --out $(SELFTEST)/no_supply_pin)
	@$(PYTHON) scripts/check_selftest.py alter-arc $(HANDOFF)/gafftopsail_func_slow.lib --delta=-1.0 \
	    --out $(SELFTEST)/altered_arc.lib
	$(call must_fail,handoff_arc,input setup of cand_valid is optimistic,$(PYTHON) scripts/check_handoff_timing.py \
	    $(HANDOFF_TIMING_gafftopsail) --check func_slow --view func_slow=$(SELFTEST)/altered_arc.lib \
	    --out $(SELFTEST)/altered_arc)
	@cp constraints/gafftopsail.sdc $(SELFTEST)/handoff_sdc/gafftopsail_func.sdc
	$(call must_fail,handoff_sdc,the constraints source,$(PYTHON) scripts/check_handoff_sdc.py \
	    --handoff $(SELFTEST)/handoff_sdc $(HANDOFF_SDC_LEVELS) --sta "$(HANDOFF_STA)" --out $(SELFTEST)/handoff_sdc_out)

# Self-tests: each check must fail on a bad input, for the reason it was given
SELFTEST := $(CHECKS)/selftest

# Run a check that must fail: $(call must_fail,NAME,PATTERN,COMMAND)
define must_fail
	@mkdir -p $(SELFTEST)
	@echo "selftest: $(1)"
	@if $(3) > $(SELFTEST)/$(1).log 2>&1; then echo "selftest: $(1) passed a bad input"; exit 1; fi
	@grep -q -E '$(2)' $(SELFTEST)/$(1).log || { echo "selftest: $(1) failed for another reason"; \
	    tail -n 20 $(SELFTEST)/$(1).log; exit 1; }
	@grep -m 3 -E '$(2)' $(SELFTEST)/$(1).log
	@echo "selftest: $(1) fails on its bad input, as it must"
endef

check-scan-selftest: $(CHECK_NETLISTS) $(CHECK_CELLS) scripts/check_scan.py scripts/check_selftest.py scripts/scan_description.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py break-chain $(CHECKS)/gafftopsail/netlist.v $(CHECK_CHAINS_gafftopsail) \
	    --out $(SELFTEST)/broken_chain.v
	$(call must_fail,scan,scan bits wrong,$(PYTHON) scripts/check_scan.py --level gafftopsail \
	    --netlist $(SELFTEST)/broken_chain.v --chains $(CHECK_CHAINS_gafftopsail) \
	    --partition-netlist $(CHECKS)/fit_partition/netlist.v --cells $(CHECK_CELLS) --out $(SELFTEST)/scan)
	@$(PYTHON) scripts/scan_description.py --top $(CHECK_CHAINS_gafftopsail) --partition $(CHECK_CHAINS_fit_partition) \
	    --out $(SELFTEST)/block_chains.txt
	@$(PYTHON) scripts/check_selftest.py swap-scan-inputs $(CHECKS)/gafftopsail/netlist.v --out $(SELFTEST)/swapped_inputs.v
	$(call must_fail,scan_full_swapped,scan_out.10. never repeats scan_in.10.,$(PYTHON) scripts/check_scan.py --level full \
	    --netlist $(SELFTEST)/swapped_inputs.v --partition-netlist $(CHECKS)/fit_partition/netlist.v \
	    --chains $(SELFTEST)/block_chains.txt --cells $(CHECK_CELLS) --out $(SELFTEST)/scan_full_swapped)
	@$(PYTHON) scripts/check_selftest.py move-flop $(SELFTEST)/block_chains.txt --out $(SELFTEST)/moved_flop.txt
	$(call must_fail,scan_full_length,scan_in.9. reaches scan_out.9. after 1627 shifts,$(PYTHON) scripts/check_scan.py \
	    --level full --netlist $(CHECKS)/gafftopsail/netlist.v --partition-netlist $(CHECKS)/fit_partition/netlist.v \
	    --chains $(SELFTEST)/moved_flop.txt --cells $(CHECK_CELLS) --out $(SELFTEST)/scan_full_length)

check-xprop-selftest: scripts/check_xprop.py scripts/check_selftest.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py drop-reset rtl/cand_distributor.sv rtl/files_top.f \
	    --out $(SELFTEST)/cand_distributor.sv --out-files $(SELFTEST)/files_top.f
	$(call must_fail,xprop,unknown cand_ready,$(PYTHON) scripts/check_xprop.py --name no_reset --kind rtl \
	    --files $(SELFTEST)/files_top.f --runner $(XPROP_RUN) --out $(SELFTEST)/xprop)

check-flat-timing-selftest: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_flat_timing.tcl scripts/check_selftest.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py scale-spef $(CHECKS)/fit_partition/parasitics.spef --out $(SELFTEST)/heavy.spef
	$(call must_fail,flat_timing,FAIL setup,CORNER=slow MODE=func $(FLAT_DESIGN) PART_SPEF=$(SELFTEST)/heavy.spef \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_flat_timing.tcl)
	$(call must_fail,flat_timing_missing,is missing,CORNER=slow MODE=func $(FLAT_DESIGN) PART_SPEF=$(SELFTEST)/none.spef \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_flat_timing.tcl)

check-idle-power-selftest: $(CHECKS)/activity/done.txt $(CHECK_PARASITICS) scripts/check_idle_power.tcl
	$(call must_fail,idle_power,FAIL idle,MODE=func CORNER=typ $(FLAT_DESIGN) WORKLOAD_SAIF=$(CHECKS)/activity/workload.saif \
	    IDLE_SAIF=$(CHECKS)/activity/peak.saif SCOPE=$(ACTIVITY_SCOPE) timeout $(OWN_CHECK_TIMEOUT) \
	    $(PNR) scripts/check_idle_power.tcl)

# It must also fail on an SRAM view without its read energy, and on a dump that lacks the
# driver of one SRAM's enable.
IR_SELFTEST_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
IR_SELFTEST_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(IR_SELFTEST_SRAM)_typ_1p20V_25C.lib
IR_PARTITION = LEVEL=fit_partition LOAD=peak DEF=$(CHECK_LAYOUT_fit_partition) BLOCK_LEFS= \
	SPEF=$(CHECKS)/fit_partition/parasitics.spef SCOPES=$(ACTIVITY_SCOPE)/u_part0

check-ir-selftest: $(CHECKS)/activity/done.txt $(CHECK_PARASITICS) scripts/check_ir.tcl scripts/check_selftest.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py heavy-power --out $(SELFTEST)/heavy_power.txt
	$(call must_fail,ir,FAIL gafftopsail,LEVEL=gafftopsail LOAD=shift DEF=$(CHECK_LAYOUT_gafftopsail) \
	    BLOCK_LEFS="$(CHECK_BLOCK_LEFS_gafftopsail)" SPEF=$(CHECKS)/gafftopsail/parasitics.spef \
	    PART_POWER=$(SELFTEST)/heavy_power.txt OUT=$(SELFTEST)/ir timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_ir.tcl)
	@$(PYTHON) scripts/check_selftest.py drop-energy $(IR_SELFTEST_LIB) --out $(SELFTEST)/no_read_energy.lib
	$(call must_fail,ir_energy,FAIL .*no read energy,$(IR_PARTITION) SAIFS=$(CHECKS)/activity/peak.saif \
	    SRAM_LIBERTY="$(IR_SELFTEST_SRAM) $(SELFTEST)/no_read_energy.lib" OUT=$(SELFTEST)/ir_energy \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_ir.tcl)
	@$(PYTHON) scripts/check_selftest.py drop-driver $(CHECK_LAYOUT_fit_partition) $(CHECKS)/activity/peak.saif \
	    --instance u_constant_store.u_memory_high.u_macro --pin A_MEN --scope u_part0 --out $(SELFTEST)/peak.saif
	$(call must_fail,ir_unmatched,FAIL .*A_MEN has no activity from the dump,$(IR_PARTITION) SAIFS=$(SELFTEST)/peak.saif \
	    OUT=$(SELFTEST)/ir_unmatched timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_ir.tcl)

check-stagger-selftest: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_stagger.tcl
	$(call must_fail,stagger,FAIL shift fast: clk_scan_p1 to clk_scan_p2 only,MODE=shift CORNER=fast $(FLAT_DESIGN) STAGGER_EXTRA_NS=3.0 \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_stagger.tcl)

check-chains-selftest: $(CHECK_NETLISTS) $(CHECK_PARASITICS) scripts/check_chains.tcl scripts/check_selftest.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py swap-ends $(CHECK_CHAINS_gafftopsail) --out $(SELFTEST)/swapped_chains.txt
	@test -f $(CHECKS)/chains/gafftopsail.log || $(MAKE) -s check-chains > /dev/null || true
	$(call must_fail,chains,FAIL .*scan_in.0. reaches,MODE=shift CORNER=slow $(FLAT_DESIGN) \
	    TOP_CHAINS=$(SELFTEST)/swapped_chains.txt PART_CHAINS=$(CHECK_CHAINS_fit_partition) \
	    FLOORPLAN_LOGS="$(foreach level,$(CHECK_LEVELS),$(CHECKS)/chains/$(level).log)" \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_chains.tcl)

check-hold-buffers-selftest: $(CHECKS)/gafftopsail/layout.txt scripts/check_hold_buffers.tcl scripts/check_selftest.py
	@mkdir -p $(SELFTEST)
	@$(PYTHON) scripts/check_selftest.py delay-cells $(CHECK_LAYOUT_gafftopsail) --out $(SELFTEST)/delay_cells.def
	$(call must_fail,hold_buffers,FAIL gafftopsail,LEVEL=gafftopsail DEF=$(SELFTEST)/delay_cells.def \
	    BLOCK_LEFS="$(CHECK_BLOCK_LEFS_gafftopsail)" HOLD_NAMES='$(HOLD_NAMES)' DELAY_CELLS='$(DELAY_CELLS)' \
	    timeout $(OWN_CHECK_TIMEOUT) $(PNR) scripts/check_hold_buffers.tcl)

# It must fail on a seeded THRESH reset value, which the apb runs show at apb_prdata
check-mutant-survivors-selftest: $(MUTANT_SELFTEST) $(MUTANT_SOURCES)
	$(call must_fail,mutant_survivors,PORTS DIFFER,$(PYTHON) scripts/check_mutant_survivors.py \
	    --mutant $(MUTANT_SELFTEST) --runner $(MUTANT_RUN) --seeds 1 --jobs $(MUTANT_JOBS) --out $(SELFTEST)/mutants)

OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))

own-checks-selftest:
	@passed=0; failed=0; \
	for selftest in $(OWN_SELFTESTS); do \
	    echo "=== $$selftest"; \
	    if $(MAKE) -s $$selftest; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$selftest: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
