# Top-level smoke test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top/unit
JOBS ?= 4

RTL_FLAGS := -y $(ROOT)/rtl $(ROOT)/rtl/rsu_pkg.sv $(ROOT)/sim/fakeram_256x128.sv $(ROOT)/sim/asap7_icg.sv
SMOKE := $(BUILD)/obj_smoke/Vtb_top
CHECKS := $(BUILD)/obj_checks/Vtb_top_checks
# Bad input and the assertion that must catch it
NEGATIVE := list_overflow:list_no_overflow list_underflow:list_no_underflow accept_full:staging_accept_free_slot \
            bank_read_meets_hold:bank_one_access bank_hold_overflow:bank_hold_overflow \
            carry_pending:sequencer_carry_finished carry_unit_out_of_step:sequencer_slow_in_step \
            copies_disagree:result_copies_agree tiles_out_of_step:result_tiles_in_step

.PHONY: all lint smoke checks clean

all: lint smoke checks

lint:
	@echo "lint: colugo_rsu"
	verilator --lint-only -Wall lint.vlt --top-module colugo_rsu $(RTL_FLAGS) $(ROOT)/rtl/colugo_rsu.sv

$(SMOKE): $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/sim/fakeram_256x128.sv tb_top.sv
	@echo "build: tb_top"
	@mkdir -p $(BUILD)/obj_smoke
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) -Wno-lint -Wno-style -Wno-INITIALDLY -Mdir $(BUILD)/obj_smoke \
	  --top-module tb_top $(RTL_FLAGS) tb_top.sv -o Vtb_top > $(BUILD)/build_smoke.log

smoke: $(SMOKE)
	@echo "run: tb_top"
	$(SMOKE) | tee $(BUILD)/smoke.log
	@grep -q "SMOKE TEST PASSED" $(BUILD)/smoke.log

$(CHECKS): $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/sim/fakeram_256x128.sv tb_top_checks.sv
	@echo "build: tb_top_checks"
	@mkdir -p $(BUILD)/obj_checks
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(JOBS) -Wno-lint -Wno-style -Wno-INITIALDLY -Mdir $(BUILD)/obj_checks \
	  --top-module tb_top_checks $(RTL_FLAGS) tb_top_checks.sv -o Vtb_top_checks > $(BUILD)/build_checks.log

# Every assertion must fire on its bad input
checks: $(CHECKS)
	@failed=""; \
	for pair in $(NEGATIVE); do \
	  case=$${pair%%:*}; label=$${pair##*:}; \
	  echo "check: $$case must fire $$label"; \
	  $(CHECKS) +case=$$case > $(BUILD)/check_$$case.log 2>&1; \
	  if grep -q "expected check: $$case" $(BUILD)/check_$$case.log && \
	     grep -m1 "Assertion failed" $(BUILD)/check_$$case.log | grep -q "\.$$label:"; then \
	    echo "check: $$case fired $$label"; \
	  else \
	    echo "check: $$case did not fire $$label"; failed="$$failed $$case"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "assertion checks FAILED for:$$failed"; exit 1; fi; \
	echo "assertion checks passed: $(words $(NEGATIVE)) of $(words $(NEGATIVE))"

clean:
	rm -rf $(BUILD)
