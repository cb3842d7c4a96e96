# Top engineering change, included by eco/eco.mk

ECO_TOP_FLOW = $(ECO_BUILD)/flow/colugo_rsu
ECO_TOP_HANDOFF = $(ECO_BUILD)/colugo_rsu
ECO_TOP_START = $(TOP_BUILD)/12_final.odb
ECO_TOP_START_MD5 = 3be817047839a85790a884be15125a5b

# The changed tile's hand-off, which the top's ECO reads as the top's back end reads the release's
ECO_TILE_HANDOFF ?= $(ECO_BUILD)/rsu_tile
ECO_TILE_VIEWS = $(ECO_TILE_HANDOFF)/views
ECO_TILE_LEF = $(ECO_TILE_HANDOFF)/access/rsu_tile.lef
ECO_TILE_GDS = $(ECO_TILE_HANDOFF)/final.gds
ECO_TILE_FILES = $(ECO_TILE_LEF) $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).lib)

# Registers whose logic the change touches; the equivalence check proves that nothing else changed
ECO_TOP_REGISTERS = $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank).sram_clock_on_q)

# Functional patch: the changed registers' cones from the new synthesis, built on the routed netlist
$(ECO_TOP_FLOW)/patch.key: $(ECO_TOP_SYNTH)/synth/synth.v FORCE
	@STAMP_WORDS="$(ECO_TOP_REGISTERS)" $(STAMP) $@ $(TOP_BUILD)/synth/synth.v $(ECO_TOP_SYNTH)/synth/synth.v \
	    $(TOP_HANDOFF)/colugo_rsu.v scripts/eco_patch.py

$(ECO_TOP_FLOW)/patch.tcl: $(ECO_TOP_FLOW)/patch.key
	@echo "== colugo_rsu: ECO patch"
	@$(PYTHON_EXE) scripts/eco_patch.py --old-synth $(TOP_BUILD)/synth/synth.v --new-synth $(ECO_TOP_SYNTH)/synth/synth.v \
	    --routed $(TOP_HANDOFF)/colugo_rsu.v --lef $(CELL_LEFS) $(SRAM_LEF) $(ECO_TILE_LEF) \
	    --liberty $(SLOW_LIBS) --registers $(ECO_TOP_REGISTERS) --out $@.part > $(ECO_TOP_FLOW)/patch.log 2>&1 || { tail $(ECO_TOP_FLOW)/patch.log; exit 1; }
	@mv $@.part $@
	@grep -E 'endpoints|gets' $(ECO_TOP_FLOW)/patch.log

# The ECO stage on release 1.1's routed top
eco_top_environment = $(call layout_environment,colugo_rsu,$(1)) FLOW_OUT=$(ECO_TOP_HANDOFF) \
    FLOW_TILE_VIEWS=$(ECO_TILE_VIEWS) \
    FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS) FLOW_ROUTED_REPAIR=$(TOP_ROUTED_REPAIR) \
    FLOW_HOLD_DELAY_CELLS=$(TOP_HOLD_DELAY_CELLS) FLOW_SCAN_RESTITCH=$(TOP_SCAN_RESTITCH) \
    FLOW_MACRO_LEFS="$(SRAM_LEF) $(ECO_TILE_LEF)" \
    FLOW_MACRO_LIBS="$(SRAM_LIB) $(ECO_TILE_VIEWS)/rsu_tile.SS.lib"
ECO_TOP_ENV = $(call eco_top_environment,$(ECO_TOP_FLOW))
ECO_TOP_COMMON = flow/top/back_end.tcl flow/corners.tcl $(LAYOUT_OPTIONS) $(TOP_ROUTED_REPAIR) $(ECO_TILE_FILES) \
    flow/colugo_rsu.tcl $(FLOW_COMMON) $(SDC_FUNC_colugo_rsu)

$(ECO_TOP_FLOW)/13_eco.key: $(ECO_TOP_START) $(ECO_TOP_FLOW)/patch.tcl FORCE
	@echo "$(ECO_TOP_START_MD5)  $(TOP_HANDOFF)/final.def" | md5sum --quiet -c - 2>/dev/null \
	    || { echo "eco: $(TOP_HANDOFF)/final.def is not release 1.1's routed top (MD5 $(ECO_TOP_START_MD5))"; exit 1; }
	@STAMP_WORDS="$(TOP_HOLD_SETTING)" $(STAMP) $@ $(ECO_TOP_START) $(ECO_TOP_FLOW)/patch.tcl flow/eco/colugo_rsu.tcl \
	    flow/eco/patch.tcl flow/eco/spares.tcl $(ECO_TOP_COMMON)

$(ECO_TOP_FLOW)/13_eco.odb: $(ECO_TOP_FLOW)/13_eco.key
	@echo "== colugo_rsu: ECO"
	@mkdir -p $(ECO_TOP_HANDOFF)/reports
	@$(call timed,$(ECO_TOP_ENV) FLOW_START=$(ECO_TOP_START) FLOW_ECO_PATCH=$(ECO_TOP_FLOW)/patch.tcl \
	    $(call layout_stage,flow/eco/colugo_rsu.tcl,$(ECO_TOP_FLOW)/13_eco.log),13_eco,$(ECO_TOP_FLOW))
	@grep -E '^eco[,:]' $(ECO_TOP_FLOW)/13_eco.log || true

