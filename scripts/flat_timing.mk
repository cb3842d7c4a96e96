# Flat timing of the routed top with its tiles

include tools/own_tools.mk

FLAT_ROUTED_BUILD ?= build/own/flat_timing
FLAT_ROUTED_TOP ?= build/colugo_rsu
FLAT_ROUTED_TILE_VIEWS ?= build/eco/rsu_tile/views
FLAT_ROUTED_TOP_NETLIST ?= $(FLAT_ROUTED_TOP)/colugo_rsu.v
FLAT_ROUTED_TOP_SPEF ?= $(FLAT_ROUTED_TOP)/colugo_rsu.spef
FLAT_ROUTED_TILE_NETLIST ?= $(FLAT_ROUTED_TILE_VIEWS)/rsu_tile.v
FLAT_ROUTED_TILE_SPEF_SS ?= $(FLAT_ROUTED_TILE_VIEWS)/rsu_tile.SS.spef
FLAT_ROUTED_TILE_SPEF_TT ?= $(FLAT_ROUTED_TILE_VIEWS)/rsu_tile.TT.spef
FLAT_ROUTED_TILE_SPEF_FF ?= $(FLAT_ROUTED_TILE_VIEWS)/rsu_tile.FF.spef
FLAT_ROUTED_MODES ?= func shift
FLAT_ROUTED_CORNERS ?= SS TT FF

# Sessions run side by side on one thread each; one of the routed top (220,000 cells) peaks under 2 GB
FLAT_ROUTED_JOBS ?= 4
FLAT_ROUTED_THREADS ?= 1
FLAT_ROUTED_SESSION ?= $(OWN_LAYOUT_SESSION)
FLAT_ROUTED_TCL ?= tclsh

flat_routed_libs_SS = $(SLOW_LIBS)
flat_routed_libs_TT = $(TYPICAL_LIBS)
flat_routed_libs_FF = $(FAST_LIBS)

# Stop early when the Makefile's kit lists are missing
flat_routed_need = $(foreach variable,SLOW_LIBS TYPICAL_LIBS FAST_LIBS SRAM_LIB,$(if $(strip $($(variable))),,$(error $(variable) is empty: include scripts/flat_timing.mk from the Makefile)))

# One session in the background, at most FLAT_ROUTED_JOBS at once: $(call flat_routed_start,BUILD,MODE,CORNER,TILE_SPEF)
flat_routed_start = while [ $$(jobs -rp | wc -l) -ge $(FLAT_ROUTED_JOBS) ]; do wait -n; done; \
    mkdir -p $(1)/$(2)/$(3); \
    echo "flat timing: $(2) $(3) started"; \
    ( FLAT_REPORTS=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SDC=constraints/colugo_rsu.$(2).sdc \
        FLAT_LIBS="$(flat_routed_libs_$(3))" FLAT_MACRO_LIBS="$(SRAM_LIB)" FLAT_THREADS=$(FLAT_ROUTED_THREADS) \
        FLAT_TOP_NETLIST=$(FLAT_ROUTED_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_ROUTED_TOP_SPEF) \
        FLAT_TILE_NETLIST=$(FLAT_ROUTED_TILE_NETLIST) FLAT_TILE_SPEF=$(4) \
        $(FLAT_ROUTED_SESSION) scripts/flat_timing_routed.tcl > $(1)/$(2)/$(3)/session.log 2>&1; \
      grep -E '^flat timing.*(WNS|ERROR|done)' $(1)/$(2)/$(3)/session.log \
        || echo "flat timing: $(2) $(3) ended without results, see $(1)/$(2)/$(3)/session.log" ) &

# Table over the sessions, PASS or FAIL: $(call flat_routed_summary,BUILD,SESSIONS)
flat_routed_summary = FLAT_REPORTS=$(1) FLAT_SUMMARY=$(1)/summary.txt FLAT_SESSIONS="$(2)" \
    $(FLAT_ROUTED_TCL) scripts/flat_timing_routed.tcl

.PHONY: flat-timing-routed flat-timing-routed-bad

