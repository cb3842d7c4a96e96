# Hand-off views of both levels, included by the Makefile after flow/top_backend.mk

DELIVERY ?= build/handoff
DELIVERY_SCRATCH ?= build/h_handoff
DELIVERY_LEVELS = rsu_tile colugo_rsu
DELIVERY_CORNERS = SS TT FF
DELIVERY_MODES = func shift
STA ?= sta
RUN ?=

# Commit of the sources, dirty when a tracked file has changed or an untracked one is not ignored. A run
# without RUN is named by the date and the short commit when the manifest is written.
DELIVERY_COMMIT = $(shell git rev-parse HEAD)$(shell test -z "$$(git status --porcelain)" || echo -dirty)
DELIVERY_RUN = $(or $(RUN),$(shell date -u +%Y-%m-%d)-$(shell git rev-parse --short HEAD))

# Files of each level, relative to the delivery
delivery_names = $(addprefix $(1)/$(1).,gds lef $(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),$(mode).$(corner).lib)) v \
                 $(foreach corner,$(DELIVERY_CORNERS),$(corner).spef) $(foreach mode,$(DELIVERY_MODES),$(mode).sdc))
DELIVERY_NAMES = $(foreach level,$(DELIVERY_LEVELS),$(call delivery_names,$(level)))

# Copy a view into the delivery: $(call delivery_copy,TARGET,SOURCE)
define delivery_copy
$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@.part && mv $$@.part $$@
	@echo "handoff: $$@"
endef

# Copy mode constraints without the library name of the input driver, which names one corner's library
# and would not resolve in a session that loads another corner: $(call delivery_sdc,TARGET,SOURCE)
define delivery_sdc
$(1): $(2) scripts/handoff.mk
	@mkdir -p $$(@D)
	@sed -E 's/^set_driving_cell -library [^ ]+ /set_driving_cell /' $$< > $$@.part && mv $$@.part $$@
	@echo "handoff: $$@"
endef

# Lane tile views
TILE_DELIVERY = $(DELIVERY)/rsu_tile
$(eval $(call delivery_copy,$(TILE_DELIVERY)/rsu_tile.gds,$(HANDOFF)/final.gds))
$(eval $(call delivery_copy,$(TILE_DELIVERY)/rsu_tile.lef,$(HANDOFF_ACCESS)/rsu_tile.lef))
$(eval $(call delivery_copy,$(TILE_DELIVERY)/rsu_tile.v,$(HANDOFF_VIEWS)/rsu_tile.v))
$(foreach corner,$(DELIVERY_CORNERS),\
    $(eval $(call delivery_copy,$(TILE_DELIVERY)/rsu_tile.$(corner).spef,$(HANDOFF_VIEWS)/rsu_tile.$(corner).spef))\
    $(foreach mode,$(DELIVERY_MODES),\
        $(eval $(call delivery_copy,$(TILE_DELIVERY)/rsu_tile.$(mode).$(corner).lib,$(HANDOFF_VIEWS)/rsu_tile.$(mode).$(corner).lib))))
$(foreach mode,$(DELIVERY_MODES),\
    $(eval $(call delivery_sdc,$(TILE_DELIVERY)/rsu_tile.$(mode).sdc,$(HANDOFF_VIEWS)/rsu_tile.$(mode).sdc)))

# Top views. The one extraction of the top is delivered under each corner's name, as the tile's is.
TOP_DELIVERY = $(DELIVERY)/colugo_rsu
$(eval $(call delivery_copy,$(TOP_DELIVERY)/colugo_rsu.gds,$(TOP_HANDOFF)/final.gds))
$(eval $(call delivery_copy,$(TOP_DELIVERY)/colugo_rsu.lef,$(TOP_ACCESS)/colugo_rsu.lef))
$(eval $(call delivery_copy,$(TOP_DELIVERY)/colugo_rsu.v,$(TOP_HANDOFF)/colugo_rsu.v))
$(foreach corner,$(DELIVERY_CORNERS),\
    $(eval $(call delivery_copy,$(TOP_DELIVERY)/colugo_rsu.$(corner).spef,$(TOP_HANDOFF)/colugo_rsu.spef))\
    $(foreach mode,$(DELIVERY_MODES),\
        $(eval $(call delivery_copy,$(TOP_DELIVERY)/colugo_rsu.$(mode).$(corner).lib,$(TOP_VIEWS)/colugo_rsu.$(mode).$(corner).lib))))
