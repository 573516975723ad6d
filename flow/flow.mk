# Layout stages

# The layout tool's command line comes from tools/tools.mk, which must be included first
ifeq ($(PNR),)
$(error flow.mk: PNR is not set, include tools/tools.mk before flow/flow.mk)
endif
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash

LAYOUT_LEVELS := fit_partition gafftopsail
LAYOUT_STAGES := 1_floorplan 2_pdn 3_scan 4_gplace 5_place
FLOW_COMMON := flow/common.tcl

# Keep every stage's database, so that a stage reruns only when its inputs change
.SECONDARY: $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(LAYOUT_STAGES),build/$(level)/$(stage).odb) build/$(level)/4_gplace.v)

# Run one stage script for a level: $(call layout_stage,LEVEL,STAGE,SCRIPT)
define layout_stage
	@mkdir -p build/$(1)
	@echo "layout: $(1) $(2)"
	@LEVEL=$(1) $(PNR) $(3) > build/$(1)/$(2).log 2>&1 || { tail -n 30 build/$(1)/$(2).log; echo "layout: $(1) $(2) failed, see build/$(1)/$(2).log"; exit 1; }
endef

.PHONY: layout layout-fit_partition layout-gafftopsail layout-times \
	check-floorplan check-floorplan-fit_partition check-floorplan-gafftopsail check-floorplan-selftest

layout: layout-fit_partition layout-gafftopsail

layout-fit_partition: build/fit_partition/5_place.odb build/fit_partition/5_place.png build/fit_partition/fit_partition.lef

layout-gafftopsail: build/gafftopsail/5_place.odb build/gafftopsail/5_place.png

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

# The top places each partition as a block of its own abstract
build/fit_partition/fit_partition.lef: build/fit_partition/5_place.odb flow/abstract.tcl
	$(call layout_stage,fit_partition,abstract,flow/abstract.tcl)

build/gafftopsail/1_floorplan.odb: build/fit_partition/fit_partition.lef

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

# The check must fail on a partition with a turned SRAM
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
