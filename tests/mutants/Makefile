# Tests for surviving mutants

SHELL = /bin/bash

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/mutants_b
JOBS ?= 4

# Sign-off's configurations read these designs
TOP_DESIGN ?= designs/colugo_rsu.json
TILE_DESIGN ?= designs/rsu_tile.json

# Read a key of a design file: files, bench files, or the bench runs with spaces inside a run given as commas
design = $(shell cd $(ROOT) && python3 -c 'import json, sys; d = json.load(open("$(1)")); b = d["bench"]; \
  print(" ".join({"files": d["files"], "bench": b["files"], "runs": [r.replace(" ", ",") for r in b["plusargs"]], \
  "period": [str(d["clocks"][0]["period_ns"])]}["$(2)"]))')

TOP_RTL := $(addprefix $(ROOT)/,$(call design,$(TOP_DESIGN),files))
TOP_BENCH := $(addprefix $(ROOT)/,$(call design,$(TOP_DESIGN),bench))
TOP_RUNS := $(call design,$(TOP_DESIGN),runs)
TILE_RTL := $(addprefix $(ROOT)/,$(call design,$(TILE_DESIGN),files))
TILE_BENCH := $(addprefix $(ROOT)/,$(call design,$(TILE_DESIGN),bench))
TILE_RUNS := $(call design,$(TILE_DESIGN),runs)
PERIOD_NS := $(call design,$(TOP_DESIGN),period)

MODELS := $(ROOT)/sim/asap7_icg.sv
TOP_CHECKS := gate_edge_check.sv gate_edge_top.sv
TILE_CHECKS := gate_edge_check.sv gate_edge_tile.sv

# A random start as in sign-off's runs, so that the checks are seen to stay quiet until the reset
START ?= +verilator+seed+7 +verilator+rand+reset+2

# Only the C++ of each model is built without optimization, which halves the build for a run of seconds
VERILATE = verilator --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
           -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial unique --x-assign unique \
           -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

TOP := $(BUILD)/obj_top/Vcolugo_rsu_tb
TOP_BAD := $(BUILD)/obj_top_bad/Vtb_gate_edge_top_bad
TILE := $(BUILD)/obj_tile/Vrsu_tile_tb
TILE_BAD := $(BUILD)/obj_tile_bad/Vtb_gate_edge_tile_bad
UNBOUND := $(BUILD)/obj_unbound/Vtb_gate_edge_unbound

NODE_RTL := $(patsubst %/,%,$(dir $(filter %/rsu_node.sv,$(TOP_RTL))))

.PHONY: all top tile checks lemma clean

all:
	@failed=""; \
	for target in top tile checks lemma; do \
	  echo "mutants: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants: FAILED:$$failed"; exit 1; fi; \
	echo "mutants: PASSED (top, tile, checks, lemma)"

$(sort $(TOP_RTL) $(TILE_RTL)):
	@echo "missing $@, named in $(TOP_DESIGN) or $(TILE_DESIGN)"; exit 1

$(TOP): $(TOP_RTL) $(TOP_BENCH) $(MODELS) $(TOP_CHECKS)
	@echo "build: colugo_rsu_tb with the gate edge checks bound in"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module colugo_rsu_tb -I$(ROOT)/tb $(TOP_RTL) $(MODELS) $(TOP_CHECKS) $(TOP_BENCH) \
	  -o $(notdir $@) > $(BUILD)/build_top.log 2>&1 || { tail -20 $(BUILD)/build_top.log; exit 1; }

$(TOP_BAD): $(TOP_RTL) $(TOP_BENCH) $(MODELS) $(TOP_CHECKS) tb_gate_edge_top_bad.sv
	@echo "build: colugo_rsu_tb under tb_gate_edge_top_bad"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_gate_edge_top_bad -I$(ROOT)/tb $(TOP_RTL) $(MODELS) $(TOP_CHECKS) \
	  $(TOP_BENCH) tb_gate_edge_top_bad.sv -o $(notdir $@) > $(BUILD)/build_top_bad.log 2>&1 || \
	  { tail -20 $(BUILD)/build_top_bad.log; exit 1; }

$(TILE): $(TILE_RTL) $(TILE_BENCH) $(MODELS) $(TILE_CHECKS)
	@echo "build: rsu_tile_tb with the gate edge checks bound in"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module rsu_tile_tb $(TILE_RTL) $(MODELS) $(TILE_CHECKS) $(TILE_BENCH) \
	  -o $(notdir $@) > $(BUILD)/build_tile.log 2>&1 || { tail -20 $(BUILD)/build_tile.log; exit 1; }

$(TILE_BAD): $(TILE_RTL) $(TILE_BENCH) $(MODELS) $(TILE_CHECKS) tb_gate_edge_tile_bad.sv
	@echo "build: rsu_tile_tb under tb_gate_edge_tile_bad"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_gate_edge_tile_bad $(TILE_RTL) $(MODELS) $(TILE_CHECKS) \
	  $(TILE_BENCH) tb_gate_edge_tile_bad.sv -o $(notdir $@) > $(BUILD)/build_tile_bad.log 2>&1 || \
	  { tail -20 $(BUILD)/build_tile_bad.log; exit 1; }

