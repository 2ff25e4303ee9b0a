# Titlis-CEP build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := $(CURDIR)/build
REAL_BUILD := $(realpath $(BUILD))
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk

.PHONY: all kit synth-part place-part cts-part rc-fit ci-part ci-checks-part equivalence-part early-part \
        check-floorplan bad-inputs check-floorplan-bad check-floorplan-bad-top check-floorplan-bad-top-outline check-ci-bad \
        pictures-part synth-top early-top abstract-part place-top ci-checks-top check-floorplan-top pictures-top

all: place-part

# Kit set-up
KIT := $(BUILD)/kit
FITTED_RC := flow/rc_fitted.tcl
MEASURED_MARGINS := flow/stage_margins.tcl
$(KIT)/kit.mk: flow/kit_setup.tcl $(wildcard $(FITTED_RC)) $(wildcard $(MEASURED_MARGINS))
	tclsh flow/kit_setup.tcl $(PLATFORM_DIR) $(KIT) $(FITTED_RC) $(MEASURED_MARGINS)
include $(KIT)/kit.mk
kit: $(KIT)/kit.mk

# Libraries and views
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_512_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SRAM_64_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
STD_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STD_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_512_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_512_TYP_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_512_FAST_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_64_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Partition: synthesis
PART := $(BUILD)/cep_part
PART_RTL ?= $(call design_files,designs/cep_part.json)
PART_LIBS := $(STD_SLOW_LIB) $(SRAM_512_SLOW_LIB)
PART_NETLIST := $(PART)/synth.v

$(PART_NETLIST): $(PART_RTL) constraints/cep_part_func.sdc tools/synth.tcl $(KIT)/kit.mk
	$(call synthesize,cep_part,$(PART)/synth,constraints/cep_part_func.sdc,$(PART_LIBS),$(PART_RTL),rst_n)
	tclsh tools/cell_count.tcl $(PART)/synth/cells.txt | tee $(PART)/synth/count.txt
	cp $(PART)/synth/synth.v $@

synth-part: $(PART_NETLIST)

# Partition: floorplan to placement
# The flow reads the netlist as given, so its own synthesis steps are marked as done. It stops
# after detailed placement, and both global and legal placement are timed.
PART_RESULTS := $(PART)/results/ihp-sg13g2/cep_part/base
PART_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cep_part/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PART) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CEP_ROOT=$(CURDIR) CEP_KIT=$(KIT) \
	CEP_NETLIST=$(PART_NETLIST) \
	-o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc
PART_PLACED := $(PART)/placed.def
margin_beyond = $(shell echo "$(1) - $(SIGNOFF_UNCERTAINTY)" | bc)
PART_TIMING = CEP_SDC=constraints/cep_part_func.sdc CEP_LIBS='$(PART_LIBS)' \
	CEP_RC=$(LAYER_PARASITICS_FILE) $(PNR) flow/report_placed.tcl