# The release's final stage on the changed top, in a folder of its own where the ECO takes the routed repair's
# place, so that the release's script writes the database, netlist, parasitics and reports unchanged
ECO_TOP_FINAL = $(ECO_TOP_FLOW)/final
$(ECO_TOP_FINAL)/12_final.key: $(ECO_TOP_FLOW)/13_eco.odb FORCE
	@$(STAMP) $@ $(ECO_TOP_FLOW)/13_eco.odb flow/top/final.tcl $(ECO_TOP_COMMON)

$(ECO_TOP_FINAL)/12_final.odb: $(ECO_TOP_FINAL)/12_final.key
	@echo "== colugo_rsu: ECO final"
	@mkdir -p $(ECO_TOP_FINAL) $(ECO_TOP_HANDOFF)/reports
	@cp $(ECO_TOP_FLOW)/13_eco.odb $(ECO_TOP_FINAL)/11_routed_repair.odb
	@$(call timed,$(call eco_top_environment,$(ECO_TOP_FINAL)) $(call layout_stage,flow/top/final.tcl,$(ECO_TOP_FINAL)/12_final.log),12_final,$(ECO_TOP_FLOW))
	@grep -E '^final[,:]' $(ECO_TOP_FINAL)/12_final.log || true

ECO_TOP_FINAL_FILES = $(ECO_TOP_HANDOFF)/final.def $(ECO_TOP_HANDOFF)/final.odb $(ECO_TOP_HANDOFF)/colugo_rsu.v \
    $(ECO_TOP_HANDOFF)/colugo_rsu.spef
$(ECO_TOP_FINAL_FILES): $(ECO_TOP_FINAL)/12_final.odb ;

# GDS merge with the changed tile
$(ECO_TOP_HANDOFF)/gds.key: FORCE
	@$(STAMP) $@ $(ECO_TILE_GDS) $(ECO_TILE_LEF) $(SRAM_LEF)

$(ECO_TOP_HANDOFF)/final.gds: $(ECO_TOP_HANDOFF)/final.def flow/stream_gds.py $(ECO_TOP_HANDOFF)/gds.key
	@echo "== colugo_rsu: ECO GDS"
	@FLOW_TOP=colugo_rsu FLOW_GDS_DEF=$< FLOW_GDS=$(ECO_TOP_HANDOFF)/partial.gds FLOW_GDS_ALLOW_EMPTY='fakeram_.*' \
	    CELL_LEFS="$(CELL_LEFS) $(SRAM_LEF) $(ECO_TILE_LEF)" CELL_GDS="$(ECO_TILE_GDS) $(CELL_GDS)" \
	    $(PYTHON_EXE) flow/stream_gds.py > $(ECO_TOP_HANDOFF)/stream.log 2>&1 \
	    || { tail $(ECO_TOP_HANDOFF)/stream.log; rm -f $(ECO_TOP_HANDOFF)/partial.gds; exit 1; }
	@mv $(ECO_TOP_HANDOFF)/partial.gds $@
	@tail -2 $(ECO_TOP_HANDOFF)/stream.log

# Picture of the changed top
$(ECO_TOP_HANDOFF)/reports/top_routed.png: $(ECO_TOP_HANDOFF)/final.def flow/top/picture.tcl
	@FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_RESOLUTION=0.25 $(ECO_TOP_ENV) $(VIEWER) flow/top/picture.tcl \
	    > $(ECO_TOP_HANDOFF)/picture.log 2>&1 || { tail $(ECO_TOP_HANDOFF)/picture.log; exit 1; }

# Hand-off views of the changed top, made as the release's are
ECO_TOP_VIEWS = $(ECO_TOP_HANDOFF)/views
ECO_TOP_ACCESS = $(ECO_TOP_HANDOFF)/access
ECO_TOP_FINAL_ENV = $(call eco_top_environment,$(ECO_TOP_FINAL))
$(ECO_TOP_VIEWS)/colugo_rsu.lef: $(ECO_TOP_FINAL)/12_final.odb flow/top/abstract.tcl
	@echo "== colugo_rsu: ECO LEF abstract and constraints"
	@$(ECO_TOP_FINAL_ENV) $(call layout_stage,flow/top/abstract.tcl,$(ECO_TOP_HANDOFF)/abstract.log)

$(ECO_TOP_VIEWS)/colugo_rsu.func.sdc $(ECO_TOP_ACCESS)/colugo_rsu.shapes.lef: $(ECO_TOP_VIEWS)/colugo_rsu.lef
	@test -f $@ || { echo "views: $@ is missing"; exit 1; }

