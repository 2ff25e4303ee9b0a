# The project's own checks beside sign-off, outside CI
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
	test -f $(1) || { echo "SCAN SHIFT NOT RUN: no database $(1)"; exit 1; }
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

# The chains are traced in the routed databases, so that every buffer that repair put into them
# is simulated.
SCAN_PART := $(SIMCHECK)/scan_part
SCAN_PART_ODB ?= $(PART_ECO_RESULTS)/6_final.odb
SCAN_PART_STITCH_LOG ?= $(PART_BACK)/logs/ihp-sg13g2/cep_part/base/3_3_place_gp.log

$(SCAN_PART)/chains.txt: $(PART_FINAL_GDS) scripts/scan_chains.tcl
	$(call scan_chains,$(SCAN_PART_ODB),$(SCAN_PART),4,clk,rst_n,$(SCAN_PART_STITCH_LOG),)

scan-shift-part: $(SCAN_PART)/chains.txt
	$(call scan_shift,$(SCAN_PART),$(SCAN_PART)/netlist.v,$(SCAN_PART)/shift.log); status=$$?; \
	  tail -n 8 $(SCAN_PART)/shift.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(SCAN_PART)/shift.log | grep -q "^SCAN SHIFT PASS"

# The top's chains run through the partitions, so its netlist is simulated with the partition's, and
# each partition's chain counts with the length found for it above.
SCAN_TOP := $(SIMCHECK)/scan_top
SCAN_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
SCAN_TOP_STITCH_LOG ?= $(TOP_BACK)/logs/ihp-sg13g2/cep_top/base/3_3_place_gp.log

scan-shift-top: $(SCAN_PART)/chains.txt $(TOP_FINAL_GDS)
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

# Targets that the sign-off command does not measure
# Each prints one last line with its figure and fails when it cannot run. Each has a bad input that
# it must reject, in a target of its own. The files that they read are those that the sign-off
# configurations name, and those of the back ends' work folders.

.PHONY: own-checks own-checks-bad own-checks-quick flat-timing flat-timing-placed flat-timing-bad ir-budget ir-budget-bad \
        net-capacitance-part net-capacitance-top net-capacitance-bad stage-endpoints-part stage-endpoints-top \
        stage-endpoints-bad floorplan-final-part floorplan-final-top floorplan-final-bad antenna-strict-part \
        antenna-strict-top antenna-strict-bad

OWN := $(BUILD)/extras/checks
OWN_PART_DEF ?= $(BUILD)/cep_part/final.def
OWN_PART_SIGNOFF ?= $(BUILD)/signoff/cep_part
OWN_PART_RESULTS ?= $(BUILD)/cep_part_route/results/ihp-sg13g2/cep_part/base
OWN_TOP_DEF ?= $(BUILD)/cep_top/final.def
OWN_TOP_SIGNOFF ?= $(BUILD)/signoff/cep_top
OWN_TOP_RESULTS ?= $(BUILD)/cep_top_route/results/ihp-sg13g2/cep_top/base
SRAM_64_FAST_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
OWN_SLOW_LIBS := $(STD_SLOW_LIB) $(SRAM_512_SLOW_LIB) $(SRAM_64_SLOW_LIB)
OWN_FAST_LIBS := $(STD_FAST_LIB) $(SRAM_512_FAST_LIB) $(SRAM_64_FAST_LIB)

# Flat timing
# The top's routed netlist with each partition's own netlist and parasitics under u_part0 to
# u_part3, both modes, slow and fast corners, from what each level's sign-off run wrote.
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --run '$(PNR)' --part $(OWN_PART_DEF) $(OWN_PART_SIGNOFF) \
	--instances u_part0 u_part1 u_part2 u_part3 \
	--libs slow '$(OWN_SLOW_LIBS)' --libs fast '$(OWN_FAST_LIBS)' --classes \
	--mode func constraints/cep_top_func.sdc --mode shift constraints/cep_top_shift.sdc

flat-timing:
	$(FLAT_TIMING) --out $(OWN)/flat_timing --top $(OWN_TOP_DEF) $(OWN_TOP_SIGNOFF)

# Until the top is routed, its placed netlist is timed with placement's wire estimates on ideal
# clocks, beside the routed partitions. $(call placed_spef,FILE) writes those estimates.
define placed_spef
	test -f $(TOP)/placed.v && test -f $(TOP_RESULTS)/3_5_place_dp.odb \
	  || { echo "FLAT TIMING NOT RUN: the top has no placed netlist ($(TOP)/placed.v)"; exit 1; }
	mkdir -p $(dir $(1))
	CEP_ODB=$(TOP_RESULTS)/3_5_place_dp.odb CEP_LIBS='$(TOP_LIBS) $(VIEWS)/cep_part_slow.lib' \
	  CEP_RC=$(LAYER_PARASITICS_FILE) CEP_SPEF=$(1) $(PNR) scripts/placed_spef.tcl > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

flat-timing-placed:
	$(call placed_spef,$(OWN)/flat_timing_placed/top.spef)
	$(FLAT_TIMING) --out $(OWN)/flat_timing_placed --top-netlist $(TOP)/placed.v \
	  --top-spef $(OWN)/flat_timing_placed/top.spef

# Bad input: u_part2's slow-corner wires carry ten times their capacitance, so setup must fail in
# that partition.
OWN_FLAT_BAD := $(OWN)/flat_timing_bad

flat-timing-bad:
	rm -rf $(OWN_FLAT_BAD)
	$(call placed_spef,$(OWN_FLAT_BAD)/top.spef)
	slow=$$($(PYTHON) scripts/signoff_files.py $(OWN_PART_DEF) $(OWN_PART_SIGNOFF) | awk '$$1 == "slow" { print $$2 }'); \
	  test -n "$$slow" && $(PYTHON) scripts/spef_scale.py $$slow $(OWN_FLAT_BAD)/u_part2_slow.spef all 10
	$(FLAT_TIMING) --out $(OWN_FLAT_BAD) --top-netlist $(TOP)/placed.v --top-spef $(OWN_FLAT_BAD)/top.spef \
	  --override slow u_part2 $(OWN_FLAT_BAD)/u_part2_slow.spef > $(OWN_FLAT_BAD).log; status=$$?; \
	  tail -n 1 $(OWN_FLAT_BAD).log; [ $$status -ne 0 ] \
	  && grep -q "^flat func slow: setup WNS -" $(OWN_FLAT_BAD)/func_slow.log \
	  && grep -q "^flat func slow: worst setup endpoint u_part2/" $(OWN_FLAT_BAD)/func_slow.log \
	  && grep -q "^flat func fast: setup WNS [0-9]" $(OWN_FLAT_BAD)/func_fast.log \
	  && tail -n 1 $(OWN_FLAT_BAD).log | grep -q "^FLAT TIMING FAIL: setup WNS -"

