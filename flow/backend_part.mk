# Partition back end: clock tree to GDS, stage timing and sign-off, outside CI
# Included by the Makefile, whose variables these targets use.

include tools/backend.mk

.PHONY: route-part stages-part pictures-route-part signoff-part signoff-group-part

# Work folder
# The back end runs the whole flow from the synthesized netlist in a work folder of its own, so that
# a new placement in $(PART) never pulls a database from under a route in progress. Its placement
# has the same settings as place-part's.
PART_BACK := $(BUILD)/cep_part_route
PART_BACK_RESULTS := $(PART_BACK)/results/ihp-sg13g2/cep_part/base
PART_BACK_LOGS := $(PART_BACK)/logs/ihp-sg13g2/cep_part/base
PART_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cep_part/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(PART_BACK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CEP_ROOT=$(CURDIR) CEP_KIT=$(KIT) \
	CEP_NETLIST=$(PART_NETLIST) CTS_ARGS='$(PART_TREE_ARGS)' GDS_LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map \
	-o $(PART_BACK_RESULTS)/1_2_yosys.v -o $(PART_BACK_RESULTS)/1_2_yosys.sdc

# Outputs that sign-off reads (signoff/cep_part.toml)
PART_FINAL_DEF := $(PART)/final.def
PART_FINAL_GDS := $(PART)/final.gds

# Floorplan to GDS
# The final step's GDS carries pin shapes on the drawing and pin datatypes of every metal, as the
# layer map gives them, and their names on the text datatype.
$(PART_BACK_RESULTS)/6_final.gds: $(PART_NETLIST) $(wildcard flow/cep_part/*) flow/spare_cells.tcl constraints/cep_part_func.sdc \
                   tools/backend.mk
	rm -rf $(PART_BACK)/results $(PART_BACK)/logs $(PART_BACK)/reports $(PART_BACK)/objects
	mkdir -p $(PART_BACK_RESULTS)
	cp $(PART_NETLIST) $(PART_BACK_RESULTS)/1_2_yosys.v
	cp constraints/cep_part_func.sdc $(PART_BACK_RESULTS)/1_2_yosys.sdc
	$(PART_BACK_FLOW) $(PART_BACK_RESULTS)/6_final.gds

route-part: $(PART_FINAL_GDS)
	grep -h "SRAM clock taps\|CTS-0901\|CTS-0102" $(PART_BACK_LOGS)/4_1_cts.log
	grep -h -A10 "GRT-0096" $(PART_BACK_LOGS)/5_1_grt.log | grep "^Total"
	grep -h "Number of violations\|Total wire length =" $(PART_BACK_LOGS)/5_2_route.log | tail -2

# Endpoint slack at each stage
# After the tree and at global route from the flow's own estimates; at sign-off from the
# parasitics that the last sign-off run extracted from the same layout.
PART_STAGES := $(BUILD)/cep_part_stages
PART_SIGNOFF := $(BUILD)/signoff/cep_part
PART_STAGE_SLACK = CEP_SDC=constraints/cep_part_func.sdc CEP_RC=$(LAYER_PARASITICS_FILE) \
	CEP_SLOW_LIBS='$(PART_LIBS)' CEP_FAST_LIBS='$(PART_FAST_LIBS)' $(PNR) flow/stage_slack.tcl
PART_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

stages-part: $(PART_FINAL_GDS)
	mkdir -p $(PART_STAGES)
	CEP_ODB=$(PART_BACK_RESULTS)/4_1_cts.odb CEP_STAGE=tree CEP_OUT=$(PART_STAGES)/tree \
	  $(PART_STAGE_SLACK) > $(PART_STAGES)/tree.log 2>&1 || { tail -20 $(PART_STAGES)/tree.log; exit 1; }
	CEP_ODB=$(PART_BACK_RESULTS)/5_1_grt.odb CEP_STAGE=global_route CEP_OUT=$(PART_STAGES)/global_route \
	  $(PART_STAGE_SLACK) > $(PART_STAGES)/global_route.log 2>&1 || { tail -20 $(PART_STAGES)/global_route.log; exit 1; }
	test "$$(sha256sum < $(PART_FINAL_DEF) | cut -d' ' -f1)" = "$$($(PYTHON) -c 'import json, sys; \
	  print(json.load(open(sys.argv[1]))["inputs"]["build/cep_part/final.def"])' $(PART_SIGNOFF)/report.json)" \
	  || { echo "the last sign-off run in $(PART_SIGNOFF) did not read this layout: run signoff-part first"; exit 1; }
	$(call eco_unchanged,$(PART_ECO_RESULTS),STAGE SLACK)
	CEP_ODB=$(PART_BACK_RESULTS)/6_final.odb CEP_STAGE=signoff CEP_SPEF_DIR=$(PART_SIGNOFF)/parasitics \
	  CEP_OUT=$(PART_STAGES)/signoff $(PART_STAGE_SLACK) > $(PART_STAGES)/signoff.log 2>&1 \
	  || { tail -20 $(PART_STAGES)/signoff.log; exit 1; }
	grep -h "^stage " $(PART_STAGES)/tree.log $(PART_STAGES)/global_route.log $(PART_STAGES)/signoff.log
	$(PYTHON) flow/stage_margins.py $(SIGNOFF_UNCERTAINTY) $(PART_STAGES) | tee $(PART_STAGES)/margins.txt

# Picture of the routed partition
pictures-route-part: $(PART_FINAL_GDS)
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' CEP_DEF=$(PART_FINAL_DEF) \
	  CEP_OUT=$(PART) openroad -no_splash -threads $(THREADS) -exit flow/picture_routed.tcl \
	  > $(PART)/picture_routed.log 2>&1 || { tail -20 $(PART)/picture_routed.log; exit 1; }
	convert $(PART)/final_routed.png -resize 800x $(PART)/final_routed_800.png

# Sign-off of the partition
# The whole run takes long. A group that failed is run again alone with
# 'make signoff-group-part GROUP=name', into a folder of its own.
signoff-part: $(PART_FINAL_GDS)
	signoff run signoff/cep_part.toml --out $(PART_SIGNOFF)

signoff-group-part: $(PART_FINAL_GDS)
	signoff run signoff/cep_part.toml --only $(GROUP) --out $(PART_SIGNOFF)-$(GROUP)

# Sign-off of the same layout at 133 MHz
.PHONY: signoff-part-133
signoff-part-133: $(PART_FINAL_GDS)
	signoff run signoff/cep_part_133.toml --out $(BUILD)/signoff/cep_part_133
