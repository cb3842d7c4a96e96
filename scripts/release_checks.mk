# Own checks and hand-off of release 2.0, included by the Makefile after flow/eco/tile.mk

# Release 2.0 is the top in $(TOP_HANDOFF) on release 1.2's tile in $(ECO_TILE_HANDOFF). The own checks that
# read both take the routed top, and their tile defaults are that tile's views.
RELEASE_DELIVERY ?= build/handoff
RELEASE_DELIVERY_SCRATCH ?= build/h_handoff
RELEASE_OWN = OWN_TOP_STAGE=routed

# Stop on a missing layout file, which the checks read but never make
RELEASE_CHECK_INPUTS = $(ECO_TILE_HANDOFF)/final.odb $(ECO_TILE_VIEWS)/rsu_tile.v \
    $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).spef $(ECO_TILE_VIEWS)/rsu_tile.$(corner).lib) \
    $(TOP_HANDOFF)/final.odb $(TOP_HANDOFF)/colugo_rsu.v $(TOP_HANDOFF)/colugo_rsu.spef
release_inputs_present = for file in $(RELEASE_CHECK_INPUTS); do \
        test -f $$file || { echo "$@: $$file is missing, run make backend-tile eco-tile place-top backend-top first"; exit 1; }; \
    done

.PHONY: scan-shift-release-tile scan-shift-release-top slvt-share-release flat-skew-release power-ratio-release \
    flat-timing-release cell-breakdown-release power-report-release spares-top release-checks

# Scan shift through every chain of both levels, the tile with its spares
scan-shift-release-tile: $(SCAN_CELL_MODELS)
	@$(release_inputs_present)
	@$(SCAN_SHIFT) --top rsu_tile --netlist $(ECO_TILE_VIEWS)/rsu_tile.v --work $(DFT_BUILD)/scan_release_tile

scan-shift-release-top: $(SCAN_CELL_MODELS)
	@$(release_inputs_present)
	@$(SCAN_SHIFT) --top colugo_rsu --netlist $(TOP_HANDOFF)/colugo_rsu.v --netlist $(ECO_TILE_VIEWS)/rsu_tile.v \
	    --models sim/fakeram_256x128.sv --work $(DFT_BUILD)/scan_release_top

# SLVT share, flat skew, idle power, flat timing, cell breakdown and power report on the routed layouts
slvt-share-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(RELEASE_OWN) slvt-share

flat-skew-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(RELEASE_OWN) flat-skew

power-ratio-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(RELEASE_OWN) power-ratio

flat-timing-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) flat-timing-routed

cell-breakdown-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) cell-breakdown

# The SRAM gates take MODE.clock_gate_force, so the report adds the forced idle window
power-report-release:
	@$(release_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(RELEASE_OWN) POWER_REPORT_FORCE=1 power-report
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(RELEASE_OWN) POWER_REPORT_FORCE=1 power-report-force-bad

# Spare list of the top, as the tile's spare stage writes its own
$(TOP_HANDOFF)/spares.csv: $(TOP_HANDOFF)/final.def scripts/spare_list.py
	@python3 scripts/spare_list.py --def $< --lef $(CELL_LEFS) --prefix spare_ --out $@.part \
	    > $(TOP_HANDOFF)/spares.log 2>&1 || { cat $(TOP_HANDOFF)/spares.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -2 $(TOP_HANDOFF)/spares.log

spares-top: $(TOP_HANDOFF)/spares.csv

# Hand-off views in a delivery make of their own, which holds no layout rule, so that a missing or stale
# view stops it instead of being made again. The spare lists and the top's views are made here first.
.PHONY: handoff handoff-check handoff-bad
RELEASE_HANDOFF_MAKE = $(MAKE) --no-print-directory -f scripts/handoff_release.mk THREADS=$(THREADS) ECO_BUILD=$(ECO_BUILD) \
    RELEASE_TOP_HANDOFF=$(TOP_HANDOFF) DELIVERY=$(RELEASE_DELIVERY) DELIVERY_SCRATCH=$(RELEASE_DELIVERY_SCRATCH)

handoff: $(TOP_HANDOFF)/spares.csv $(ECO_TILE_HANDOFF)/spares.csv
	@$(RELEASE_HANDOFF_MAKE) handoff

handoff-check:
	@$(RELEASE_HANDOFF_MAKE) handoff-check

handoff-bad:
	@$(RELEASE_HANDOFF_MAKE) handoff-bad

# Every own check of release 2.0, one after the other
RELEASE_CHECKS = scan-shift-release-tile scan-shift-release-top stripe-check-top stripe-check-top-bad clock-wire-top \
    clock-wire-top-bad xprop-final slvt-share-release flat-skew-release power-ratio-release flat-timing-release \
    scan-enable-tile scan-enable-tile-bad \
    cell-breakdown-release power-report-release handoff eco-tile-check eco-tile-check-bad
release-checks:
	@failed=""; \
	for target in $(RELEASE_CHECKS); do \
	    echo "release-checks: $$target"; \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-checks: FAILED:$$failed"; exit 1; fi; \
	echo "release-checks: every check passed"
