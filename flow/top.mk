# Top layout stages, included by the Makefile after flow/Makefile

# The top is placed against views of the placed tile, whose clocks are ideal like its own. They live in
# the top's build folder, apart from the routed tile's hand-off views.
TOP_TILE_VIEWS = $(TOP_BUILD)/tile_views
TILE_BLOCKED_LEF = $(TOP_TILE_VIEWS)/rsu_tile.lef
TILE_LEF = $(TOP_TILE_VIEWS)/rsu_tile.open.lef
TILE_LIB = $(TOP_TILE_VIEWS)/rsu_tile.SS.lib

# Stripes of the tile's M6 that its abstract opens to the top: the 21 routing blockages of the tile's
# floorplan, less one track (0.064 um) at each edge (stripe_tracks and stripe_open_tracks in flow/rsu_tile.tcl)
STRIPE_OPTIONS = --layer M6 --inset 0.064 --expect 21

# Tile views from the placed tile
$(TOP_TILE_VIEWS)/views.key: $(TILE_BUILD)/6_detail_place.odb FORCE
	@$(STAMP) $@ $(TILE_BUILD)/6_detail_place.odb flow/top/tile_views.tcl flow/rsu_tile.tcl $(FLOW_COMMON) $(SDC_FUNC_rsu_tile)

$(TILE_BLOCKED_LEF): $(TOP_TILE_VIEWS)/views.key
	@echo "== rsu_tile: views for the top"
	@mkdir -p $(TOP_TILE_VIEWS)
	@$(call timed,$(TILE_ENV) FLOW_VIEWS=$(TOP_TILE_VIEWS) $(call layout_stage,flow/top/tile_views.tcl,$(TOP_TILE_VIEWS)/views.log),tile_views,$(TOP_BUILD))

$(TILE_LIB) $(TOP_TILE_VIEWS)/rsu_tile.v $(TOP_TILE_VIEWS)/rsu_tile_placed.spef: $(TILE_BLOCKED_LEF)
	@test -f $@ || { echo "views: $@ is missing"; exit 1; }

# Open the stripes in the placed tile's abstract
$(TILE_LEF): $(TILE_BLOCKED_LEF) $(TILE_BUILD)/6_detail_place.odb flow/abstract_stripes.py
	@$(PYTHON_EXE) flow/abstract_stripes.py --abstract $(TILE_BLOCKED_LEF) --def $(TILE_BUILD)/6_detail_place.def \
	    $(STRIPE_OPTIONS) --out $@.part > $(TOP_TILE_VIEWS)/stripes.log 2>&1 || { cat $(TOP_TILE_VIEWS)/stripes.log; exit 1; }
	@mv $@.part $@
	@cat $(TOP_TILE_VIEWS)/stripes.log

# Typical and fast timing models of the placed tile, each in a session of its own
TOP_TILE_CORNER_LIBS = $(TOP_TILE_VIEWS)/rsu_tile.TT.lib $(TOP_TILE_VIEWS)/rsu_tile.FF.lib
$(TOP_TILE_CORNER_LIBS): $(TOP_TILE_VIEWS)/rsu_tile.%.lib: $(TILE_LEF) flow/top/tile_corner_view.tcl
	@echo "== rsu_tile: $* view for the top"
	@$(TILE_ENV) FLOW_VIEWS=$(TOP_TILE_VIEWS) FLOW_CORNER=$* FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)" \
	    $(call layout_stage,flow/top/tile_corner_view.tcl,$(TOP_TILE_VIEWS)/corner_$*.log)

.PHONY: tile-corner-views-top
tile-corner-views-top: $(TILE_LIB) $(TOP_TILE_CORNER_LIBS)

# Top stages, with the tiles and the scratchpad SRAMs as macros
TOP_ENV = $(call layout_environment,colugo_rsu,$(TOP_BUILD)) \
    FLOW_MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" FLOW_MACRO_LIBS="$(SRAM_LIB) $(TILE_LIB)" \
    FLOW_TILE_NETLIST=$(TOP_TILE_VIEWS)/rsu_tile.v
TOP_FLOORPLAN_INPUTS = $(TOP_BUILD)/synth/synth.v $(TILE_LEF) $(TILE_LIB)
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),1_floorplan,top/floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),2_scan_swap,scan_swap,$(TOP_BUILD)/1_floorplan.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),3_power_grid,top/power_grid,$(TOP_BUILD)/2_scan_swap.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),4_global_place,top/global_place,$(TOP_BUILD)/3_power_grid.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),5_scan_stitch,scan_stitch,$(TOP_BUILD)/4_global_place.odb,$(TOP_ENV)))
$(eval $(call stage_rules,colugo_rsu,$(TOP_BUILD),6_detail_place,top/detail_place,$(TOP_BUILD)/5_scan_stitch.odb flow/eco/spares.tcl,$(TOP_ENV)))

# Timing report, picture and floorplan figures after placement
$(TOP_BUILD)/7_report.key: $(TOP_BUILD)/6_detail_place.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/6_detail_place.odb flow/top/report.tcl flow/top/picture.tcl flow/colugo_rsu.tcl $(FLOW_COMMON) $(SDC_FUNC_colugo_rsu)

