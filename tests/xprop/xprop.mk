# Four-state reset simulation

DFT_BUILD ?= build/dft
TILE_BUILD ?= build/flow/rsu_tile
XPROP_BUILD ?= $(DFT_BUILD)/xprop
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/colugo_rsu.json"))["files"]))')
XPROP_MODELS = sim/fakeram_256x128.sv sim/asap7_icg.sv
XPROP_CELL_MODELS ?= $(DFT_BUILD)/cells.v

# Pass only on the testbench's own verdict line: $(call xprop_verdict,LOG)
xprop_verdict = grep -q '^xprop.*: PASS' $(1) || { echo "xprop: no PASS line in $(1)"; exit 1; }

.PHONY: xprop xprop-bad xprop-tile xprop-tile-stitched

xprop:
	@test -n "$(XPROP_RTL)" || { echo "xprop: no RTL files in designs/colugo_rsu.json"; exit 1; }
	@tools/xprop.sh $(XPROP_BUILD)/rtl xprop_tb $(XPROP_RTL) $(XPROP_MODELS) tests/xprop/xprop_tb.sv
	@$(call xprop_verdict,$(XPROP_BUILD)/rtl/xprop_tb.log)

# Take the reset off the staging slots' valid bits in a copy of the RTL; the run must fail on result_valid
xprop-bad:
	@rm -rf $(XPROP_BUILD)/bad
	@mkdir -p $(XPROP_BUILD)/bad
	@cp -r rtl $(XPROP_BUILD)/bad/
	@sed -i "s/slot_valid <= '0;/slot_valid <= slot_valid;/" $(XPROP_BUILD)/bad/rtl/rsu_staging.sv
	@if cmp -s rtl/rsu_staging.sv $(XPROP_BUILD)/bad/rtl/rsu_staging.sv; then \
	    echo "xprop-bad: the reset of slot_valid was not found in rsu_staging"; exit 1; \
	fi
	@echo "xprop-bad: slot_valid in rsu_staging keeps its value in reset"
	@if tools/xprop.sh $(XPROP_BUILD)/bad xprop_tb $(addprefix $(XPROP_BUILD)/bad/,$(XPROP_RTL)) $(XPROP_MODELS) \
	        tests/xprop/xprop_tb.sv > $(XPROP_BUILD)/bad.log 2>&1; then \
	    echo "xprop-bad: the test passed the copy without the reset"; exit 1; \
	fi
	@grep '^xprop' $(XPROP_BUILD)/bad/xprop_tb.log | head -6
	@grep -q 'xprop: FAIL, a control output' $(XPROP_BUILD)/bad/xprop_tb.log || \
	    { echo "xprop-bad: the run ended without the test's verdict"; exit 1; }
	@echo "xprop-bad: the test fails as it must"

# Tile netlists, with the cell models that scripts/scan.mk writes
xprop-tile: $(TILE_BUILD)/synth/synth.v $(XPROP_CELL_MODELS)
	@tools/xprop.sh $(XPROP_BUILD)/tile xprop_tile_tb $< $(XPROP_CELL_MODELS) sim/asap7_icg.sv \
	    tests/xprop/xprop_tile_tb.sv
	@$(call xprop_verdict,$(XPROP_BUILD)/tile/xprop_tile_tb.log)

# The stitched netlist has tap cells, which get empty models
xprop-tile-stitched: $(TILE_BUILD)/5_scan_stitch.odb $(XPROP_CELL_MODELS)
	@mkdir -p $(XPROP_BUILD)/tile_stitched
	@grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ *\(\);' $(TILE_BUILD)/5_scan_stitch.v | awk '{print $$1}' | sort -u | \
	    awk '{print "module " $$1 "();\nendmodule"}' > $(XPROP_BUILD)/tile_stitched/empty_cells.v
	@tools/xprop.sh $(XPROP_BUILD)/tile_stitched xprop_tile_tb $(TILE_BUILD)/5_scan_stitch.v $(XPROP_CELL_MODELS) \
	    sim/asap7_icg.sv $(XPROP_BUILD)/tile_stitched/empty_cells.v tests/xprop/xprop_tile_tb.sv
	@$(call xprop_verdict,$(XPROP_BUILD)/tile_stitched/xprop_tile_tb.log)

# Final netlists of the top and the tile, as routed
XPROP_FINAL_TOP ?= build/colugo_rsu/colugo_rsu.v
XPROP_FINAL_TILE ?= build/eco/rsu_tile/views/rsu_tile.v
.PHONY: xprop-final
xprop-final: $(XPROP_CELL_MODELS)
	@test -f $(XPROP_FINAL_TOP) && test -f $(XPROP_FINAL_TILE) || { echo "xprop: the final netlists are missing"; exit 1; }
	@tools/xprop.sh $(XPROP_BUILD)/final xprop_tb $(XPROP_FINAL_TOP) $(XPROP_FINAL_TILE) $(XPROP_CELL_MODELS) \
	    $(XPROP_MODELS) tests/xprop/xprop_tb.sv
	@$(call xprop_verdict,$(XPROP_BUILD)/final/xprop_tb.log)

