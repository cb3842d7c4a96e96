# Pin table of the top

PIN_TABLE_BUILD ?= build/own/pins
PIN_TABLE_LEF ?= build/colugo_rsu/views/colugo_rsu.lef
PYTHON ?= python3

.PHONY: pin-table pin-table-bad

# The LEF is read and never made from here, so that this target cannot start a layout stage
pin-table:
	@test -f $(PIN_TABLE_LEF) || { echo "pin-table: $(PIN_TABLE_LEF) is missing; build the top's views first"; exit 2; }
	@mkdir -p $(PIN_TABLE_BUILD)
	@$(PYTHON) scripts/pin_table.py $(PIN_TABLE_LEF) --out $(PIN_TABLE_BUILD)/colugo_rsu.pins.tsv \
	    --summary $(PIN_TABLE_BUILD)/colugo_rsu.pin_groups.tsv

# Move the clock pin off the edge; the table must refuse it
pin-table-bad:
	@test -f $(PIN_TABLE_LEF) || { echo "pin-table-bad: $(PIN_TABLE_LEF) is missing"; exit 2; }
	@mkdir -p $(PIN_TABLE_BUILD)/bad
	@awk '/^  PIN clk$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 1; $$4 += 1; pin = 0} {print}' $(PIN_TABLE_LEF) \
	    > $(PIN_TABLE_BUILD)/bad/colugo_rsu.lef
	@if $(PYTHON) scripts/pin_table.py $(PIN_TABLE_BUILD)/bad/colugo_rsu.lef --out $(PIN_TABLE_BUILD)/bad/pins.tsv \
	    > $(PIN_TABLE_BUILD)/bad/pins.log; then \
	    echo "pin-table-bad: a clock pin off the edge passed"; exit 1; fi
	@grep ERROR $(PIN_TABLE_BUILD)/bad/pins.log
	@echo "pin-table-bad: the table fails as it must"