# IR budget
# The partition's and the top's static drops add on each rail, and their sum stays under 3%.
ir-budget:
	$(PYTHON) scripts/check_ir_budget.py 3 cep_part=$(OWN_PART_SIGNOFF)/report.json:$(OWN_PART_DEF) \
	  cep_top=$(OWN_TOP_SIGNOFF)/report.json:$(OWN_TOP_DEF)

ir-budget-bad:
	mkdir -p $(OWN)
	$(PYTHON) scripts/check_ir_budget.py 3 cep_part=tests/cases/ir_budget_over/cep_part.json \
	  cep_top=tests/cases/ir_budget_over/cep_top.json > $(OWN)/ir_budget_bad.log; status=$$?; \
	  cat $(OWN)/ir_budget_bad.log; [ $$status -ne 0 ] \
	  && tail -n 1 $(OWN)/ir_budget_bad.log | grep -q "^IR BUDGET FAIL: VDD 3.05%, VSS 1.50%"

# Net capacitance after global routing against extraction
# $(call rc_sample,DIR,LIBS,GRT_ODB,ROUTED_ODB) writes the global-route estimate with the flow's
# wire values and the extraction of the routed database into DIR, by flow/rc_sample.tcl.
define rc_sample
	test -f $(3) && test -f $(4) || { echo "NET CAPACITANCE NOT RUN: no databases $(3) and $(4)"; exit 1; }
	[ $(3) -ot $(4) ] || { echo "NET CAPACITANCE NOT RUN: $(3) is newer than $(4)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)
	CEP_STEP=estimate CEP_ODB=$(3) CEP_OUT=$(1) CEP_RC=$(LAYER_PARASITICS_FILE) CEP_LIBS='$(2)' \
	  $(PNR) flow/rc_sample.tcl > $(1)/estimate.log 2>&1 || { tail -20 $(1)/estimate.log; exit 1; }
	CEP_STEP=extract CEP_ODB=$(4) CEP_OUT=$(1) CEP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CEP_LIBS='$(2)' \
	  $(PNR) flow/rc_sample.tcl > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 1; }
endef

net-capacitance-part:
	$(call rc_sample,$(OWN)/net_capacitance_part,$(PART_LIBS),$(OWN_PART_RESULTS)/5_1_grt.odb,$(OWN_PART_RESULTS)/6_final.odb)
	$(PYTHON) scripts/check_rc.py $(addprefix $(OWN)/net_capacitance_part/,estimate.spef extract.spef lengths.tsv)

net-capacitance-top:
	$(call rc_sample,$(OWN)/net_capacitance_top,$(OWN_TOP_SLOW_LIBS),$(OWN_TOP_RESULTS)/5_1_grt.odb,$(OWN_TOP_RESULTS)/6_final.odb)
	$(PYTHON) scripts/check_rc.py $(addprefix $(OWN)/net_capacitance_top/,estimate.spef extract.spef lengths.tsv)

# Bad inputs, made from the partition's extraction: the extraction compared with itself must pass,
# 8% more capacitance on every net must fail the total, and every other net 20% over and the rest
# 20% under must fail the share of long nets.
OWN_RC_BAD := $(OWN)/net_capacitance_bad

net-capacitance-bad:
	$(call rc_sample,$(OWN_RC_BAD),$(PART_LIBS),$(OWN_PART_RESULTS)/5_1_grt.odb,$(OWN_PART_RESULTS)/6_final.odb)
	$(PYTHON) scripts/spef_scale.py $(OWN_RC_BAD)/extract.spef $(OWN_RC_BAD)/total.spef all 1.08
	$(PYTHON) scripts/spef_scale.py $(OWN_RC_BAD)/extract.spef $(OWN_RC_BAD)/spread.spef alternate 0.2
	for case in extract total spread; do \
	  $(PYTHON) scripts/check_rc.py $(OWN_RC_BAD)/$$case.spef $(OWN_RC_BAD)/extract.spef $(OWN_RC_BAD)/lengths.tsv \
	    > $(OWN_RC_BAD)/$$case.log; echo "$$case: exit $$?, $$(tail -n 1 $(OWN_RC_BAD)/$$case.log)"; \
	done
	tail -n 1 $(OWN_RC_BAD)/extract.log | grep -q "^NET CAPACITANCE PASS: total +0.0%" \
	  && tail -n 1 $(OWN_RC_BAD)/total.log | grep -q "^NET CAPACITANCE FAIL: total +8.0% (5% allowed), 100.0%" \
	  && tail -n 1 $(OWN_RC_BAD)/spread.log | grep -Eq "^NET CAPACITANCE FAIL: total [-+][0-4]\.[0-9]% \(5% allowed\), 0\.0%" \
	  && echo "net capacitance: the extraction passes against itself, 8% more fails the total, a 20% spread fails the share"