$(TOP_BUILD)/reports/summary.txt: $(TOP_BUILD)/7_report.key
	@echo "== colugo_rsu: report"
	@$(call timed,$(TOP_ENV) $(call layout_stage,flow/top/report.tcl,$(TOP_BUILD)/7_report.log),7_report,$(TOP_BUILD))
	@FLOW_PICTURE_DEF=$(TOP_BUILD)/6_detail_place.def FLOW_PICTURE=$(TOP_BUILD)/reports/placement.png FLOW_PICTURE_RESOLUTION=0.25 \
	    $(TOP_ENV) $(VIEWER) flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail $(TOP_BUILD)/picture.log; exit 1; }

$(TOP_BUILD)/6_detail_place.v $(TOP_BUILD)/6_detail_place.spef: $(TOP_BUILD)/reports/summary.txt
	@test -f $@ || { echo "report: $@ is missing"; exit 1; }

# Flat timing of the placed top with the placed tiles; FLAT_TILE_NETLIST and FLAT_TILE_SPEF may name the
# routed tile's hand-off netlist and parasitics instead
FLAT_TILE_NETLIST ?= $(TOP_TILE_VIEWS)/rsu_tile.v
FLAT_TILE_SPEF ?= $(TOP_TILE_VIEWS)/rsu_tile_placed.spef
FLAT_INPUTS = $(TOP_BUILD)/6_detail_place.v $(TOP_BUILD)/6_detail_place.spef $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
$(TOP_BUILD)/flat.key: $(FLAT_INPUTS) FORCE
	@$(STAMP) $@ $(FLAT_INPUTS) scripts/flat_timing.tcl $(SDC_FUNC_colugo_rsu)

$(TOP_BUILD)/flat/summary.txt: $(TOP_BUILD)/flat.key
	@echo "== colugo_rsu: flat timing"
	@mkdir -p $(TOP_BUILD)/flat
	@$(call timed,FLAT_TOP_NETLIST=$(TOP_BUILD)/6_detail_place.v FLAT_TOP_SPEF=$(TOP_BUILD)/6_detail_place.spef \
	    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	    FLAT_SDC=$(SDC_FUNC_colugo_rsu) FLAT_REPORTS=$(TOP_BUILD)/flat FLAT_THREADS=$(THREADS) \
	    $(call layout_stage,scripts/flat_timing.tcl,$(TOP_BUILD)/flat/flat_timing.log),flat_timing,$(TOP_BUILD))

# Placed top under the names that sign-off reads
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/6_detail_place.odb
	@cp $(TOP_BUILD)/6_detail_place.def $@

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth/synth.v
	@cp $< $@

.PHONY: tile-views-top floorplan-top global-place-top place-top flat-timing-top
tile-views-top: $(TILE_LEF) $(TILE_LIB)
floorplan-top: $(TOP_BUILD)/3_power_grid.odb
global-place-top: $(TOP_BUILD)/5_scan_stitch.odb
place-top: $(TOP_BUILD)/reports/summary.txt $(TOP_BUILD)/placed.def $(TOP_BUILD)/synth.v
flat-timing-top: $(TOP_BUILD)/flat/summary.txt

# Copy the bump feed points into the top's sign-off configuration
.PHONY: power-sources-top
power-sources-top: $(TOP_BUILD)/3_power_grid.odb
	@{ echo "# Bump feed points of the top's supply grid, generated by flow/top/power_grid.tcl"; \
	   echo "# (copied from its power_sources.toml by 'make power-sources-top'); do not edit"; echo; \
	   echo "[power]"; cat $(TOP_BUILD)/power_sources.toml; } > signoff/colugo_rsu.power.toml
	@echo "power sources: signoff/colugo_rsu.power.toml"

# The top's M6 straps must fall on every tile's strap pairs, so that the stripes between them line up
.PHONY: stripe-check-top stripe-check-top-bad
STRIPE_CHECK = $(VIEWER) scripts/check_stripes.tcl 2>&1 | grep -v '^\[INFO\|^OpenROAD\|^Features\|license'
stripe-check-top: $(TOP_BUILD)/3_power_grid.odb
	@CHECK_DEF=$(TOP_BUILD)/3_power_grid.def CHECK_MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" $(STRIPE_CHECK); \
	    exit $${PIPESTATUS[0]}

# The same check must fail on a copy with one tile moved up by one cell row pair (2.16 um)
stripe-check-top-bad: $(TOP_BUILD)/3_power_grid.odb
	@awk '$$2 == "u_tile1" && $$3 == "rsu_tile" { $$8 = $$8 + 2160 } { print }' \
	    $(TOP_BUILD)/3_power_grid.def > $(TOP_BUILD)/stripes_doctored.def
	@grep -m1 'u_tile1 rsu_tile' $(TOP_BUILD)/stripes_doctored.def
	@if CHECK_DEF=$(TOP_BUILD)/stripes_doctored.def CHECK_MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" \
	    $(VIEWER) scripts/check_stripes.tcl > $(TOP_BUILD)/stripes_doctored.log 2>&1; then \
	    echo "stripe-check-top-bad: the check passed a doctored floorplan"; exit 1; \
	else \
	    grep '^FAIL' $(TOP_BUILD)/stripes_doctored.log; echo "stripe-check-top-bad: the check fails as it must"; \
	fi
