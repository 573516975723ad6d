# Layout stages

# The layout tool's command line comes from tools/tools.mk, which must be included first
ifeq ($(PNR),)
$(error flow.mk: PNR is not set, include tools/tools.mk before flow/flow.mk)
endif
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

LAYOUT_LEVELS := fit_partition gafftopsail
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_gplace 5_place 6_cts 6_test 7_route 7_eco 7_eco_test final
FLOW_COMMON := flow/common.tcl
FLOW_REPORT := flow/report.tcl
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
PYTHON_EXE ?= python3
VIEW_CORNERS := slow typ fast
VIEWS := build/fit_partition/views/fit_partition.lef $(foreach corner,$(VIEW_CORNERS),build/fit_partition/views/fit_partition_$(corner).lib)
# The SRAMs' GDS holds a few empty placeholder cells of its own
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_.*

# Keep every stage's database, so that a stage reruns only when its inputs change
.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),build/$(level)/$(stage).odb) \
	build/$(level)/4_gplace.v build/$(level)/final.def build/$(level)/final.v) $(VIEWS) build/fit_partition/views/views.sdc

# Run one stage script for a level: $(call layout_stage,LEVEL,STAGE,SCRIPT[,ENVIRONMENT])
define layout_stage
	@mkdir -p build/$(1)
	@echo "layout: $(1) $(2)"
	@$(4) LEVEL=$(1) $(PNR) $(3) > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; echo "layout: $(1) $(2) failed, see build/$(1)/$(2).log"; exit 1; }
	@grep "^flow: $(1) $(2) " build/$(1)/$(2).log || true
endef

.PHONY: layout layout-fit_partition layout-gafftopsail layout-times views early-views \
	final final-fit_partition final-gafftopsail \
	check-floorplan check-floorplan-fit_partition check-floorplan-gafftopsail check-floorplan-selftest

layout: layout-fit_partition layout-gafftopsail

layout-fit_partition: build/fit_partition/5_place.odb build/fit_partition/5_place.png

layout-gafftopsail: build/gafftopsail/5_place.odb build/gafftopsail/5_place.png

# Routed layouts, GDS and pictures; the top needs the partition's views first
final: final-fit_partition final-gafftopsail

final-fit_partition: build/fit_partition/final.gds build/fit_partition/final.png views

final-gafftopsail: build/gafftopsail/final.gds build/gafftopsail/final.png

views: $(VIEWS)

# Stages of either level
build/%/1_floorplan.odb: build/%/synth.v flow/%.tcl flow/floorplan_%.tcl $(FLOW_COMMON)
	$(call layout_stage,$*,1_floorplan,flow/floorplan_$*.tcl)

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/%.tcl flow/pdn_%.tcl $(FLOW_COMMON)
	$(call layout_stage,$*,2_pdn,flow/pdn_$*.tcl)

build/%/3_scan.odb: build/%/2_pdn.odb flow/%.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout_stage,$*,3_scan,flow/scan_swap.tcl)

build/%/4_gplace.odb: build/%/3_scan.odb constraints/%.sdc flow/%.tcl flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout_stage,$*,4_gplace,flow/global_place.tcl)

build/%/5_place.odb: build/%/4_gplace.odb constraints/%.sdc flow/%.tcl flow/place.tcl $(FLOW_COMMON)
	$(call layout_stage,$*,5_place,flow/place.tcl)

build/%/5_place.png: build/%/5_place.odb scripts/picture.tcl
	@echo "layout: $* picture"
	@LEVEL=$* DEF=build/$*/5_place.def PNG=$@ $(PICTURE) scripts/picture.tcl > build/$*/picture.log 2>&1 || { tail -n 20 build/$*/picture.log; exit 1; }

build/%/6_cts.odb: build/%/5_place.odb constraints/%.sdc flow/%.tcl flow/cts.tcl $(FLOW_REPORT) $(FLOW_COMMON)
	$(call layout_stage,$*,6_cts,flow/cts.tcl)

