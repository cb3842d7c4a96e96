# Targets that sign-off does not measure: SLVT share, flat clock skew, idle power

include tools/own_tools.mk

OWN_BUILD ?= build/own
OWN_TILE_BUILD ?= $(TILE_BUILD)
OWN_TOP_BUILD ?= $(TOP_BUILD)
OWN_TILE_VIEWS ?= build/eco/rsu_tile/views
THREADS ?= 4
PYTHON ?= python3

# Top stage that the checks read: placed, or routed for the final netlist, database and parasitics
OWN_TOP_STAGE ?= placed
OWN_TOP_HANDOFF ?= build/colugo_rsu
ifeq ($(OWN_TOP_STAGE),routed)
OWN_TOP_NETLIST ?= $(OWN_TOP_HANDOFF)/colugo_rsu.v
OWN_SKEW_TOP_DB ?= $(OWN_TOP_HANDOFF)/final.odb
OWN_SKEW_TOP_SPEF_slow ?= $(OWN_TOP_HANDOFF)/colugo_rsu.spef
OWN_SKEW_TOP_SPEF_fast ?= $(OWN_TOP_HANDOFF)/colugo_rsu.spef
OWN_POWER_TOP_SPEF ?= $(OWN_TOP_HANDOFF)/colugo_rsu.spef
OWN_SKEW_TILE_DB ?= build/eco/flow/rsu_tile/11_final.odb
endif

# Netlists: the routed tile, and the top of the chosen stage
OWN_TILE_NETLIST ?= $(OWN_TILE_VIEWS)/rsu_tile.v
OWN_TOP_NETLIST ?= $(OWN_TOP_BUILD)/6_detail_place.v

# Stop early when the Makefile's kit lists are missing
own_need = $(foreach variable,$(1),$(if $(strip $($(variable))),,$(error $(variable) is empty: run with make -f Makefile -f scripts/own_checks.mk)))

.PHONY: slvt-share slvt-share-bad flat-skew flat-skew-bad power-ratio power-ratio-bad

# SLVT share

slvt-share:
	@mkdir -p $(OWN_BUILD)
	@$(PYTHON) scripts/slvt_share.py --tile $(OWN_TILE_NETLIST) --top $(OWN_TOP_NETLIST) \
	    --report $(OWN_BUILD)/slvt_share.txt

# Move every RVT cell of a copy of the tile netlist to SLVT; the check must fail on the share
slvt-share-bad:
	@mkdir -p $(OWN_BUILD)/bad
	@sed -E 's/^( *[A-Za-z0-9_]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(OWN_TILE_NETLIST) > $(OWN_BUILD)/bad/rsu_tile_slvt.v
	@echo "slvt-share-bad: $$(grep -cE '^ *[A-Za-z0-9_]+_ASAP7_75t_SL ' $(OWN_BUILD)/bad/rsu_tile_slvt.v) SLVT cells in the doctored tile"
	@$(PYTHON) scripts/slvt_share.py --tile $(OWN_BUILD)/bad/rsu_tile_slvt.v --top $(OWN_TOP_NETLIST) \
	    > $(OWN_BUILD)/bad/slvt_share.log 2>&1; \
	status=$$?; \
	grep -E 'whole design|FAIL|ERROR' $(OWN_BUILD)/bad/slvt_share.log; \
	if [ $$status -ne 1 ] || ! grep -q 'slvt share: FAIL' $(OWN_BUILD)/bad/slvt_share.log; then \
	    echo "slvt-share-bad: the check ended with status $$status, not a failed share"; exit 1; \
	fi; \
	echo "slvt-share-bad: the check fails as it must"

# Flat clock skew