$(foreach mode,$(DELIVERY_MODES),\
    $(eval $(call delivery_sdc,$(TOP_DELIVERY)/colugo_rsu.$(mode).sdc,$(TOP_VIEWS)/colugo_rsu.$(mode).sdc)))

# Read each delivered SDC in a fresh timer session with nothing but the delivered netlist and the Liberty
# that it instantiates, once per corner, in an empty environment. Any line that the timer prints while it
# reads the constraints fails the read, and so does an unconstrained endpoint without a reason in the
# source constraints: $(call delivery_read,LEVEL,MODE,CORNER,LIBERTY)
define delivery_read
$(DELIVERY_SCRATCH)/read/$(1).$(2).$(3).log: $(DELIVERY)/$(1)/$(1).$(2).sdc $(DELIVERY)/$(1)/$(1).v $(filter $(DELIVERY)/%,$(4)) \
        flow/handoff_read_sdc.tcl scripts/handoff_check_sdc.py scripts/check_endpoints.py constraints/$(1).$(2).sdc
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff_check_sdc.py $(DELIVERY)/$(1)/$(1).$(2).sdc
	@env -i PATH="$$$$PATH" HANDOFF_LIBS="$(4)" HANDOFF_NETLIST=$(DELIVERY)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	    HANDOFF_SDC=$(DELIVERY)/$(1)/$(1).$(2).sdc $(STA) -no_init -no_splash -exit flow/handoff_read_sdc.tcl \
	    > $$@.part 2>&1 || { tail -5 $$@.part; echo "handoff: $(1) $(2) at $(3) does not read"; exit 1; }
	@grep -q '^handoff: read to the end' $$@.part || { echo "handoff: $(1) $(2) at $(3) stopped early"; exit 1; }
	@if sed -n '/^handoff: reading/,/^handoff: read /p' $$@.part | grep -qivE '^(handoff: read|$$$$)'; then \
	    sed -n '/^handoff: reading/,/^handoff: read /p' $$@.part | grep -ivE '^(handoff: read|$$$$)' | head -5; \
	    echo "handoff: $(1) $(2) at $(3) reads with messages"; exit 1; fi
	@$(PYTHON_EXE) scripts/check_endpoints.py $$@.part constraints/$(1).$(2).sdc | sed 's/^/    /'; \
	    test $$$${PIPESTATUS[0]} -eq 0 || { echo "handoff: $(1) $(2) at $(3) leaves endpoints unconstrained"; exit 1; }
	@mv $$@.part $$@
	@echo "handoff: $(1) $(2) reads cleanly at $(3)"
	@grep -E '^handoff: (check_setup|worst)' $$@ | sed 's/^handoff:/   /'
endef

delivery_liberty_rsu_tile = $(CORNER_LIBS_$(2))
delivery_liberty_colugo_rsu = $(CORNER_LIBS_$(2)) $(SRAM_LIB) $(TILE_DELIVERY)/rsu_tile.$(1).$(2).lib
DELIVERY_READS = $(foreach level,$(DELIVERY_LEVELS),$(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),\
                 $(DELIVERY_SCRATCH)/read/$(level).$(mode).$(corner).log)))
$(foreach level,$(DELIVERY_LEVELS),$(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),\
    $(eval $(call delivery_read,$(level),$(mode),$(corner),$(call delivery_liberty_$(level),$(mode),$(corner)))))))

# Hold each delivered timing model's minimum period to its mode's clock periods:
# $(call delivery_period,LEVEL,MODE,CORNER)
define delivery_period
$(DELIVERY_SCRATCH)/period/$(1).$(2).$(3).log: $(DELIVERY)/$(1)/$(1).$(2).$(3).lib $(DELIVERY)/$(1)/$(1).$(2).sdc \
        scripts/handoff_check_lib.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff_check_lib.py $(DELIVERY)/$(1)/$(1).$(2).$(3).lib $(DELIVERY)/$(1)/$(1).$(2).sdc > $$@.part \
	    || { cat $$@.part; echo "handoff: $(1) $(2) at $(3) has a minimum period above its clock"; exit 1; }
	@mv $$@.part $$@
	@grep -E '^minimum period: \S+ [0-9]' $$@ | sed 's/^minimum period:/    $(1) $(2) $(3):/'
endef
DELIVERY_PERIODS = $(foreach level,$(DELIVERY_LEVELS),$(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),\
                   $(DELIVERY_SCRATCH)/period/$(level).$(mode).$(corner).log)))
