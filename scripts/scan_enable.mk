# Scan enable timing of the routed tile and of the routed top on the tile's timing model, each mode at each
# corner. Flat timing (scripts/flat_timing.mk) reports it across the hierarchy.

SCAN_ENABLE_BUILD ?= build/own/scan_enable
SCAN_ENABLE_TILE_VIEWS ?= $(ECO_TILE_VIEWS)
SCAN_ENABLE_TOP ?= $(TOP_HANDOFF)
SCAN_ENABLE_STA ?= sta -no_init -no_splash -exit
SCAN_ENABLE_JOBS ?= 6
scan_enable_libs_SS = $(SLOW_LIBS)
scan_enable_libs_TT = $(TYPICAL_LIBS)
scan_enable_libs_FF = $(FAST_LIBS)

# Inputs of each level: netlist, parasitics of a corner, and libraries of a corner
scan_enable_netlist_rsu_tile = $(SCAN_ENABLE_TILE_VIEWS)/rsu_tile.v
scan_enable_netlist_colugo_rsu = $(SCAN_ENABLE_TOP)/colugo_rsu.v
scan_enable_spef_rsu_tile = $(SCAN_ENABLE_TILE_VIEWS)/rsu_tile.$(1).spef
scan_enable_spef_colugo_rsu = $(SCAN_ENABLE_TOP)/colugo_rsu.spef
scan_enable_libs_rsu_tile = $(scan_enable_libs_$(1))
scan_enable_libs_colugo_rsu = $(scan_enable_libs_$(1)) $(SRAM_LIB) $(SCAN_ENABLE_TILE_VIEWS)/rsu_tile.$(1).lib

# One session in the background: $(call scan_enable_start,OUT,DESIGN,MODE,CORNER,SDC,EDIT)
scan_enable_start = while [ $$(jobs -rp | wc -l) -ge $(SCAN_ENABLE_JOBS) ]; do wait -n; done; \
    mkdir -p $(1)/$(3)/$(4); \
    ( SCAN_ENABLE_OUT=$(1) SCAN_ENABLE_DESIGN=$(2) SCAN_ENABLE_MODE=$(3) SCAN_ENABLE_CORNER=$(4) SCAN_ENABLE_SDC=$(5) \
        SCAN_ENABLE_EDIT=$(6) SCAN_ENABLE_NETLIST=$(scan_enable_netlist_$(2)) \
        SCAN_ENABLE_SPEF=$(call scan_enable_spef_$(2),$(4)) SCAN_ENABLE_LIBS="$(call scan_enable_libs_$(2),$(4))" \
        $(SCAN_ENABLE_STA) scripts/scan_enable_level.tcl > $(1)/$(3)/$(4)/session.log 2>&1; \
      echo $$? > $(1)/$(3)/$(4)/status ) &

# Verdict lines of finished sessions; fails where one failed or gave none: $(call scan_enable_verdicts,OUT,SESSIONS)
scan_enable_verdicts = failed=0; \
    for session in $(2); do \
        mode=$${session%/*}; corner=$${session\#*/}; \
        status=$$(cat $(1)/$$session/status 2>/dev/null || echo none); \
        grep -E "^scan enable $$mode $$corner: (PASS|FAIL)" $(1)/$$session/session.log \
            || { echo "scan enable $$mode $$corner: ended with status $$status and no verdict"; tail -3 $(1)/$$session/session.log; }; \
        [ "$$status" = 0 ] || failed=1; \
    done

SCAN_ENABLE_SESSIONS = $(foreach mode,func shift,$(addprefix $(mode)/,SS TT FF))

.PHONY: scan-enable-tile scan-enable-top scan-enable-tile-bad

# Each level, every mode and corner
define scan_enable_level
scan-enable-$(1):
	@rm -rf $(SCAN_ENABLE_BUILD)/$(2)
	@$$(foreach mode,func shift,$$(foreach corner,SS TT FF,$$(call scan_enable_start,$(SCAN_ENABLE_BUILD)/$(2),$(2),$$(mode),$$(corner),constraints/$(2).$$(mode).sdc,))) \
	wait; \
	$$(call scan_enable_verdicts,$(SCAN_ENABLE_BUILD)/$(2),$(SCAN_ENABLE_SESSIONS)); \
	[ $$$$failed -eq 0 ] && echo "scan-enable-$(1): PASS" || { echo "scan-enable-$(1): FAIL"; exit 1; }
endef
$(eval $(call scan_enable_level,tile,rsu_tile))
$(eval $(call scan_enable_level,top,colugo_rsu))

# Each bad input must fail in shift at SS: the scan flops' enables held at 1, as the shift constraints once
# held them, and the first buffer of the enable's tree slowed by 3.5 ns
SCAN_ENABLE_BAD = $(SCAN_ENABLE_BUILD)/tile_bad
scan-enable-tile-bad:
	@rm -rf $(SCAN_ENABLE_BAD) && mkdir -p $(SCAN_ENABLE_BAD)
	@cp constraints/rsu_tile.shift.sdc $(SCAN_ENABLE_BAD)/held.sdc
	@echo 'set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SE"]' \
	    >> $(SCAN_ENABLE_BAD)/held.sdc
	@echo 'set slow_buffer [get_cells -of_objects [lindex [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] 0]]' \
	    > $(SCAN_ENABLE_BAD)/slow.tcl
	@echo 'set_assigned_delay -cell -from [get_pins -of_objects $$slow_buffer -filter "direction == input"] -to [get_pins -of_objects $$slow_buffer -filter "direction == output"] 3500' \
	    >> $(SCAN_ENABLE_BAD)/slow.tcl
	@$(call scan_enable_start,$(SCAN_ENABLE_BAD)/held,rsu_tile,shift,SS,$(SCAN_ENABLE_BAD)/held.sdc,) \
	$(call scan_enable_start,$(SCAN_ENABLE_BAD)/slow,rsu_tile,shift,SS,constraints/rsu_tile.shift.sdc,$(SCAN_ENABLE_BAD)/slow.tcl) \
	wait
	@for bad in held slow; do \
	    status=$$(cat $(SCAN_ENABLE_BAD)/$$bad/shift/SS/status 2>/dev/null || echo none); \
	    if [ "$$status" != 1 ] || ! grep -q '^scan enable shift SS: FAIL' $(SCAN_ENABLE_BAD)/$$bad/shift/SS/session.log; then \
	        echo "scan-enable-tile-bad: the $$bad input ended with status $$status, not a failed check"; \
	        tail -5 $(SCAN_ENABLE_BAD)/$$bad/shift/SS/session.log; exit 1; \
	    fi; \
	    echo "scan-enable-tile-bad: $$bad: $$(grep '^scan enable shift SS' $(SCAN_ENABLE_BAD)/$$bad/shift/SS/session.log)"; \
	done
	@echo "scan-enable-tile-bad: both bad inputs failed as they must"
