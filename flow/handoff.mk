# Hand-off views of both levels, outside CI
# Included by the Makefile, whose variables these targets use.

.PHONY: handoff handoff-bad

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Sources
# Each level is read from the DEF and GDS that sign-off reads, with the partition views that the
# top's sign-off used. A later stage that rewrites them feeds the views without a change here, and
# any other layout can be named on the command line.
HANDOFF_PART_DEF ?= $(PART_FINAL_DEF)
HANDOFF_PART_GDS ?= $(PART_FINAL_GDS)
HANDOFF_TOP_DEF ?= $(TOP_FINAL_DEF)
HANDOFF_TOP_GDS ?= $(TOP_FINAL_GDS)
HANDOFF_PART_VIEWS ?= $(VIEWS)
HANDOFF_PART_SIGNOFF ?= $(PART_SIGNOFF)
HANDOFF_TOP_SIGNOFF ?= $(TOP_SIGNOFF)

# The 133 MHz grade: the same layouts and views, its own SDC, compared with its own sign-off runs
HANDOFF_GRADE := 133
HANDOFF_PART_133_SIGNOFF ?= $(BUILD)/signoff/cep_part_133
HANDOFF_TOP_133_SIGNOFF ?= $(BUILD)/signoff/cep_top_133
HANDOFF_PART_133_DEF = $(HANDOFF_PART_DEF)
HANDOFF_TOP_133_DEF = $(HANDOFF_TOP_DEF)
SRAM_GDS_DIR := $(PLATFORM_DIR)/gds

HANDOFF_SOURCES = $(HANDOFF_PART_DEF) $(HANDOFF_PART_GDS) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) \
	$(HANDOFF_PART_VIEWS)/cep_part.lef $(foreach corner,slow typ fast,$(HANDOFF_PART_VIEWS)/cep_part_$(corner).lib) \
	$(HANDOFF_PART_SIGNOFF)/report.json $(HANDOFF_TOP_SIGNOFF)/report.json \
	$(HANDOFF_PART_133_SIGNOFF)/report.json $(HANDOFF_TOP_133_SIGNOFF)/report.json

# Corners
# Sign-off extracts these three, with the nominal rules' capacitance scaled as below.
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCALE_slow := 1.12
HANDOFF_SCALE_typ := 1.00
HANDOFF_SCALE_fast := 0.88
HANDOFF_LABEL_slow := slow corner (1.08 V, 125 C)
HANDOFF_LABEL_typ := typical corner (1.20 V, 25 C)
HANDOFF_LABEL_fast := fast corner (1.32 V, -40 C)

handoff_cells = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
handoff_sram = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(2).lib
HANDOFF_LIB_CORNER_slow := slow_1p08V_125C
HANDOFF_LIB_CORNER_typ := typ_1p20V_25C
HANDOFF_LIB_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
handoff_part_libs = $(call handoff_cells,$(HANDOFF_LIB_CORNER_$(1))) \
	$(call handoff_sram,512x64,$(HANDOFF_SRAM_CORNER_$(1)))
handoff_top_libs = $(call handoff_cells,$(HANDOFF_LIB_CORNER_$(1))) \
	$(call handoff_sram,64x64,$(HANDOFF_SRAM_CORNER_$(1))) $(HANDOFF_PART_VIEWS)/cep_part_$(1).lib

# Levels
HANDOFF_PART_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)
HANDOFF_TOP_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_64_LEF) $(HANDOFF_PART_VIEWS)/cep_part.lef
HANDOFF_cep_part_LEFS = $(HANDOFF_PART_LEFS)
HANDOFF_cep_top_LEFS = $(HANDOFF_TOP_LEFS)

# The partition's TopMetal1 carries only its supply pins. At the top, TopMetal1 also carries the
# rows' feeds and the partitions' straps, which are no pins of the top, so it stays blocked there.
HANDOFF_PART_OBSTRUCT := Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_TOP_OBSTRUCT := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# Ports compared with sign-off: some of each budget group, those whose worst path sign-off names
HANDOFF_PART_INPUTS := line_in_data[0] line_out_req ing_data[0] ing_valid cfg_enable[0]
HANDOFF_PART_OUTPUTS := line_out_data[1] line_out_j1 egr_data[0] ing_ready evt_tx_packet[0]
HANDOFF_TOP_INPUTS := line0_in_data[0] line3_out_req pkt_in_tdata[0] pkt_in_tvalid apb_psel
HANDOFF_TOP_OUTPUTS := line0_out_data[0] pkt_out_tdata[0] pkt_in_tready apb_prdata[0] apb_pready