# The top balances and repairs its test mode in a session of its own
build/gafftopsail/6_test.odb: build/gafftopsail/6_cts.odb constraints/gafftopsail.sdc flow/gafftopsail.tcl flow/cts_test.tcl $(FLOW_REPORT) $(FLOW_COMMON)
	$(call layout_stage,gafftopsail,6_test,flow/cts_test.tcl)

build/gafftopsail/7_route.odb: build/gafftopsail/6_test.odb

build/%/7_route.odb: build/%/6_cts.odb constraints/%.sdc flow/%.tcl flow/route.tcl $(FLOW_REPORT) $(FLOW_COMMON)
	$(call layout_stage,$*,7_route,flow/route.tcl)

build/%/7_eco.odb: build/%/7_route.odb constraints/%.sdc flow/%.tcl flow/eco.tcl scripts/scale_spef.py $(FLOW_COMMON)
	$(call layout_stage,$*,7_eco,flow/eco.tcl)

# The top repairs its test mode's hold in a second ECO session
build/gafftopsail/7_eco_test.odb: build/gafftopsail/7_eco.odb constraints/gafftopsail.sdc flow/gafftopsail.tcl flow/eco.tcl scripts/scale_spef.py $(FLOW_COMMON)
	$(call layout_stage,gafftopsail,7_eco_test,flow/eco.tcl,ECO_MODE=shift ECO_FROM=7_eco ECO_STAGE=7_eco_test)

build/gafftopsail/final.odb: build/gafftopsail/7_eco_test.odb

build/%/final.odb: build/%/7_eco.odb constraints/%.sdc flow/%.tcl flow/final.tcl scripts/scale_spef.py $(FLOW_REPORT) $(FLOW_COMMON)
	$(call layout_stage,$*,final,flow/final.tcl)

build/%/final.def build/%/final.v: build/%/final.odb ;

build/%/final.png: build/%/final.odb scripts/picture.tcl
	@echo "layout: $* final picture"
	@LEVEL=$* DEF=build/$*/final.def PNG=$@ $(PICTURE) scripts/picture.tcl > build/$*/final_picture.log 2>&1 || { tail -n 20 build/$*/final_picture.log; exit 1; }

# GDS of the routed layout, each cell from its own layout; the top takes the partition's
build/%/final.gds: build/%/final.odb flow/gds.py
	@echo "layout: $* GDS"
	@$(PYTHON_EXE) flow/gds.py --def build/$*/final.def --top $* --map $(LAYER_MAP) \
	    --lef $(KIT_LEF)/sg13g2_tech.lef --lef $(KIT_LEF)/sg13g2_stdcell.lef \
	    $(foreach lef,$(GDS_LEFS_$*),--lef $(lef)) $(foreach gds,$(GDS_CELLS_$*),--gds $(gds)) \
	    --gds $(KIT_GDS)/sg13g2_stdcell.gds --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $@.part > build/$*/gds.log 2>&1 || { tail -n 20 build/$*/gds.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -n 1 build/$*/gds.log

GDS_LEFS_fit_partition := $(foreach macro,$(FIT_PARTITION_MACROS),$(KIT_LEF)/$(macro).lef)
GDS_CELLS_fit_partition := $(foreach macro,$(FIT_PARTITION_MACROS),$(KIT_GDS)/$(macro).gds)
GDS_LEFS_gafftopsail := $(foreach macro,$(GAFFTOPSAIL_MACROS),$(KIT_LEF)/$(macro).lef) build/fit_partition/views/fit_partition.lef
GDS_CELLS_gafftopsail := build/fit_partition/final.gds $(foreach macro,$(GAFFTOPSAIL_MACROS),$(KIT_GDS)/$(macro).gds)
build/gafftopsail/final.gds: build/fit_partition/final.gds

# Partition views, one corner a session, from constraints without the driving cell
# The driving cell would be counted into every arc of the views. scan_en is left free, so
# that the views hold the scan paths that the top times in shift and capture, and the
# scan outputs' arcs, which a held scan_en would make constant.
build/fit_partition/views/views.sdc: constraints/fit_partition.sdc flow/flow.mk
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis .*scan_en/d' $< > $@

build/fit_partition/views/fit_partition_%.lib: build/fit_partition/final.odb build/fit_partition/views/views.sdc flow/views.tcl flow/fit_partition.tcl $(FLOW_COMMON)
	$(call layout_stage,fit_partition,views_$*,flow/views.tcl,CORNER=$* VIEW_SDC=build/fit_partition/views/views.sdc)

build/fit_partition/views/fit_partition.lef: build/fit_partition/views/fit_partition_slow.lib ;

# Placed view of the partition for the top's early checks, while no routed view exists
EARLY_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/fit_partition/early_views/fit_partition_$(corner).lib)
build/fit_partition/early_views/fit_partition_%.lib: build/fit_partition/4_gplace.odb build/fit_partition/views/views.sdc flow/early_view.tcl flow/fit_partition.tcl $(FLOW_COMMON)
	$(call layout_stage,fit_partition,early_view_$*,flow/early_view.tcl,CORNER=$* VIEW_SDC=build/fit_partition/views/views.sdc OUT=build/fit_partition/early_views)

