# CI checks

# The CI flow of the tile ends at the first placement with its chains stitched
TILE_CI_ODB = $(TILE_BUILD)/5_scan_stitch.odb
TILE_CI_DEF = $(TILE_BUILD)/5_scan_stitch.def
TILE_CI_NETLIST = $(TILE_BUILD)/5_scan_stitch.v

.PHONY: ci-flow ci-tile-place ci-equivalence ci-early-tile ci-early-top ci-floorplan-check floorplan-check-bad
ci-flow: ci-tile-place ci-floorplan-check ci-equivalence ci-early-tile ci-early-top

ci-tile-place: $(TILE_CI_ODB)
	@cat $(TILE_BUILD)/times.txt

# Floorplan and scan targets on the stitched tile
ci-floorplan-check: $(TILE_CI_ODB)
	@CHECK_LEVEL=rsu_tile CHECK_DEF=$(TILE_CI_DEF) FLOW_MACRO_LEFS="$(MACRO_LEFS_rsu_tile)" \
	    $(VIEWER) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO\|^read \|^OpenROAD\|^Features\|license'; \
	    exit $${PIPESTATUS[0]}

# The same check must fail on a copy with one result pin moved to the north edge
floorplan-check-bad: $(TILE_CI_ODB)
	@python3 scripts/doctor_def.py $(TILE_CI_DEF) $(TILE_BUILD)/doctored.def result_valid
	@if CHECK_LEVEL=rsu_tile CHECK_DEF=$(TILE_BUILD)/doctored.def FLOW_MACRO_LEFS="$(MACRO_LEFS_rsu_tile)" \
	    $(VIEWER) scripts/check_floorplan.tcl > $(TILE_BUILD)/doctored.log 2>&1; then \
	    echo "floorplan-check-bad: the check passed a doctored layout"; exit 1; \
	else \
	    grep '^FAIL' $(TILE_BUILD)/doctored.log; echo "floorplan-check-bad: the check fails as it must"; \
	fi

# Equivalence of the stitched netlist with the RTL, scan held off
ci-equivalence: $(TILE_CI_ODB)
	@SLOW_LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) $(EQUIVALENCE) $(TILE_BUILD)/equivalence rsu_tile \
	    $(TILE_CI_NETLIST) $(TILE_BUILD)/synth/stages $(TILE_SOURCES)

# Constraints and taps of each level, before routing
ci-early-tile: $(TILE_CI_ODB)
	$(SIGNOFF) run signoff/rsu_tile.toml --early $(TILE_CI_DEF)

# The top is judged against views of the placed tile
ci-early-top: $(TOP_BUILD)/synth/synth.v tile-corner-views-top
	$(SIGNOFF) run signoff/colugo_rsu.toml --early $(TOP_BUILD)/synth/synth.v -D tile_views=$(TOP_TILE_VIEWS) \
	    -D tile_access=$(TOP_TILE_VIEWS)