# The tile is read at its last stage with a tree; its extracted parasitics go with the routed database only
OWN_SKEW_TILE_DB ?= $(firstword $(wildcard $(OWN_TILE_BUILD)/11_final.odb) $(OWN_TILE_BUILD)/7_clock_tree.odb)
OWN_SKEW_TOP_DB ?= $(OWN_TOP_BUILD)/6_detail_place.odb
OWN_SKEW_TILE_SPEF_slow ?= $(if $(findstring 11_final,$(OWN_SKEW_TILE_DB)),$(OWN_TILE_VIEWS)/rsu_tile.SS.spef)
OWN_SKEW_TILE_SPEF_fast ?= $(if $(findstring 11_final,$(OWN_SKEW_TILE_DB)),$(OWN_TILE_VIEWS)/rsu_tile.FF.spef)
OWN_SKEW_TOP_SPEF_slow ?=
OWN_SKEW_TOP_SPEF_fast ?=
OWN_SKEW_LIBS_slow = $(SLOW_LIBS)
OWN_SKEW_LIBS_fast = $(FAST_LIBS)
OWN_SKEW_TILE_LIB_slow = $(OWN_TILE_VIEWS)/rsu_tile.SS.lib
OWN_SKEW_TILE_LIB_fast = $(OWN_TILE_VIEWS)/rsu_tile.FF.lib
OWN_SKEW_LIMIT_PS = 100

# One session, its log and its figures in RESULTS.log and RESULTS.txt:
# $(call skew_session,LEVEL,CORNER,DATABASE,SPEF,SDC,MACRO_LIBS,RESULTS,TILE_RESULTS)
skew_session = FLAT_SKEW_LEVEL=$(1) FLAT_SKEW_CORNER=$(2) FLAT_SKEW_DB=$(3) FLAT_SKEW_SPEF="$(4)" FLAT_SKEW_SDC=$(5) \
    FLAT_SKEW_LIBS="$(OWN_SKEW_LIBS_$(2))" FLAT_SKEW_MACRO_LIBS="$(6)" FLAT_SKEW_RESULTS=$(7).txt \
    FLAT_SKEW_TILE_RESULTS=$(8) FLAT_SKEW_LIMIT_PS=$(OWN_SKEW_LIMIT_PS) FLAT_SKEW_THREADS=$(THREADS) \
    $(OWN_LAYOUT_SESSION) scripts/flat_skew.tcl > $(7).log 2>&1; \
    status=$$?; \
    grep '^flat skew' $(7).log

# $(call tile_skew,CORNER,DATABASE,SPEF,RESULTS) and $(call top_skew,CORNER,DATABASE,SPEF,RESULTS,TILE_RESULTS)
tile_skew = $(call skew_session,tile,$(1),$(2),$(3),constraints/rsu_tile.func.sdc,,$(4),)
top_skew = $(call skew_session,top,$(1),$(2),$(3),constraints/colugo_rsu.func.sdc,$(SRAM_LIB) $(OWN_SKEW_TILE_LIB_$(1)),$(4),$(5))

# Both levels at one corner; the top runs only on the tile's figures: $(call skew_corner,CORNER)
skew_corner = $(call tile_skew,$(1),$(OWN_SKEW_TILE_DB),$(OWN_SKEW_TILE_SPEF_$(1)),$(OWN_BUILD)/flat_skew/tile_$(1)); \
    if [ $$status -eq 0 ]; then \
        $(call top_skew,$(1),$(OWN_SKEW_TOP_DB),$(OWN_SKEW_TOP_SPEF_$(1)),$(OWN_BUILD)/flat_skew/top_$(1),$(OWN_BUILD)/flat_skew/tile_$(1).txt); \
    fi; \
    [ $$status -eq 0 ] || failed=1

flat-skew:
	$(call own_need,SLOW_LIBS FAST_LIBS SRAM_LIB RC_SCRIPT)
	@mkdir -p $(OWN_BUILD)/flat_skew
	@failed=0; \
	$(call skew_corner,slow); \
	$(call skew_corner,fast); \
	if [ $$failed -ne 0 ]; then echo "flat-skew: FAIL"; exit 1; fi; \
	echo "flat-skew: PASS at both corners"