early-views: $(EARLY_VIEWS)

# The top places each partition as a block of its final views
build/gafftopsail/1_floorplan.odb: $(VIEWS)

# Global placement also writes the netlist that equivalence proves
build/%/4_gplace.v: build/%/4_gplace.odb ;

layout-times:
	@for level in $(LAYOUT_LEVELS); do \
	    for stage in $(LAYOUT_STAGES); do \
	        test -f build/$$level/$$stage.time && echo "$$level $$stage $$(cat build/$$level/$$stage.time) s"; \
	    done; \
	done; true

# Floorplan and scan targets on the placed layouts
check-floorplan: check-floorplan-fit_partition check-floorplan-gafftopsail

CHECK_TIMEOUT := 900

define floorplan_check
check-floorplan-$(1): build/$(1)/5_place.odb
	LEVEL=$(1) DEF=build/$(1)/5_place.def CHAINS=build/$(1)/scan_chains.txt \
	    timeout $(CHECK_TIMEOUT) $$(PNR) scripts/check_floorplan.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call floorplan_check,$(level))))

# The check must fail on a partition with a turned SRAM, and on one with two SRAMs stacked
check-floorplan-selftest: build/fit_partition/5_place.odb
	@mkdir -p build/fit_partition/selftest
	@sed -E '0,/RM_IHPSG13_1P_512x64_c2_bm_bist \+ (FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) N /s//RM_IHPSG13_1P_512x64_c2_bm_bist + \1 ( \2 \3 ) S /' \
	    build/fit_partition/5_place.def > build/fit_partition/selftest/turned.def
	@if cmp -s build/fit_partition/5_place.def build/fit_partition/selftest/turned.def; then \
	    echo "selftest: no SRAM to turn"; exit 1; fi
	@if LEVEL=fit_partition DEF=build/fit_partition/selftest/turned.def CHAINS=build/fit_partition/scan_chains.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR) scripts/check_floorplan.tcl > build/fit_partition/selftest/turned.log 2>&1; then \
	    echo "selftest: the check passed a turned SRAM"; exit 1; fi
	@grep -q "FAIL.*orientation" build/fit_partition/selftest/turned.log || { \
	    echo "selftest: the check failed for another reason"; tail -n 20 build/fit_partition/selftest/turned.log; exit 1; }
	@grep "FAIL" build/fit_partition/selftest/turned.log
	@echo "selftest: the check fails a turned SRAM, as it must"
	@sed -E '/u_constant_store.u_memory_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist/s/\( ([0-9]+) ([0-9]+) \) FS/( \1 1332000 ) FS/' \
	    build/fit_partition/5_place.def > build/fit_partition/selftest/stacked.def
	@if cmp -s build/fit_partition/5_place.def build/fit_partition/selftest/stacked.def; then \
	    echo "selftest: no SRAM to move"; exit 1; fi
	@if LEVEL=fit_partition DEF=build/fit_partition/selftest/stacked.def CHAINS=build/fit_partition/scan_chains.txt \
	    timeout $(CHECK_TIMEOUT) $(PNR) scripts/check_floorplan.tcl > build/fit_partition/selftest/stacked.log 2>&1; then \
	    echo "selftest: the check passed two overlapping SRAMs"; exit 1; fi
	@grep -q "FAIL 1 pairs of macros overlap" build/fit_partition/selftest/stacked.log || { \
	    echo "selftest: the check missed the overlap"; tail -n 20 build/fit_partition/selftest/stacked.log; exit 1; }
	@grep "overlap" build/fit_partition/selftest/stacked.log
	@echo "selftest: the check fails two overlapping SRAMs, as it must"

