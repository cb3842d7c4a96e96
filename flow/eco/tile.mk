# Release 1.2 change of the lane tile: spare cells patched into release 1.1's routed tile

ECO_TILE_BUILD = $(ECO_BUILD)/flow/rsu_tile
ECO_TILE_HANDOFF = $(ECO_BUILD)/rsu_tile
ECO_TILE_VIEWS = $(ECO_TILE_HANDOFF)/views
ECO_TILE_ACCESS = $(ECO_TILE_HANDOFF)/access
ECO_EDITS = tools/eco_edits.tcl
ECO_TILE_ENV = $(call layout_environment,rsu_tile,$(ECO_TILE_BUILD)) FLOW_OUT=$(ECO_TILE_HANDOFF) \
    FLOW_TOOL_OPTIONS=$(LAYOUT_OPTIONS)

# Release 1.1's routed tile, which make backend-tile builds: the hand-off's database, written in the same
# session and at the same point as the DEF that sign-off's frozen check starts from (and equal to the flow's
# 11_final.odb). It is read here and never rebuilt, so it is stamped but is no prerequisite, and its DEF
# must be the release's.
ECO_TILE_START = $(HANDOFF)/final.odb
ECO_TILE_START_DEF = $(HANDOFF)/final.def
ECO_TILE_START_MD5 = 05cdbc09ae657de29f6fb13f03170009

# Spares placed, tie nets routed
$(ECO_TILE_BUILD)/eco.key: FORCE
	@echo "$(ECO_TILE_START_MD5)  $(ECO_TILE_START_DEF)" | md5sum --quiet -c - 2>/dev/null \
	    || { echo "eco: $(ECO_TILE_START_DEF) is not release 1.1's routed tile (MD5 $(ECO_TILE_START_MD5))"; exit 1; }
	@$(STAMP) $@ $(ECO_TILE_START) flow/eco/rsu_tile.tcl flow/eco/spares.tcl $(ECO_EDITS) flow/rsu_tile.tcl \
	    $(FLOW_COMMON) $(SDC_FUNC_rsu_tile)

$(ECO_TILE_BUILD)/10_detail_route.odb: $(ECO_TILE_BUILD)/eco.key
	@echo "== rsu_tile: ECO"
	@$(call timed,$(ECO_TILE_ENV) FLOW_ECO_START=$(ECO_TILE_START) FLOW_ECO_EDITS=$(ECO_EDITS) \
	    $(call layout_stage,flow/eco/rsu_tile.tcl,$(ECO_TILE_BUILD)/eco.log),eco,$(ECO_TILE_BUILD))
	@grep -E '^spares: [0-9]+ clusters|^eco: ' $(ECO_TILE_BUILD)/eco.log

# Final stage of the tile's own flow on the patched database, with its figures beside release 1.1's
$(ECO_TILE_BUILD)/11_final.key: $(ECO_TILE_BUILD)/10_detail_route.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl flow/rsu_tile.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $(SDC_FUNC_rsu_tile)

$(ECO_TILE_BUILD)/11_final.odb: $(ECO_TILE_BUILD)/11_final.key
	@echo "== rsu_tile: ECO final"
	@mkdir -p $(ECO_TILE_HANDOFF)/reports
	@$(call timed,$(ECO_TILE_ENV) $(call layout_stage,flow/final.tcl,$(ECO_TILE_BUILD)/11_final.log),11_final,$(ECO_TILE_BUILD))
	@for log in $(TILE_BUILD)/11_final.log $(ECO_TILE_BUILD)/11_final.log; do \
	    echo "$$log:"; grep -E '^final, func' $$log | sed 's/^/    /'; \
	done

ECO_TILE_FINAL_FILES = $(ECO_TILE_HANDOFF)/final.def $(ECO_TILE_HANDOFF)/final.odb $(ECO_TILE_VIEWS)/rsu_tile.v \
    $(ECO_TILE_VIEWS)/rsu_tile.func.sdc $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).spef)
$(ECO_TILE_FINAL_FILES): $(ECO_TILE_BUILD)/11_final.odb ;

