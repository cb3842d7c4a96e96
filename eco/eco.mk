# Engineering change of release 1.1, included by the Makefile
#
# The release's RTL and layout scripts stay as they are, so that make still rebuilds release 1.1's databases in
# build/rsu_tile and build/colugo_rsu. The change applies the patches in eco/ to a copy of the RTL and patches
# those databases by script into build/eco.

ECO_BUILD ?= build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_DIR = $(ECO_BUILD)/src/rtl
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_SOURCES))
ECO_TILE_SOURCES = $(TILE_SOURCES)

# Patch a copy of the RTL and of the tests that the change touches
ECO_TEST_DIRS = tests/unit/spad
ECO_TEST_FILES = $(foreach folder,$(ECO_TEST_DIRS),$(wildcard $(folder)/*))

$(ECO_BUILD)/src.key: FORCE
	@$(STAMP) $@ $(TOP_SOURCES) $(ECO_TEST_FILES) $(ECO_PATCHES)

$(ECO_RTL_DIR)/.patched: $(ECO_BUILD)/src.key
	@echo "== eco: patch the RTL and tests"
	@rm -rf $(ECO_BUILD)/src
	@mkdir -p $(ECO_BUILD)/src
	@cp -r rtl $(ECO_BUILD)/src/
	@for folder in $(ECO_TEST_DIRS); do mkdir -p $(ECO_BUILD)/src/$$folder; cp $$folder/* $(ECO_BUILD)/src/$$folder/; done
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; \
	    patch -p1 -s -d $(ECO_BUILD)/src < $$patch || exit 1; \
	done
	@touch $@

$(ECO_TOP_SOURCES): $(ECO_RTL_DIR)/.patched ;

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/.patched

# Synthesize the changed top
ECO_TOP_SYNTH = $(ECO_BUILD)/flow/colugo_rsu
$(eval $(call synth_rules,colugo_rsu,$(ECO_TOP_SYNTH),colugo_rsu,$(ECO_TOP_SOURCES),$(SDC_FUNC_colugo_rsu),rsu_tile,$(SRAM_LIB)))

.PHONY: eco-synth-top
eco-synth-top: $(ECO_TOP_SYNTH)/synth/synth.v

-include flow/eco/tile.mk
-include flow/eco/top.mk
-include scripts/eco_checks.mk

# Both levels of release 1.2 with their hand-off views
.PHONY: eco
eco: eco-tile eco-top
