# Hand-off views of release 1.2, run as make -f scripts/handoff_eco.mk handoff

# This make reads the ECO's outputs and holds none of the layout rules, so that no view of the change can be
# made again from release 1.1's databases. A missing view stops it with "No rule to make target".
SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STAMP = scripts/stamp.sh
include flow/platform.mk

SDC_FUNC_rsu_tile = constraints/rsu_tile.func.sdc
SDC_SHIFT_rsu_tile = constraints/rsu_tile.shift.sdc

# Sources of the delivery. They are set with override, so that a HANDOFF or TOP_HANDOFF given to the calling
# make cannot point this delivery back at release 1.1.
ECO_BUILD ?= build/eco
DELIVERY ?= build/handoff_eco
DELIVERY_SCRATCH ?= build/h_handoff_eco
override HANDOFF = $(ECO_BUILD)/rsu_tile
override HANDOFF_VIEWS = $(HANDOFF)/views
override HANDOFF_ACCESS = $(HANDOFF)/access
override TOP_HANDOFF = $(ECO_BUILD)/colugo_rsu
override TOP_VIEWS = $(TOP_HANDOFF)/views
override TOP_ACCESS = $(TOP_HANDOFF)/access

# The tile views that the top's ECO read, as flow/eco/top.mk gives them
override TOP_ROUTED_TILE_VIEWS = $(ECO_BUILD)/rsu_tile/views
override TOP_ROUTED_TILE_GDS = $(ECO_BUILD)/rsu_tile/final.gds
override TOP_ROUTED_TILE_LEF = $(ECO_BUILD)/rsu_tile/access/rsu_tile.lef

include scripts/handoff.mk

# Spare list of each level beside its views, in the manifest
DELIVERY_SPARES = rsu_tile/spares.csv colugo_rsu/spares.csv
$(eval $(call delivery_copy,$(TILE_DELIVERY)/spares.csv,$(HANDOFF)/spares.csv))
$(eval $(call delivery_copy,$(TOP_DELIVERY)/spares.csv,$(TOP_HANDOFF)/spares.csv))
DELIVERY_NAMES += $(DELIVERY_SPARES)
$(DELIVERY)/MANIFEST.tsv: $(addprefix $(DELIVERY)/,$(DELIVERY_SPARES))

FORCE:
.PHONY: FORCE
