# Idle and full-load power report of both levels

OWN_BUILD ?= build/own
OWN_TOP_HANDOFF ?= build/colugo_rsu
OWN_TILE_VIEWS ?= build/rsu_tile/views
OWN_TIMER ?= sta -no_init -exit
THREADS ?= 4
PYTHON ?= python3

.PHONY: power-report

# Routed netlists, the routed top database and the tile's views. {corner} stands for TT or SS.
POWER_REPORT_BUILD ?= $(OWN_BUILD)/power_report
POWER_REPORT_TOP_NETLIST ?= $(OWN_TOP_HANDOFF)/colugo_rsu.v
POWER_REPORT_TOP_DB ?= $(OWN_TOP_HANDOFF)/final.odb
POWER_REPORT_TILE_NETLIST ?= $(OWN_TILE_VIEWS)/rsu_tile.v
POWER_REPORT_TILE_SPEF ?= $(OWN_TILE_VIEWS)/rsu_tile.{corner}.spef
POWER_REPORT_TILE_LIB ?= $(OWN_TILE_VIEWS)/rsu_tile.{corner}.lib
POWER_REPORT_CELLS = $(POWER_REPORT_BUILD)/cells.v

# Corners and the model of the extraction rules for each. The kit's rules hold one model, so both corners
# get the same parasitics.
POWER_REPORT_CORNERS ?= TT SS
POWER_REPORT_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
POWER_REPORT_RULES_MODEL_TT ?= 0
POWER_REPORT_RULES_MODEL_SS ?= 0

POWER_REPORT_BENCH = sim/asap7_icg.sv sim/fakeram_256x128.sv -Itb tb/colugo_rsu_tb.sv tests/power/power_tb.sv

$(POWER_REPORT_CELLS): $(OWN_CELL_MODELS)
	@test -n "$(strip $(SLOW_LIBS))" || { echo "power report: SLOW_LIBS is empty"; exit 2; }
	@$(OWN_CELL_MODELS) $@ $(SLOW_LIBS)

# The layout files are read, never made from here, so that this target cannot start a layout stage. An empty
# library list or a missing file stops the report.
power-report: $(POWER_REPORT_CELLS)
	@THREADS=$(THREADS) $(PYTHON) scripts/power_report.py --work $(POWER_REPORT_BUILD) --threads $(THREADS) \
	    --simulator $(OWN_POWER_SIM) --timer "$(OWN_TIMER)" --layout-session "$(OWN_LAYOUT_SESSION)" \
	    --clock-gate-model sim/asap7_icg.sv \
	    $(foreach source,$(POWER_REPORT_TOP_NETLIST) $(POWER_REPORT_TILE_NETLIST) $(POWER_REPORT_CELLS) $(POWER_REPORT_BENCH),--sim-source=$(source)) \
	    --top-netlist $(POWER_REPORT_TOP_NETLIST) --tile-netlist $(POWER_REPORT_TILE_NETLIST) \
	    --top-db $(POWER_REPORT_TOP_DB) --tile-spef "$(POWER_REPORT_TILE_SPEF)" --tile-lib "$(POWER_REPORT_TILE_LIB)" \
	    --rules $(POWER_REPORT_RULES) --sram-lib "$(SRAM_LIB)" --sdc constraints/colugo_rsu.func.sdc \
	    $(foreach corner,$(POWER_REPORT_CORNERS),--corner $(corner) "$(POWER_REPORT_RULES_MODEL_$(corner))" "$(CORNER_LIBS_$(corner))")
