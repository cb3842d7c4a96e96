# SRAM access proof (tests/formal/README.rst)

FORMAL_BUILD ?= build/formal
FORMAL_ECO_RTL = build/eco/src/rtl
FORMAL_ENABLE_LINE = reset || clock_gate_force || read_valid_next || spill_last_next ||

.PHONY: sram-access sram-access-eco sram-access-bad

# Release 1.1's RTL, as rtl/ holds it
sram-access:
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/base prove designs/colugo_rsu.json
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/base_reach reach designs/colugo_rsu.json

# The patched RTL of release 1.2
sram-access-eco: eco-rtl
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/eco prove designs/eco/colugo_rsu.json
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/eco_reach reach designs/eco/colugo_rsu.json

# Bad inputs, each of which must give a miss: the read term or the spill terms left out of the patched
# enable, and a start from zeros with no reset
sram-access-bad: eco-rtl
	@for bad in read spill; do \
	    rm -rf $(FORMAL_BUILD)/bad_$$bad/rtl && mkdir -p $(FORMAL_BUILD)/bad_$$bad && \
	    cp -r $(FORMAL_ECO_RTL) $(FORMAL_BUILD)/bad_$$bad/rtl || exit 1; \
	done
	@sed -i 's/$(FORMAL_ENABLE_LINE)/reset || clock_gate_force || spill_last_next ||/' \
	    $(FORMAL_BUILD)/bad_read/rtl/rsu_spad_bank.sv
	@sed -i -e 's/$(FORMAL_ENABLE_LINE)/reset || clock_gate_force || read_valid_next ||/' \
	    -e 's/(out_valid \&\& out_last \&\& out_spill) || write_meets_read;/write_meets_read;/' \
	    $(FORMAL_BUILD)/bad_spill/rtl/rsu_spad_bank.sv
	@for bad in read spill; do \
	    if cmp -s $(FORMAL_ECO_RTL)/rsu_spad_bank.sv $(FORMAL_BUILD)/bad_$$bad/rtl/rsu_spad_bank.sv; then \
	        echo "sram-access-bad: the $$bad terms were not found in rsu_spad_bank.sv"; exit 1; \
	    fi; \
	    echo "sram-access-bad: $$bad terms left out of the SRAM clock enable"; \
	    tests/formal/sram_access.sh $(FORMAL_BUILD)/bad_$$bad miss designs/eco/colugo_rsu.json \
	        $(FORMAL_BUILD)/bad_$$bad/rtl || exit 1; \
	done
	@echo "sram-access-bad: start from zeros with no reset"
	@SRAM_ACCESS_DEFINES=-DNO_RESET tests/formal/sram_access.sh $(FORMAL_BUILD)/bad_no_reset miss \
	    designs/eco/colugo_rsu.json
	@echo "sram-access-bad: every bad input gave a miss"
