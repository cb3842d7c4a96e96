# Colugo-RSU build

SHELL = /bin/bash

BUILD ?= build/flow
TILE_BUILD ?= $(BUILD)/rsu_tile
TOP_BUILD ?= $(BUILD)/colugo_rsu
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# RTL of each level; the top reads every file and keeps the tile as a box
TILE_RTL = rtl/rsu_pkg.sv rtl/rsu_clock_gate.sv rtl/rsu_delay.sv rtl/rsu_int_alu.sv rtl/rsu_fp_align.sv \
           rtl/rsu_fp_order.sv rtl/rsu_fp_round.sv rtl/rsu_fp_sum.sv rtl/rsu_node.sv rtl/rsu_totals.sv rtl/rsu_tile.sv
TILE_SOURCES ?= $(TILE_RTL)
TOP_SOURCES ?= rtl/rsu_pkg.sv $(filter-out rtl/rsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Functional constraints, which synthesis and the layout stages time against; sign-off reads both modes
SDC_FUNC_rsu_tile = constraints/rsu_tile.func.sdc
SDC_FUNC_colugo_rsu = constraints/colugo_rsu.func.sdc

# Synthesis: flops stay LVT and have a scan twin; the kit's flow bars the *x1p* and *xp* cells
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF* DHL* DLL*

include tools/tools.mk
include flow/platform.mk

# Macros of each level
MACRO_LEFS_rsu_tile =
MACRO_LIBS_rsu_tile =
MACRO_LEFS_colugo_rsu = $(SRAM_LEF)
MACRO_LIBS_colugo_rsu = $(SRAM_LIB)

include flow/Makefile
include flow/checks.mk

# Lane tile
.PHONY: synth-tile floorplan-tile global-place-tile place-tile
synth-tile: $(TILE_BUILD)/synth/synth.v
floorplan-tile: $(TILE_BUILD)/3_power_grid.odb
global-place-tile: $(TILE_BUILD)/5_scan_stitch.odb
place-tile: $(TILE_BUILD)/reports/summary.txt

# Top
.PHONY: synth-top
synth-top: $(TOP_BUILD)/synth/synth.v

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)

# Further stages and the project's own checks
-include flow/top.mk
-include flow/backend.mk
-include flow/top_backend.mk
-include scripts/scan.mk
-include scripts/flat_timing.mk
-include tests/xprop/xprop.mk
-include tests/formal/formal.mk
-include scripts/pin_table.mk

# Continuous integration: model, sign-off function checks, tile flow, equivalence and early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh
-include scripts/own_checks.mk
-include scripts/power_report.mk

# Release 1.2's tile, which release 2.0 keeps: release 1.1's routed tile with spare cells, made by the
# tile's spare stage in build/eco, and the own checks and hand-off of release 2.0
ECO_BUILD ?= build/eco
-include flow/eco/tile.mk
-include scripts/release_checks.mk
-include scripts/scan_enable.mk

# Full build of both levels to GDS, their sign-off and the project's own checks, outside CI
.PHONY: signoff
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh

# Main figures of both levels into runs/signoff.csv, which release runs are held to (see scripts/record.sh)
.PHONY: record
record:
	THREADS=$(THREADS) bash scripts/record.sh