$(foreach level,$(DELIVERY_LEVELS),$(foreach mode,$(DELIVERY_MODES),$(foreach corner,$(DELIVERY_CORNERS),\
    $(eval $(call delivery_period,$(level),$(mode),$(corner))))))

# Check that each delivered abstract keeps every pin shape clear of the obstructions on its layer by the
# kit's spacing, opens nothing farther from a pin (the tile's stripes aside), and carries the pins as the flow wrote them:
# $(call delivery_lef,LEVEL,FLOW_LEF,OPTIONS)
define delivery_lef
$(DELIVERY_SCRATCH)/lef/$(1).log: $(DELIVERY)/$(1)/$(1).lef $(2) scripts/handoff_check_lef.py
	@mkdir -p $$(@D)
	@$(PYTHON_EXE) scripts/handoff_check_lef.py $(DELIVERY)/$(1)/$(1).lef --tech $(TECH_LEF) --macro $(1) --pins-of $(2) $(3) \
	    > $$@.part || { cat $$@.part; echo "handoff: $(1) abstract has pins that the router cannot reach"; exit 1; }
	@mv $$@.part $$@
	@grep -E '^check_lef: .*: $(1) M[0-9]+: ' $$@ | sed 's/^check_lef: [^:]*: /    /'
	@tail -1 $$@
endef

$(eval $(call delivery_lef,rsu_tile,$(HANDOFF_ACCESS)/rsu_tile.stripes.lef))
$(eval $(call delivery_lef,colugo_rsu,$(TOP_VIEWS)/colugo_rsu.lef,--shape-layers "M8 M9"))
DELIVERY_LEF_CHECKS = $(foreach level,$(DELIVERY_LEVELS),$(DELIVERY_SCRATCH)/lef/$(level).log)

# Rewrite the manifest when the commit or an explicit RUN changes, and not for a new date
$(DELIVERY_SCRATCH)/manifest.key: FORCE
	@mkdir -p $(@D)
	@STAMP_WORDS="$(DELIVERY_COMMIT) $(RUN)" $(STAMP) $@ scripts/manifest.py

