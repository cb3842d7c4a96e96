# Lane tile unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tile/unit
SEEDS ?= 1 2 3 4
CYCLES ?= 4000
PYTHON ?= python3
JOBS ?= 4

RTL_FLAGS := -y $(ROOT)/rtl $(ROOT)/rtl/rsu_pkg.sv $(ROOT)/sim/asap7_icg.sv
BENCH := $(BUILD)/obj/Vtb_tile

.PHONY: all lint test clean

all: lint test

lint:
	@echo "lint: rsu_tile"
	verilator --lint-only -Wall lint.vlt --top-module rsu_tile $(RTL_FLAGS) $(ROOT)/rtl/rsu_tile.sv

# Registers start from random values, so the run also shows that reset clears every control bit
$(BENCH): $(wildcard $(ROOT)/rtl/*.sv) $(ROOT)/sim/asap7_icg.sv tb_tile.sv
	@echo "build: tb_tile"
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert --x-assign unique --x-initial unique -j $(JOBS) \
	  -Wno-lint -Wno-style -Mdir $(BUILD)/obj --top-module tb_tile $(RTL_FLAGS) tb_tile.sv -o Vtb_tile \
	  > $(BUILD)/build.log 2>&1 || { tail -20 $(BUILD)/build.log; exit 1; }

test: $(BENCH)
	@failed=""; \
	for seed in $(SEEDS); do \
	  echo "seed $$seed: generate, simulate, check"; \
	  $(PYTHON) tile_reference.py generate --seed $$seed --cycles $(CYCLES) --out $(BUILD)/seed$$seed.hex && \
	  $(BENCH) +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +stimulus=$(BUILD)/seed$$seed.hex +log=$(BUILD)/seed$$seed.log > $(BUILD)/seed$$seed.sim.txt && \
	  $(PYTHON) tile_reference.py check --stimulus $(BUILD)/seed$$seed.hex --log $(BUILD)/seed$$seed.log \
	    || { failed="$$failed $$seed"; tail -3 $(BUILD)/seed$$seed.sim.txt; }; \
	done; \
	if [ -n "$$failed" ]; then echo "tile unit test FAILED for seeds:$$failed"; exit 1; fi; \
	echo "tile unit test passed for seeds: $(SEEDS)"

clean:
	rm -rf $(BUILD)