# Endpoints that meet the global-route margin against sign-off
# $(call stage_tables,DIR,LEVEL_DEF,SIGNOFF,RESULTS,SDC,SLOW_LIBS,FAST_LIBS) writes the endpoint
# slack at global route (the flow's estimates) and at sign-off (the parasitics that the sign-off
# run extracted from the same routed layout) by flow/stage_slack.tcl. The routed database must hold
# the cells of the global-route database, no more and none resized (fill and antenna diodes aside),
# so that sign-off times it as it was before any repair after routing.
define stage_tables
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/signoff_files.py $(2) $(3) > $(1)/signoff_files.txt \
	  || { sed 's/^not run: /STAGE ENDPOINTS NOT RUN: /' $(1)/signoff_files.txt; exit 1; }
	$(call eco_unchanged,$(patsubst %/base,%/eco,$(4)),STAGE ENDPOINTS)
	cmp -s $(2) $(4)/6_final.def || { echo "STAGE ENDPOINTS NOT RUN: $(2) is not $(4)/6_final.def"; exit 1; }
	[ $(4)/5_1_grt.odb -ot $(4)/6_final.odb ] \
	  || { echo "STAGE ENDPOINTS NOT RUN: $(4)/5_1_grt.odb is newer than the routed database"; exit 1; }
	for stage in 5_1_grt 6_final; do \
	  CEP_ODB=$(4)/$$stage.odb CEP_OUT=$(1)/$$stage.cells $(PNR) scripts/cell_list.tcl > $(1)/$$stage.cells.log 2>&1 \
	    || { tail -20 $(1)/$$stage.cells.log; exit 1; }; \
	  sort -o $(1)/$$stage.cells $(1)/$$stage.cells; \
	done
	cmp -s $(1)/5_1_grt.cells $(1)/6_final.cells || { echo "STAGE ENDPOINTS NOT RUN: the routed database differs \
	  from the global-route one in $$(diff $(1)/5_1_grt.cells $(1)/6_final.cells | grep -c '^[<>]') cells"; exit 1; }
	for stage in global_route signoff; do \
	  odb=$(4)/5_1_grt.odb; [ $$stage = signoff ] && odb=$(4)/6_final.odb; \
	  CEP_ODB=$$odb CEP_STAGE=$$stage CEP_OUT=$(1)/$$stage CEP_SPEF_DIR=$(3)/parasitics CEP_SDC=$(5) \
	    CEP_RC=$(LAYER_PARASITICS_FILE) CEP_SLOW_LIBS='$(6)' CEP_FAST_LIBS='$(7)' \
	    $(PNR) flow/stage_slack.tcl > $(1)/$$stage.log 2>&1 || { tail -20 $(1)/$$stage.log; exit 1; }; \
	  grep "^stage " $(1)/$$stage.log; \
	done
endef

OWN_PART_FAST_LIBS := $(STD_FAST_LIB) $(SRAM_512_FAST_LIB)
OWN_PART_SDC := constraints/cep_part_func.sdc
OWN_TOP_SDC := constraints/cep_top_func.sdc
OWN_TOP_SLOW_LIBS = $(OWN_SLOW_LIBS) $(VIEWS)/cep_part_slow.lib
OWN_TOP_FAST_LIBS = $(OWN_FAST_LIBS) $(VIEWS)/cep_part_fast.lib
OWN_STAGE_PART = $(call stage_tables,$(1),$(OWN_PART_DEF),$(OWN_PART_SIGNOFF),$(OWN_PART_RESULTS),$(OWN_PART_SDC),$(PART_LIBS),$(OWN_PART_FAST_LIBS))
check_endpoints = $(PYTHON) scripts/check_endpoints.py $(1)/global_route.endpoints.tsv $(2) $(SETUP_MARGIN_GRT) \
	$(SIGNOFF_UNCERTAINTY)

stage-endpoints-part:
	$(call OWN_STAGE_PART,$(OWN)/stage_endpoints_part)
	$(call check_endpoints,$(OWN)/stage_endpoints_part,$(OWN)/stage_endpoints_part/signoff.endpoints.tsv)

stage-endpoints-top:
	$(call stage_tables,$(OWN)/stage_endpoints_top,$(OWN_TOP_DEF),$(OWN_TOP_SIGNOFF),$(OWN_TOP_RESULTS),$(OWN_TOP_SDC),$(OWN_TOP_SLOW_LIBS),$(OWN_TOP_FAST_LIBS))
	$(call check_endpoints,$(OWN)/stage_endpoints_top,$(OWN)/stage_endpoints_top/signoff.endpoints.tsv)

# Bad input: the partition's endpoint with the largest optimism misses setup by 10 ps at sign-off.
stage-endpoints-bad:
	$(call OWN_STAGE_PART,$(OWN)/stage_endpoints_bad)
	endpoint=$$($(PYTHON) scripts/endpoint_break.py $(OWN)/stage_endpoints_bad/global_route.endpoints.tsv \
	  $(OWN)/stage_endpoints_bad/signoff.endpoints.tsv $(OWN)/stage_endpoints_bad/broken.endpoints.tsv); \
	  $(call check_endpoints,$(OWN)/stage_endpoints_bad,$(OWN)/stage_endpoints_bad/broken.endpoints.tsv) \
	    > $(OWN)/stage_endpoints_bad.log; status=$$?; \
	  grep "miss\|^STAGE" $(OWN)/stage_endpoints_bad.log; [ $$status -ne 0 ] && [ -n "$$endpoint" ] \
	  && grep -qF "setup miss $$endpoint: " $(OWN)/stage_endpoints_bad.log \
	  && tail -n 1 $(OWN)/stage_endpoints_bad.log | grep -q "^STAGE ENDPOINTS FAIL: 1 setup and 0 hold misses"

# Floorplan targets on the final databases
# The floorplan check of CI, run on the routed layouts: the partition's utilization, and the top's
# outline and channels.
floorplan-final-part:
	test -f $(OWN_PART_DEF) || { echo "FLOORPLAN CHECK NOT RUN: no routed partition $(OWN_PART_DEF)"; exit 1; }
	mkdir -p $(OWN)
	CEP_DEF=$(OWN_PART_DEF) CEP_CONFIG=flow/cep_part/config.mk CEP_LEVEL=part CEP_PENDING=signoff/pending \
	  $(FLOORPLAN_CHECK) > $(OWN)/floorplan_final_part.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^generated" $(OWN)/floorplan_final_part.log; exit $$status

floorplan-final-top:
	test -f $(OWN_TOP_DEF) || { echo "FLOORPLAN CHECK NOT RUN: the top has no routed layout ($(OWN_TOP_DEF))"; exit 1; }
	mkdir -p $(OWN)
	CEP_DEF=$(OWN_TOP_DEF) CEP_CONFIG=flow/cep_top/config.mk CEP_LEVEL=top CEP_PENDING=signoff/pending \
	  CEP_LEFS='$(TOP_LEFS)' $(PNR) scripts/check_floorplan.tcl > $(OWN)/floorplan_final_top.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^generated" $(OWN)/floorplan_final_top.log; exit $$status

