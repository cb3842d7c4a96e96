# Hand-off views of release 2.0, run as make -f scripts/handoff_release.mk handoff

# This make reads the layouts and holds none of the layout rules, so that no view can be made again from
# another build's databases. A missing view stops it with "No rule to make target".
SHELL = /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
STAMP = scripts/stamp.sh
include flow/platform.mk

SDC_FUNC_rsu_tile = constraints/rsu_tile.func.sdc
SDC_SHIFT_rsu_tile = constraints/rsu_tile.shift.sdc

# Sources of the delivery: release 1.2's tile with its spares, and the top built on it. They are set with
# override, so that a HANDOFF given to the calling make cannot point the delivery at release 1.1's tile.
ECO_BUILD ?= build/eco
RELEASE_TOP_HANDOFF ?= build/colugo_rsu
DELIVERY ?= build/handoff
DELIVERY_SCRATCH ?= build/h_handoff
override HANDOFF = $(ECO_BUILD)/rsu_tile
override HANDOFF_VIEWS = $(HANDOFF)/views
override HANDOFF_ACCESS = $(HANDOFF)/access
override TOP_HANDOFF = $(RELEASE_TOP_HANDOFF)
override TOP_VIEWS = $(TOP_HANDOFF)/views
override TOP_ACCESS = $(TOP_HANDOFF)/access

# The tile views that the top's flow read, as flow/top_backend.mk gives them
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
