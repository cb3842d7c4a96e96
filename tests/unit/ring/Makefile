# Ring node unit test

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/ring
JOBS ?= 4
VERILATOR ?= verilator
PYTHON ?= python3

MODULES := rsu_sync rsu_reset_sync rsu_ring_handshake rsu_ring_clear_crossing rsu_ring_node
RTL := $(foreach module,$(MODULES),$(ROOT)/rtl/$(module).sv)
RTL_JITTER := $(CURDIR)/rsu_sync_jitter.sv $(filter-out %/rsu_sync.sv,$(RTL))
TESTBENCH := $(CURDIR)/tb_ring.sv
SIMULATION_FLAGS := --binary --timing --assert --timescale 1ps/1ps -Wno-ZERODLY --x-initial unique --x-assign unique

# Cases as seed:clk period:ring_clk period:ring_clk phase, in ps
CASES := 1:889:4000:1234 2:889:4013:300 3:889:3989:2950 4:889:4000:0

.PHONY: all lint test mutants clean

all: lint test

lint:
	@for module in $(MODULES); do \
	  echo "lint $$module"; \
	  $(VERILATOR) --lint-only -Wall --top-module $$module $(RTL) || exit 1; \
	done
	@echo "lint rsu_sync with its jitter model"
	@$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module rsu_sync $(CURDIR)/rsu_sync_jitter.sv

# Build once with plain synchronizers and once with their random one-cycle delay
$(BUILD)/tb/Vtb_ring: $(RTL) $(TESTBENCH)
	$(VERILATOR) $(SIMULATION_FLAGS) -j $(JOBS) --Mdir $(BUILD)/tb --top-module tb_ring -o Vtb_ring $(RTL) $(TESTBENCH)

$(BUILD)/tb_jitter/Vtb_ring: $(RTL_JITTER) $(TESTBENCH)
	$(VERILATOR) $(SIMULATION_FLAGS) -DRSU_SYNC_JITTER -j $(JOBS) --Mdir $(BUILD)/tb_jitter --top-module tb_ring -o Vtb_ring $(RTL_JITTER) $(TESTBENCH)

test: $(BUILD)/tb/Vtb_ring $(BUILD)/tb_jitter/Vtb_ring
	@status=0; \
	./run_cases.sh $(BUILD)/tb/Vtb_ring $(BUILD)/logs/plain $(CASES) || status=1; \
	./run_cases.sh $(BUILD)/tb_jitter/Vtb_ring $(BUILD)/logs/jitter $(CASES) || status=1; \
	exit $$status

# Run the mutants on both builds, and fail if either run fails
mutants:
	@status=0; \
	$(PYTHON) run_mutants.py --root $(ROOT) --build $(BUILD)/mutants --jobs $(JOBS) --flags "$(SIMULATION_FLAGS)" $(CASES) || status=1; \
	$(PYTHON) run_mutants.py --root $(ROOT) --build $(BUILD)/mutants_jitter --jobs $(JOBS) --flags "$(SIMULATION_FLAGS) -DRSU_SYNC_JITTER" $(CASES) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/tb $(BUILD)/tb_jitter $(BUILD)/logs $(BUILD)/mutants $(BUILD)/mutants_jitter