# GDS merge
$(ECO_TILE_HANDOFF)/final.gds: $(ECO_TILE_HANDOFF)/final.def flow/stream_gds.py
	@echo "== rsu_tile: ECO GDS"
	@FLOW_TOP=rsu_tile FLOW_GDS_DEF=$< FLOW_GDS=$(ECO_TILE_HANDOFF)/partial.gds $(PYTHON_EXE) flow/stream_gds.py \
	    > $(ECO_TILE_HANDOFF)/stream.log 2>&1 || { tail $(ECO_TILE_HANDOFF)/stream.log; rm -f $(ECO_TILE_HANDOFF)/partial.gds; exit 1; }
	@mv $(ECO_TILE_HANDOFF)/partial.gds $@
	@tail -2 $(ECO_TILE_HANDOFF)/stream.log

# Picture
$(ECO_TILE_HANDOFF)/reports/tile.png: $(ECO_TILE_HANDOFF)/final.def flow/picture.tcl
	@FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ $(ECO_TILE_ENV) $(VIEWER) flow/picture.tcl > $(ECO_TILE_HANDOFF)/picture.log 2>&1 \
	    || { tail $(ECO_TILE_HANDOFF)/picture.log; exit 1; }

# LEF abstract, and the delivered one with the M6 stripes opened and the pins cut out
$(ECO_TILE_VIEWS)/rsu_tile.lef: $(ECO_TILE_BUILD)/11_final.odb flow/abstract.tcl
	@echo "== rsu_tile: ECO LEF abstract"
	@$(ECO_TILE_ENV) $(call layout_stage,flow/abstract.tcl,$(ECO_TILE_HANDOFF)/abstract.log)

$(ECO_TILE_ACCESS)/rsu_tile.stripes.lef: $(ECO_TILE_VIEWS)/rsu_tile.lef $(ECO_TILE_HANDOFF)/final.def flow/abstract_stripes.py
	@echo "== rsu_tile: ECO abstract with open stripes"
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/abstract_stripes.py --abstract $< --def $(ECO_TILE_HANDOFF)/final.def $(STRIPE_OPTIONS) --out $@.part \
	    > $(ECO_TILE_ACCESS)/stripes.log 2>&1 || { cat $(ECO_TILE_ACCESS)/stripes.log; exit 1; }
	@mv $@.part $@
	@cat $(ECO_TILE_ACCESS)/stripes.log

$(ECO_TILE_ACCESS)/rsu_tile.lef: $(ECO_TILE_ACCESS)/rsu_tile.stripes.lef flow/abstract_access.py
	@echo "== rsu_tile: ECO abstract with open pins"
	@$(PYTHON_EXE) flow/abstract_access.py --tech $(TECH_LEF) --abstract $< --out $@.part \
	    > $(ECO_TILE_ACCESS)/access.log 2>&1 || { tail $(ECO_TILE_ACCESS)/access.log; exit 1; }
	@mv $@.part $@
	@grep -E '^access: M[0-9]+:' $(ECO_TILE_ACCESS)/access.log

# Constraints of the timing models, cut as flow/backend.mk cuts them
$(ECO_TILE_HANDOFF)/model.sdc: $(SDC_FUNC_rsu_tile) flow/eco/tile.mk
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_case_analysis' -e '^set_timing_derate' $< > $@
$(ECO_TILE_HANDOFF)/model.func.sdc: $(SDC_FUNC_rsu_tile) flow/eco/tile.mk
$(ECO_TILE_HANDOFF)/model.shift.sdc: $(SDC_SHIFT_rsu_tile) flow/eco/tile.mk
$(ECO_TILE_HANDOFF)/model.func.sdc $(ECO_TILE_HANDOFF)/model.shift.sdc:
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty' $< > $@

# Liberty of each corner for the top's flow, each in a session of its own
$(ECO_TILE_VIEWS)/rsu_tile.%.lib: $(ECO_TILE_BUILD)/11_final.odb $(ECO_TILE_VIEWS)/rsu_tile.%.spef $(ECO_TILE_HANDOFF)/model.sdc \
        flow/timing_model.tcl
	@echo "== rsu_tile: ECO timing model $*"
	@$(ECO_TILE_ENV) FLOW_CORNER=$* FLOW_CORNER_LIBS="$(CORNER_LIBS_$*)" FLOW_MODEL_SDC=$(ECO_TILE_HANDOFF)/model.sdc \
	    FLOW_MODEL_NAME=rsu_tile_$* FLOW_MODEL_LIB=$@ $(call layout_stage,flow/timing_model.tcl,$(ECO_TILE_HANDOFF)/timing_model_$*.log)