# $(call handoff_level,LEVEL,DEF,LEFS,LIBS,OBSTRUCT,CLOCKS,INPUTS,OUTPUTS) writes the level's
# timing views, SPEF, netlists and LEF, its SDC of both modes at each corner, and times each view
# alone and the layout under the functional SDC of its corner.
define handoff_level
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	grep -v '^\s*set_driving_cell' constraints/$(1)_func.sdc > $(HANDOFF_WORK)/$(1)/model_constraints.sdc

# Views, one session a corner
	$(foreach corner,$(HANDOFF_CORNERS),
	CEP_LEFS='$(3)' CEP_DEF=$(2) CEP_LIBS='$(call $(4),$(corner))' CEP_SDC=$(HANDOFF_WORK)/$(1)/model_constraints.sdc \
	  CEP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CEP_CAP_SCALE=$(HANDOFF_SCALE_$(corner)) CEP_CORNER=$(corner) \
	  CEP_OUT=$(HANDOFF)/$(1) $(if $(filter slow,$(corner)),CEP_PHYSICAL=1 CEP_OBSTRUCT='$(5)') \
	  $(PNR) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/views_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/views_$(corner).log; exit 1; }
	grep -h "^handoff" $(HANDOFF_WORK)/$(1)/views_$(corner).log)

# Clock arrivals under the level's own constraints
	$(foreach corner,$(HANDOFF_CORNERS),
	CEP_LEFS='$(3)' CEP_DEF=$(2) CEP_LIBS='$(call $(4),$(corner))' CEP_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef \
	  CEP_SDC=constraints/$(1)_func.sdc CEP_CORNER=$(corner) CEP_TABLE=$(HANDOFF_WORK)/$(1)/clocks_$(corner).tsv \
	  $(PNR) flow/handoff_clocks.tcl > $(HANDOFF_WORK)/$(1)/clocks_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/clocks_$(corner).log; exit 1; }
	grep -h "^handoff" $(HANDOFF_WORK)/$(1)/clocks_$(corner).log)
	{ head -n 1 $(HANDOFF_WORK)/$(1)/clocks_slow.tsv; \
	  for corner in $(HANDOFF_CORNERS); do tail -n +2 $(HANDOFF_WORK)/$(1)/clocks_$$corner.tsv; done; } \
	  > $(HANDOFF_WORK)/$(1)/clocks.tsv

