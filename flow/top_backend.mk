# Top back end: clock tree to GDS, included by the Makefile after flow/top.mk and flow/backend.mk

TOP_HANDOFF ?= build/colugo_rsu
SDC_SHIFT_colugo_rsu = constraints/colugo_rsu.shift.sdc

# The routed tile's hand-off: release 1.2's tile, which the tile's flow and its spare stage build (make
# backend-tile eco-tile). Its files are stamped but never made from here, because as prerequisites they
# would pull the tile's back end into this build folder, which then writes the hand-off again.
TOP_ROUTED_TILE_VIEWS ?= build/eco/rsu_tile/views
TOP_ROUTED_TILE_GDS ?= build/eco/rsu_tile/final.gds
TOP_ROUTED_TILE_ACCESS ?= build/eco/rsu_tile/access
TOP_ROUTED_TILE_LEF = $(TOP_ROUTED_TILE_ACCESS)/rsu_tile.lef
TOP_ROUTED_TILE_FILES = $(TOP_ROUTED_TILE_LEF) $(foreach corner,SS TT FF,$(TOP_ROUTED_TILE_VIEWS)/rsu_tile.$(corner).lib)

# Closure settings, on since release 1.1 (run r15): hold repair with the kit's delay cells, and the clk
# chains restitched after the tree in a short tour of their clock-tree leaves
TOP_HOLD_DELAY_CELLS ?= 1
TOP_SCAN_RESTITCH ?= 1
# Hold of the input ports is repaired on extracted wires alone: repaired before routing, on estimates that put
# the operand registers' clock too late, they ended +15 to +55 ps at FF with 3,896 hold buffers, and +2 to
# +19 ps with 1,405 when left to the routed repair (r19, runs 8 and 9)
TOP_PORT_HOLD_AT_ROUTES ?= 1
TOP_HOLD_SETTING = TOP_HOLD_DELAY_CELLS=$(TOP_HOLD_DELAY_CELLS) TOP_PORT_HOLD_AT_ROUTES=$(TOP_PORT_HOLD_AT_ROUTES)
TOP_RESTITCH_SETTING = TOP_SCAN_RESTITCH=$(TOP_SCAN_RESTITCH)
TOP_RESTITCH_SCRIPT = $(if $(filter 1,$(TOP_SCAN_RESTITCH)),flow/top/scan_restitch.tcl)

TOP_ROUTED_REPAIR = tools/routed_repair.tcl
TOP_BACKEND_COMMON = flow/top/back_end.tcl flow/corners.tcl $(LAYOUT_OPTIONS) $(TOP_ROUTED_REPAIR) $(TOP_ROUTED_TILE_FILES)
TOP_BACKEND_ENV = $(call layout_environment,colugo_rsu,$(TOP_BUILD)) FLOW_OUT=$(TOP_HANDOFF) \
    FLOW_TILE_VIEWS=$(TOP_ROUTED_TILE_VIEWS) \
    FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS) FLOW_ROUTED_REPAIR=$(TOP_ROUTED_REPAIR) \
    FLOW_HOLD_DELAY_CELLS=$(TOP_HOLD_DELAY_CELLS) FLOW_PORT_HOLD_AT_ROUTES=$(TOP_PORT_HOLD_AT_ROUTES) FLOW_SCAN_RESTITCH=$(TOP_SCAN_RESTITCH) \
    FLOW_MACRO_LEFS="$(SRAM_LEF) $(TOP_ROUTED_TILE_LEF)" \
    FLOW_MACRO_LIBS="$(SRAM_LIB) $(TOP_ROUTED_TILE_VIEWS)/rsu_tile.SS.lib"