# Bad inputs: the broken top outline of tests/cases (1,100 by 800 um, a 74 um channel) and the
# broken partition floorplan (two cells in its core).
floorplan-final-bad:
	mkdir -p $(OWN)
	CEP_DEF=tests/cases/floorplan_bad_top_outline/placed.def CEP_CONFIG=tests/cases/floorplan_bad_top_outline/config.mk \
	  CEP_LEVEL=top CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_64_LEF) tests/cases/floorplan_bad_top_outline/partition.lef' \
	  $(PNR) scripts/check_floorplan.tcl > $(OWN)/floorplan_bad_top.log 2>&1; status=$$?; \
	  grep "outline\|channel\|FAILED" $(OWN)/floorplan_bad_top.log; [ $$status -ne 0 ] \
	  && grep -q "FAULT: the outline is 1100 by 800 um, 1.38 wide per tall" $(OWN)/floorplan_bad_top.log \
	  && grep -q "FAULT: the channel below u_part0 is 74.00 um, over the 30 um limit" $(OWN)/floorplan_bad_top.log \
	  && tail -n 1 $(OWN)/floorplan_bad_top.log | grep -q "^FLOORPLAN CHECK FAILED: .*, widest channel 74.00 um"
	CEP_DEF=tests/cases/floorplan_bad/placed.def CEP_CONFIG=tests/cases/floorplan_bad/config.mk CEP_LEVEL=part \
	  $(FLOORPLAN_CHECK) > $(OWN)/floorplan_bad_part.log 2>&1; status=$$?; \
	  grep "utilization\|FAILED" $(OWN)/floorplan_bad_part.log; [ $$status -ne 0 ] \
	  && grep -q "FAULT: utilization 0.0% is more than 3 points from 52%" $(OWN)/floorplan_bad_part.log \
	  && tail -n 1 $(OWN)/floorplan_bad_part.log | grep -q "^FLOORPLAN CHECK FAILED: .*; utilization 0.0%"

# Spare cells
# The spare clusters of a level against their rules (scripts/check_spares.tcl): the placed
# partition of this build for CI, and the routed databases of both levels, which SPARE_PART_ODB and
# SPARE_TOP_ODB can take from another build. The lists for the hand-off come from the same routed
# databases.
.PHONY: spare-cells-placed-part spare-cells-part spare-cells-top spare-cells-bad spare-list-part spare-list-top

SPARES_OUT := $(BUILD)/spares
SPARE_PART_ODB ?= $(PART_ECO_RESULTS)/6_final.odb
SPARE_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb

# $(call spare_check,ODB,LEVEL,LOG)
define spare_check
	mkdir -p $(SPARES_OUT)
	CEP_ODB=$(1) CEP_LEVEL=$(2) $(PNR) scripts/check_spares.tcl > $(3) 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^generated" $(3); \
	  [ $$status -eq 0 ] && tail -n 1 $(3) | grep -q "^SPARE CELLS PASS"
endef

spare-cells-placed-part: $(PART_PLACED)
	$(call spare_check,$(PART_RESULTS)/3_5_place_dp.odb,part,$(SPARES_OUT)/placed_part.log)

spare-cells-part:
	$(call spare_check,$(SPARE_PART_ODB),part,$(SPARES_OUT)/part.log)

spare-cells-top:
	$(call spare_check,$(SPARE_TOP_ODB),top,$(SPARES_OUT)/top.log)

# $(call spare_list,ODB,LEVEL,DESIGN)
define spare_list
	mkdir -p $(SPARES_OUT)
	CEP_ODB=$(1) CEP_LEVEL=$(2) CEP_OUT=$(SPARES_OUT)/$(3)_spares.txt $(PNR) scripts/spare_list.tcl \
	  > $(SPARES_OUT)/$(3)_list.log 2>&1 || { tail -20 $(SPARES_OUT)/$(3)_list.log; exit 1; }
	grep "^spare list" $(SPARES_OUT)/$(3)_list.log
endef

spare-list-part:
	$(call spare_list,$(SPARE_PART_ODB),part,cep_part)

spare-list-top:
	$(call spare_list,$(SPARE_TOP_ODB),top,cep_top)

# Bad input: a copy of a level with one fault of each kind, made by scripts/spare_break.tcl, which
# names what it broke in broken.txt. A tie input on a design net, a spare output driving a design
# pin, dont_touch off a gate and on a flop, a spare deleted, a flop behind a clock gate and the
# clusters around one cell moved away must each be reported. The placed partition is broken where
# the build has one (CI), the routed one otherwise.
SPARE_BAD := $(SPARES_OUT)/bad
SPARE_BAD_ODB ?=
SPARE_BAD_LEVEL ?= part

spare-cells-bad:
	rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	odb='$(SPARE_BAD_ODB)'; [ -n "$$odb" ] || odb=$(PART_RESULTS)/3_5_place_dp.odb; \
	  [ -f $$odb ] || [ -n '$(SPARE_BAD_ODB)' ] || odb=$(PART_ECO_RESULTS)/6_final.odb; \
	  test -f $$odb || { echo "SPARE CELLS NOT RUN: no database $$odb"; exit 1; }; \
	  echo "spare break: from $$odb"; \
	  CEP_ODB=$$odb CEP_OUT=$(SPARE_BAD) $(PNR) scripts/spare_break.tcl > $(SPARE_BAD)/break.log 2>&1 \
	  || { tail -20 $(SPARE_BAD)/break.log; exit 1; }
	grep "^spare break" $(SPARE_BAD)/break.log
	CEP_ODB=$(SPARE_BAD)/broken.odb CEP_LEVEL=$(SPARE_BAD_LEVEL) $(PNR) scripts/check_spares.tcl \
	  > $(SPARE_BAD)/check.log 2>&1; status=$$?; \
	  grep "^SPARES FAULT\|^SPARE CELLS" $(SPARE_BAD)/check.log; \
	  broken() { awk -v key=$$1 '$$1 == key { sub(/^[^ ]+ /, ""); print; exit }' $(SPARE_BAD)/broken.txt; }; \
	  missing=0; \
	  seen() { grep -qF -- "$$1" $(SPARE_BAD)/check.log || { echo "not reported: $$1"; missing=$$((missing + 1)); }; }; \
	  seen "SPARES FAULT ties: $$(broken tie_pin) is on $$(broken tie_net), not on spare_$$(broken tie_group)_one"; \
	  seen "SPARES FAULT outputs: $$(broken output_pin) drives $$(broken output_load)"; \
	  seen "SPARES FAULT dont_touch: $$(broken untouched) is not dont_touch"; \
	  seen "SPARES FAULT dont_touch: $$(broken touched) is a flop and must not be dont_touch"; \
	  seen "cluster $$(broken deleted_group) holds 0 xor2_1 (not 1)"; \
	  seen "SPARES FAULT clock: $$(broken gated)/CLK reaches clock gate $$(broken gate)"; \
	  seen "SPARES FAULT coverage: $$(broken farthest) at "; \
	  [ $$status -ne 0 ] && [ $$missing -eq 0 ] && tail -n 1 $(SPARE_BAD)/check.log | grep -q "^SPARE CELLS FAIL: "