# Shift mode on the patched layout
$(ECO_TILE_VIEWS)/rsu_tile.shift.sdc: $(ECO_TILE_BUILD)/11_final.odb $(ECO_TILE_VIEWS)/rsu_tile.SS.spef $(SDC_SHIFT_rsu_tile) \
        flow/mode_timing.tcl
	@echo "== rsu_tile: ECO shift timing"
	@$(ECO_TILE_ENV) FLOW_MODE=shift FLOW_MODE_SETTINGS=flow/corners.tcl FLOW_MODE_STAGE=11_final \
	    FLOW_MODE_SPEF=$(ECO_TILE_VIEWS)/rsu_tile.SS.spef FLOW_MODE_SDC=$(SDC_SHIFT_rsu_tile) FLOW_MODE_SDC_OUT=$@ \
	    $(call layout_stage,flow/mode_timing.tcl,$(ECO_TILE_HANDOFF)/shift_timing.log)
	@grep -E '^final, shift' $(ECO_TILE_HANDOFF)/shift_timing.log

# Delivered timing models of each mode and corner
define eco_tile_model
$(ECO_TILE_VIEWS)/rsu_tile.$(1).$(2).lib: $(ECO_TILE_BUILD)/11_final.odb $(ECO_TILE_VIEWS)/rsu_tile.$(2).spef \
        $(ECO_TILE_HANDOFF)/model.$(1).sdc flow/timing_model.tcl
	@echo "== rsu_tile: ECO timing model $(1) $(2)"
	@$(ECO_TILE_ENV) FLOW_CORNER=$(2) FLOW_CORNER_LIBS="$(CORNER_LIBS_$(2))" FLOW_MODEL_SDC=$(ECO_TILE_HANDOFF)/model.$(1).sdc \
	    FLOW_MODEL_NAME=rsu_tile_$(1)_$(2) FLOW_MODEL_LIB=$$@ \
	    $$(call layout_stage,flow/timing_model.tcl,$(ECO_TILE_HANDOFF)/timing_model_$(1)_$(2).log)
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call eco_tile_model,$(mode),$(corner)))))

# Spare list
$(ECO_TILE_HANDOFF)/spares.csv: $(ECO_TILE_HANDOFF)/final.def scripts/spare_list.py
	@python3 scripts/spare_list.py --def $< --lef $(CELL_LEFS) --prefix spare_ --out $@ \
	    > $(ECO_TILE_HANDOFF)/spares.log 2>&1 || { cat $(ECO_TILE_HANDOFF)/spares.log; exit 1; }
	@tail -2 $(ECO_TILE_HANDOFF)/spares.log

ECO_TILE_VIEW_FILES = $(ECO_TILE_VIEWS)/rsu_tile.lef $(ECO_TILE_ACCESS)/rsu_tile.lef \
    $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).lib) \
    $(ECO_TILE_VIEWS)/rsu_tile.v $(ECO_TILE_VIEWS)/rsu_tile.func.sdc $(ECO_TILE_VIEWS)/rsu_tile.shift.sdc \
    $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).spef) \
    $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(mode).$(corner).lib))

# Check of what the change must keep. The flags come from the patched database, because DEF has no dont_touch.
ECO_TILE_CHECK = $(ECO_TILE_BUILD)/check
ECO_TILE_REACH_UM = 25
eco_tile_check = python3 scripts/eco_tile_check.py --start $(ECO_TILE_START_DEF) --def $(1) --flags $(2) \
    --abstract $(HANDOFF_VIEWS)/rsu_tile.lef $(ECO_TILE_VIEWS)/rsu_tile.lef \
    --abstract $(HANDOFF_ACCESS)/rsu_tile.lef $(ECO_TILE_ACCESS)/rsu_tile.lef \
    --lef $(CELL_LEFS) --prefix spare_ --max-reach $(ECO_TILE_REACH_UM)