# Hand-off views of both levels in build/handoff: GDS, netlist, abstract, timing views of
# func and shift mode a corner, parasitics, constraints and the scan chains
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_FILES := $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v \
	$(foreach mode,func shift capture,$(HANDOFF)/$(level)_$(mode).sdc) \
	$(HANDOFF)/$(level).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode)_$(corner).lib))) \
	$(HANDOFF)/gafftopsail_scan_chains.txt

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@find $(HANDOFF) -mindepth 1 $(foreach file,$(notdir $(HANDOFF_FILES)) MANIFEST.sha256,-not -name '$(file)') -printf 'handoff: removed %P\n' -delete
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in MANIFEST.sha256"

$(HANDOFF)/%.gds: build/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: build/%/final.odb
	@mkdir -p $(@D)
	cp build/$*/final.v $@

# Constraints of each mode with every port budget resolved, as plain SDC
# The project's constraints are left out of the hand-off: they take their mode from a
# variable and source the sign-off command's SDC procedures, which an integrator lacks.
define handoff_constraints
$(HANDOFF)/%_$(1).sdc: build/%/final.odb constraints/%.sdc flow/handoff_sdc.tcl flow/%.tcl $(FLOW_COMMON)
	$$(call layout_stage,$$*,handoff_sdc_$(1),flow/handoff_sdc.tcl,MODE=$(1) OUT=$(HANDOFF))
endef
$(foreach mode,func shift capture,$(eval $(call handoff_constraints,$(mode))))

# Timing views from constraints without the driving cell, which would be counted into every arc
# scan_en is left free, so that the func views keep the scan outputs' arcs and the shift
# views hold the capture paths as well as the chains.
# Their constraints stay outside the hand-off folder, which holds plain SDC only.
HANDOFF_VIEW_SDC := build/handoff_views

$(HANDOFF_VIEW_SDC)/%.sdc: constraints/%.sdc flow/flow.mk
	@mkdir -p $(@D)
	@sed -e '/^ *set_driving_cell/d' -e '/^ *set_case_analysis .*scan_en/d' $< > $@

.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(HANDOFF_VIEW_SDC)/$(level).sdc)

# One session a mode and corner; the func sessions also write the parasitics and abstract
define handoff_view
$(HANDOFF)/%_$(1)_$(2).lib: build/%/final.odb $(HANDOFF_VIEW_SDC)/%.sdc flow/handoff.tcl flow/%.tcl $(FLOW_COMMON)
	$$(call layout_stage,$$*,handoff_$(1)_$(2),flow/handoff.tcl,MODE=$(1) CORNER=$(2) VIEW_SDC=$(HANDOFF_VIEW_SDC)/$$*.sdc OUT=$(HANDOFF))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(mode),$(corner)))))

$(HANDOFF)/%_slow.spef $(HANDOFF)/%.lef: $(HANDOFF)/%_func_slow.lib ;
$(HANDOFF)/%_typ.spef: $(HANDOFF)/%_func_typ.lib ;
$(HANDOFF)/%_fast.spef: $(HANDOFF)/%_func_fast.lib ;

$(HANDOFF)/gafftopsail_scan_chains.txt: build/gafftopsail/final.odb build/fit_partition/final.odb scripts/scan_description.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/scan_description.py --top build/gafftopsail/scan_chains.txt \
	    --partition build/fit_partition/scan_chains.txt --out $@
