# Scan shift simulation of the stitched netlists

DFT_BUILD ?= build/dft
TILE_BUILD ?= build/flow/rsu_tile
TOP_BUILD ?= build/flow/colugo_rsu
TILE_VIEWS ?= $(TILE_BUILD)/views
THREADS ?= 4

SCAN_TILE_NETLIST ?= $(TILE_BUILD)/5_scan_stitch.v
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/5_scan_stitch.v
SCAN_TOP_TILE_NETLIST ?= $(TILE_VIEWS)/rsu_tile.v
SCAN_CELL_MODELS = $(DFT_BUILD)/cells.v
SCAN_SHIFT = THREADS=$(THREADS) python3 scripts/scan_shift.py --simulator tools/cycle_sim.sh \
    --models $(SCAN_CELL_MODELS) --models sim/asap7_icg.sv

.PHONY: scan-shift-tile scan-shift-bad-tile scan-shift-top

# Write cell models from the slow Liberty files, which hold every flavour the netlists use
$(SCAN_CELL_MODELS): tools/cell_models.sh
	@test -n "$(SLOW_LIBS)" || { echo "scan: SLOW_LIBS is empty"; exit 1; }
	@tools/cell_models.sh $@ $(SLOW_LIBS)

scan-shift-tile: $(SCAN_CELL_MODELS) $(TILE_BUILD)/5_scan_stitch.odb
	@$(SCAN_SHIFT) --top rsu_tile --netlist $(SCAN_TILE_NETLIST) --work $(DFT_BUILD)/scan_tile

# Break one link, then one clock gate's scan enable, in copies of the tile netlist; each must fail
scan-shift-bad-tile: $(SCAN_CELL_MODELS) $(TILE_BUILD)/5_scan_stitch.odb
	@for mutation in link gate; do \
	    $(SCAN_SHIFT) --top rsu_tile --netlist $(SCAN_TILE_NETLIST) --work $(DFT_BUILD)/scan_tile_$$mutation \
	        --break $$mutation > $(DFT_BUILD)/scan_tile_$$mutation.log 2>&1; \
	    status=$$?; \
	    grep 'break:\|FAIL\|ERROR' $(DFT_BUILD)/scan_tile_$$mutation.log; \
	    if [ $$status -ne 1 ]; then \
	        echo "scan-shift-bad-tile: the $$mutation mutation ended with status $$status, not a failed check"; \
	        exit 1; \
	    fi; \
	done; \
	echo "scan-shift-bad-tile: both broken netlists fail as they must"

# The top's chains through a tile are the tile's own chains, so the tile's netlist is read beside the top's
scan-shift-top: $(SCAN_CELL_MODELS) $(TOP_BUILD)/5_scan_stitch.odb $(SCAN_TOP_TILE_NETLIST)
	@$(SCAN_SHIFT) --top colugo_rsu --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TOP_TILE_NETLIST) \
	    --models sim/fakeram_256x128.sv --work $(DFT_BUILD)/scan_top
