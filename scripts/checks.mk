# Scan shift simulation and four-state reset check, outside CI
# Included by the Makefile, whose variables these targets use.

.PHONY: scan-shift-part scan-shift-top scan-shift-part-bad xcheck xcheck-part xcheck-top xcheck-part-bad \
        xcheck-top-bad simcheck-bad

SIMCHECK := $(BUILD)/simcheck
PDK_ROOT ?= /opt/pdk
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
MODEL_DEFINES := FUNCTIONAL

# Scan shift
# $(call scan_chains,ODB,DIR,CHAINS,CLOCKS,RESETS,STITCH_LOG,BLOCK_CHAINS) writes the level's netlist,
# its chains and the testbench's wrapper into DIR. STITCH_LOG and BLOCK_CHAINS may be empty.
define scan_chains
	test -f $(1) || { echo "SCAN SHIFT NOT RUN: no placed database $(1)"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)
	CEP_ODB=$(1) CEP_OUT=$(2) CEP_CHAINS=$(3) CEP_CLOCKS='$(4)' CEP_RESETS='$(5)' \
	  $(if $(6),CEP_STITCH_LOG=$(6)) $(if $(7),CEP_BLOCK_CHAINS='$(7)') \
	  $(PNR) scripts/scan_chains.tcl > $(2)/chains.log 2>&1; status=$$?; \
	  grep "^SCAN\|^scan chains" $(2)/chains.log || tail -20 $(2)/chains.log; \
	  [ $$status -eq 0 ] && test -f $(2)/chains.txt
endef

# $(call scan_shift,DIR,NETLISTS,LOG) shifts through every chain listed in DIR.
scan_shift = $(call simulate,scan_shift_tb,$(MODEL_DEFINES),$(CELL_MODELS) $(SRAM_MODELS) $(2) $(1)/scan_dut.v \
	scripts/scan_shift_tb.sv -f $(1)/plusargs.f,$(3))

SCAN_PART := $(SIMCHECK)/scan_part
SCAN_PART_ODB ?= $(PART_RESULTS)/3_5_place_dp.odb
SCAN_PART_STITCH_LOG ?= $(PART)/logs/ihp-sg13g2/cep_part/base/3_3_place_gp.log

$(SCAN_PART)/chains.txt: $(PART_PLACED) scripts/scan_chains.tcl
	$(call scan_chains,$(SCAN_PART_ODB),$(SCAN_PART),4,clk,rst_n,$(SCAN_PART_STITCH_LOG),)

scan-shift-part: $(SCAN_PART)/chains.txt
	$(call scan_shift,$(SCAN_PART),$(SCAN_PART)/netlist.v,$(SCAN_PART)/shift.log); status=$$?; \
	  tail -n 8 $(SCAN_PART)/shift.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(SCAN_PART)/shift.log | grep -q "^SCAN SHIFT PASS"

# The top's chains run through the partitions, so its netlist is simulated with the partition's, and
# each partition's chain counts with the length found for it above.
SCAN_TOP := $(SIMCHECK)/scan_top
SCAN_TOP_ODB ?= $(TOP)/results/ihp-sg13g2/cep_top/base/3_5_place_dp.odb
SCAN_TOP_STITCH_LOG ?= $(TOP)/logs/ihp-sg13g2/cep_top/base/3_3_place_gp.log

scan-shift-top: $(SCAN_PART)/chains.txt
	$(call scan_chains,$(SCAN_TOP_ODB),$(SCAN_TOP),20,clk pclk,rst_n presetn,$(wildcard $(SCAN_TOP_STITCH_LOG)),\
	  $(SCAN_PART)/chains.txt)
	$(call scan_shift,$(SCAN_TOP),$(SCAN_PART)/netlist.v $(SCAN_TOP)/netlist.v,$(SCAN_TOP)/shift.log); status=$$?; \
	  tail -n 24 $(SCAN_TOP)/shift.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(SCAN_TOP)/shift.log | grep -q "^SCAN SHIFT PASS"

# Broken chain: chain 1 skips one flop, so the check must see it one flop short and the others whole.
SCAN_BAD := $(SIMCHECK)/scan_part_bad

