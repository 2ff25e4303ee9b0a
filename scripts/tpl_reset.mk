# Reset clears behind the template SRAM's inputs
# Included by the Makefile, whose variables these targets use.

.PHONY: tpl-reset-check tpl-reset-check-layout tpl-reset-check-bad

# The registers in front of the macro's enables, address, mask and data may have no clear, and at
# most one register behind them may have one (scripts/check_template_reset.py). The check reads the
# netlist alone, because a simulation without delays cannot show a reset that reaches two leaves of
# its tree at different times.
TEMPLATE_RESET = $(PYTHON) scripts/check_template_reset.py $(1) --liberty $(STD_SLOW_LIB) $(SRAM_64_SLOW_LIB) \
	--macro RM_IHPSG13_1P_64x64_c2_bm_bist --pins A_MEN A_WEN A_REN A_ADDR A_BM A_DIN

# $(call template_reset_run,NETLIST,LOG) prints the registers that have a clear and the verdict.
define template_reset_run
	mkdir -p $(dir $(2))
	$(call TEMPLATE_RESET,$(1)) > $(2); status=$$?; \
	  grep -E " on |^pin |^template|^cleared|^TEMPLATE" $(2); \
	  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q "^TEMPLATE RESET PASS"
endef

tpl-reset-check: $(TOP)/synth.v
	$(call template_reset_run,$(TOP)/synth.v,$(TOP)/template_reset.log)

# The routed top as its sign-off run wrote it
tpl-reset-check-layout:
	mkdir -p $(OWN)
	$(PYTHON) scripts/signoff_files.py $(OWN_TOP_DEF) $(OWN_TOP_SIGNOFF) > $(OWN)/template_reset_files.txt \
	  || { sed 's/^not run: /TEMPLATE RESET NOT RUN: /' $(OWN)/template_reset_files.txt; exit 1; }
	netlist=$$(awk '$$1 == "netlist" { print $$2 }' $(OWN)/template_reset_files.txt); \
	  $(call TEMPLATE_RESET,$$netlist) > $(OWN)/template_reset_layout.log; status=$$?; \
	  grep -E " on |^pin |^template|^cleared|^TEMPLATE" $(OWN)/template_reset_layout.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(OWN)/template_reset_layout.log | grep -q "^TEMPLATE RESET PASS"

# Bad input: the old egress's clears on another reset leaf than tpl_pending's, and a clear on
# sram_req. Both faults must be reported, and tpl_read must be found behind the mask register's
# clock gate.
TEMPLATE_RESET_BAD := $(BUILD)/extras/checks/template_reset_bad.log

tpl-reset-check-bad:
	mkdir -p $(dir $(TEMPLATE_RESET_BAD))
	$(call TEMPLATE_RESET,tests/cases/template_reset_bad.v) > $(TEMPLATE_RESET_BAD); status=$$?; \
	  grep "^cleared\|^TEMPLATE" $(TEMPLATE_RESET_BAD); [ $$status -ne 0 ] \
	  && grep -q "^TEMPLATE RESET FAULT: capture register u_regs.sram_req_reg has RESET_B on rst_regs_n$$" \
	    $(TEMPLATE_RESET_BAD) \
	  && grep -q "^TEMPLATE RESET FAULT: 4 source registers have a clear or set connected, at most 1 may$$" \
	    $(TEMPLATE_RESET_BAD) \
	  && grep -q "^capture u_regs.sram_mask_reg .*u_egress.tpl_read_reg (RESET_B on rst_egress_n)" $(TEMPLATE_RESET_BAD) \
	  && tail -n 1 $(TEMPLATE_RESET_BAD) | grep -q "^TEMPLATE RESET FAIL: 2 faults"
	@echo "template reset: the bad input is refused for its second reset leaf and the clear on sram_req"
