# Own checks of release 1.2

# The release's checks read the ECO's hand-off through their own variables. They run in a make of their own,
# so that no rule of release 1.1 sees an ECO path.
OWN_ECO_BUILD ?= build/own_eco
ECO_DELIVERY ?= build/handoff_eco
ECO_DELIVERY_SCRATCH ?= build/h_handoff_eco

OWN_ECO_SETTINGS = OWN_BUILD=$(OWN_ECO_BUILD) OWN_TOP_STAGE=routed OWN_TOP_HANDOFF=$(ECO_TOP_HANDOFF) \
    OWN_TILE_VIEWS=$(ECO_TILE_VIEWS) OWN_TILE_BUILD=$(ECO_TILE_BUILD) \
    FLAT_ROUTED_BUILD=$(OWN_ECO_BUILD)/flat_timing FLAT_ROUTED_TOP=$(ECO_TOP_HANDOFF) \
    FLAT_ROUTED_TILE_VIEWS=$(ECO_TILE_VIEWS) \
    BREAKDOWN_DATABASES="top_routed:$(ECO_TOP_HANDOFF)/final.odb tile_routed:$(ECO_TILE_HANDOFF)/final.odb"

# Stop on a missing hand-off file, which the checks read but never make
ECO_CHECK_INPUTS = $(ECO_TILE_HANDOFF)/final.odb $(ECO_TILE_VIEWS)/rsu_tile.v \
    $(foreach corner,SS TT FF,$(ECO_TILE_VIEWS)/rsu_tile.$(corner).spef $(ECO_TILE_VIEWS)/rsu_tile.$(corner).lib) \
    $(ECO_TOP_HANDOFF)/final.odb $(ECO_TOP_HANDOFF)/colugo_rsu.v $(ECO_TOP_HANDOFF)/colugo_rsu.spef
eco_inputs_present = for file in $(ECO_CHECK_INPUTS); do \
        test -f $$file || { echo "$@: $$file is missing, run make eco-tile eco-top first"; exit 1; }; \
    done

.PHONY: eco-checks scan-shift-eco-tile scan-shift-eco-top slvt-share-eco flat-skew-eco power-ratio-eco \
    flat-timing-eco cell-breakdown-eco power-report-eco handoff-eco handoff-check-eco

# Scan shift through every chain of both levels
scan-shift-eco-tile: $(SCAN_CELL_MODELS)
	@$(eco_inputs_present)
	@$(SCAN_SHIFT) --top rsu_tile --netlist $(ECO_TILE_VIEWS)/rsu_tile.v --work $(OWN_ECO_BUILD)/scan_tile

scan-shift-eco-top: $(SCAN_CELL_MODELS)
	@$(eco_inputs_present)
	@$(SCAN_SHIFT) --top colugo_rsu --netlist $(ECO_TOP_HANDOFF)/colugo_rsu.v --netlist $(ECO_TILE_VIEWS)/rsu_tile.v \
	    --models sim/fakeram_256x128.sv --work $(OWN_ECO_BUILD)/scan_top

# SLVT share, flat skew, idle power, flat timing, cell breakdown and power report on the routed change
slvt-share-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) slvt-share

flat-skew-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) flat-skew

power-ratio-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) power-ratio

flat-timing-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) flat-timing-routed

cell-breakdown-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) cell-breakdown

# Release 1.2's SRAM gates take MODE.clock_gate_force, so its report adds the forced idle window
power-report-eco:
	@$(eco_inputs_present)
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) POWER_REPORT_FORCE=1 power-report
	@$(MAKE) --no-print-directory THREADS=$(THREADS) $(OWN_ECO_SETTINGS) POWER_REPORT_FORCE=1 power-report-force-bad

# Spare list of the top, as the tile's ECO writes its own
$(ECO_TOP_HANDOFF)/spares.csv: $(ECO_TOP_HANDOFF)/final.def scripts/spare_list.py
	@python3 scripts/spare_list.py --def $< --lef $(CELL_LEFS) --prefix spare_ --out $@.part \
	    > $(ECO_TOP_HANDOFF)/spares.log 2>&1 || { cat $(ECO_TOP_HANDOFF)/spares.log; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@tail -2 $(ECO_TOP_HANDOFF)/spares.log

eco-top: $(ECO_TOP_HANDOFF)/spares.csv

# Hand-off views of release 1.2 in a delivery of their own. The delivery's make holds no layout rule, so a
# missing or stale view stops it instead of being made again from release 1.1's databases.
handoff-eco:
	@$(MAKE) --no-print-directory -f scripts/handoff_eco.mk THREADS=$(THREADS) ECO_BUILD=$(ECO_BUILD) \
	    DELIVERY=$(ECO_DELIVERY) DELIVERY_SCRATCH=$(ECO_DELIVERY_SCRATCH) handoff

handoff-check-eco:
	@$(PYTHON_EXE) scripts/manifest.py check $(ECO_DELIVERY)/MANIFEST.tsv

# SRAM clock gate tests on the patched RTL; their eco target runs eco-all as well
.PHONY: spad-eco
spad-eco: eco-rtl
	@$(MAKE) --no-print-directory -C tests/unit/spad eco

# Every own check of release 1.2, one after the other
ECO_CHECKS = scan-shift-eco-tile scan-shift-eco-top stripe-check-top stripe-check-top-bad spad-eco xprop-eco \
    xprop-final-eco slvt-share-eco flat-skew-eco power-ratio-eco flat-timing-eco cell-breakdown-eco power-report-eco \
    handoff-eco eco-tile-check eco-tile-check-bad
eco-checks:
	@failed=""; \
	for target in $(ECO_CHECKS); do \
	    echo "eco-checks: $$target"; \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: FAILED:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"
