# SRAM access proof (tests/formal/README.rst)

FORMAL_BUILD ?= build/formal
FORMAL_RTL = rtl

.PHONY: sram-access sram-access-bad

# Both properties on the RTL, and an access reached after the reset
sram-access:
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/proof prove designs/colugo_rsu.json
	@tests/formal/sram_access.sh $(FORMAL_BUILD)/reach reach designs/colugo_rsu.json

# Copy the RTL with one edit of the bank, stopping where the edit does not give the line:
# $(call formal_bad_copy,NAME,EDIT,LINE)
define formal_bad_copy
	@rm -rf $(FORMAL_BUILD)/bad_$(1)
	@mkdir -p $(FORMAL_BUILD)/bad_$(1)/rtl
	@cp $(FORMAL_RTL)/*.sv $(FORMAL_BUILD)/bad_$(1)/rtl/
	@sed -i '$(2)' $(FORMAL_BUILD)/bad_$(1)/rtl/rsu_spad_bank.sv
	@if cmp -s $(FORMAL_RTL)/rsu_spad_bank.sv $(FORMAL_BUILD)/bad_$(1)/rtl/rsu_spad_bank.sv || \
	    ! grep -qF '$(3)' $(FORMAL_BUILD)/bad_$(1)/rtl/rsu_spad_bank.sv; then \
	    echo "sram-access-bad: '$(2)' did not give '$(3)' in a copy of $(FORMAL_RTL)/rsu_spad_bank.sv"; exit 1; \
	fi
	@echo "sram-access-bad: $(1): $(3)"
endef

# Run a search on a bad copy, which must find a miss of the property: $(call formal_bad_run,NAME,PROPERTY)
formal_bad_run = SRAM_ACCESS_PROPERTY=$(2) tests/formal/sram_access.sh $(FORMAL_BUILD)/bad_$(1) miss \
    designs/colugo_rsu.json $(FORMAL_BUILD)/bad_$(1)/rtl

# Bad inputs, each of which must give a miss: the read term or the spill terms left out of the enable
# register, ce_in taking the force or the banks' force register, and a start from zeros with no reset
sram-access-bad:
	$(call formal_bad_copy,read,s/sram_clock_on_q <= reset || read_valid_next || /sram_clock_on_q <= reset || /,sram_clock_on_q <= reset || spill_last_next || (out_valid && out_last && out_spill) ||)
	@$(call formal_bad_run,read,gate)
	$(call formal_bad_copy,spill,s/read_valid_next || spill_last_next || (out_valid && out_last && out_spill) ||/read_valid_next ||/,sram_clock_on_q <= reset || read_valid_next ||)
	@$(call formal_bad_run,spill,gate)
	$(call formal_bad_copy,ce_force,/assign sram_enable = /s/;/ || clock_gate_force;/,assign sram_enable = read_now || write_now || (held_valid_q && !reset) || clock_gate_force;)
	@$(call formal_bad_run,ce_force,ce)
	$(call formal_bad_copy,ce_force_register,/assign sram_enable = /s/;/ || clock_force_q;/,assign sram_enable = read_now || write_now || (held_valid_q && !reset) || clock_force_q;)
	@$(call formal_bad_run,ce_force_register,ce)
	@echo "sram-access-bad: no_reset: start from zeros with the reset free from the first step"
	@SRAM_ACCESS_DEFINES=-DNO_RESET SRAM_ACCESS_PROPERTY=gate tests/formal/sram_access.sh $(FORMAL_BUILD)/bad_no_reset miss \
	    designs/colugo_rsu.json
	@echo "sram-access-bad: every bad input gave a miss"