# Stand-alone SDC
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,
	$(PYTHON) scripts/handoff_sdc.py constraints/$(1)_$(mode).sdc $(HANDOFF_WORK)/$(1)/clocks.tsv $(corner) \
	  '$(mode) mode, $(HANDOFF_LABEL_$(corner))' $(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

# Each view timed alone
# The SRAM pin limit of the SDC names pins inside the level, which the view does not have.
	$(PYTHON) scripts/handoff_wrapper.py $(HANDOFF)/$(1)/$(1).v $(1) $(HANDOFF_WORK)/$(1)/wrapper.v
	$(foreach corner,$(HANDOFF_CORNERS),
	grep -v 'u_macro/A_DOUT' $(HANDOFF)/$(1)/$(1)_func_$(corner).sdc > $(HANDOFF_WORK)/$(1)/model_$(corner).sdc
	CEP_LIBS='$(call handoff_cells,$(HANDOFF_LIB_CORNER_$(corner)))' CEP_VIEW=$(HANDOFF)/$(1)/$(1)_$(corner).lib \
	  CEP_WRAPPER=$(HANDOFF_WORK)/$(1)/wrapper.v CEP_TOP=$(1)_view CEP_SDC=$(HANDOFF_WORK)/$(1)/model_$(corner).sdc \
	  CEP_INPUTS='$(7)' CEP_OUTPUTS='$(8)' CEP_CLOCKS='$(6)' CEP_TABLE=$(HANDOFF_WORK)/$(1)/model_$(corner).tsv \
	  $(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/$(1)/model_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/model_$(corner).log; exit 1; })

# The layout under the same SDC, which separates the view's own error from the numeric budgets'
	$(foreach corner,$(HANDOFF_CORNERS),
	CEP_LIBS='$(call $(4),$(corner))' CEP_LEFS='$(3)' CEP_DEF=$(2) CEP_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef \
	  CEP_SDC=$(HANDOFF)/$(1)/$(1)_func_$(corner).sdc CEP_INPUTS='$(7)' CEP_OUTPUTS='$(8)' CEP_CLOCKS='$(6)' \
	  CEP_TABLE=$(HANDOFF_WORK)/$(1)/layout_$(corner).tsv \
	  $(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/$(1)/layout_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/layout_$(corner).log; exit 1; })

endef

# $(call handoff_grade,LEVEL,DEF,LIBS,CLOCKS,INPUTS,OUTPUTS,GRADE) writes the level's SDC of both modes
# at each corner for another grade from its constraints (constraints/LEVEL_GRADE_MODE.sdc), and
# times the views and the layout under it into a work folder of the grade's own. The views, SPEF
# and clock arrivals are those of handoff_level, since the grade changes no layout.
define handoff_grade
	mkdir -p $(HANDOFF_WORK)/$(1)_$(7)
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,func shift,
	$(PYTHON) scripts/handoff_sdc.py constraints/$(1)_$(7)_$(mode).sdc $(HANDOFF_WORK)/$(1)/clocks.tsv $(corner) \
	  '$(mode) mode, $(7) MHz grade, $(HANDOFF_LABEL_$(corner))' $(HANDOFF)/$(1)/$(1)_$(7)_$(mode)_$(corner).sdc))
	$(foreach corner,$(HANDOFF_CORNERS),
	grep -v 'u_macro/A_DOUT' $(HANDOFF)/$(1)/$(1)_$(7)_func_$(corner).sdc > $(HANDOFF_WORK)/$(1)_$(7)/model_$(corner).sdc
	CEP_LIBS='$(call handoff_cells,$(HANDOFF_LIB_CORNER_$(corner)))' CEP_VIEW=$(HANDOFF)/$(1)/$(1)_$(corner).lib \
	  CEP_WRAPPER=$(HANDOFF_WORK)/$(1)/wrapper.v CEP_TOP=$(1)_view CEP_SDC=$(HANDOFF_WORK)/$(1)_$(7)/model_$(corner).sdc \
	  CEP_INPUTS='$(5)' CEP_OUTPUTS='$(6)' CEP_CLOCKS='$(4)' CEP_TABLE=$(HANDOFF_WORK)/$(1)_$(7)/model_$(corner).tsv \
	  $(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/$(1)_$(7)/model_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(7)/model_$(corner).log; exit 1; })
	$(foreach corner,$(HANDOFF_CORNERS),
	CEP_LIBS='$(call $(3),$(corner))' CEP_LEFS='$(HANDOFF_$(1)_LEFS)' CEP_DEF=$(2) CEP_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef \
	  CEP_SDC=$(HANDOFF)/$(1)/$(1)_$(7)_func_$(corner).sdc CEP_INPUTS='$(5)' CEP_OUTPUTS='$(6)' CEP_CLOCKS='$(4)' \
	  CEP_TABLE=$(HANDOFF_WORK)/$(1)_$(7)/layout_$(corner).tsv \
	  $(PNR) flow/handoff_model.tcl > $(HANDOFF_WORK)/$(1)_$(7)/layout_$(corner).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$(7)/layout_$(corner).log; exit 1; })

endef

handoff:
	for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "HANDOFF NOT BUILT: no $$file"; exit 1; }; \
	done
	$(foreach level,PART TOP PART_133 TOP_133,test "$$(sha256sum < $(HANDOFF_$(level)_DEF) | cut -d' ' -f1)" = "$$($(PYTHON) -c \
	  'import json, sys; print(json.load(open(sys.argv[1]))["inputs"][sys.argv[2]])' $(HANDOFF_$(level)_SIGNOFF)/report.json \
	  $(patsubst $(BUILD)/%,build/%,$(HANDOFF_$(level)_DEF)))" \
	  || { echo "HANDOFF NOT BUILT: $(HANDOFF_$(level)_SIGNOFF) did not sign off $(HANDOFF_$(level)_DEF)"; exit 1; };)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)

