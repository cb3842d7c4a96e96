# Lane tile back end, from the clock tree to the GDS and the hand-off views

HANDOFF ?= build/rsu_tile
HANDOFF_VIEWS = $(HANDOFF)/views
SDC_SHIFT_rsu_tile = constraints/rsu_tile.shift.sdc
PYTHON_EXE ?= python3

# Cell layouts of every flavour, for the GDS merge
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
export CELL_GDS

LAYOUT_OPTIONS = tools/layout_options.tcl
BACKEND_COMMON = flow/corners.tcl $(LAYOUT_OPTIONS)
TILE_BACKEND_ENV = $(TILE_ENV) FLOW_OUT=$(HANDOFF) FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS)

# One back-end stage: $(call backend_stage,STAGE,SCRIPT,INPUT)
define backend_stage
$(TILE_BUILD)/$(1).key: $(3) FORCE
	@$(STAMP) $$@ $(3) flow/$(2).tcl flow/rsu_tile.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(SDC_FUNC_rsu_tile)

$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/$(1).key
	@echo "== rsu_tile: $(2)"
	@mkdir -p $(HANDOFF)/reports
	@$$(call timed,$(TILE_BACKEND_ENV) $$(call layout_stage,flow/$(2).tcl,$(TILE_BUILD)/$(1).log),$(1),$(TILE_BUILD))
	@grep -E '^(tree|global route|final|fill|detailed route)[,:]' $(TILE_BUILD)/$(1).log || true
endef

$(eval $(call backend_stage,7_clock_tree,clock_tree,$(TILE_BUILD)/6_detail_place.odb))
$(eval $(call backend_stage,8_global_route,global_route,$(TILE_BUILD)/7_clock_tree.odb))
$(eval $(call backend_stage,9_fill,fill,$(TILE_BUILD)/8_global_route.odb))
$(eval $(call backend_stage,10_detail_route,detail_route,$(TILE_BUILD)/9_fill.odb))
$(eval $(call backend_stage,11_final,final,$(TILE_BUILD)/10_detail_route.odb))

# The final stage writes the layout, the netlist, the parasitics and the constraints as it read them
HANDOFF_FINAL_FILES = $(HANDOFF)/final.def $(HANDOFF)/final.odb $(HANDOFF_VIEWS)/rsu_tile.v \
                      $(HANDOFF_VIEWS)/rsu_tile.func.sdc $(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/rsu_tile.$(corner).spef)
$(HANDOFF_FINAL_FILES): $(TILE_BUILD)/11_final.odb ;

# GDS merge
$(HANDOFF)/final.gds: $(HANDOFF)/final.def flow/stream_gds.py
	@echo "== rsu_tile: GDS"
	@FLOW_TOP=rsu_tile FLOW_GDS_DEF=$< FLOW_GDS=$(HANDOFF)/partial.gds $(PYTHON_EXE) flow/stream_gds.py \
	    > $(HANDOFF)/stream.log 2>&1 || { tail $(HANDOFF)/stream.log; rm -f $(HANDOFF)/partial.gds; exit 1; }
	@mv $(HANDOFF)/partial.gds $@
	@tail -2 $(HANDOFF)/stream.log

# Picture of the routed tile
$(HANDOFF)/reports/tile.png: $(HANDOFF)/final.def flow/picture.tcl
	@FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ $(TILE_ENV) $(VIEWER) flow/picture.tcl > $(HANDOFF)/picture.log 2>&1 \
	    || { tail $(HANDOFF)/picture.log; exit 1; }

# LEF abstract
$(HANDOFF_VIEWS)/rsu_tile.lef: $(TILE_BUILD)/11_final.odb flow/abstract.tcl
	@echo "== rsu_tile: LEF abstract"
	@$(TILE_BACKEND_ENV) $(call layout_stage,flow/abstract.tcl,$(HANDOFF)/abstract.log)

# Delivered abstract: the flow's with the stripes of M6 opened and its pins cut out of the obstructions. The
# top's back end reads it, so that its router and the delivered view agree.
HANDOFF_ACCESS = $(HANDOFF)/access
$(HANDOFF_ACCESS)/rsu_tile.stripes.lef: $(HANDOFF_VIEWS)/rsu_tile.lef $(HANDOFF)/final.def flow/abstract_stripes.py
	@echo "== rsu_tile: abstract with open stripes"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/abstract_stripes.py --abstract $< --def $(HANDOFF)/final.def $(STRIPE_OPTIONS) --out $@.part \
	    > $(HANDOFF_ACCESS)/stripes.log 2>&1 || { cat $(HANDOFF_ACCESS)/stripes.log; exit 1; }
	@mv $@.part $@
	@cat $(HANDOFF_ACCESS)/stripes.log

$(HANDOFF_ACCESS)/rsu_tile.lef: $(HANDOFF_ACCESS)/rsu_tile.stripes.lef flow/abstract_access.py
	@echo "== rsu_tile: abstract with open pins"
	@$(PYTHON_EXE) flow/abstract_access.py --tech $(TECH_LEF) --abstract $< --out $@.part \
	    > $(HANDOFF_ACCESS)/access.log 2>&1 || { tail $(HANDOFF_ACCESS)/access.log; exit 1; }
	@mv $@.part $@
	@grep -E '^access: M[0-9]+:' $(HANDOFF_ACCESS)/access.log