# One top back-end stage, with the settings and further scripts that it depends on:
# $(call top_backend_stage,STAGE,SCRIPT,INPUT,SETTINGS,SCRIPTS)
define top_backend_stage
$(TOP_BUILD)/$(1).key: $(3) FORCE
	@STAMP_WORDS="$(4)" $(STAMP) $$@ $(3) flow/$(2).tcl $(5) flow/colugo_rsu.tcl $(FLOW_COMMON) $(TOP_BACKEND_COMMON) \
	    $(SDC_FUNC_colugo_rsu)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).key
	@echo "== colugo_rsu: $(2)"
	@mkdir -p $(TOP_HANDOFF)/reports
	@$$(call timed,$(TOP_BACKEND_ENV) $$(call layout_stage,flow/$(2).tcl,$(TOP_BUILD)/$(1).log),$(1),$(TOP_BUILD))
	@grep -E '^(clock tree|tree|global route|fill|detailed route|routed repair|final)[,:]' $(TOP_BUILD)/$(1).log || true
endef

$(eval $(call top_backend_stage,7_clock_tree,top/clock_tree,$(TOP_BUILD)/6_detail_place.odb,$(TOP_HOLD_SETTING) \
    $(TOP_RESTITCH_SETTING),flow/top/clock_regions.tcl $(TOP_RESTITCH_SCRIPT)))
$(eval $(call top_backend_stage,8_global_route,top/global_route,$(TOP_BUILD)/7_clock_tree.odb,$(TOP_HOLD_SETTING)))
$(eval $(call top_backend_stage,9_fill,fill,$(TOP_BUILD)/8_global_route.odb))
$(eval $(call top_backend_stage,10_detail_route,top/detail_route,$(TOP_BUILD)/9_fill.odb))
$(eval $(call top_backend_stage,11_routed_repair,top/routed_repair,$(TOP_BUILD)/10_detail_route.odb,$(TOP_HOLD_SETTING)))
$(eval $(call top_backend_stage,12_final,top/final,$(TOP_BUILD)/11_routed_repair.odb))

