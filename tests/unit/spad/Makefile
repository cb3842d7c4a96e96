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
RTL := $(RTL_DIR)/rsu_pkg.sv $(filter-out $(RTL_DIR)/rsu_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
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

.PHONY: all cases workload bench pins checks clean

all:
	@failed=""; \
	for target in cases workload bench pins checks; do \
	  echo "spad: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "spad: FAILED:$$failed"; exit 1; fi; \
	echo "spad: PASSED (cases, workload, bench, pins, checks)"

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

clean:
	rm -rf $(BUILD)
