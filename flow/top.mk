# Top layout stages, included by the Makefile after flow/Makefile

TILE_VIEWS ?= $(TILE_BUILD)/views
TILE_LEF = $(TILE_VIEWS)/rsu_tile.lef
TILE_LIB = $(TILE_VIEWS)/rsu_tile_SS.lib

# Tile views from the placed tile
$(TILE_VIEWS)/views.key: $(TILE_BUILD)/6_detail_place.odb FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_detail_place.odb flow/top/tile_views.tcl flow/rsu_tile.tcl $(FLOW_COMMON) $(SDC_FUNC_rsu_tile)

$(TILE_LEF): $(TILE_VIEWS)/views.key
	@echo "== rsu_tile: views"
	@mkdir -p $(TILE_VIEWS)
	@$(call timed,$(TILE_ENV) FLOW_VIEWS=$(TILE_VIEWS) $(call layout_stage,flow/top/tile_views.tcl,$(TILE_VIEWS)/views.log),views,$(TILE_BUILD))

$(TILE_LIB) $(TILE_VIEWS)/rsu_tile.v $(TILE_VIEWS)/rsu_tile_placed.spef: $(TILE_LEF)
	@test -f $@ || { echo "views: $@ is missing"; exit 1; }

# Top stages, with the tiles and the scratchpad SRAMs as macros
TOP_ENV = $(call layout_environment,colugo_rsu,$(TOP_BUILD)) \
    FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" FLOW_MACRO_LIBS="$(SRAM_LIB) $(TILE_LIB)"
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/synth.v $(TILE_LEF) $(TILE_LIB)
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),1_floorplan,top/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),2_scan_swap,scan_swap,$(TOP_BUILD)/1_floorplan.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),3_power_grid,top/power_grid,$(TOP_BUILD)/2_scan_swap.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),4_global_place,top/global_place,$(TOP_BUILD)/3_power_grid.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),5_scan_stitch,scan_stitch,$(TOP_BUILD)/4_global_place.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),6_detail_place,top/detail_place,$(TOP_BUILD)/5_scan_stitch.odb,$(TOP_ENV)))