# The final stage writes the layout, the netlist and the parasitics
TOP_FINAL_FILES = $(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/final.odb $(TOP_HANDOFF)/colugo_rsu.v $(TOP_HANDOFF)/colugo_rsu.spef
$(TOP_FINAL_FILES): $(TOP_BUILD)/12_final.odb ;

# Merge the routed DEF with the kit's cells and the routed tile. The kit ships no layout for its fakeram, so
# the SRAM cell stays empty, as sign-off expects of a macro without a GDS.
# The merge is stamped with the tile's GDS and LEF, so that a new tile layout merges the top again.
$(TOP_HANDOFF)/gds.key: FORCE
	@$(STAMP) $@ $(TOP_ROUTED_TILE_GDS) $(TOP_ROUTED_TILE_LEF) $(SRAM_LEF)

$(TOP_HANDOFF)/final.gds: $(TOP_HANDOFF)/final.def flow/stream_gds.py $(TOP_HANDOFF)/gds.key
	@echo "== colugo_rsu: GDS"
	@FLOW_TOP=colugo_rsu FLOW_GDS_DEF=$< FLOW_GDS=$(TOP_HANDOFF)/partial.gds FLOW_GDS_ALLOW_EMPTY='fakeram_.*' \
	    CELL_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(TOP_ROUTED_TILE_LEF)" CELL_GDS="$(TOP_ROUTED_TILE_GDS) $(CELL_GDS)" \
	    $(PYTHON_EXE) flow/stream_gds.py > $(TOP_HANDOFF)/stream.log 2>&1 \
	    || { tail $(TOP_HANDOFF)/stream.log; rm -f $(TOP_HANDOFF)/partial.gds; exit 1; }
	@mv $(TOP_HANDOFF)/partial.gds $@
	@tail -2 $(TOP_HANDOFF)/stream.log

# Picture of the routed top, supply wiring left out
$(TOP_HANDOFF)/reports/top_routed.png: $(TOP_HANDOFF)/final.def flow/top/picture.tcl
	@FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 $(TOP_BACKEND_ENV) $(VIEWER) flow/top/picture.tcl \
	    > $(TOP_HANDOFF)/picture.log 2>&1 || { tail $(TOP_HANDOFF)/picture.log; exit 1; }

# Hand-off views: LEF abstract and functional constraints
TOP_VIEWS = $(TOP_HANDOFF)/views
TOP_ACCESS = $(TOP_HANDOFF)/access
$(TOP_VIEWS)/colugo_rsu.lef: $(TOP_BUILD)/12_final.odb flow/top/abstract.tcl
	@echo "== colugo_rsu: LEF abstract and constraints"
	@$(TOP_BACKEND_ENV) $(call layout_stage,flow/top/abstract.tcl,$(TOP_HANDOFF)/abstract.log)

$(TOP_VIEWS)/colugo_rsu.func.sdc $(TOP_ACCESS)/colugo_rsu.shapes.lef: $(TOP_VIEWS)/colugo_rsu.lef
	@test -f $@ || { echo "views: $@ is missing"; exit 1; }

# Delivered abstract: M1 to M7 blocked but for the pins and their clearance, M8 and M9 by their real shapes
$(TOP_ACCESS)/colugo_rsu.lef: $(TOP_VIEWS)/colugo_rsu.lef $(TOP_ACCESS)/colugo_rsu.shapes.lef flow/abstract_access.py
	@echo "== colugo_rsu: abstract with open pins"
	@$(PYTHON_EXE) flow/abstract_access.py --tech $(TECH_LEF) --abstract $< --shapes $(TOP_ACCESS)/colugo_rsu.shapes.lef \
	    --shape-layers "M8 M9" --out $@.part > $(TOP_ACCESS)/access.log 2>&1 || { tail $(TOP_ACCESS)/access.log; exit 1; }
	@mv $@.part $@
	@grep -E '^access: M[0-9]+:' $(TOP_ACCESS)/access.log

# Shift mode on the final layout, timed from its own constraints, which are then delivered as the timer holds them
$(TOP_VIEWS)/colugo_rsu.shift.sdc: $(TOP_BUILD)/12_final.odb $(TOP_HANDOFF)/colugo_rsu.spef $(SDC_SHIFT_colugo_rsu) \
        flow/mode_timing.tcl
	@echo "== colugo_rsu: shift timing"
	@mkdir -p $(TOP_VIEWS)
	@$(TOP_BACKEND_ENV) FLOW_MODE=shift FLOW_MODE_SETTINGS=flow/top/back_end.tcl FLOW_MODE_STAGE=12_final \
	    FLOW_MODE_SPEF=$(TOP_HANDOFF)/colugo_rsu.spef FLOW_MODE_SDC=$(SDC_SHIFT_colugo_rsu) FLOW_MODE_SDC_OUT=$@ \
	    $(call layout_stage,flow/mode_timing.tcl,$(TOP_HANDOFF)/shift_timing.log)
	@grep -E '^final, shift' $(TOP_HANDOFF)/shift_timing.log

# Timing models of each mode and corner, from the mode's constraints without the input drivers and the clock
# uncertainty, on the tile's delivered model of the same mode and corner
define top_delivered_model
$(TOP_VIEWS)/colugo_rsu.$(1).$(2).lib: $(TOP_BUILD)/12_final.odb $(TOP_HANDOFF)/colugo_rsu.spef $(TOP_HANDOFF)/model.$(1).sdc \
        $(TOP_ROUTED_TILE_VIEWS)/rsu_tile.$(1).$(2).lib flow/top/timing_model.tcl
	@echo "== colugo_rsu: timing model $(1) $(2)"
	@mkdir -p $(TOP_VIEWS)
	@$(TOP_BACKEND_ENV) FLOW_CORNER=$(2) FLOW_CORNER_LIBS="$(CORNER_LIBS_$(2))" FLOW_MODEL_SDC=$(TOP_HANDOFF)/model.$(1).sdc \
	    FLOW_TILE_MODEL=$(TOP_ROUTED_TILE_VIEWS)/rsu_tile.$(1).$(2).lib FLOW_MODEL_NAME=colugo_rsu_$(1)_$(2) FLOW_MODEL_LIB=$$@ \
	    $$(call layout_stage,flow/top/timing_model.tcl,$(TOP_HANDOFF)/timing_model_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call top_delivered_model,$(mode),$(corner)))))
