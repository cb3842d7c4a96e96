# Flow stages, included by the top-level Makefile

# A stage that fails leaves no checkpoint behind, so that the next make call starts it again
.DELETE_ON_ERROR:

STAMP = scripts/stamp.sh
SYNTH_COMMON = flow/platform.mk tools/tools.mk
FLOW_COMMON = flow/common.tcl flow/stripes.tcl $(SYNTH_COMMON) tools/check_log.sh

# Elapsed time of a recipe, appended to the level's times.txt
timed = start=$$(date +%s); $(1); status=$$?; \
        echo "$(2): $$(( $$(date +%s) - start )) s" >> $(3)/times.txt; exit $$status

# Synthesis of a level: $(call synth_rules,LEVEL,BUILD,TOP,SOURCES,SDC,BLACKBOX,MACRO_LIBS)
define synth_rules
$(2)/synth.key: $(4) $(5) FORCE
	@STAMP_WORDS="$(3) $(6) $(7) $(SYNTH_DONT_USE) $(SYNTH_EFFORT)" $(STAMP) $$@ $(4) $(5) tools/synth.tcl $(SYNTH_COMMON)

$(2)/synth/synth.v: $(2)/synth.key
	@echo "== $(1): synthesis"
	@mkdir -p $(2)/synth
	@rm -rf $(2)/synth/stages
	@$$(call timed,SYNTH_TOP=$(3) SYNTH_OUT=$(2)/synth SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(7)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOX="$(6)" SYNTH_SOURCES="$(4)" \
	    SYNTH_SDC=$(5) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH_RUN) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; },synthesis,$(2))
	@grep -E 'FLOW-040|FLOW-042' $(2)/synth/synth.log || true
endef

# One layout stage: $(call stage_rules,LEVEL,BUILD,STAGE,SCRIPT,INPUT,ENVIRONMENT)
define stage_rules
$(2)/$(3).key: $(5) FORCE
	@$(STAMP) $$@ $(5) flow/$(4).tcl flow/$(1).tcl $(FLOW_COMMON) $$(SDC_FUNC_$(1))

$(2)/$(3).odb: $(2)/$(3).key
	@echo "== $(1): $(4)"
	@$$(call timed,$(6) $$(call layout_stage,flow/$(4).tcl,$(2)/$(3).log),$(3),$(2))
endef

# Environment of the layout stages of a level
layout_environment = FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(THREADS) FLOW_TOP=$(1) \
    FLOW_NETLIST=$(2)/synth/synth.v FLOW_SDC=$(SDC_FUNC_$(1)) \
    FLOW_MACRO_LEFS="$(MACRO_LEFS_$(1))" FLOW_MACRO_LIBS="$(MACRO_LIBS_$(1))"

# Lane tile
$(eval $(call synth_rules,rsu_tile,$(TILE_BUILD),rsu_tile,$(TILE_SOURCES),$(SDC_FUNC_rsu_tile),,))
TILE_ENV = $(call layout_environment,rsu_tile,$(TILE_BUILD))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),1_floorplan,floorplan,$(TILE_BUILD)/synth/synth.v,$(TILE_ENV)))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),2_scan_swap,scan_swap,$(TILE_BUILD)/1_floorplan.odb,$(TILE_ENV)))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),3_power_grid,power_grid,$(TILE_BUILD)/2_scan_swap.odb,$(TILE_ENV)))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),4_global_place,global_place,$(TILE_BUILD)/3_power_grid.odb,$(TILE_ENV)))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),5_scan_stitch,scan_stitch,$(TILE_BUILD)/4_global_place.odb,$(TILE_ENV)))
$(eval $(call stage_rules,rsu_tile,$(TILE_BUILD),6_detail_place,detail_place,$(TILE_BUILD)/5_scan_stitch.odb,$(TILE_ENV)))

# Timing report and picture after placement
$(TILE_BUILD)/7_report.key: $(TILE_BUILD)/6_detail_place.odb FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_detail_place.odb flow/report_timing.tcl flow/picture.tcl flow/rsu_tile.tcl $(FLOW_COMMON) $(SDC_FUNC_rsu_tile)

$(TILE_BUILD)/reports/summary.txt: $(TILE_BUILD)/7_report.key
	@echo "== rsu_tile: report"
	@$(call timed,$(TILE_ENV) $(call layout_stage,flow/report_timing.tcl,$(TILE_BUILD)/7_report.log),7_report,$(TILE_BUILD))
	@FLOW_PICTURE_DEF=$(TILE_BUILD)/6_detail_place.def FLOW_PICTURE=$(TILE_BUILD)/reports/placement.png \
	    $(TILE_ENV) $(VIEWER) flow/picture.tcl > $(TILE_BUILD)/picture.log 2>&1 || { tail $(TILE_BUILD)/picture.log; exit 1; }

# Top, with the lane tile as a black box and the scratchpad as a macro
$(eval $(call synth_rules,colugo_rsu,$(TOP_BUILD),colugo_rsu,$(TOP_SOURCES),$(SDC_FUNC_colugo_rsu),rsu_tile,$(SRAM_LIB)))

FORCE:
.PHONY: FORCE