$(ECO_TOP_ACCESS)/colugo_rsu.lef: $(ECO_TOP_VIEWS)/colugo_rsu.lef $(ECO_TOP_ACCESS)/colugo_rsu.shapes.lef flow/abstract_access.py
	@echo "== colugo_rsu: ECO abstract with open pins"
	@$(PYTHON_EXE) flow/abstract_access.py --tech $(TECH_LEF) --abstract $< --shapes $(ECO_TOP_ACCESS)/colugo_rsu.shapes.lef \
	    --shape-layers "M8 M9" --out $@.part > $(ECO_TOP_ACCESS)/access.log 2>&1 || { tail $(ECO_TOP_ACCESS)/access.log; exit 1; }
	@mv $@.part $@
	@grep -E '^access: M[0-9]+:' $(ECO_TOP_ACCESS)/access.log

$(ECO_TOP_VIEWS)/colugo_rsu.shift.sdc: $(ECO_TOP_FINAL)/12_final.odb $(ECO_TOP_HANDOFF)/colugo_rsu.spef $(SDC_SHIFT_colugo_rsu) \
        flow/mode_timing.tcl
	@echo "== colugo_rsu: ECO shift timing"
	@mkdir -p $(ECO_TOP_VIEWS)
	@$(ECO_TOP_FINAL_ENV) FLOW_MODE=shift FLOW_MODE_SETTINGS=flow/top/back_end.tcl FLOW_MODE_STAGE=12_final \
	    FLOW_MODE_SPEF=$(ECO_TOP_HANDOFF)/colugo_rsu.spef FLOW_MODE_SDC=$(SDC_SHIFT_colugo_rsu) FLOW_MODE_SDC_OUT=$@ \
	    $(call layout_stage,flow/mode_timing.tcl,$(ECO_TOP_HANDOFF)/shift_timing.log)
	@grep -E '^final, shift' $(ECO_TOP_HANDOFF)/shift_timing.log

define eco_top_model
$(ECO_TOP_VIEWS)/colugo_rsu.$(1).$(2).lib: $(ECO_TOP_FINAL)/12_final.odb $(ECO_TOP_HANDOFF)/colugo_rsu.spef \
        $(ECO_TOP_HANDOFF)/model.$(1).sdc $(ECO_TILE_VIEWS)/rsu_tile.$(1).$(2).lib flow/top/timing_model.tcl
	@echo "== colugo_rsu: ECO timing model $(1) $(2)"
	@mkdir -p $(ECO_TOP_VIEWS)
	@$(ECO_TOP_FINAL_ENV) FLOW_CORNER=$(2) FLOW_CORNER_LIBS="$(CORNER_LIBS_$(2))" FLOW_MODEL_SDC=$(ECO_TOP_HANDOFF)/model.$(1).sdc \
	    FLOW_TILE_MODEL=$(ECO_TILE_VIEWS)/rsu_tile.$(1).$(2).lib FLOW_MODEL_NAME=colugo_rsu_$(1)_$(2) FLOW_MODEL_LIB=$$@ \
	    $$(call layout_stage,flow/top/timing_model.tcl,$(ECO_TOP_HANDOFF)/timing_model_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call eco_top_model,$(mode),$(corner)))))
$(ECO_TOP_HANDOFF)/model.func.sdc: $(SDC_FUNC_colugo_rsu)
$(ECO_TOP_HANDOFF)/model.shift.sdc: $(SDC_SHIFT_colugo_rsu)
$(ECO_TOP_HANDOFF)/model.func.sdc $(ECO_TOP_HANDOFF)/model.shift.sdc:
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty' $< > $@

ECO_TOP_VIEW_FILES = $(ECO_TOP_VIEWS)/colugo_rsu.lef $(ECO_TOP_ACCESS)/colugo_rsu.lef $(ECO_TOP_VIEWS)/colugo_rsu.func.sdc \
    $(ECO_TOP_VIEWS)/colugo_rsu.shift.sdc $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_TOP_VIEWS)/colugo_rsu.$(mode).$(corner).lib))

# Slack of the change's paths: the force bit to the SRAM enables and to the tiles, the operand pins to the enables
$(ECO_TOP_HANDOFF)/reports/eco_paths.txt: $(ECO_TOP_FINAL)/12_final.odb $(ECO_TOP_HANDOFF)/colugo_rsu.spef flow/eco/report_paths.tcl
	@echo "== colugo_rsu: ECO paths"
	@$(ECO_TOP_FINAL_ENV) $(call layout_stage,flow/eco/report_paths.tcl,$(ECO_TOP_HANDOFF)/eco_paths.log)
	@cat $@

.PHONY: eco-top-patch eco-top-stage eco-top-layout eco-top
eco-top-patch: $(ECO_TOP_FLOW)/patch.tcl
eco-top-stage: $(ECO_TOP_FLOW)/13_eco.odb
eco-top-layout: $(ECO_TOP_HANDOFF)/final.def $(ECO_TOP_HANDOFF)/final.gds $(ECO_TOP_HANDOFF)/reports/top_routed.png
eco-top: eco-top-layout $(ECO_TOP_VIEW_FILES) $(ECO_TOP_HANDOFF)/reports/eco_paths.txt