$(TOP_HANDOFF)/model.func.sdc: $(SDC_FUNC_colugo_rsu) flow/top_backend.mk
$(TOP_HANDOFF)/model.shift.sdc: $(SDC_SHIFT_colugo_rsu) flow/top_backend.mk
$(TOP_HANDOFF)/model.func.sdc $(TOP_HANDOFF)/model.shift.sdc:
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty' $< > $@

TOP_VIEW_FILES = $(TOP_VIEWS)/colugo_rsu.lef $(TOP_ACCESS)/colugo_rsu.lef $(TOP_VIEWS)/colugo_rsu.func.sdc $(TOP_VIEWS)/colugo_rsu.shift.sdc \
                 $(foreach mode,func shift,$(foreach corner,SS TT FF,$(TOP_VIEWS)/colugo_rsu.$(mode).$(corner).lib))

.PHONY: clock-tree-top global-route-top route-top final-top gds-top handoff-views-top backend-top signoff-top-slack
clock-tree-top: $(TOP_BUILD)/7_clock_tree.odb
global-route-top: $(TOP_BUILD)/8_global_route.odb
route-top: $(TOP_BUILD)/10_detail_route.odb
final-top: $(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/reports/top_routed.png
gds-top: $(TOP_HANDOFF)/final.gds
handoff-views-top: $(TOP_VIEW_FILES)
backend-top: final-top gds-top handoff-views-top

# Slack, electrical and clock checks of the routed top
signoff-top-slack: $(TOP_HANDOFF)/final.def $(TOP_HANDOFF)/final.gds
	$(SIGNOFF) run -j $(THREADS) signoff/colugo_rsu.toml --only slack,electrical,clocks --out build/signoff/top-slack

# Clock wire by layer over the tiles, which may carry none on M6 or M7, and none above M5 anywhere
CLOCK_WIRE = $(PYTHON_EXE) scripts/clock_wire.py --tile-lef $(TOP_ROUTED_TILE_LEF) --limit-layer M6 --limit-layer M7 --top-layer M5

.PHONY: clock-wire-top clock-wire-top-bad
clock-wire-top: $(TOP_HANDOFF)/final.def
	@$(CLOCK_WIRE) --def $<

# The same check must fail on a copy whose first routed clock net gets an M6 wire across tile 0
clock-wire-top-bad: $(TOP_HANDOFF)/final.def
	@$(PYTHON_EXE) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    x, y = re.search(r"- u_tile0 rsu_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text).groups(); \
	    wire = "\n      NEW M6 ( %d %d ) ( %d * )" % (int(x) - 1000, int(y) + 60000, int(x) + 40000); \
	    text = re.sub(r"(\+ USE CLOCK.*?\+ ROUTED [^;]*?)(\s*;)", lambda m: m.group(1) + wire + m.group(2), text, count=1, flags=re.S); \
	    open(sys.argv[2], "w").write(text)' $< $(TOP_HANDOFF)/clock_wire_doctored.def
	@if $(CLOCK_WIRE) --def $(TOP_HANDOFF)/clock_wire_doctored.def > $(TOP_HANDOFF)/clock_wire_doctored.log 2>&1; then \
	    echo "clock-wire-top-bad: the check passed a doctored layout"; exit 1; \
	else \
	    grep 'FAIL' $(TOP_HANDOFF)/clock_wire_doctored.log; echo "clock-wire-top-bad: the check fails as it must"; \
	fi
