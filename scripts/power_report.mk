# Idle and full-load power report of both levels

OWN_BUILD ?= build/own
OWN_TOP_HANDOFF ?= build/colugo_rsu
OWN_TILE_VIEWS ?= build/rsu_tile/views
OWN_TIMER ?= sta -no_init -exit
THREADS ?= 4
PYTHON ?= python3

.PHONY: power-report power-report-force-bad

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

# A third window, idle with MODE.clock_gate_force set, for a release whose SRAM gates take the force
POWER_REPORT_FORCE ?= 0
POWER_REPORT_FORCE_CHECK = tests/power/force_window_check.py
ifeq ($(POWER_REPORT_FORCE),1)
POWER_REPORT_BENCH += tests/power/power_force.sv
POWER_REPORT_FORCE_OPTION = --force-check $(POWER_REPORT_FORCE_CHECK)
endif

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
	    $(foreach corner,$(POWER_REPORT_CORNERS),--corner $(corner) "$(POWER_REPORT_RULES_MODEL_$(corner))" "$(CORNER_LIBS_$(corner))") \
	    $(POWER_REPORT_FORCE_OPTION)

# Both checks of the forced window must fail on the report's own plain idle window: its SRAM clocks are
# gated, and its table with the idle windows swapped has less standard-cell power forced than clear
POWER_REPORT_FORCE_BAD = $(POWER_REPORT_BUILD)/force_bad
power-report-force-bad:
	@for file in $(POWER_REPORT_BUILD)/idle.saif $(POWER_REPORT_BUILD)/power.csv; do \
	    test -f $$file || { echo "power-report-force-bad: $$file is missing, run the report with POWER_REPORT_FORCE=1 first"; exit 1; }; \
	done
	@mkdir -p $(POWER_REPORT_FORCE_BAD)
	@failed=""; \
	echo "power-report-force-bad: SRAM clocks of the plain idle window"; \
	$(PYTHON) $(POWER_REPORT_FORCE_CHECK) activity --saif $(POWER_REPORT_BUILD)/idle.saif \
	    > $(POWER_REPORT_FORCE_BAD)/activity.log 2>&1 && failed="$$failed activity"; \
	grep -q "FAIL the SRAM clock of bank .* does not toggle in every cycle" $(POWER_REPORT_FORCE_BAD)/activity.log || \
	    failed="$$failed activity"; \
	tail -1 $(POWER_REPORT_FORCE_BAD)/activity.log; \
	awk -F, 'BEGIN { OFS = "," } $$2 == "idle" { $$2 = "forced"; print; next } $$2 == "forced" { $$2 = "idle" } { print }' \
	    $(POWER_REPORT_BUILD)/power.csv > $(POWER_REPORT_FORCE_BAD)/swapped.csv; \
	echo "power-report-force-bad: table with the forced and plain idle windows swapped"; \
	$(PYTHON) $(POWER_REPORT_FORCE_CHECK) power --table $(POWER_REPORT_FORCE_BAD)/swapped.csv \
	    > $(POWER_REPORT_FORCE_BAD)/power.log 2>&1 && failed="$$failed power"; \
	grep -q "FAIL the standard cells take less idle power with the force set" $(POWER_REPORT_FORCE_BAD)/power.log || \
	    failed="$$failed power"; \
	tail -1 $(POWER_REPORT_FORCE_BAD)/power.log; \
	if [ -n "$$failed" ]; then echo "power-report-force-bad: FAILED, not caught:$$failed"; exit 1; fi; \
	echo "power-report-force-bad: passed, both bad inputs caught"