# Strict antenna deck
# The kit's antenna deck takes a net as protected when any diffusion is on it, even a driver that
# only a higher metal joins, and the top's router sees a partition only through its abstract. So
# both final GDS also get a copy of the deck, made at run time, in which each layer's ratio counts
# until a diode has joined the net. The top is checked merged with the partition's and the SRAMs'
# own GDS, as its sign-off configuration names them.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_LIMIT ?= 7200
OWN_PART_GDS ?= $(BUILD)/cep_part/final.gds
OWN_TOP_GDS ?= $(BUILD)/cep_top/final.gds
ANTENNA_STRICT = $(PYTHON) scripts/antenna_strict.py --threads $(THREADS) --limit $(ANTENNA_LIMIT) --deck $(ANTENNA_DECK)

antenna-strict-part:
	$(ANTENNA_STRICT) $(OWN_PART_GDS) cep_part $(OWN)/antenna_strict_part

antenna-strict-top:
	$(ANTENNA_STRICT) --config signoff/cep_top.toml $(OWN_TOP_GDS) cep_top $(OWN)/antenna_strict_top

# Bad inputs: a 400 um Metal2 wire into an inverter's gate, whose driver joins it only on Metal3,
# beside the same net with a diode on Metal2, and a diode cell without its NWell. The kit's deck
# must pass the wires, and the copy must fail the first net's two gates alone and the diode's Ant.i.
OWN_ANTENNA_BAD := $(OWN)/antenna_strict_bad