# Constraints of the timing models that the top's flow reads. The input driver is left out, because write_timing_model would count it
# into every arc, and the scan enable is left free, so that the top can time both modes from one model. The
# derates are left out too: the top derates the model's arcs itself, and a derated clock latency would make
# the top balance its registers some 25 ps later than the tile's flops.
$(HANDOFF)/model.sdc: $(SDC_FUNC_rsu_tile) flow/backend.mk
	@mkdir -p $(HANDOFF)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis' -e '^set_timing_derate' $< > $@

# Liberty of each corner for the top's flow, each in a session of its own
$(HANDOFF_VIEWS)/rsu_tile.%.lib: $(TILE_BUILD)/11_final.odb $(HANDOFF_VIEWS)/rsu_tile.%.spef $(HANDOFF)/model.sdc flow/timing_model.tcl
	@echo "== rsu_tile: timing model $*"
	@$(TILE_BACKEND_ENV) FLOW_CORNER=$* FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)" FLOW_MODEL_SDC=$(HANDOFF)/model.sdc \
	    FLOW_MODEL_NAME=rsu_tile_$* FLOW_MODEL_LIB=$@ $(call layout_stage,flow/timing_model.tcl,$(HANDOFF)/timing_model_$*.log)

# Shift mode on the final layout, timed from its own constraints, which are then delivered as the timer holds them
$(HANDOFF_VIEWS)/rsu_tile.shift.sdc: $(TILE_BUILD)/11_final.odb $(HANDOFF_VIEWS)/rsu_tile.SS.spef $(SDC_SHIFT_rsu_tile) \
        flow/mode_timing.tcl
	@echo "== rsu_tile: shift timing"
	@$(TILE_BACKEND_ENV) FLOW_MODE=shift FLOW_MODE_SETTINGS=flow/corners.tcl FLOW_MODE_STAGE=11_final \
	    FLOW_MODE_SPEF=$(HANDOFF_VIEWS)/rsu_tile.SS.spef FLOW_MODE_SDC=$(SDC_SHIFT_rsu_tile) FLOW_MODE_SDC_OUT=$@ \
	    $(call layout_stage,flow/mode_timing.tcl,$(HANDOFF)/shift_timing.log)
	@grep -E '^final, shift' $(HANDOFF)/shift_timing.log

# Delivered timing models of each mode and corner. Their constraints are the mode's without the input driver
# and the clock uncertainty, so the models carry the derates, the case analysis and the built tree, and the
# integrator adds the drivers and the uncertainty of the chip.
define tile_delivered_model
$(HANDOFF_VIEWS)/rsu_tile.$(1).$(2).lib: $(TILE_BUILD)/11_final.odb $(HANDOFF_VIEWS)/rsu_tile.$(2).spef $(HANDOFF)/model.$(1).sdc \
        flow/timing_model.tcl
	@echo "== rsu_tile: timing model $(1) $(2)"
	@$(TILE_BACKEND_ENV) FLOW_CORNER=$(2) FLOW_CORNER_LIBS="$(CORNER_LIBS_$(2))" FLOW_MODEL_SDC=$(HANDOFF)/model.$(1).sdc \
	    FLOW_MODEL_NAME=rsu_tile_$(1)_$(2) FLOW_MODEL_LIB=$$@ \
	    $$(call layout_stage,flow/timing_model.tcl,$(HANDOFF)/timing_model_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call tile_delivered_model,$(mode),$(corner)))))
$(HANDOFF)/model.func.sdc: $(SDC_FUNC_rsu_tile) flow/backend.mk
$(HANDOFF)/model.shift.sdc: $(SDC_SHIFT_rsu_tile) flow/backend.mk
$(HANDOFF)/model.func.sdc $(HANDOFF)/model.shift.sdc:
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty' $< > $@

HANDOFF_VIEW_FILES = $(HANDOFF_VIEWS)/rsu_tile.lef $(HANDOFF_ACCESS)/rsu_tile.lef \
                  $(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/rsu_tile.$(corner).lib) \
                  $(HANDOFF_VIEWS)/rsu_tile.v $(HANDOFF_VIEWS)/rsu_tile.func.sdc $(HANDOFF_VIEWS)/rsu_tile.shift.sdc \
                  $(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/rsu_tile.$(corner).spef) \
                  $(foreach mode,func shift,$(foreach corner,SS TT FF,$(HANDOFF_VIEWS)/rsu_tile.$(mode).$(corner).lib))

.PHONY: clock-tree-tile global-route-tile route-tile final-tile gds-tile handoff-views-tile backend-tile
clock-tree-tile: $(TILE_BUILD)/7_clock_tree.odb
global-route-tile: $(TILE_BUILD)/8_global_route.odb
route-tile: $(TILE_BUILD)/10_detail_route.odb
final-tile: $(HANDOFF)/final.def $(HANDOFF)/reports/tile.png
gds-tile: $(HANDOFF)/final.gds
handoff-views-tile: $(HANDOFF_VIEW_FILES)
backend-tile: final-tile gds-tile handoff-views-tile

# Sign-off of the routed tile
.PHONY: signoff-tile-layout signoff-tile
signoff-tile-layout: $(HANDOFF)/final.def $(HANDOFF)/final.gds
	$(SIGNOFF) run signoff/rsu_tile.toml --only timing,layout --out build/signoff/tile-layout
signoff-tile: $(HANDOFF)/final.def $(HANDOFF)/final.gds
	$(SIGNOFF) run signoff/rsu_tile.toml --out build/signoff/tile-full