flat-timing-routed:
	$(flat_routed_need)
	@mkdir -p $(FLAT_ROUTED_BUILD)
	@rm -f $(FLAT_ROUTED_BUILD)/*/*/results.txt $(FLAT_ROUTED_BUILD)/summary.txt
	@$(foreach mode,$(FLAT_ROUTED_MODES),$(foreach corner,$(FLAT_ROUTED_CORNERS), \
	    $(call flat_routed_start,$(FLAT_ROUTED_BUILD),$(mode),$(corner),$(FLAT_ROUTED_TILE_SPEF_$(corner))))) \
	wait; \
	$(call flat_routed_summary,$(FLAT_ROUTED_BUILD),$(foreach mode,$(FLAT_ROUTED_MODES),$(addprefix $(mode)/,$(FLAT_ROUTED_CORNERS))))
	@$(foreach mode,$(FLAT_ROUTED_MODES),$(foreach corner,$(FLAT_ROUTED_CORNERS), \
	    $(PYTHON_EXE) scripts/check_endpoints.py $(FLAT_ROUTED_BUILD)/$(mode)/$(corner)/check_setup.rpt \
	        constraints/colugo_rsu.$(mode).sdc | tail -1 && test $${PIPESTATUS[0]} -eq 0 &&)) true

# Scale every capacitance of a copy of the tile's slow parasitics; functional setup inside the tiles must
# then fail at the slow corner
FLAT_ROUTED_BAD = $(FLAT_ROUTED_BUILD)/bad
FLAT_ROUTED_BAD_SCALE = 20
flat_routed_scale = perl -pe 'if (/^\*D_NET (\S+) (\S+)$$/) { $$_ = "*D_NET $$1 " . $$2 * $(FLAT_ROUTED_BAD_SCALE) . "\n"; $$nets++ } \
    elsif (/^\*CAP/) { $$cap = 1 } elsif (/^\*(RES|CONN|END)/) { $$cap = 0 } \
    elsif ($$cap && /^(\d+ .+) (\S+)$$/) { $$_ = "$$1 " . $$2 * $(FLAT_ROUTED_BAD_SCALE) . "\n"; $$caps++ } \
    END { print STDERR "$$nets $$caps\n" }'

flat-timing-routed-bad:
	$(flat_routed_need)
	@mkdir -p $(FLAT_ROUTED_BAD)
	@rm -f $(FLAT_ROUTED_BAD)/*/*/results.txt $(FLAT_ROUTED_BAD)/summary.txt
	@test -f $(FLAT_ROUTED_TILE_SPEF_SS) || { echo "flat-timing-routed-bad: $(FLAT_ROUTED_TILE_SPEF_SS) is missing"; exit 1; }
	@$(flat_routed_scale) $(FLAT_ROUTED_TILE_SPEF_SS) > $(FLAT_ROUTED_BAD)/rsu_tile.SS.spef 2> $(FLAT_ROUTED_BAD)/scaled.txt
	@read nets caps < $(FLAT_ROUTED_BAD)/scaled.txt; \
	total=$$(grep -c '^\*D_NET' $(FLAT_ROUTED_TILE_SPEF_SS)); \
	echo "flat-timing-routed-bad: $$caps capacitances on $$nets of $$total tile nets scaled by $(FLAT_ROUTED_BAD_SCALE)"; \
	[ "$$nets" = "$$total" ] && [ "$$caps" -gt "$$nets" ] || { echo "flat-timing-routed-bad: the copy is not doctored as meant"; exit 1; }
	@$(call flat_routed_start,$(FLAT_ROUTED_BAD),func,SS,$(FLAT_ROUTED_BAD)/rsu_tile.SS.spef) \
	wait; \
	$(call flat_routed_summary,$(FLAT_ROUTED_BAD),func/SS) > $(FLAT_ROUTED_BAD)/summary.log 2>&1; \
	status=$$?; \
	grep -E '^func|^flat timing: (PASS|FAIL)' $(FLAT_ROUTED_BAD)/summary.log; \
	inside=$$(sed -n 's/^setup_failing_inside //p' $(FLAT_ROUTED_BAD)/func/SS/results.txt 2>/dev/null); \
	if [ $$status -ne 1 ] || ! grep -q '^flat timing: FAIL, setup' $(FLAT_ROUTED_BAD)/summary.log || [ "$${inside:-0}" -eq 0 ]; then \
	    echo "flat-timing-routed-bad: the check ended with status $$status and $${inside:-no} setup misses inside a tile, not a failed setup inside the tiles"; \
	    exit 1; \
	fi; \
	echo "flat-timing-routed-bad: the check fails on setup inside the tiles as it must"