$(ECO_TILE_CHECK)/spare_flags.txt: $(ECO_TILE_HANDOFF)/final.odb scripts/spare_flags.tcl
	@mkdir -p $(@D)
	@SPARE_DB=$< SPARE_PREFIX=spare_ SPARE_FLAGS=$@ $(call layout_stage,scripts/spare_flags.tcl,$(ECO_TILE_CHECK)/spare_flags.log)

.PHONY: eco-tile-check eco-tile-check-bad
eco-tile-check: $(ECO_TILE_HANDOFF)/final.def $(ECO_TILE_CHECK)/spare_flags.txt $(ECO_TILE_VIEWS)/rsu_tile.lef \
        $(ECO_TILE_ACCESS)/rsu_tile.lef scripts/eco_tile_check.py scripts/spare_list.py
	@mkdir -p $(ECO_TILE_HANDOFF)/reports
	@set -o pipefail; $(call eco_tile_check,$(ECO_TILE_HANDOFF)/final.def,$(ECO_TILE_CHECK)/spare_flags.txt) \
	    | tee $(ECO_TILE_HANDOFF)/reports/eco_check.txt

# The check on three broken copies, each of which it must fail: one existing cell moved by a site, one
# spare's output wired to another spare's tie net, and one spare without dont_touch.
# $(call eco_tile_bad_case,NAME,DEF,FLAGS)
define eco_tile_bad_case
	@if cmp -s $(2) $(ECO_TILE_HANDOFF)/final.def && cmp -s $(3) $(ECO_TILE_CHECK)/spare_flags.txt; then \
	    echo "eco-tile-check-bad: the $(1) copy is not broken"; exit 1; \
	fi
	@$(call eco_tile_check,$(2),$(3)) > $(ECO_TILE_CHECK)/bad/$(1).log 2>&1; status=$$?; \
	    grep FAIL $(ECO_TILE_CHECK)/bad/$(1).log | sed 's/^/$(1): /'; \
	    if [ $$status -ne 1 ]; then \
	        echo "eco-tile-check-bad: the $(1) copy ended with status $$status, not a failed check"; exit 1; \
	    fi
endef

eco-tile-check-bad: $(ECO_TILE_HANDOFF)/final.def $(ECO_TILE_CHECK)/spare_flags.txt $(ECO_TILE_VIEWS)/rsu_tile.lef \
        $(ECO_TILE_ACCESS)/rsu_tile.lef scripts/eco_tile_check.py scripts/spare_list.py
	@mkdir -p $(ECO_TILE_CHECK)/bad
	@awk '!done && / SDFHx[0-9]_ASAP7_75t_L .*[+] PLACED [(] [0-9]+ [0-9]+ [)]/ { \
	    for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; done = 1; break } } { print }' \
	    $(ECO_TILE_HANDOFF)/final.def > $(ECO_TILE_CHECK)/bad/moved.def
	@sed 's/^\( *- spare_1_low ( spare_1_tielo_0 L )\)/\1 ( spare_0_inv_0 Y )/' \
	    $(ECO_TILE_HANDOFF)/final.def > $(ECO_TILE_CHECK)/bad/driven.def
	@sed '0,/^instance\t\(.*\)\t1$$/s//instance\t\1\t0/' $(ECO_TILE_CHECK)/spare_flags.txt > $(ECO_TILE_CHECK)/bad/touchable.txt
	$(call eco_tile_bad_case,moved,$(ECO_TILE_CHECK)/bad/moved.def,$(ECO_TILE_CHECK)/spare_flags.txt)
	$(call eco_tile_bad_case,driven,$(ECO_TILE_CHECK)/bad/driven.def,$(ECO_TILE_CHECK)/spare_flags.txt)
	$(call eco_tile_bad_case,touchable,$(ECO_TILE_HANDOFF)/final.def,$(ECO_TILE_CHECK)/bad/touchable.txt)
	@echo "eco-tile-check-bad: every broken copy fails as it must"

.PHONY: eco-tile eco-tile-layout
eco-tile-layout: $(ECO_TILE_HANDOFF)/final.def $(ECO_TILE_HANDOFF)/final.gds
eco-tile: eco-tile-layout $(ECO_TILE_HANDOFF)/reports/tile.png $(ECO_TILE_VIEW_FILES) $(ECO_TILE_HANDOFF)/spares.csv eco-tile-check