# Two doctored tiles: one register behind twelve extra buffers, which must fail on skew, and the placed
# tile without a tree, which must be refused
flat-skew-bad:
	$(call own_need,SLOW_LIBS SRAM_LIB RC_SCRIPT)
	@mkdir -p $(OWN_BUILD)/bad
	@DOCTOR_DB=$(OWN_TILE_BUILD)/7_clock_tree.odb DOCTOR_OUT=$(OWN_BUILD)/bad/tile_skewed.odb \
	    $(OWN_LAYOUT_SESSION) scripts/flat_skew_doctor.tcl > $(OWN_BUILD)/bad/doctor.log 2>&1 \
	    || { tail $(OWN_BUILD)/bad/doctor.log; exit 1; }
	@grep '^doctor' $(OWN_BUILD)/bad/doctor.log
	@$(call tile_skew,slow,$(OWN_BUILD)/bad/tile_skewed.odb,,$(OWN_BUILD)/bad/tile_skewed_slow); \
	[ $$status -eq 0 ] || exit 1; \
	$(call top_skew,slow,$(OWN_SKEW_TOP_DB),,$(OWN_BUILD)/bad/top_skewed_slow,$(OWN_BUILD)/bad/tile_skewed_slow.txt); \
	if [ $$status -ne 1 ] || ! grep -q '^flat skew: FAIL' $(OWN_BUILD)/bad/top_skewed_slow.log; then \
	    echo "flat-skew-bad: the skewed tile ended with status $$status, not a failed skew"; exit 1; \
	fi
	@$(call tile_skew,slow,$(OWN_TILE_BUILD)/6_detail_place.odb,,$(OWN_BUILD)/bad/tile_placed_slow); \
	if [ $$status -eq 0 ] || ! grep -q 'has no clock tree' $(OWN_BUILD)/bad/tile_placed_slow.log; then \
	    echo "flat-skew-bad: the placed tile ended with status $$status, not a refused tree"; exit 1; \
	fi; \
	echo "flat-skew-bad: the check fails on both doctored tiles as it must"

# Idle against full-load power