# Manifest, written once every view has passed its checks. The top must have been built on this build's
# tile: its flow read the delivered tile abstract and the tile's own flow timing views, and its GDS merged
# the delivered tile GDS.
$(DELIVERY)/MANIFEST.tsv: $(addprefix $(DELIVERY)/,$(DELIVERY_NAMES)) $(DELIVERY_READS) $(DELIVERY_PERIODS) \
        $(DELIVERY_LEF_CHECKS) $(DELIVERY_SCRATCH)/manifest.key
	@for pair in $(TOP_ROUTED_TILE_LEF):$(HANDOFF_ACCESS)/rsu_tile.lef \
	    $(foreach corner,SS TT FF,$(TOP_ROUTED_TILE_VIEWS)/rsu_tile.$(corner).lib:$(HANDOFF_VIEWS)/rsu_tile.$(corner).lib); do \
	    cmp -s $${pair%%:*} $${pair#*:} \
	        || { echo "handoff: the top was built on $${pair%%:*}, which differs from this build's $${pair#*:}"; exit 1; }; \
	done
	@cmp -s $(TOP_ROUTED_TILE_GDS) $(TILE_DELIVERY)/rsu_tile.gds \
	    || { echo "handoff: the top merged $(TOP_ROUTED_TILE_GDS), which differs from the delivered tile GDS"; exit 1; }
	@$(PYTHON_EXE) scripts/manifest.py write --root $(DELIVERY) --commit "$(DELIVERY_COMMIT)" --run "$(DELIVERY_RUN)" \
	    --out $@ $(DELIVERY_NAMES)

.PHONY: handoff handoff-check handoff-bad
handoff: $(DELIVERY)/MANIFEST.tsv

# Compare the delivery on disk with its manifest
handoff-check:
	@$(PYTHON_EXE) scripts/manifest.py check $(DELIVERY)/MANIFEST.tsv

# Each check must fail on a bad input: the source constraints, which source a helper, the tile's
# constraints with the slow library named, read at TT, a timing model against a clock shorter than its
# minimum period, the tile's shift constraints with scan_en held at the port, the flow's tile abstract,
# whose obstructions cover its pins, the delivered one with a pin drawn as a polygon, with wide obstruction
# 0.024 um from the inner end of its first M4 pin and with M1 left open, and a delivered view changed after
# its manifest
DELIVERY_BAD = $(DELIVERY_SCRATCH)/bad
handoff-bad: $(HANDOFF_VIEWS)/rsu_tile.func.sdc $(TILE_DELIVERY)/rsu_tile.v $(TILE_DELIVERY)/rsu_tile.lef \
        $(HANDOFF_VIEWS)/rsu_tile.lef $(TILE_DELIVERY)/rsu_tile.func.SS.lib $(TILE_DELIVERY)/rsu_tile.shift.sdc
	@rm -rf $(DELIVERY_BAD) && mkdir -p $(DELIVERY_BAD)/views
	@sed -E 's/^(create_clock .*-period )[0-9.]+/\1500.0000/' $(TILE_DELIVERY)/rsu_tile.func.sdc > $(DELIVERY_BAD)/short_clock.sdc
	@if $(PYTHON_EXE) scripts/handoff_check_lib.py $(TILE_DELIVERY)/rsu_tile.func.SS.lib $(DELIVERY_BAD)/short_clock.sdc \
	    > $(DELIVERY_BAD)/period.log; then echo "handoff-bad: a 500 ps clock passed the minimum period check"; exit 1; fi
	@tail -1 $(DELIVERY_BAD)/period.log
	@grep -v '^set_case_analysis' $(TILE_DELIVERY)/rsu_tile.shift.sdc > $(DELIVERY_BAD)/port_case.sdc
	@echo 'set_case_analysis 1 [get_ports {scan_en}]' >> $(DELIVERY_BAD)/port_case.sdc
	@env -i PATH="$$PATH" HANDOFF_LIBS="$(CORNER_LIBS_TT)" HANDOFF_NETLIST=$(TILE_DELIVERY)/rsu_tile.v HANDOFF_TOP=rsu_tile \
	    HANDOFF_SDC=$(DELIVERY_BAD)/port_case.sdc $(STA) -no_init -no_splash -exit flow/handoff_read_sdc.tcl \
	    > $(DELIVERY_BAD)/port_case.log 2>&1
	@if $(PYTHON_EXE) scripts/check_endpoints.py $(DELIVERY_BAD)/port_case.log $(SDC_SHIFT_rsu_tile) \
	    > $(DELIVERY_BAD)/endpoints.log; then echo "handoff-bad: scan_en held at the port passed the endpoint check"; exit 1; fi
	@tail -1 $(DELIVERY_BAD)/endpoints.log
	@if $(PYTHON_EXE) scripts/handoff_check_sdc.py $(SDC_FUNC_rsu_tile) > $(DELIVERY_BAD)/sdc.log; then \
	    echo "handoff-bad: $(SDC_FUNC_rsu_tile) passed the closed-SDC check"; exit 1; fi
	@tail -1 $(DELIVERY_BAD)/sdc.log
	@env -i PATH="$$PATH" HANDOFF_LIBS="$(CORNER_LIBS_TT)" HANDOFF_NETLIST=$(TILE_DELIVERY)/rsu_tile.v HANDOFF_TOP=rsu_tile \
	    HANDOFF_SDC=$(HANDOFF_VIEWS)/rsu_tile.func.sdc $(STA) -no_init -no_splash -exit flow/handoff_read_sdc.tcl \
	    > $(DELIVERY_BAD)/read.log 2>&1; \
	if sed -n '/^handoff: reading/,/^handoff: read /p' $(DELIVERY_BAD)/read.log | grep -qivE '^(handoff: read|$$)'; then \
	    sed -n '/^handoff: reading/,/^handoff: read /p' $(DELIVERY_BAD)/read.log | grep -ivE '^(handoff: read|$$)' | head -1; \
	else echo "handoff-bad: the tile's constraints as written read cleanly at TT"; exit 1; fi
	@if $(PYTHON_EXE) scripts/handoff_check_lef.py $(HANDOFF_VIEWS)/rsu_tile.lef --tech $(TECH_LEF) --macro rsu_tile \
	    > $(DELIVERY_BAD)/lef.log; then echo "handoff-bad: the flow's tile abstract passed the pin check"; exit 1; fi
	@grep -q 'lie under an obstruction of their layer' $(DELIVERY_BAD)/lef.log \
	    || { cat $(DELIVERY_BAD)/lef.log; echo "handoff-bad: the pin check failed the flow's abstract for another reason"; exit 1; }
	@head -2 $(DELIVERY_BAD)/lef.log | tail -1; grep 'lie under an obstruction of their layer' $(DELIVERY_BAD)/lef.log
	@sed -E '0,/^ +RECT /s/^( +)RECT +([^ ]+) ([^ ]+) ([^ ]+) ([^ ]+) ;/\1POLYGON \2 \3 \4 \3 \4 \5 \2 \5 ;/' \
	    $(TILE_DELIVERY)/rsu_tile.lef > $(DELIVERY_BAD)/polygon.lef
	@if $(PYTHON_EXE) scripts/handoff_check_lef.py $(DELIVERY_BAD)/polygon.lef --tech $(TECH_LEF) --macro rsu_tile \
	    > $(DELIVERY_BAD)/polygon.log; then echo "handoff-bad: a pin drawn as a polygon passed the pin check"; exit 1; fi
	@grep -q 'unexpected POLYGON' $(DELIVERY_BAD)/polygon.log \
	    || { cat $(DELIVERY_BAD)/polygon.log; echo "handoff-bad: the pin check failed the polygon for another reason"; exit 1; }
	@tail -1 $(DELIVERY_BAD)/polygon.log
	@awk '/^ +PORT/ { port = 1 } /^ +END$$/ { port = 0 } /^ +LAYER M4 ;/ && port { layer = 1 } \
	    layer && /^ +RECT / && !done { if ($$2 == 0) { x1 = $$4 + 0.024; x2 = $$4 + 0.124 } else { x1 = $$2 - 0.124; x2 = $$2 - 0.024 } \
	        rect = sprintf("     RECT  %.3f %.3f %.3f %.3f ;", x1, $$3 - 0.05, x2, $$5 + 0.05); done = 1 } \
	    { print } /^  OBS/ { print "    LAYER M4 ;"; print rect }' $(TILE_DELIVERY)/rsu_tile.lef > $(DELIVERY_BAD)/spacing.lef
	@if $(PYTHON_EXE) scripts/handoff_check_lef.py $(DELIVERY_BAD)/spacing.lef --tech $(TECH_LEF) --macro rsu_tile \
	    > $(DELIVERY_BAD)/spacing.log; then echo "handoff-bad: wide obstruction at 0.024 um from a pin passed the pin check"; exit 1; fi
	@grep -q 'spacing table at end' $(DELIVERY_BAD)/spacing.log \
	    || { cat $(DELIVERY_BAD)/spacing.log; echo "handoff-bad: the pin check failed the close obstruction for another reason"; exit 1; }
	@head -2 $(DELIVERY_BAD)/spacing.log | tail -1; tail -1 $(DELIVERY_BAD)/spacing.log
	@sed '/^    LAYER M1 ;/,+1d' $(TILE_DELIVERY)/rsu_tile.lef > $(DELIVERY_BAD)/open.lef
	@if $(PYTHON_EXE) scripts/handoff_check_lef.py $(DELIVERY_BAD)/open.lef --tech $(TECH_LEF) --macro rsu_tile \
	    --pins-of $(HANDOFF_ACCESS)/rsu_tile.stripes.lef > $(DELIVERY_BAD)/open.log; then \
	    echo "handoff-bad: an abstract with M1 open passed the pin check"; exit 1; fi
	@grep -q 'opened away from the pins on M1$$' $(DELIVERY_BAD)/open.log \
	    || { cat $(DELIVERY_BAD)/open.log; echo "handoff-bad: the pin check failed the open M1 for another reason"; exit 1; }
	@grep ' M1: ' $(DELIVERY_BAD)/open.log; tail -1 $(DELIVERY_BAD)/open.log
	@cp $(TILE_DELIVERY)/rsu_tile.lef $(DELIVERY_BAD)/views/
	@$(PYTHON_EXE) scripts/manifest.py write --root $(DELIVERY_BAD)/views --commit bad --run bad \
	    --out $(DELIVERY_BAD)/views/MANIFEST.tsv rsu_tile.lef > /dev/null
	@echo "# changed after the manifest" >> $(DELIVERY_BAD)/views/rsu_tile.lef
	@if $(PYTHON_EXE) scripts/manifest.py check $(DELIVERY_BAD)/views/MANIFEST.tsv; then \
	    echo "handoff-bad: the manifest check passed a changed view"; exit 1; fi
	@echo "handoff-bad: every check failed on its bad input"