antenna-strict-bad:
	rm -rf $(OWN_ANTENNA_BAD) && mkdir -p $(OWN_ANTENNA_BAD)/kit
	$(PYTHON) tests/cases/antenna_wire.py $(KIT_MODELS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(OWN_ANTENNA_BAD)/wire.gds $(OWN_ANTENNA_BAD)/well.gds
	klayout -b -r $(ANTENNA_DECK) -rd input=$(OWN_ANTENNA_BAD)/wire.gds -rd topcell=antenna_wire \
	  -rd report=$(OWN_ANTENNA_BAD)/kit/report.lyrdb -rd threads=1 -rd log=/dev/null > $(OWN_ANTENNA_BAD)/kit/klayout.log 2>&1
	grep -q "<name>Ant.i</name>" $(OWN_ANTENNA_BAD)/kit/report.lyrdb && ! grep -q "<item>" $(OWN_ANTENNA_BAD)/kit/report.lyrdb \
	  && echo "antenna wire: the kit's deck passes it"
	$(ANTENNA_STRICT) $(OWN_ANTENNA_BAD)/wire.gds antenna_wire $(OWN_ANTENNA_BAD)/wire > $(OWN_ANTENNA_BAD)/wire.log; \
	  status=$$?; grep -v " 0 *- *$$" $(OWN_ANTENNA_BAD)/wire.log; [ $$status -eq 1 ] \
	  && grep -Eq "^Ant.b_Metal2 +2 +491\.[0-9]+ +\(400\.72, [0-9.]+\) in antenna_wire" $(OWN_ANTENNA_BAD)/wire.log \
	  && tail -n 1 $(OWN_ANTENNA_BAD)/wire.log | grep -q "^ANTENNA STRICT FAIL: 2 gates or shapes over the allowance"
	$(ANTENNA_STRICT) $(OWN_ANTENNA_BAD)/well.gds antenna_well $(OWN_ANTENNA_BAD)/well > $(OWN_ANTENNA_BAD)/well.log; \
	  status=$$?; grep -v " 0 *- *$$" $(OWN_ANTENNA_BAD)/well.log; [ $$status -eq 1 ] \
	  && grep -Eq "^Ant.i +1 " $(OWN_ANTENNA_BAD)/well.log \
	  && tail -n 1 $(OWN_ANTENNA_BAD)/well.log | grep -q "^ANTENNA STRICT FAIL: 1 gates or shapes over the allowance"
	@echo "antenna strict: the copy fails the bare wire's two gates and the diode without its well, and passes the wire with a diode"

# Routed netlists and the 133 MHz grade
# The reset check runs on the top's and the partition's routed netlists as the scan shift check
# wrote them, and the grade's flat timing and IR budget read the grade's own sign-off runs of the
# same layouts.
.PHONY: xcheck-layout xcheck-rtl-133 xcheck-layout-133 flat-timing-133 ir-budget-133 own-checks-133

OWN_PART_SIGNOFF_133 ?= $(BUILD)/signoff/cep_part_133
OWN_TOP_SIGNOFF_133 ?= $(BUILD)/signoff/cep_top_133

# $(call xcheck_top_run,DEFINES,FILES,STEM) runs the top's reset testbench on FILES.
xcheck_top_run = mkdir -p $(XCHECK); \
	$(call simulate,xcheck_top_tb,$(MODEL_DEFINES) $(1),$(CELL_MODELS) $(SRAM_MODELS) $(2) scripts/xcheck_top_tb.sv,\
	  $(XCHECK)/$(3).log); status=$$?; \
	tail -n 4 $(XCHECK)/$(3).log; \
	[ $$status -eq 0 ] && tail -n 1 $(XCHECK)/$(3).log | grep -q "^XCHECK PASS"
xcheck_netlists = test -f $(SCAN_PART)/netlist.v && test -f $(SCAN_TOP)/netlist.v \
	|| { echo "XCHECK NOT RUN: no routed netlists, run make scan-shift-top"; exit 1; }

xcheck-layout:
	@$(xcheck_netlists); $(call xcheck_top_run,NETLIST,$(SCAN_PART)/netlist.v $(SCAN_TOP)/netlist.v,top_netlist)

# The core clock at 7.5 ns
xcheck-rtl-133:
	@$(call xcheck_top_run,GRADE_133,$(TOP_RTL),top_133)

xcheck-layout-133:
	@$(xcheck_netlists); $(call xcheck_top_run,NETLIST GRADE_133,$(SCAN_PART)/netlist.v $(SCAN_TOP)/netlist.v,top_netlist_133)

# Flat timing with the grade's constraints of the top, with the worst slack of each class of path
# and the failing endpoints listed
FLAT_TIMING_133 = $(PYTHON) scripts/flat_timing.py --run '$(PNR)' --part $(OWN_PART_DEF) $(OWN_PART_SIGNOFF_133) \
	--instances u_part0 u_part1 u_part2 u_part3 \
	--libs slow '$(OWN_SLOW_LIBS)' --libs fast '$(OWN_FAST_LIBS)' --classes \
	--mode func constraints/cep_top_133_func.sdc --mode shift constraints/cep_top_133_shift.sdc

flat-timing-133:
	$(FLAT_TIMING_133) --out $(OWN)/flat_timing_133 --top $(OWN_TOP_DEF) $(OWN_TOP_SIGNOFF_133)

ir-budget-133:
	$(PYTHON) scripts/check_ir_budget.py 3 cep_part=$(OWN_PART_SIGNOFF_133)/report.json:$(OWN_PART_DEF) \
	  cep_top=$(OWN_TOP_SIGNOFF_133)/report.json:$(OWN_TOP_DEF)

# Scan shift runs at 25 MHz in both grades and the strict antenna deck reads the same GDS, so their
# 115 MHz runs serve both.
own-checks-133:
	@$(call own_run,flat-timing-133 ir-budget-133 xcheck-rtl-133 xcheck-layout-133)

# All of them
# Each check runs in turn whatever the others gave. A failing check that signoff/pending lists
# under its name (dashes as underscores) is marked so, and still counts as failed.
# The strict antenna deck takes most of an hour, so the whole sign-off starts it in the background
# and runs the quick checks alone (own-checks-quick).
OWN_CHECKS_QUICK := flat-timing ir-budget net-capacitance-part net-capacitance-top stage-endpoints-part \
	stage-endpoints-top floorplan-final-part floorplan-final-top spare-cells-part spare-cells-top \
	tpl-reset-check-layout
OWN_CHECKS := $(OWN_CHECKS_QUICK) antenna-strict-part antenna-strict-top
OWN_CHECKS_BAD := flat-timing-bad ir-budget-bad net-capacitance-bad stage-endpoints-bad floorplan-final-bad \
	spare-cells-bad eco-stage-bad antenna-strict-bad grade-bad mutants-1-1-bad tpl-reset-check-bad

own_run = mkdir -p $(OWN); passed=0; failed=0; \
	for target in $(1); do \
	  $(MAKE) --no-print-directory $$target > $(OWN)/$$target.out 2>&1; status=$$?; \
	  key=$$(echo $$target | tr - _); \
	  listed=$$(awk -v key=$$key '$$1 == key { print " (listed in signoff/pending)" }' signoff/pending); \
	  if [ $$status -eq 0 ]; then passed=$$((passed + 1)); verdict=pass; \
	  else failed=$$((failed + 1)); verdict="FAIL$$listed"; fi; \
	  echo "$$target: $$verdict: $$(grep -v '^make' $(OWN)/$$target.out | tail -n 1)"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

own-checks:
	@$(call own_run,$(OWN_CHECKS))

own-checks-bad:
	@$(call own_run,$(OWN_CHECKS_BAD))

own-checks-quick:
	@$(call own_run,$(OWN_CHECKS_QUICK))

# Proofs for mutants that survive the top's bench
# A surviving mutant that no input can show at the ports is proved equal to the RTL instead. The
# mutant is written into a copy of its RTL file at the line that sign-off names, and the script
# stops if that line no longer holds the expected statement. A mutant is proved on the smallest
# module whose ports hide it, which also hides it from the top.
MUTANT_PROOF := $(REAL_BUILD)/mutant_proof
MUTANT_SOURCES := $(MUTANT_PROOF)/sources
MUTANT_LIBS := $(STD_SLOW_LIB) $(SRAM_512_SLOW_LIB) $(SRAM_64_SLOW_LIB)
MUTANT_BUDGET ?= 1200
PACKETIZER_RTL := rtl/cep_pkg.sv rtl/cep_sram_512x64.sv rtl/cep_packetizer.sv
mutant_files = $(patsubst rtl/$(notdir $(2)),$(2),$(1))

.PHONY: mutant-proofs mutant-proof-put-neg mutant-proof-rx-lost mutant-proof-acc-alarm mutant-proof-just-ack \
        mutant-proof-bad mutant-proof-bad-run

# Whole draw 18: u_part0.u_packetizer.put_neg without its reset
PUT_NEG := $(MUTANT_SOURCES)/put_neg/cep_packetizer.sv

mutant-proof-put-neg:
	mkdir -p $(dir $(PUT_NEG))
	$(PYTHON) scripts/mutant_source.py rtl/cep_packetizer.sv $(PUT_NEG) \
	  --edit 199 "put_neg <= 1'b0;" "" --edit 212 "put_neg <= take_neg;" "" \
	  --append "always_ff @(posedge clk) put_neg <= take_neg;"
	$(call mutant_equivalence,cep_packetizer,$(MUTANT_PROOF)/put_neg,$(PACKETIZER_RTL),\
	  $(call mutant_files,$(PACKETIZER_RTL),$(PUT_NEG)),$(MUTANT_LIBS),clk,rst_n,,,$(MUTANT_BUDGET))

# Whole draw 1: u_part1.evt_rx_lost without its reset. The partition's own port shows the stale
# bit while its reset is low, so only the top hides it. u_part1 becomes a copy of the partition
# under another name on both sides, mutated on one, and the other three partitions stay black
# boxes compared at their pins. So does cep_regs: its template SRAM takes write data from
# registers without reset, whose two halves synthesis merges, and with cep_regs inside the proof
# was refused on those SRAM pins in the first frame after the reset.
RX_LOST := $(MUTANT_SOURCES)/rx_lost
RX_LOST_RTL = $(call mutant_files,$(TOP_RTL),$(RX_LOST)/cep_top.sv)

mutant-proof-rx-lost:
	mkdir -p $(RX_LOST)/mutant
	$(PYTHON) scripts/mutant_source.py rtl/cep_part.sv $(RX_LOST)/cep_part_one.sv \
	  --edit 4 "module cep_part" "module cep_part_one"
	$(PYTHON) scripts/mutant_source.py rtl/cep_part.sv $(RX_LOST)/mutant/cep_part_one.sv \
	  --edit 4 "module cep_part" "module cep_part_one" --edit 513 "evt_rx_lost <= '0;" "" \
	  --edit 532 "evt_rx_lost <= evt_rx_lost_d;" "" --append "always_ff @(posedge clk) evt_rx_lost <= evt_rx_lost_d;"
	$(PYTHON) scripts/mutant_source.py rtl/cep_top.sv $(RX_LOST)/cep_top.sv \
	  --edit 503 "cep_part u_part1 (" "cep_part_one u_part1 ("
	$(call mutant_equivalence,cep_top,$(MUTANT_PROOF)/rx_lost,$(RX_LOST_RTL) $(RX_LOST)/cep_part_one.sv,\
	  $(RX_LOST_RTL) $(RX_LOST)/mutant/cep_part_one.sv,$(MUTANT_LIBS),clk pclk,rst_n presetn,scan_en test_mode,\
	  cep_part cep_regs,$(MUTANT_BUDGET))

# Whole draw 0: a restart sets u_part2.u_packetizer.acc_alarm instead of clearing it. spe_alarm is
# free at the packetizer's ports, so the proof takes the partition, whose interpreter alarms every
# byte for some frames after the same restart.
ACC_ALARM := $(MUTANT_SOURCES)/acc_alarm/cep_packetizer.sv

mutant-proof-acc-alarm:
	mkdir -p $(dir $(ACC_ALARM))
	$(PYTHON) scripts/mutant_source.py rtl/cep_packetizer.sv $(ACC_ALARM) \
	  --edit 375 "acc_alarm[k] <= 1'b0;" "acc_alarm[k] <= 1'b1;"
	$(call mutant_equivalence,cep_part,$(MUTANT_PROOF)/acc_alarm,$(PART_RTL),\
	  $(call mutant_files,$(PART_RTL),$(ACC_ALARM)),$(MUTANT_LIBS),clk,rst_n,scan_en test_mode,,$(MUTANT_BUDGET))

# Control draw 101: just_ack[2] of u_part1.u_buffer_mgr stuck at 0, so path 2's request is not
# cleared when the pointer generator makes it. The next evaluation replaces it before the
# generator may justify again, which only the partition shows.
JUST_ACK := $(MUTANT_SOURCES)/just_ack/cep_buffer_mgr.sv

mutant-proof-just-ack:
	mkdir -p $(dir $(JUST_ACK))
	$(PYTHON) scripts/mutant_source.py rtl/cep_buffer_mgr.sv $(JUST_ACK) \
	  --edit 625 "end else if (just_ack[k]) begin" "end else if (just_ack[k] && k != 2) begin"
	$(call mutant_equivalence,cep_part,$(MUTANT_PROOF)/just_ack,$(PART_RTL),\
	  $(call mutant_files,$(PART_RTL),$(JUST_ACK)),$(MUTANT_LIBS),clk,rst_n,scan_en test_mode,,$(MUTANT_BUDGET))

# Bad input: the packetizer's start of packet inverted, which the proof must refute
BAD_SOP := $(MUTANT_SOURCES)/bad/cep_packetizer.sv

mutant-proof-bad-run:
	mkdir -p $(dir $(BAD_SOP))
	$(PYTHON) scripts/mutant_source.py rtl/cep_packetizer.sv $(BAD_SOP) \
	  --edit 674 "assign egr_sop = send_first;" "assign egr_sop = !send_first;"
	$(call mutant_equivalence,cep_packetizer,$(MUTANT_PROOF)/bad,$(PACKETIZER_RTL),\
	  $(call mutant_files,$(PACKETIZER_RTL),$(BAD_SOP)),$(MUTANT_LIBS),clk,rst_n,,,$(MUTANT_BUDGET))

mutant-proof-bad:
	mkdir -p $(MUTANT_PROOF)
	$(MAKE) --no-print-directory mutant-proof-bad-run > $(MUTANT_PROOF)/bad.log 2>&1; status=$$?; \
	  tail -n 4 $(MUTANT_PROOF)/bad.log; [ $$status -ne 0 ] && grep -q "^exit 1 after" $(MUTANT_PROOF)/bad.log
	@echo "mutant proof: the inverted start of packet is refused"

mutant-proofs: mutant-proof-put-neg mutant-proof-rx-lost mutant-proof-acc-alarm mutant-proof-just-ack

# Survivors now caught by the top testbench
# Each mutant is written into copies of the files along its instance path, renamed so that only
# that instance changes, and the run that catches it must end in BENCH FAIL with the message given.
MUTANT_SIM := $(BUILD)/mutant_sim
TOP_BENCH := tb/top_pkg.sv tb/top_line_source.sv tb/top_line_sink.sv tb/cep_top_tb.sv

# $(call mutant_run,NAME,FILES,TEST,MESSAGE)
mutant_run = $(call simulate,cep_top_tb,$(MODEL_DEFINES),$(SRAM_MODELS) $(2) $(TOP_BENCH) +test=$(3) +period_ns=8.695,\
	$(MUTANT_SIM)/$(1).log); grep -E "^ERROR|^BENCH" $(MUTANT_SIM)/$(1).log | head -n 3; \
	grep -q "^BENCH FAIL" $(MUTANT_SIM)/$(1).log && grep -q "$(4)" $(MUTANT_SIM)/$(1).log

.PHONY: mutant-tests mutant-test-upper-low mutant-test-abort

# Whole draw 30: u_part3.u_buffer_mgr.acc_upper_low[2] written on every path's sample
UPPER_LOW := $(MUTANT_SIM)/upper_low

mutant-test-upper-low:
	mkdir -p $(UPPER_LOW)
	$(PYTHON) scripts/mutant_source.py rtl/cep_buffer_mgr.sv $(UPPER_LOW)/cep_buffer_mgr_three.sv \
	  --edit 9 "module cep_buffer_mgr" "module cep_buffer_mgr_three" \
	  --edit 368 "acc_upper_low[path_index(smp2_path)] <= low_upper[LOW_W-1:0];" \
	  "acc_upper_low[path_index(smp2_path)] <= low_upper[LOW_W-1:0]; acc_upper_low[2] <= low_upper[LOW_W-1:0];"
	$(PYTHON) scripts/mutant_source.py rtl/cep_part.sv $(UPPER_LOW)/cep_part_three.sv \
	  --edit 4 "module cep_part" "module cep_part_three" --edit 284 "cep_buffer_mgr u_buffer_mgr (" "cep_buffer_mgr_three u_buffer_mgr ("
	$(PYTHON) scripts/mutant_source.py rtl/cep_top.sv $(UPPER_LOW)/cep_top.sv \
	  --edit 603 "cep_part u_part3 (" "cep_part_three u_part3 ("
	$(call mutant_run,upper_low,$(call mutant_files,$(TOP_RTL),$(UPPER_LOW)/cep_top.sv) \
	  $(UPPER_LOW)/cep_part_three.sv $(UPPER_LOW)/cep_buffer_mgr_three.sv,order,fill 20 bytes below the threshold)

# Control draw 104: the abort of u_part1.u_packetizer without its pop term
ABORT := $(MUTANT_SIM)/abort

mutant-test-abort:
	mkdir -p $(ABORT)
	$(PYTHON) scripts/mutant_source.py rtl/cep_packetizer.sv $(ABORT)/cep_packetizer_one.sv \
	  --edit 6 "module cep_packetizer" "module cep_packetizer_one" \
	  --edit 516 "assign abort = send_busy && send_restart && !send_started && !pop;" \
	  "assign abort = send_busy && send_restart && !send_started;"
	$(PYTHON) scripts/mutant_source.py rtl/cep_part.sv $(ABORT)/cep_part_one.sv \
	  --edit 4 "module cep_part" "module cep_part_one" --edit 477 "cep_packetizer u_packetizer (" "cep_packetizer_one u_packetizer ("
	$(PYTHON) scripts/mutant_source.py rtl/cep_top.sv $(ABORT)/cep_top.sv \
	  --edit 503 "cep_part u_part1 (" "cep_part_one u_part1 ("
	$(call mutant_run,abort,$(call mutant_files,$(TOP_RTL),$(ABORT)/cep_top.sv) \
	  $(ABORT)/cep_part_one.sv $(ABORT)/cep_packetizer_one.sv,disable,TX path 3: egress packet of 281 bytes)

mutant-tests: mutant-test-upper-low mutant-test-abort

# The 133 MHz grade's files against their 115 MHz sources
# Bad input: a copy of the sources whose top period line has drifted must stop the generator.
GRADE_BAD := $(BUILD)/extras/checks/grade_bad

.PHONY: grade-check grade-bad
grade-check:
	$(PYTHON) scripts/grade.py check

grade-bad:
	rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)
	cp -r constraints designs signoff $(GRADE_BAD)/
	sed -i 's/^create_clock -name clk -period 8.695 /create_clock -name clk -period 8.69 /' $(GRADE_BAD)/constraints/cep_top_func.sdc
	$(PYTHON) scripts/grade.py check --source $(GRADE_BAD) > $(GRADE_BAD)/run.log; status=$$?; cat $(GRADE_BAD)/run.log; \
	  [ $$status -ne 0 ] && grep -q "^GRADE FAIL: constraints/cep_top_func.sdc: 0 lines match" $(GRADE_BAD)/run.log