OWN_POWER_TOP_SIM ?= netlist
OWN_TIMER ?= sta -no_init -exit
OWN_CELL_MODEL_FILE = $(OWN_BUILD)/power/cells.v
OWN_POWER_RTL = $(filter-out rtl/rsu_tile.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/colugo_rsu.json"))["files"]))'))
OWN_POWER_TILE_SPEF ?= $(OWN_TILE_VIEWS)/rsu_tile.TT.spef
OWN_POWER_TOP_SPEF ?= $(OWN_TOP_BUILD)/6_detail_place.spef
OWN_POWER_BENCH = sim/asap7_icg.sv sim/fakeram_256x128.sv -Itb tb/colugo_rsu_tb.sv tests/power/power_tb.sv

# The top runs as its placed netlist, or, with OWN_POWER_TOP_SIM=rtl, as RTL around the tile netlist. The
# RTL leaves most of the top's pins without activity, which the timer then propagates, so that figure is
# the rougher estimate.
OWN_POWER_TOP_SOURCES = $(if $(filter netlist,$(OWN_POWER_TOP_SIM)),$(OWN_TOP_NETLIST),$(OWN_POWER_RTL))
own_power_run = $(PYTHON) scripts/power_ratio.py --work $(1) --simulator $(OWN_POWER_SIM) \
    --timer "$(OWN_TIMER)" --clock-gate-model sim/asap7_icg.sv \
    $(foreach source,$(OWN_POWER_TOP_SOURCES) $(2) $(OWN_CELL_MODEL_FILE) $(OWN_POWER_BENCH),--sim-source=$(source)) \
    $(foreach netlist,$(2) $(if $(filter netlist,$(OWN_POWER_TOP_SIM)),$(OWN_TOP_NETLIST)),--sim-netlist $(netlist)) \
    --tile-netlist $(2) --top-netlist $(OWN_TOP_NETLIST) --top-simulated $(OWN_POWER_TOP_SIM) \
    --tile-spef "$(OWN_POWER_TILE_SPEF)" --top-spef "$(OWN_POWER_TOP_SPEF)"

$(OWN_CELL_MODEL_FILE): $(OWN_CELL_MODELS)
	$(call own_need,SLOW_LIBS)
	@$(OWN_CELL_MODELS) $@ $(SLOW_LIBS)

power-ratio: $(OWN_CELL_MODEL_FILE)
	$(call own_need,TYPICAL_LIBS SRAM_LIB)
	@POWER_LIBS="$(TYPICAL_LIBS)" POWER_MACRO_LIBS="$(SRAM_LIB)" POWER_SDC=constraints/colugo_rsu.func.sdc \
	    POWER_THREADS=$(THREADS) THREADS=$(THREADS) \
	    $(call own_power_run,$(OWN_BUILD)/power/$(OWN_POWER_TOP_SIM),$(OWN_TILE_NETLIST))

# Tie the enable of every clock gate in a copy of the tile netlist high, so that the tile's clocks run in
# the idle window; the check must fail on the ratio
power-ratio-bad: $(OWN_CELL_MODEL_FILE)
	$(call own_need,TYPICAL_LIBS SRAM_LIB)
	@mkdir -p $(OWN_BUILD)/bad
	@perl -pe '$$gate = 1 if /^\s*ICG\w+\s/; s/\.ENA\([^)]*\)/.ENA(1\x27b1)/ if $$gate; $$gate = 0 if /;/' $(OWN_TILE_NETLIST) \
	    > $(OWN_BUILD)/bad/rsu_tile_gates_open.v
	@gates=$$(grep -cE '^ *ICG[A-Za-z0-9_]+ ' $(OWN_BUILD)/bad/rsu_tile_gates_open.v); \
	tied=$$(grep -c "ENA(1'b1)" $(OWN_BUILD)/bad/rsu_tile_gates_open.v); \
	echo "power-ratio-bad: $$tied of $$gates clock gate enables tied high"; \
	[ $$tied -eq $$gates ] && [ $$gates -gt 0 ] || { echo "power-ratio-bad: the copy is not doctored as meant"; exit 1; }
	@POWER_LIBS="$(TYPICAL_LIBS)" POWER_MACRO_LIBS="$(SRAM_LIB)" POWER_SDC=constraints/colugo_rsu.func.sdc \
	    POWER_THREADS=$(THREADS) THREADS=$(THREADS) \
	    $(call own_power_run,$(OWN_BUILD)/bad/power,$(OWN_BUILD)/bad/rsu_tile_gates_open.v) \
	    > $(OWN_BUILD)/bad/power.log 2>&1; \
	status=$$?; \
	grep -E '^(load|idle|tiles alone|power: (FAIL|PASS|ERROR))' $(OWN_BUILD)/bad/power.log; \
	if [ $$status -ne 1 ] || ! grep -q '^power: FAIL' $(OWN_BUILD)/bad/power.log; then \
	    echo "power-ratio-bad: the check ended with status $$status, not a failed ratio"; exit 1; \
	fi; \
	echo "power-ratio-bad: the check fails as it must"

# Cells of the placed and routed layouts by purpose, with the hold buffers by where their chains run
BREAKDOWN_DIR ?= $(OWN_BUILD)/cell_breakdown
BREAKDOWN_DATABASES ?= top_placed:$(TOP_BUILD)/6_detail_place.odb top_routed:$(TOP_BUILD)/12_final.odb \
    tile_routed:build/eco/rsu_tile/final.odb
.PHONY: cell-breakdown
cell-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@for pair in $(BREAKDOWN_DATABASES); do \
	    name=$${pair%%:*}; database=$${pair#*:}; \
	    BREAKDOWN_DB=$$database BREAKDOWN_REPORT=$(BREAKDOWN_DIR)/$$name.txt \
	        $(OWN_LAYOUT_SESSION) scripts/cell_breakdown.tcl > $(BREAKDOWN_DIR)/$$name.log 2>&1 || \
	        { tail -5 $(BREAKDOWN_DIR)/$$name.log; exit 1; }; \
	    echo "== $$name ($$database)"; cat $(BREAKDOWN_DIR)/$$name.txt; \
	done