# Partition
	$(call handoff_level,cep_part,$(HANDOFF_PART_DEF),$(HANDOFF_PART_LEFS),handoff_part_libs,$(HANDOFF_PART_OBSTRUCT),\
	  clk,$(HANDOFF_PART_INPUTS),$(HANDOFF_PART_OUTPUTS))
	$(call handoff_grade,cep_part,$(HANDOFF_PART_DEF),handoff_part_libs,clk,$(HANDOFF_PART_INPUTS),\
	  $(HANDOFF_PART_OUTPUTS),$(HANDOFF_GRADE))
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py cep_part $(HANDOFF_PART_GDS) $(HANDOFF)/cep_part/cep_part.gds \
	  RM_IHPSG13_1P_512x64_c2_bm_bist=$(SRAM_GDS_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Top
	$(call handoff_level,cep_top,$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_LEFS),handoff_top_libs,$(HANDOFF_TOP_OBSTRUCT),\
	  clk pclk,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_OUTPUTS))
	$(call handoff_grade,cep_top,$(HANDOFF_TOP_DEF),handoff_top_libs,clk pclk,$(HANDOFF_TOP_INPUTS),\
	  $(HANDOFF_TOP_OUTPUTS),$(HANDOFF_GRADE))
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py cep_top $(HANDOFF_TOP_GDS) $(HANDOFF)/cep_top/cep_top.gds \
	  cep_part=$(HANDOFF_PART_GDS) \
	  RM_IHPSG13_1P_512x64_c2_bm_bist=$(SRAM_GDS_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  RM_IHPSG13_1P_64x64_c2_bm_bist=$(SRAM_GDS_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# Spare-cell lists, from the same routed databases
	$(MAKE) --no-print-directory spare-list-part spare-list-top
	cp $(SPARES_OUT)/cep_part_spares.txt $(HANDOFF)/cep_part/
	cp $(SPARES_OUT)/cep_top_spares.txt $(HANDOFF)/cep_top/

# Comparison with sign-off, then the manifest, which fails on a missing or empty view
	status=0; \
	$(PYTHON) scripts/handoff_compare.py cep_part $(HANDOFF_PART_SIGNOFF) $(HANDOFF_WORK)/cep_part $(HANDOFF)/cep_part \
	  clk '$(HANDOFF_PART_INPUTS)' '$(HANDOFF_PART_OUTPUTS)' $(HANDOFF)/comparison_cep_part.txt || status=1; \
	$(PYTHON) scripts/handoff_compare.py cep_top $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_WORK)/cep_top $(HANDOFF)/cep_top \
	  clk,pclk '$(HANDOFF_TOP_INPUTS)' '$(HANDOFF_TOP_OUTPUTS)' $(HANDOFF)/comparison_cep_top.txt || status=1; \
	$(PYTHON) scripts/handoff_compare.py cep_part $(HANDOFF_PART_133_SIGNOFF) $(HANDOFF_WORK)/cep_part_133 $(HANDOFF)/cep_part \
	  clk '$(HANDOFF_PART_INPUTS)' '$(HANDOFF_PART_OUTPUTS)' $(HANDOFF)/comparison_cep_part_133.txt || status=1; \
	$(PYTHON) scripts/handoff_compare.py cep_top $(HANDOFF_TOP_133_SIGNOFF) $(HANDOFF_WORK)/cep_top_133 $(HANDOFF)/cep_top \
	  clk,pclk '$(HANDOFF_TOP_INPUTS)' '$(HANDOFF_TOP_OUTPUTS)' $(HANDOFF)/comparison_cep_top_133.txt || status=1; \
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) \
	  cep_part=$(HANDOFF_PART_DEF),$(HANDOFF_PART_GDS) \
	  cep_top=$(HANDOFF_TOP_DEF),$(HANDOFF_TOP_GDS),$(HANDOFF_PART_VIEWS)/cep_part.lef || status=1; \
	$(MAKE) --no-print-directory interface-compare || status=1; \
	exit $$status