$(UNBOUND): $(MODELS) gate_edge_check.sv tb_gate_edge_unbound.sv
	@echo "build: tb_gate_edge_unbound"
	@mkdir -p $(dir $@)
	@$(VERILATE) -Mdir $(dir $@) --top-module tb_gate_edge_unbound $(MODELS) gate_edge_check.sv tb_gate_edge_unbound.sv \
	  -o $(notdir $@) > $(BUILD)/build_unbound.log 2>&1 || { tail -20 $(BUILD)/build_unbound.log; exit 1; }

# Run every bench run of a level with the checks bound in: level, binary, runs
define run_level
	@test -n "$(3)" || { echo "$(1): no runs found"; exit 1; }
	@failed=""; \
	for run in $(3); do \
	  name=$${run//+/}; name=$${name//=/_}; name=$${name//,/_}; log=$(BUILD)/$(1)_$$name.log; \
	  start=$$(date +%s%N); \
	  (cd $(ROOT) && $(2) $(START) $${run//,/ } +period_ns=$(PERIOD_NS) +gate_edge_report) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  summary=$$(sed -n 's/^gate edges: //p' $$log); \
	  echo "$(1): $${run//,/ }: $${verdict:-no verdict}, status $$status, $$((ms / 1000)).$$((ms % 1000 / 100)) s, $${summary:-no summary}"; \
	  grep -m1 '%Error' $$log; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $$log; then failed="$$failed $$name"; fi; \
	  steps=$$(echo "$$summary" | sed -n 's/.* \([0-9]*\) working edges in stage order.*/\1/p'); \
	  if [ -z "$$steps" ] || [ "$$steps" -eq 0 ]; then \
	    echo "$(1): $${run//,/ } judged no working edge"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): FAILED for:$$failed"; exit 1; fi; \
	echo "$(1): passed, $(words $(3)) runs"
endef

# Every run of the top's locked bench with the checks bound in
top: $(TOP)
	$(call run_level,top,$(TOP),$(TOP_RUNS))

# Every run of the tile's bench with the checks bound in
tile: $(TILE)
	$(call run_level,tile,$(TILE),$(TILE_RUNS))

# Every check must fire on its bad input: case:binary:arguments:check
# A stage gate that a node gate shadows is caught by the node first, and stage 16 (the carry register) has none.
NEGATIVE := stage_gate_open:$(TOP_BAD):+test=chains:node_out_of_step \
            carry_gate_open:$(TOP_BAD):+test=chains:stage_out_of_order \
            node_gate_open:$(TOP_BAD):+test=chains:node_out_of_step \
            side_gate_open:$(TOP_BAD):+test=chains:side_without_stage \
            sequencer_gate_open:$(TOP_BAD):+test=chains:stage_out_of_order \
            test_enable_inverted:$(TOP_BAD):+test=chains:gate_closed_edge \
            sram_test_enable_inverted:$(TOP_BAD):+test=chains:gate_closed_edge \
            probe_missing:$(TOP_BAD):+test=chains:gate_probes_bound \
            node_probes_missing:$(TOP_BAD):+test=chains:gate_probes_bound \
            never_armed:$(TOP_BAD):+test=chains:gate_checks_armed \
            stage_gate_open:$(TILE_BAD):+tile=3,+seed=7:node_out_of_step \
            carry_gate_open:$(TILE_BAD):+tile=3,+seed=7:stage_out_of_order \
            node_gate_open:$(TILE_BAD):+tile=3,+seed=7:node_out_of_step \
            test_enable_inverted:$(TILE_BAD):+tile=3,+seed=7:gate_closed_edge \
            probe_missing:$(TILE_BAD):+tile=3,+seed=7:gate_probes_bound \
            never_armed:$(TILE_BAD):+tile=3,+seed=7:gate_checks_armed \
            unbound:$(UNBOUND):+test=none:gate_checks_armed_at_end

checks: $(TOP_BAD) $(TILE_BAD) $(UNBOUND)
	@failed=""; count=0; \
	for entry in $(NEGATIVE); do \
	  IFS=: read -r bad binary arguments label <<< "$$entry"; \
	  count=$$((count + 1)); log=$(BUILD)/check_$${count}_$$bad.log; \
	  echo "check: $$bad in $$(basename $$binary) with $${arguments//,/ } must fire $$label"; \
	  (cd $(ROOT) && $$binary $(START) +bad=$$bad $${arguments//,/ } +period_ns=$(PERIOD_NS)) > $$log 2>&1; \
	  if grep -q "^bad input: $$bad" $$log && grep -m1 "Assertion failed" $$log | grep -q "\.$$label:"; then \
	    echo "check: $$bad fired $$label"; grep -m1 "Assertion failed" $$log; \
	  else \
	    echo "check: $$bad did not fire $$label (log $$log)"; failed="$$failed $$bad"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAILED for:$$failed"; exit 1; fi; \
	echo "checks: passed, $(words $(NEGATIVE)) of $(words $(NEGATIVE)) bad inputs caught"

# The empty operand lemma of the node must be proved, and its bad variant must give a counterexample
lemma:
	@cd $(ROOT) && python3 tests/mutants/node_empty_lemma.py --rtl $(NODE_RTL) --out $(BUILD)/lemma
	@cd $(ROOT) && python3 tests/mutants/node_empty_lemma.py --rtl $(NODE_RTL) --out $(BUILD)/lemma --bad; status=$$?; \
	if [ $$status -ne 1 ]; then echo "lemma: the bad variant ended with $$status, where a counterexample was due"; exit 1; fi; \
	echo "lemma: passed, proved on the node and refuted on the bad variant"

clean:
	rm -rf $(BUILD)