$(PART_PLACED): $(PART_NETLIST) $(wildcard flow/cep_part/*) flow/spare_cells.tcl flow/export.tcl constraints/cep_part_func.sdc
	rm -rf $(PART)/results $(PART)/logs $(PART)/reports $(PART)/objects
	mkdir -p $(PART_RESULTS)
	cp $(PART_NETLIST) $(PART_RESULTS)/1_2_yosys.v
	cp constraints/cep_part_func.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(PART_FLOW) 3_5_place_dp
	CEP_ODB=$(PART_RESULTS)/3_5_place_dp.odb CEP_OUT=$(PART) \
	  $(PNR) flow/export.tcl > $(PART)/export.log 2>&1 || { tail -20 $(PART)/export.log; exit 1; }

place-part: $(PART_PLACED)
	CEP_ODB=$(PART_RESULTS)/3_3_place_gp.odb CEP_REPORT=$(PART)/global_placement \
	  CEP_MARGIN=$(call margin_beyond,$(SETUP_MARGIN_PLACE)) \
	  $(PART_TIMING) > $(PART)/global_placement.log 2>&1 || { tail -20 $(PART)/global_placement.log; exit 1; }
	CEP_ODB=$(PART_RESULTS)/3_5_place_dp.odb CEP_REPORT=$(PART)/detailed_placement \
	  CEP_MARGIN=$(call margin_beyond,$(SETUP_MARGIN_PLACE)) \
	  $(PART_TIMING) > $(PART)/detailed_placement.log 2>&1 || { tail -20 $(PART)/detailed_placement.log; exit 1; }
	grep -H "timing at the slow corner" $(PART)/global_placement.log $(PART)/detailed_placement.log

# Partition: clock tree, outside CI
cts-part: $(PART_PLACED)
	$(PART_FLOW) 4_1_cts
	CEP_ODB=$(PART_RESULTS)/4_1_cts.odb CEP_REPORT=$(PART)/clock_tree CEP_TREE=1 \
	  CEP_MARGIN=$(call margin_beyond,$(SETUP_MARGIN_CTS)) \
	  $(PART_TIMING) > $(PART)/clock_tree.log 2>&1 || { tail -20 $(PART)/clock_tree.log; exit 1; }
	grep -H "timing at the slow corner" $(PART)/clock_tree.log

# Partition: abstract for the top, outside CI
# The views come from the routed partition's final DEF (flow/backend_part.mk), with its wires extracted. Each
# corner is written in a session of its own, from constraints without the driving cells, and with
# the wire capacitance of that corner as sign-off reads it.
VIEWS := $(PART)/views
PART_VIEWS := $(VIEWS)/cep_part.lef $(VIEWS)/cep_part_slow.lib $(VIEWS)/cep_part_typ.lib $(VIEWS)/cep_part_fast.lib
ABSTRACT = CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' CEP_DEF=$(PART)/final.def CEP_SDC=$(VIEWS)/constraints.sdc \
	CEP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CEP_OUT=$(VIEWS) $(PNR) flow/abstract.tcl

$(PART_VIEWS) &: $(PART)/final.gds flow/abstract.tcl constraints/cep_part_func.sdc
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v '^\s*set_driving_cell' constraints/cep_part_func.sdc > $(VIEWS)/constraints.sdc
	CEP_CORNER=slow CEP_CAP_SCALE=1.12 CEP_LEF=1 CEP_LIBS='$(STD_SLOW_LIB) $(SRAM_512_SLOW_LIB)' \
	  $(ABSTRACT) > $(VIEWS)/slow.log 2>&1 || { tail -20 $(VIEWS)/slow.log; exit 1; }
	CEP_CORNER=typ CEP_CAP_SCALE=1.00 CEP_LIBS='$(STD_TYP_LIB) $(SRAM_512_TYP_LIB)' \
	  $(ABSTRACT) > $(VIEWS)/typ.log 2>&1 || { tail -20 $(VIEWS)/typ.log; exit 1; }
	CEP_CORNER=fast CEP_CAP_SCALE=0.88 CEP_LIBS='$(STD_FAST_LIB) $(SRAM_512_FAST_LIB)' \
	  $(ABSTRACT) > $(VIEWS)/fast.log 2>&1 || { tail -20 $(VIEWS)/fast.log; exit 1; }
	grep -h "^abstract" $(VIEWS)/slow.log $(VIEWS)/typ.log $(VIEWS)/fast.log

abstract-part: $(PART_VIEWS)

# Per-layer RC fitted to extraction, outside CI
# Both levels are sampled from their routed work folders, and the capacitance per layer is fitted
# on the global-route estimate's own lengths by layer (flow/rc_fit.py). Both levels are then
# estimated again with the fitted values. The target builds no layout. Its figures are printed
# for the record and not held to the targets, which net-capacitance-part and -top check.
RC_FIT := $(BUILD)/rc_fit
RC_FIT_LEVELS := cep_part cep_top
rc_fit_libs = $(if $(filter cep_part,$(1)),$(PART_LIBS),$(OWN_TOP_SLOW_LIBS))
rc_fit_results = $(if $(filter cep_part,$(1)),$(PART_BACK_RESULTS),$(TOP_BACK_RESULTS))

rc-fit:
	for file in $(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_results,$(level))/5_1_grt.odb \
	  $(call rc_fit_results,$(level))/6_final.odb $(call rc_fit_libs,$(level))) $(LAYER_PARASITICS_FILE); do \
	  test -f $$file || { echo "RC FIT NOT RUN: no $$file"; exit 1; }; \
	done
	$(foreach level,$(RC_FIT_LEVELS),[ $(call rc_fit_results,$(level))/5_1_grt.odb -ot $(call rc_fit_results,$(level))/6_final.odb ] \
	  || { echo "RC FIT NOT RUN: 5_1_grt.odb of $(level) is newer than its 6_final.odb"; exit 1; };)
	rm -rf $(RC_FIT)

# Samples
	$(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_sample,$(level),$(call rc_fit_libs,$(level)),$(call rc_fit_results,$(level))))

# Fit
	$(PYTHON) flow/rc_fit.py $(LAYER_PARASITICS_FILE) $(FITTED_RC) 'make rc-fit' \
	  $(foreach level,$(RC_FIT_LEVELS),$(level)=$(RC_FIT)/$(level))
	tclsh flow/kit_setup.tcl $(PLATFORM_DIR) $(RC_FIT)/kit $(FITTED_RC)

# Estimates with the fitted values
	$(foreach level,$(RC_FIT_LEVELS),$(call rc_fit_compare,$(level),$(call rc_fit_libs,$(level)),$(call rc_fit_results,$(level))))

# $(call rc_fit_sample,LEVEL,LIBS,RESULTS) writes the estimate with the present values, the unit
# estimates and the extraction of one level into $(RC_FIT)/LEVEL.
define rc_fit_sample
	mkdir -p $(RC_FIT)/$(1)/present
	CEP_STEP=estimate CEP_ODB=$(3)/5_1_grt.odb CEP_OUT=$(RC_FIT)/$(1)/present CEP_RC=$(LAYER_PARASITICS_FILE) \
	  CEP_LIBS='$(2)' $(PNR) flow/rc_sample.tcl > $(RC_FIT)/$(1)/present.log 2>&1 \
	  || { tail -20 $(RC_FIT)/$(1)/present.log; exit 1; }
	CEP_STEP=unit CEP_ODB=$(3)/5_1_grt.odb CEP_OUT=$(RC_FIT)/$(1) CEP_RC=$(LAYER_PARASITICS_FILE) \
	  CEP_LIBS='$(2)' $(PNR) flow/rc_sample.tcl > $(RC_FIT)/$(1)/unit.log 2>&1 \
	  || { tail -20 $(RC_FIT)/$(1)/unit.log; exit 1; }
	CEP_STEP=extract CEP_ODB=$(3)/6_final.odb CEP_OUT=$(RC_FIT)/$(1) CEP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  CEP_LIBS='$(2)' $(PNR) flow/rc_sample.tcl > $(RC_FIT)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(RC_FIT)/$(1)/extract.log; exit 1; }

endef

# $(call rc_fit_compare,LEVEL,LIBS,RESULTS) estimates one level with the fitted values and prints
# scripts/check_rc.py's figures for the present and the fitted values. A FAIL is a figure here,
# but a comparison that did not run stops the target.
define rc_fit_compare
	mkdir -p $(RC_FIT)/$(1)/fitted
	CEP_STEP=estimate CEP_ODB=$(3)/5_1_grt.odb CEP_OUT=$(RC_FIT)/$(1)/fitted CEP_RC=$(RC_FIT)/kit/rc.tcl \
	  CEP_LIBS='$(2)' $(PNR) flow/rc_sample.tcl > $(RC_FIT)/$(1)/fitted.log 2>&1 \
	  || { tail -20 $(RC_FIT)/$(1)/fitted.log; exit 1; }
	for values in present fitted; do \
	  $(PYTHON) scripts/check_rc.py $(RC_FIT)/$(1)/$$values/estimate.spef $(RC_FIT)/$(1)/extract.spef \
	    $(RC_FIT)/$(1)/lengths.tsv > $(RC_FIT)/$(1)/$$values/check.log; \
	  echo "== $(1), $$values values"; cat $(RC_FIT)/$(1)/$$values/check.log; \
	  tail -n 1 $(RC_FIT)/$(1)/$$values/check.log | grep -qE "^NET CAPACITANCE (PASS|FAIL):" || exit 1; \
	done

endef

# Partition: checks that CI holds the placed design to
ci-checks-part: $(PART_PLACED)
	for sdc in constraints/cep_part_func.sdc constraints/cep_part_shift.sdc; do \
	  CEP_ODB=$(PART_RESULTS)/3_5_place_dp.odb CEP_LIBS='$(PART_LIBS)' CEP_SDC=$$sdc \
	  CEP_RC=$(LAYER_PARASITICS_FILE) $(PNR) flow/ci_checks.tcl > $(PART)/ci_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep "^CI " $(PART)/ci_$$(basename $$sdc .sdc).log | head -40; \
	  [ $$status -eq 0 ] || exit 1; \
	done

FLOORPLAN_CHECK = CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' $(PNR) scripts/check_floorplan.tcl

check-floorplan: $(PART_PLACED)
	CEP_DEF=$(PART_PLACED) CEP_CONFIG=flow/cep_part/config.mk CEP_LEVEL=part CEP_PENDING=signoff/pending \
	  $(FLOORPLAN_CHECK) > $(PART)/floorplan_check.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^generated" $(PART)/floorplan_check.log; exit $$status

PART_EQ := $(REAL_BUILD)/cep_part/equivalence

equivalence-part: $(PART_PLACED)
	$(call equivalence,cep_part,$(PART_EQ),$(PART)/placed_eq.v,$(PART_LIBS),$(PART_RTL),clk,$(PART)/synth/stages $(PART)/synth/hints)

early-part: $(PART_PLACED)
	signoff run signoff/cep_part.toml --early $(PART_PLACED) --out $(BUILD)/signoff-early/cep_part

ci-part: place-part ci-checks-part check-floorplan spare-cells-placed-part equivalence-part early-part bad-inputs

bad-inputs: check-floorplan-bad check-floorplan-bad-top check-floorplan-bad-top-outline check-ci-bad spare-cells-bad

# Checks seen to fail on bad inputs
check-floorplan-bad:
	CEP_DEF=tests/cases/floorplan_bad/placed.def CEP_CONFIG=tests/cases/floorplan_bad/config.mk CEP_LEVEL=part \
	  $(FLOORPLAN_CHECK) > $(BUILD)/floorplan_bad.log 2>&1; status=$$?; \
	  grep "FAULT\|FAILED" $(BUILD)/floorplan_bad.log; \
	  [ $$status -ne 0 ] && grep -q "line port line_in_data\[0\] is not on the west edge" $(BUILD)/floorplan_bad.log

check-floorplan-bad-top:
	CEP_DEF=tests/cases/floorplan_bad_top/placed.def CEP_CONFIG=tests/cases/floorplan_bad_top/config.mk CEP_LEVEL=top \
	  $(FLOORPLAN_CHECK) > $(BUILD)/floorplan_bad_top.log 2>&1; status=$$?; \
	  grep "FAULT\|FAILED" $(BUILD)/floorplan_bad_top.log; \
	  [ $$status -ne 0 ] && grep -q "u_line0_in_register (sg13g2_dfrbpq_1) is on the net of line0_in_data" $(BUILD)/floorplan_bad_top.log

check-floorplan-bad-top-outline:
	CEP_DEF=tests/cases/floorplan_bad_top_outline/placed.def CEP_CONFIG=tests/cases/floorplan_bad_top_outline/config.mk \
	  CEP_LEVEL=top CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_64_LEF) tests/cases/floorplan_bad_top_outline/partition.lef' \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/floorplan_bad_top_outline.log 2>&1; status=$$?; \
	  grep "FAULT\|FAILED" $(BUILD)/floorplan_bad_top_outline.log; [ $$status -ne 0 ] \
	  && grep -q "u_part1 is MX, not R0" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "the channel below u_part0 is 74.00 um, over the 30 um limit" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "row ROW_channel reaches into the channel below u_part0" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "u_stray stands in the channel below u_part0" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "the template SRAM u_regs.u_template.u_macro is MX, not R0" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "line port line0_in_data\[0\] is not beside u_part0" $(BUILD)/floorplan_bad_top_outline.log \
	  && grep -q "packet port pkt_in_tdata\[0\] is not on the east edge" $(BUILD)/floorplan_bad_top_outline.log

check-ci-bad:
	CEP_DEF=tests/cases/floorplan_bad/placed.def CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' \
	  CEP_LIBS='$(PART_LIBS)' CEP_SDC=tests/cases/floorplan_bad/constraints.sdc CEP_RC=$(LAYER_PARASITICS_FILE) \
	  $(PNR) flow/ci_checks.tcl > $(BUILD)/ci_bad.log 2>&1; status=$$?; \
	  grep "^CI CHECKS" $(BUILD)/ci_bad.log; [ $$status -ne 0 ] \
	  && grep -q "matches nothing: get_ports line_in_strobe" $(BUILD)/ci_bad.log \
	  && grep -q "unconstrained endpoint" $(BUILD)/ci_bad.log \
	  && grep -q "macros u_tx.u_macro and u_jb1.u_macro overlap" $(BUILD)/ci_bad.log \
	  && grep -q "supply pin u_sync.meta/VDD is not on a POWER net" $(BUILD)/ci_bad.log

# Pictures of the placed partition
pictures-part: $(PART_PLACED)
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' CEP_DEF=$(PART_PLACED) \
	  CEP_OUT=$(PART) openroad -no_splash -threads $(THREADS) -exit flow/pictures.tcl > $(PART)/pictures.log 2>&1 \
	  || { tail -20 $(PART)/pictures.log; exit 1; }
	ls $(PART)/*.png

# Top: synthesis and the early sign-off on its netlist
TOP := $(BUILD)/cep_top
TOP_RTL ?= $(call design_files,designs/cep_top.json)
TOP_LIBS := $(STD_SLOW_LIB) $(SRAM_512_SLOW_LIB) $(SRAM_64_SLOW_LIB)

$(TOP)/synth.v: $(TOP_RTL) constraints/cep_top_func.sdc tools/synth.tcl $(KIT)/kit.mk
	$(call synthesize,cep_top,$(TOP)/synth,constraints/cep_top_func.sdc,$(TOP_LIBS),$(TOP_RTL),rst_n presetn,cep_part)
	tclsh tools/cell_count.tcl $(TOP)/synth/cells.txt | tee $(TOP)/synth/count.txt
	cp $(TOP)/synth/synth.v $@

synth-top: $(TOP)/synth.v

early-top: $(TOP)/synth.v
	signoff run signoff/cep_top.toml --early $(TOP)/synth.v --out $(BUILD)/signoff-early/cep_top

# Top: floorplan to placement, on the partition's abstract
# As for the partition, the flow takes the synthesized netlist as given and stops after detailed
# placement. The timing of both placements reads the partition's slow view.
TOP_RESULTS := $(TOP)/results/ihp-sg13g2/cep_top/base
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cep_top/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CEP_ROOT=$(CURDIR) CEP_KIT=$(KIT) \
	CEP_NETLIST=$(TOP)/synth.v CEP_VIEWS=$(VIEWS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_PLACED := $(TOP)/placed.def
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_64_LEF) $(VIEWS)/cep_part.lef
TOP_TIMING = CEP_SDC=constraints/cep_top_func.sdc CEP_LIBS='$(TOP_LIBS) $(VIEWS)/cep_part_slow.lib' \
	CEP_AFTER_SDC=flow/cep_top/partition_clock.tcl CEP_PART_VIEW=$(VIEWS)/cep_part_slow.lib \
	CEP_RC=$(LAYER_PARASITICS_FILE) $(PNR) flow/report_placed.tcl

$(TOP_PLACED): $(TOP)/synth.v $(PART_VIEWS) $(wildcard flow/cep_top/*) $(wildcard flow/cep_part/*) flow/spare_cells.tcl flow/export.tcl \
               constraints/cep_top_func.sdc
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/cep_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) 3_5_place_dp
	CEP_ODB=$(TOP_RESULTS)/3_5_place_dp.odb CEP_OUT=$(TOP) \
	  $(PNR) flow/export.tcl > $(TOP)/export.log 2>&1 || { tail -20 $(TOP)/export.log; exit 1; }

place-top: $(TOP_PLACED)
	CEP_ODB=$(TOP_RESULTS)/3_3_place_gp.odb CEP_REPORT=$(TOP)/global_placement \
	  CEP_MARGIN=$(call margin_beyond,$(SETUP_MARGIN_PLACE)) \
	  $(TOP_TIMING) > $(TOP)/global_placement.log 2>&1 || { tail -20 $(TOP)/global_placement.log; exit 1; }
	CEP_ODB=$(TOP_RESULTS)/3_5_place_dp.odb CEP_REPORT=$(TOP)/detailed_placement \
	  CEP_MARGIN=$(call margin_beyond,$(SETUP_MARGIN_PLACE)) \
	  $(TOP_TIMING) > $(TOP)/detailed_placement.log 2>&1 || { tail -20 $(TOP)/detailed_placement.log; exit 1; }
	grep -H "timing at the slow corner" $(TOP)/global_placement.log $(TOP)/detailed_placement.log

ci-checks-top: $(TOP_PLACED)
	for sdc in constraints/cep_top_func.sdc constraints/cep_top_shift.sdc; do \
	  CEP_ODB=$(TOP_RESULTS)/3_5_place_dp.odb CEP_LIBS='$(TOP_LIBS) $(VIEWS)/cep_part_slow.lib' CEP_SDC=$$sdc \
	  CEP_RC=$(LAYER_PARASITICS_FILE) $(PNR) flow/ci_checks.tcl > $(TOP)/ci_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep "^CI " $(TOP)/ci_$$(basename $$sdc .sdc).log | head -40; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan-top: $(TOP_PLACED)
	CEP_DEF=$(TOP_PLACED) CEP_CONFIG=flow/cep_top/config.mk CEP_LEVEL=top CEP_PENDING=signoff/pending \
	  CEP_LEFS='$(TOP_LEFS)' $(PNR) scripts/check_floorplan.tcl > $(TOP)/floorplan_check.log 2>&1; status=$$?; \
	  grep -v "^\[INFO\|^read\|^generated" $(TOP)/floorplan_check.log; exit $$status

pictures-top: $(TOP_PLACED)
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TOP_LEFS)' CEP_DEF=$(TOP_PLACED) \
	  CEP_OUT=$(TOP) openroad -no_splash -threads $(THREADS) -exit flow/pictures.tcl > $(TOP)/pictures.log 2>&1 \
	  || { tail -20 $(TOP)/pictures.log; exit 1; }
	ls $(TOP)/*.png

# Landing checks: the README's test command
.PHONY: ci
ci:
	bash scripts/ci.sh

# Back ends of both levels and the sign-off checks of the project's own, outside CI
-include flow/backend_part.mk
-include flow/backend_top.mk
-include scripts/checks.mk
-include model/model.mk
-include flow/handoff.mk
-include scripts/mutants_1_1.mk
-include scripts/interface.mk
-include scripts/tpl_reset.mk

# Whole sign-off of both levels from a clean checkout, outside CI
.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