# Each level's own timing at 133 MHz by class of path, from its grade sign-off run: the partition
# alone, and the top with the partitions' views, as the sign-off command times them
CLASSES_133 := $(OWN)/classes_133

# $(call level_classes,NAME,TOP,SIGNOFF,SDC_STEM,EXTRA_SLOW,EXTRA_FAST)
define level_classes
	$(foreach mode,func shift,$(foreach corner,slow fast,
	CEP_LIBS='$(OWN_$(call uc,$(corner))_LIBS) $(if $(filter slow,$(corner)),$(5),$(6))' \
	  CEP_NETLIST=$(3)/layout/final.v CEP_TOP=$(2) \
	  CEP_SPEF=$(3)/parasitics/$(if $(filter slow,$(corner)),slow_1p08V_125C,fast_1p32V_m40C).spef \
	  CEP_SDC=$(4)_$(mode).sdc CEP_MODE=$(mode) CEP_CORNER=$(corner) CEP_OUT=$(CLASSES_133)/$(1)_$(mode)_$(corner) \
	  $(PNR) scripts/level_timing.tcl > $(CLASSES_133)/$(1)_$(mode)_$(corner).log 2>&1 \
	  || { tail -n 20 $(CLASSES_133)/$(1)_$(mode)_$(corner).log; exit 1; }
	grep -q "failing_endpoints" $(CLASSES_133)/$(1)_$(mode)_$(corner).log \
	  || { echo "TIMING CLASSES NOT RUN: $(1) $(mode) $(corner)"; exit 1; }
	grep -h "^level\|^class" $(CLASSES_133)/$(1)_$(mode)_$(corner).log | sed 's/^/$(1) /'))
endef
uc = $(if $(filter slow,$(1)),SLOW,FAST)

.PHONY: timing-classes-133 timing-classes
timing-classes-133:
	rm -rf $(CLASSES_133) && mkdir -p $(CLASSES_133)
	$(call level_classes,cep_part,cep_part,$(OWN_PART_SIGNOFF_133),constraints/cep_part_133,,)
	$(call level_classes,cep_top,cep_top,$(OWN_TOP_SIGNOFF_133),constraints/cep_top_133,$(VIEWS)/cep_part_slow.lib,\
	  $(VIEWS)/cep_part_fast.lib)

# The same at 115 MHz, from the levels' own sign-off runs
timing-classes: CLASSES_133 := $(OWN)/classes_115
timing-classes:
	rm -rf $(CLASSES_133) && mkdir -p $(CLASSES_133)
	$(call level_classes,cep_part,cep_part,$(OWN_PART_SIGNOFF),constraints/cep_part,,)
	$(call level_classes,cep_top,cep_top,$(OWN_TOP_SIGNOFF),constraints/cep_top,$(VIEWS)/cep_part_slow.lib,\
	  $(VIEWS)/cep_part_fast.lib)