scan-shift-part-bad: $(SCAN_PART)/chains.txt
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	tclsh scripts/scan_break.tcl $(SCAN_PART)/netlist.v $(SCAN_PART)/order.txt 1 $(SCAN_BAD)/netlist.v
	$(call scan_shift,$(SCAN_PART),$(SCAN_BAD)/netlist.v,$(SCAN_BAD)/shift.log); status=$$?; \
	  grep "^chain\|chain [0-9]*: the marker\|^SCAN SHIFT" $(SCAN_BAD)/shift.log; \
	  length=$$(awk '$$1 == "chain" && $$2 == 1 { print $$4 }' $(SCAN_PART)/chains.txt); \
	  [ $$status -ne 0 ] && [ -n "$$length" ] \
	  && grep -q "chain 1: the marker left after $$((length - 1)) shifts, the chain holds $$length flops" \
	    $(SCAN_BAD)/shift.log \
	  && tail -n 1 $(SCAN_BAD)/shift.log | grep -q "^SCAN SHIFT FAIL: 1 of 4 chains"

# Four-state reset check
# $(call xcheck_run,LEVEL,FILES,LOG) runs scripts/xcheck_LEVEL_tb.sv on the RTL FILES.
xcheck_run = $(call simulate,xcheck_$(1)_tb,$(MODEL_DEFINES),$(CELL_MODELS) $(SRAM_MODELS) $(2) \
	scripts/xcheck_$(1)_tb.sv,$(3))
XCHECK := $(SIMCHECK)/xcheck

xcheck-part:
	mkdir -p $(XCHECK)
	$(call xcheck_run,part,$(PART_RTL),$(XCHECK)/part.log); status=$$?; \
	  tail -n 12 $(XCHECK)/part.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(XCHECK)/part.log | grep -q "^XCHECK PASS"

xcheck-top:
	mkdir -p $(XCHECK)
	$(call xcheck_run,top,$(TOP_RTL),$(XCHECK)/top.log); status=$$?; \
	  tail -n 12 $(XCHECK)/top.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(XCHECK)/top.log | grep -q "^XCHECK PASS"

xcheck: xcheck-part xcheck-top

# Resets removed: the partition's line_out_spe and the top's pkt_out_tlast, each in a copy of its file
XCHECK_BAD := $(SIMCHECK)/xcheck_bad

xcheck-part-bad:
	rm -rf $(XCHECK_BAD)/part && mkdir -p $(XCHECK_BAD)/part
	tclsh scripts/drop_reset.tcl rtl/cep_line_out.sv "line_out_spe <= 1'b0;" $(XCHECK_BAD)/part/cep_line_out.sv
	$(call xcheck_run,part,$(patsubst rtl/cep_line_out.sv,$(XCHECK_BAD)/part/cep_line_out.sv,$(PART_RTL)),\
	  $(XCHECK_BAD)/part.log); \
	  status=$$?; grep "is X in phase\|failed [0-9]* checks\|^XCHECK" $(XCHECK_BAD)/part.log; [ $$status -ne 0 ] \
	  && grep -q "line_out_spe is X in phase RESET, the specification asks for 0" $(XCHECK_BAD)/part.log \
	  && grep -q "^line_out_spe failed" $(XCHECK_BAD)/part.log \
	  && tail -n 1 $(XCHECK_BAD)/part.log | grep -q "^XCHECK FAIL"

xcheck-top-bad:
	rm -rf $(XCHECK_BAD)/top && mkdir -p $(XCHECK_BAD)/top
	tclsh scripts/drop_reset.tcl rtl/cep_egress.sv "pkt_out_tlast <= 1'b0;" $(XCHECK_BAD)/top/cep_egress.sv
	$(call xcheck_run,top,$(patsubst rtl/cep_egress.sv,$(XCHECK_BAD)/top/cep_egress.sv,$(TOP_RTL)),\
	  $(XCHECK_BAD)/top.log); \
	  status=$$?; grep "is X in phase\|failed [0-9]* checks\|^XCHECK" $(XCHECK_BAD)/top.log; [ $$status -ne 0 ] \
	  && grep -q "pkt_out_tlast is X in phase BOTH_RESET" $(XCHECK_BAD)/top.log \
	  && grep -q "^pkt_out_tlast failed" $(XCHECK_BAD)/top.log \
	  && tail -n 1 $(XCHECK_BAD)/top.log | grep -q "^XCHECK FAIL"

simcheck-bad: scan-shift-part-bad xcheck-part-bad xcheck-top-bad
