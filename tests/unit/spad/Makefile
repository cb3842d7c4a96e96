# Scratchpad SRAM clock gate tests

SHELL = /bin/bash

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/spad/unit
JOBS ?= 4
PERIOD_NS ?= 0.889

# The idle window of the workload is 2200 ns long, and it started at 4544.6 ns in +test=workload
IDLE_WINDOW_CYCLES ?= 2475
IDLE_WINDOW_FROM_NS ?= 4560

RTL_DIR ?= $(ROOT)/rtl
RTL := $(filter %/rsu_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) $(filter-out %/rsu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# The same files in another folder, such as a wrong build's copy: $(call rtl_files,FOLDER)
rtl_files = $(addprefix $(1)/,$(notdir $(RTL)))

MODELS := $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/asap7_icg.sv
CHECKERS := spad_bank_check.sv spad_idle_check.sv
PIN_CHECKERS := spad_sram_probe.sv spad_pin_idle_check.sv
BENCH := $(ROOT)/tb/colugo_rsu_tb.sv $(wildcard $(ROOT)/tb/*.svh)

# Only the C++ of each model is built without optimization, which halves the build for a run of seconds
VERILATE = verilator --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
           -Wno-INITIALDLY -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

CASES := $(BUILD)/obj_cases/Vtb_spad
WORKLOAD := $(BUILD)/obj_workload/Vcolugo_rsu_tb
WORKLOAD_BAD := $(BUILD)/obj_workload_bad/Vtb_spad_workload
PIN_WORKLOAD := $(BUILD)/obj_pin_workload/Vcolugo_rsu_tb
PIN_WORKLOAD_BAD := $(BUILD)/obj_pin_workload_bad/Vtb_spad_pin_workload

# Runs of the locked bench from the design's file list, spaces inside a run given as commas
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("$(ROOT)/designs/colugo_rsu.json"))["bench"]["plusargs"]))')

STANDARD := cases workload bench pins force force-pins force-pins-edges
WRONG := checks force-bad-missing force-bad-ce force-bad-timing force-pins-bad force-pins-edges-bad

.PHONY: all cases workload bench pins checks clean

# The runs that must pass, then the bad inputs and wrong builds that each check must catch
all:
	@test -n "$(RTL)" || { echo "spad: no RTL in $(RTL_DIR)"; exit 1; }
	@failed=""; \
	for target in $(STANDARD) $(WRONG); do \
	  echo "spad: $$target"; start=$$SECONDS; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  echo "spad: $$target took $$((SECONDS - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "spad: FAILED:$$failed"; exit 1; fi; \
	echo "spad: PASSED ($(STANDARD) $(WRONG))"

$(CASES): $(RTL) $(MODELS) $(CHECKERS) tb_spad.sv
	@echo "build: tb_spad"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_spad $(RTL) $(MODELS) $(CHECKERS) tb_spad.sv -o $(notdir $@) \
	  > $(BUILD)/build_cases.log 2>&1 || { tail -20 $(BUILD)/build_cases.log; exit 1; }

$(WORKLOAD): $(RTL) $(MODELS) $(CHECKERS) $(BENCH)
	@echo "build: colugo_rsu_tb with the checkers bound in"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module colugo_rsu_tb -I$(ROOT)/tb $(RTL) $(MODELS) $(CHECKERS) \
	  $(ROOT)/tb/colugo_rsu_tb.sv -o $(notdir $@) > $(BUILD)/build_workload.log 2>&1 || { tail -20 $(BUILD)/build_workload.log; exit 1; }

$(WORKLOAD_BAD): $(RTL) $(MODELS) $(CHECKERS) $(BENCH) tb_spad_workload.sv
	@echo "build: colugo_rsu_tb under tb_spad_workload"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_spad_workload -I$(ROOT)/tb $(RTL) $(MODELS) $(CHECKERS) \
	  $(ROOT)/tb/colugo_rsu_tb.sv tb_spad_workload.sv -o $(notdir $@) \
	  > $(BUILD)/build_workload_bad.log 2>&1 || { tail -20 $(BUILD)/build_workload_bad.log; exit 1; }

# The pin variant with the locked bench and no other checker, as in sign-off's extra bench
$(PIN_WORKLOAD): $(RTL) $(MODELS) $(PIN_CHECKERS) $(BENCH)
	@echo "build: colugo_rsu_tb with the pin idle check bound in"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module colugo_rsu_tb -I$(ROOT)/tb $(RTL) $(MODELS) $(PIN_CHECKERS) \
	  $(ROOT)/tb/colugo_rsu_tb.sv -o $(notdir $@) > $(BUILD)/build_pin_workload.log 2>&1 || { tail -20 $(BUILD)/build_pin_workload.log; exit 1; }

$(PIN_WORKLOAD_BAD): $(RTL) $(MODELS) $(PIN_CHECKERS) $(BENCH) tb_spad_pin_workload.sv
	@echo "build: colugo_rsu_tb under tb_spad_pin_workload"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_spad_pin_workload -I$(ROOT)/tb $(RTL) $(MODELS) $(PIN_CHECKERS) \
	  $(ROOT)/tb/colugo_rsu_tb.sv tb_spad_pin_workload.sv -o $(notdir $@) \
	  > $(BUILD)/build_pin_workload_bad.log 2>&1 || { tail -20 $(BUILD)/build_pin_workload_bad.log; exit 1; }

# Directed cases at the top's ports
cases: $(CASES)
	@echo "run: tb_spad"
	@$(CASES) > $(BUILD)/cases.log 2>&1; status=$$?; \
	grep -E '^(setup|meet|stall|reset|pass|FAIL|bank|result|SPAD)|^ +[0-9]|Assertion failed|Error' $(BUILD)/cases.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SPAD CASES PASSED' $(BUILD)/cases.log; then \
	  echo "cases: FAILED (status $$status, log $(BUILD)/cases.log)"; exit 1; \
	fi; \
	echo "cases: passed"

# The locked bench's workload, which must pass as it stands, with an idle window long enough to be checked
workload: $(WORKLOAD)
	@echo "run: colugo_rsu_tb +test=workload"
	@cd $(ROOT) && $(WORKLOAD) +test=workload +period_ns=$(PERIOD_NS) > $(BUILD)/workload.log 2>&1; status=$$?; \
	grep -E '^FIGURE idle|^spad idle|^BENCH|Assertion failed' $(BUILD)/workload.log; \
	final=$$(sed -n 's/^spad idle: .*final run \([0-9]*\) cycles.*/\1/p' $(BUILD)/workload.log); \
	if [ $$status -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/workload.log | tail -1)" != "BENCH PASS" ]; then \
	  echo "workload: FAILED (status $$status, log $(BUILD)/workload.log)"; exit 1; \
	fi; \
	if [ -z "$$final" ] || [ "$$final" -lt $(IDLE_WINDOW_CYCLES) ]; then \
	  echo "workload: FAILED, the idle check saw '$$final' idle cycles at the end, fewer than the $(IDLE_WINDOW_CYCLES) of the window"; exit 1; \
	fi; \
	echo "workload: passed, the idle window of $(IDLE_WINDOW_CYCLES) cycles checked"

# Every run of the locked bench, with both checks bound in
bench: $(WORKLOAD)
	@test -n "$(BENCH_RUNS)" || { echo "bench: no runs found in designs/colugo_rsu.json"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//+/}; name=$${name//=/_}; name=$${name//,/_}; \
	  (cd $(ROOT) && $(WORKLOAD) $${run//,/ } +period_ns=$(PERIOD_NS)) > $(BUILD)/bench_$$name.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/bench_$$name.log | tail -1); \
	  echo "bench: $${run//,/ }: $${verdict:-no verdict}, status $$status, $$(grep -m1 'u_bank0.u_spad_check' $(BUILD)/bench_$$name.log | sed 's/.*u_spad_check: //')"; \
	  grep -m1 'Assertion failed' $(BUILD)/bench_$$name.log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: FAILED for:$$failed"; exit 1; fi; \
	echo "bench: passed, $(words $(BENCH_RUNS)) runs"

# Every run of the locked bench with the pin idle check alone, the workload's idle window included
pins: $(PIN_WORKLOAD)
	@test -n "$(BENCH_RUNS)" || { echo "pins: no runs found in designs/colugo_rsu.json"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//+/}; name=$${name//=/_}; name=$${name//,/_}; log=$(BUILD)/pins_$$name.log; \
	  (cd $(ROOT) && $(PIN_WORKLOAD) $${run//,/ } +period_ns=$(PERIOD_NS) +spad_idle_report) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "pins: $${run//,/ }: $${verdict:-no verdict}, status $$status, $$(sed -n 's/^spad idle at the pins: //p' $$log)"; \
	  grep -m1 '%Error' $$log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $$log; then failed="$$failed $$name"; fi; \
	  if [ "$$run" = "+test=workload" ]; then \
	    final=$$(sed -n 's/^spad idle at the pins: .*final run \([0-9]*\) cycles.*/\1/p' $$log); \
	    if [ -z "$$final" ] || [ "$$final" -lt $(IDLE_WINDOW_CYCLES) ]; then \
	      echo "pins: the pin check saw '$$final' idle cycles at the end of the workload, fewer than the $(IDLE_WINDOW_CYCLES) of the window"; \
	      failed="$$failed $$name"; \
	    fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "pins: FAILED for:$$failed"; exit 1; fi; \
	echo "pins: passed, $(words $(BENCH_RUNS)) runs"

# Every assertion must fire on its bad input: case:binary:arguments:assertion
NEGATIVE := held_term_missing:$(CASES):+case=meet:u_bank3.u_spad_check.sram_access_clocked \
            stall_term_missing:$(CASES):+case=stall:u_bank2.u_spad_check.sram_access_clocked \
            access_in_reset:$(CASES):+case=meet:u_bank6.u_spad_check.sram_no_access_in_reset \
            enable_stuck_on:$(WORKLOAD_BAD):+test=workload:u_spad_idle.sram_idle_quiet \
            enable_stuck_on:$(WORKLOAD_BAD):+test=workload,+force_from_ns=$(IDLE_WINDOW_FROM_NS):u_spad_idle.sram_idle_quiet \
            enable_stuck_on:$(PIN_WORKLOAD_BAD):+test=workload:u_spad_pin_idle.sram_idle_quiet \
            enable_stuck_on:$(PIN_WORKLOAD_BAD):+test=workload,+force_from_ns=$(IDLE_WINDOW_FROM_NS):u_spad_pin_idle.sram_idle_quiet \
            access_stuck_on:$(PIN_WORKLOAD_BAD):+test=workload:u_spad_pin_idle.sram_writes_owed \
            probe_missing:$(PIN_WORKLOAD_BAD):+test=workload:u_spad_pin_idle.sram_probes_bound

checks: $(CASES) $(WORKLOAD_BAD) $(PIN_WORKLOAD_BAD)
	@failed=""; count=0; \
	for entry in $(NEGATIVE); do \
	  IFS=: read -r bad binary arguments label <<< "$$entry"; \
	  count=$$((count + 1)); log=$(BUILD)/check_$${count}_$$bad.log; \
	  echo "check: $$bad with $${arguments//,/ } must fire $$label"; \
	  (cd $(ROOT) && $$binary +bad=$$bad $${arguments//,/ } +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
	  if grep -q "^bad input: $$bad" $$log && grep -m1 "Assertion failed" $$log | grep -q "\.$$label:"; then \
	    echo "check: $$bad fired $$label"; grep -m1 "Assertion failed" $$log; \
	  else \
	    echo "check: $$bad did not fire $$label (log $$log)"; failed="$$failed $$bad"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED for:$$failed"; exit 1; fi; \
	echo "checks: passed, $(words $(NEGATIVE)) of $(words $(NEGATIVE)) bad inputs caught"

# SRAM clocks under MODE.clock_gate_force
FORCE_FILES := $(MODELS) spad_force_check.sv $(ROOT)/tb/colugo_rsu_tb.sv tb_spad_force.sv
FORCE_SOURCES := $(FORCE_FILES) $(BENCH)
FORCE := $(BUILD)/obj_force/Vtb_spad_force
FORCE_MISSING := $(BUILD)/obj_force_missing/Vtb_spad_force
FORCE_CE := $(BUILD)/obj_force_ce/Vtb_spad_force
FORCE_EARLY := $(BUILD)/obj_force_early/Vtb_spad_force
FORCE_LATE := $(BUILD)/obj_force_late/Vtb_spad_force

# Set and clear the bit four times in the workload's idle window, twice in the workload's chained phases
# (A to B, C to D), and twice in the stalled mixed and chains sets, once across the core reset between them
FORCE_RUNS := idle workload stalls
FORCE_ARGS_idle := +test=workload +force_idle=4 +force_min_forced_idle=600 +force_min_quiet_after_clear=1000
FORCE_ARGS_workload := +test=workload +force_at=workload:600/workload:1400/workload:1700/workload:1900 \
                       +force_min_quiet_after_clear=$(IDLE_WINDOW_CYCLES)
FORCE_ARGS_stalls := +test=stalls +seed=1 +force_at=mixed:80/mixed:220/mixed:380/chains:120

.PHONY: force force-bad-missing force-bad-ce force-bad-timing force-pins force-pins-bad force-pins-edges \
        force-pins-edges-bad

# Wrong builds, each a copy of the RTL with one line of the bank changed
MISSING_RTL_DIR := $(BUILD)/bad_missing/rtl
MISSING_EDIT := /^ *assign sram_gate_enable = /s/ || clock_force_q;/;/
MISSING_LINE := assign sram_gate_enable = sram_clock_on_q || held_valid_q;
CE_RTL_DIR := $(BUILD)/bad_ce/rtl
CE_EDIT := /^ *assign sram_enable = /s/;/ || clock_gate_force;/
CE_LINE := assign sram_enable = read_now || write_now || (held_valid_q && !reset) || clock_gate_force;

# The force reaching the SRAM gates one edge early (not registered) or one edge late (registered twice)
EARLY_RTL_DIR := $(BUILD)/bad_early/rtl
EARLY_EDIT := /^ *assign sram_gate_enable = /s/ || clock_force_q;/ || clock_gate_force;/
EARLY_LINE := assign sram_gate_enable = sram_clock_on_q || held_valid_q || clock_gate_force;
LATE_RTL_DIR := $(BUILD)/bad_late/rtl
LATE_EDIT := s/^\( *\)logic\( *\)clock_force_q;/&\n\1logic\2clock_force_late_q;/;s/^\( *\)clock_force_q <= clock_gate_force;/\1clock_force_late_q <= clock_gate_force;\n\1clock_force_q <= clock_force_late_q;/
LATE_LINE := clock_force_q <= clock_force_late_q;

# Copy the RTL and edit the bank, stopping where the edit does not give the line: $(call bad_copy,FOLDER,EDIT,LINE)
define bad_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(RTL) $(1)/
	@sed -i '$(2)' $(1)/rsu_spad_bank.sv
	@if cmp -s $(RTL_DIR)/rsu_spad_bank.sv $(1)/rsu_spad_bank.sv || ! grep -qF '$(3)' $(1)/rsu_spad_bank.sv; then \
	  echo "spad: '$(2)' did not give '$(3)' in a copy of $(RTL_DIR)/rsu_spad_bank.sv"; exit 1; \
	fi
	@echo "spad: wrong build in $(1): $(3)"
	@touch $(1)/.made
endef

$(MISSING_RTL_DIR)/.made: $(RTL)
	$(call bad_copy,$(MISSING_RTL_DIR),$(MISSING_EDIT),$(MISSING_LINE))

$(CE_RTL_DIR)/.made: $(RTL)
	$(call bad_copy,$(CE_RTL_DIR),$(CE_EDIT),$(CE_LINE))

$(EARLY_RTL_DIR)/.made: $(RTL)
	$(call bad_copy,$(EARLY_RTL_DIR),$(EARLY_EDIT),$(EARLY_LINE))

$(LATE_RTL_DIR)/.made: $(RTL)
	$(call bad_copy,$(LATE_RTL_DIR),$(LATE_EDIT),$(LATE_LINE))

# Build the force bench on an RTL folder: $(call build_force,FOLDER,BINARY)
define build_force
	@echo "build: tb_spad_force on $(1)"
	@mkdir -p $(dir $(2))
	@$(VERILATE) -Mdir $(dir $(2)) --top-module tb_spad_force -I$(ROOT)/tb $(call rtl_files,$(1)) $(FORCE_FILES) \
	  -o $(notdir $(2)) > $(dir $(2))build.log 2>&1 || { tail -20 $(dir $(2))build.log; exit 1; }
endef

$(FORCE): $(RTL) $(FORCE_SOURCES)
	$(call build_force,$(RTL_DIR),$@)

$(FORCE_MISSING): $(MISSING_RTL_DIR)/.made $(FORCE_SOURCES)
	$(call build_force,$(MISSING_RTL_DIR),$@)

$(FORCE_CE): $(CE_RTL_DIR)/.made $(FORCE_SOURCES)
	$(call build_force,$(CE_RTL_DIR),$@)

$(FORCE_EARLY): $(EARLY_RTL_DIR)/.made $(FORCE_SOURCES)
	$(call build_force,$(EARLY_RTL_DIR),$@)

$(FORCE_LATE): $(LATE_RTL_DIR)/.made $(FORCE_SOURCES)
	$(call build_force,$(LATE_RTL_DIR),$@)

# Every run on a binary, each with its verdict: $(call force_runs,BINARY,EXPECT,TARGET)
force_runs = failed=""; \
	$(foreach run,$(FORCE_RUNS),ROOT=$(ROOT) ./force_run.sh $(2) $(1) $(BUILD)/$(3)_$(run).log \
	  $(FORCE_ARGS_$(run)) +period_ns=$(PERIOD_NS) || failed="$$failed $(run)";) \
	if [ -n "$$failed" ]; then echo "$(3): FAILED for:$$failed"; exit 1; fi; \
	echo "$(3): passed, $(words $(FORCE_RUNS)) runs"

force: $(FORCE)
	@$(call force_runs,$(FORCE),pass,force)

force-bad-missing: $(FORCE_MISSING)
	@$(call force_runs,$(FORCE_MISSING),sram_clock_forced,force-bad-missing)

force-bad-ce: $(FORCE_CE)
	@$(call force_runs,$(FORCE_CE),sram_no_added_access,force-bad-ce)

# An SRAM edge one cycle before the window is an edge in an idle cycle, and one cycle after its start a
# forced cycle with no edge, so the idle run pins the fourth edge in both directions
force-bad-timing: $(FORCE_EARLY) $(FORCE_LATE)
	@failed=""; \
	ROOT=$(ROOT) ./force_run.sh sram_idle_quiet $(FORCE_EARLY) $(BUILD)/force-bad-early_idle.log $(FORCE_ARGS_idle) \
	  +period_ns=$(PERIOD_NS) || failed="$$failed early"; \
	ROOT=$(ROOT) ./force_run.sh sram_clock_forced $(FORCE_LATE) $(BUILD)/force-bad-late_idle.log $(FORCE_ARGS_idle) \
	  +period_ns=$(PERIOD_NS) || failed="$$failed late"; \
	if [ -n "$$failed" ]; then echo "force-bad-timing: FAILED for:$$failed"; exit 1; fi; \
	echo "force-bad-timing: passed, the force a cycle early and a cycle late both caught"

# Both idle checks in one bench, their force windows compared in every cycle with the banks' force registers,
# and bad inputs that add an SRAM edge next to a window or hold a gate open from inside one
FORCE_PINS := $(BUILD)/obj_force_pins/Vtb_spad_force_pins
FORCE_PINS_BAD := edge_before_window edge_after_window enable_stuck_in_window
FORCE_PINS_BAD_RUN := +test=ring

$(FORCE_PINS): $(RTL) $(MODELS) $(CHECKERS) $(PIN_CHECKERS) $(BENCH) tb_spad_force_pins.sv
	@echo "build: tb_spad_force_pins"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_spad_force_pins -I$(ROOT)/tb $(RTL) $(MODELS) $(CHECKERS) \
	  $(PIN_CHECKERS) $(ROOT)/tb/colugo_rsu_tb.sv tb_spad_force_pins.sv -o $(notdir $@) \
	  > $(dir $@)build.log 2>&1 || { tail -20 $(dir $@)build.log; exit 1; }

force-pins: $(FORCE_PINS)
	@test -n "$(BENCH_RUNS)" || { echo "force-pins: no runs found in designs/colugo_rsu.json"; exit 1; }
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  name=$${run//+/}; name=$${name//=/_}; name=$${name//,/_}; log=$(BUILD)/force_pins_$$name.log; \
	  (cd $(ROOT) && $(FORCE_PINS) $${run//,/ } +period_ns=$(PERIOD_NS) +spad_idle_report) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "force-pins: $${run//,/ }: $${verdict:-no verdict}, status $$status, $$(sed -n 's/^force windows: //p' $$log)"; \
	  grep -m1 '%Error' $$log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $$log || \
	     ! grep -q '^force windows: .* 0 idle check and 0 pin check mismatches' $$log; then failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "force-pins: FAILED for:$$failed"; exit 1; fi; \
	echo "force-pins: passed, $(words $(BENCH_RUNS)) runs"

# Each bad input must make both idle checks fire, so the error limit is raised to let the second one report
force-pins-bad: $(FORCE_PINS)
	@failed=""; \
	for bad in $(FORCE_PINS_BAD); do \
	  log=$(BUILD)/force_pins_bad_$$bad.log; \
	  (cd $(ROOT) && $(FORCE_PINS) +bad=$$bad $(FORCE_PINS_BAD_RUN) +period_ns=$(PERIOD_NS) +verilator+error+limit+10) > $$log 2>&1; \
	  echo "force-pins-bad: $$bad with $(FORCE_PINS_BAD_RUN)"; \
	  awk '/MODE.clock_gate_force/ { write = $$0 } /Assertion failed/ { print write; print; exit }' $$log; \
	  for label in u_spad_idle.sram_idle_quiet u_spad_pin_idle.sram_idle_quiet; do \
	    if grep 'Assertion failed' $$log | grep -q "\.$$label:"; then \
	      echo "force-pins-bad: $$bad fired $$label"; \
	    else \
	      echo "force-pins-bad: $$bad did not fire $$label (log $$log)"; failed="$$failed $$bad"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "force-pins-bad: FAILED for:$$failed"; exit 1; fi; \
	echo "force-pins-bad: passed, $(words $(FORCE_PINS_BAD)) of $(words $(FORCE_PINS_BAD)) bad inputs caught by both idle checks"

# Every SRAM clock must rise in each cycle of a force window. The pin idle check is bound alone into the
# locked bench, as in sign-off's extra bench, and runs where the bench sets and clears the bit. The build
# without the force term, and one SRAM gate closed for a cycle inside a window, must both fail on it.
PIN_EDGES_MISSING := $(BUILD)/obj_pin_edges_missing/Vcolugo_rsu_tb
PIN_EDGES_GATE := $(BUILD)/obj_pin_edges_gate/Vtb_spad_pin_edges
PIN_EDGES_RUNS := +test=ring +test=reset_core +test=reset_ring
PIN_EDGES_GATE_RUN := +test=ring

# Build a bench with the pin checkers alone: $(call build_pin_edges,FOLDER,BINARY,TOP,FILES)
define build_pin_edges
	@echo "build: $(3) on $(1) with the pin idle check"
	@mkdir -p $(dir $(2))
	@$(VERILATE) -Mdir $(dir $(2)) --top-module $(3) -I$(ROOT)/tb $(call rtl_files,$(1)) $(MODELS) $(PIN_CHECKERS) \
	  $(ROOT)/tb/colugo_rsu_tb.sv $(4) -o $(notdir $(2)) > $(dir $(2))build.log 2>&1 || { tail -20 $(dir $(2))build.log; exit 1; }
endef

$(PIN_EDGES_MISSING): $(MISSING_RTL_DIR)/.made $(MODELS) $(PIN_CHECKERS) $(BENCH)
	$(call build_pin_edges,$(MISSING_RTL_DIR),$@,colugo_rsu_tb)

$(PIN_EDGES_GATE): $(RTL) $(MODELS) $(PIN_CHECKERS) $(BENCH) tb_spad_pin_edges.sv
	$(call build_pin_edges,$(RTL_DIR),$@,tb_spad_pin_edges,tb_spad_pin_edges.sv)

# The bench of the pins target is the one that sign-off runs
force-pins-edges: $(PIN_WORKLOAD)
	@failed=""; \
	for run in $(PIN_EDGES_RUNS); do \
	  log=$(BUILD)/force_pins_edges_$${run#+test=}.log; start=$$SECONDS; \
	  (cd $(ROOT) && $(PIN_WORKLOAD) $$run +period_ns=$(PERIOD_NS) +spad_idle_report) > $$log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  forced=$$(sed -n 's/^spad idle at the pins: .* \([0-9]*\) forced cycles checked for every SRAM edge.*/\1/p' $$log); \
	  echo "force-pins-edges: $$run: $${verdict:-no verdict}, status $$status, $${forced:-no} forced cycles checked, $$((SECONDS - start)) s"; \
	  grep -m1 '%Error' $$log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $$log || \
	     [ -z "$$forced" ] || [ "$$forced" -eq 0 ]; then failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "force-pins-edges: FAILED for:$$failed"; exit 1; fi; \
	echo "force-pins-edges: passed, $(words $(PIN_EDGES_RUNS)) runs"

# Each bad run must stop at the forced-edge assertion first, and the closed gate must be named alone
force-pins-edges-bad: $(PIN_EDGES_MISSING) $(PIN_EDGES_GATE)
	@failed=""; \
	for run in $(PIN_EDGES_RUNS); do \
	  log=$(BUILD)/force_pins_edges_missing_$${run#+test=}.log; \
	  (cd $(ROOT) && $(PIN_EDGES_MISSING) $$run +period_ns=$(PERIOD_NS)) > $$log 2>&1; status=$$?; \
	  first=$$(grep -m1 'Assertion failed' $$log); \
	  echo "force-pins-edges-bad: the force term left out, with $$run, status $$status"; \
	  echo "$${first:-no assertion failed}" | cut -c1-200; \
	  if [ $$status -ne 0 ] && [[ "$$first" == *".u_spad_pin_idle.sram_clock_forced:"* ]]; then \
	    echo "force-pins-edges-bad: caught by sram_clock_forced"; \
	  else \
	    echo "force-pins-edges-bad: NOT caught by sram_clock_forced (log $$log)"; failed="$$failed missing:$$run"; \
	  fi; \
	done; \
	log=$(BUILD)/force_pins_edges_gate_closed_in_window.log; \
	(cd $(ROOT) && $(PIN_EDGES_GATE) +bad=gate_closed_in_window $(PIN_EDGES_GATE_RUN) +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
	status=$$?; first=$$(grep -m1 'Assertion failed' $$log); \
	echo "force-pins-edges-bad: gate_closed_in_window with $(PIN_EDGES_GATE_RUN), status $$status"; \
	grep -m1 '^\[.*bad input:' $$log; echo "$${first:-no assertion failed}"; \
	if [ $$status -ne 0 ] && [[ "$$first" == *".u_spad_pin_idle.sram_clock_forced:"*" at 1 of 8 probes: "*".u_bank5.u_sram" ]]; then \
	  echo "force-pins-edges-bad: caught by sram_clock_forced, bank 5 alone"; \
	else \
	  echo "force-pins-edges-bad: NOT caught by sram_clock_forced at bank 5 alone (log $$log)"; failed="$$failed gate_closed_in_window"; \
	fi; \
	if [ -n "$$failed" ]; then echo "force-pins-edges-bad: FAILED for:$$failed"; exit 1; fi; \
	echo "force-pins-edges-bad: passed, $(words $(PIN_EDGES_RUNS)) runs without the force term and one closed gate caught"

clean:
	rm -rf $(BUILD)