# Bad inputs
# The SDC writer must refuse a budget that it cannot resolve. The comparison must find the fast
# view off its layout when the slow view's timing stands in for it (the trap of several corners in
# one session), and must stop when a figure is missing. The manifest must fail on an empty view.
HANDOFF_BAD := $(BUILD)/handoff_bad

handoff-bad:
	test -f $(HANDOFF)/manifest.txt || { echo "HANDOFF BAD INPUTS NOT RUN: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/sdc
	$(PYTHON) scripts/handoff_sdc.py tests/cases/handoff_bad/constraints.sdc tests/cases/handoff_bad/clocks.tsv slow bad \
	  $(HANDOFF_BAD)/sdc/bad.sdc > $(HANDOFF_BAD)/sdc.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/sdc.log; \
	  [ $$status -ne 0 ] && grep -q "constraints.sdc:6: line not resolved" $(HANDOFF_BAD)/sdc.log

# Comparison
	cp -r $(HANDOFF_WORK)/cep_part $(HANDOFF_BAD)/corner && cp $(HANDOFF_BAD)/corner/model_slow.tsv $(HANDOFF_BAD)/corner/model_fast.tsv
	$(PYTHON) scripts/handoff_compare.py cep_part $(HANDOFF_PART_SIGNOFF) $(HANDOFF_BAD)/corner $(HANDOFF)/cep_part clk \
	  '$(HANDOFF_PART_INPUTS)' '$(HANDOFF_PART_OUTPUTS)' \
	  $(HANDOFF_BAD)/corner.txt > $(HANDOFF_BAD)/corner.log; status=$$?; grep "^fast.*hold.*view off" $(HANDOFF_BAD)/corner.log | head -3; \
	  tail -n 1 $(HANDOFF_BAD)/corner.log; [ $$status -eq 1 ] && grep -q "^fast   line_in_data\[0\] hold slack .* view off" \
	  $(HANDOFF_BAD)/corner.log && tail -n 1 $(HANDOFF_BAD)/corner.log | grep -q "^HANDOFF COMPARISON FAIL cep_part"
	cp -r $(HANDOFF_WORK)/cep_part $(HANDOFF_BAD)/missing && grep -v "ing_ready" $(HANDOFF_WORK)/cep_part/model_typ.tsv \
	  > $(HANDOFF_BAD)/missing/model_typ.tsv
	$(PYTHON) scripts/handoff_compare.py cep_part $(HANDOFF_PART_SIGNOFF) $(HANDOFF_BAD)/missing $(HANDOFF)/cep_part clk \
	  '$(HANDOFF_PART_INPUTS)' '$(HANDOFF_PART_OUTPUTS)' \
	  $(HANDOFF_BAD)/missing.txt > $(HANDOFF_BAD)/missing.log; status=$$?; tail -n 1 $(HANDOFF_BAD)/missing.log; \
	  [ $$status -eq 2 ] && tail -n 1 $(HANDOFF_BAD)/missing.log | grep -q "^HANDOFF COMPARISON NOT RUN: .*no figure for output ing_ready"

# Manifest, on links to the views with one of them emptied
	mkdir -p $(HANDOFF_BAD)/views/cep_part
	for view in $(HANDOFF)/cep_part/*; do ln -s $$view $(HANDOFF_BAD)/views/cep_part/; done
	rm $(HANDOFF_BAD)/views/cep_part/cep_part_typ.lib && touch $(HANDOFF_BAD)/views/cep_part/cep_part_typ.lib
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_BAD)/views cep_part=$(HANDOFF_PART_DEF),$(HANDOFF_PART_GDS) \
	  > $(HANDOFF_BAD)/manifest.log; status=$$?; cat $(HANDOFF_BAD)/manifest.log; \
	  [ $$status -ne 0 ] && grep -q "^HANDOFF FAIL: cep_part/cep_part_typ.lib is missing or empty" $(HANDOFF_BAD)/manifest.log
	$(MAKE) --no-print-directory interface-bad
	@echo "hand-off bad inputs: the SDC writer, the comparison, the manifest and the interface comparison each refused theirs"
