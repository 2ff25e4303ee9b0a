# Top back end: clock tree to GDS, stage timing, picture and sign-off, outside CI
# Included by the Makefile after the partition back end, whose variables these targets use.

include tools/backend_top.mk

.PHONY: place-back-top tree-top grt-top route-top stages-top stage-margins pictures-route-top signoff-top signoff-group-top

# Work folder
# As for the partition, the back end runs the flow in a folder of its own, from a copy of the
# synthesized netlist, here on the views of the routed partition. Each stage is a target with the
# hooks that it reads, so a change restarts the flow at the stage that it touches.
TOP_BACK := $(BUILD)/cep_top_route
TOP_BACK_RESULTS := $(TOP_BACK)/results/ihp-sg13g2/cep_top/base
TOP_BACK_LOGS := $(TOP_BACK)/logs/ihp-sg13g2/cep_top/base
TOP_BACK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/cep_top/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(TOP_BACK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CEP_ROOT=$(CURDIR) CEP_KIT=$(KIT) \
	CEP_NETLIST=$(TOP_BACK)/synth.v CEP_VIEWS=$(VIEWS) CEP_PART_GDS=$(PART_FINAL_GDS) \
	CTS_ARGS='$(TOP_TREE_ARGS)' \
	-o $(TOP_BACK_RESULTS)/1_2_yosys.v -o $(TOP_BACK_RESULTS)/1_2_yosys.sdc

TOP_PLACE_HOOKS := $(addprefix flow/cep_top/,config.mk floorplan.tcl partition_clock.tcl macro_place.tcl \
	regions.tcl units.tcl pins.tcl pdn.tcl global_place.tcl west_strip.tcl scan_stitch.tcl detail_place.tcl) \
	$(addprefix flow/cep_part/,scan_swap.tcl tracks.tcl fastroute.tcl) flow/spare_cells.tcl constraints/cep_top_func.sdc
TOP_TREE_HOOKS := $(addprefix flow/cep_top/,tree_prepare.tcl cts.tcl sram_clock.tcl) \
	$(addprefix flow/cep_part/,port_buffers.tcl output_buffers.tcl) tools/backend_top.mk
TOP_GRT_HOOKS := $(addprefix flow/cep_top/,global_route.tcl fastroute.tcl antennas.tcl global_route_final.tcl \
	scan_enable.tcl)

# Outputs that sign-off reads (signoff/cep_top.toml)
TOP_FINAL_DEF := $(TOP)/final.def
TOP_FINAL_GDS := $(TOP)/final.gds

# Floorplan to detailed placement
$(TOP_BACK_RESULTS)/3_place.odb: $(TOP)/synth.v $(PART_VIEWS) $(TOP_PLACE_HOOKS)
	rm -rf $(TOP_BACK)/results $(TOP_BACK)/logs $(TOP_BACK)/reports $(TOP_BACK)/objects
	mkdir -p $(TOP_BACK_RESULTS)
	cp $(TOP)/synth.v $(TOP_BACK)/synth.v
	cp $(TOP)/synth.v $(TOP_BACK_RESULTS)/1_2_yosys.v
	cp constraints/cep_top_func.sdc $(TOP_BACK_RESULTS)/1_2_yosys.sdc
	$(TOP_BACK_FLOW) $@ $(TOP_BACK_RESULTS)/3_place.sdc

# Clock trees and their repair
$(TOP_BACK_RESULTS)/4_cts.odb: $(TOP_BACK_RESULTS)/3_place.odb $(TOP_TREE_HOOKS)
	$(TOP_BACK_FLOW) do-cts

# Global route and its repair
$(TOP_BACK_RESULTS)/5_1_grt.odb: $(TOP_BACK_RESULTS)/4_cts.odb $(TOP_GRT_HOOKS)
	$(TOP_BACK_FLOW) do-5_1_grt

# Detailed route and fill
$(TOP_BACK_RESULTS)/5_route.odb: $(TOP_BACK_RESULTS)/5_1_grt.odb
	$(TOP_BACK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database and GDS
# The stream merges the template SRAM's and the routed partition's GDS, and the layer map puts every
# pin shape on the drawing and the pin datatype of its metal, with its name on the text datatype.
$(TOP_BACK_RESULTS)/6_final.gds: $(TOP_BACK_RESULTS)/5_route.odb $(PART_FINAL_GDS)
	$(TOP_BACK_FLOW) do-finish do-gds

place-back-top: $(TOP_BACK_RESULTS)/3_place.odb
	grep -h "antennas\|regions:\|macro placement:" $(TOP_BACK_LOGS)/2_*.log | head -20

tree-top: $(TOP_BACK_RESULTS)/4_cts.odb
	grep -h "^tree:\|SRAM clock tap\|CTS-0901\|CTS-0102" $(TOP_BACK_LOGS)/4_1_cts.log

grt-top: $(TOP_BACK_RESULTS)/5_1_grt.odb
	grep -h "^antennas:" $(TOP_BACK_LOGS)/5_1_grt.log
	grep -h -A10 "GRT-0096" $(TOP_BACK_LOGS)/5_1_grt.log | tail -11

route-top: $(TOP_FINAL_GDS)
	grep -h "Number of violations\|Total wire length =" $(TOP_BACK_LOGS)/5_2_route.log | tail -2

# Endpoint slack at each stage, as for the partition
TOP_STAGES := $(BUILD)/cep_top_stages
TOP_SIGNOFF := $(BUILD)/signoff/cep_top
TOP_STAGE_SLACK = CEP_SDC=constraints/cep_top_func.sdc CEP_RC=$(LAYER_PARASITICS_FILE) \
	CEP_SLOW_LIBS='$(TOP_LIBS) $(VIEWS)/cep_part_slow.lib' \
	CEP_FAST_LIBS='$(STD_FAST_LIB) $(SRAM_512_FAST_LIB) $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib $(VIEWS)/cep_part_fast.lib' \
	$(PNR) flow/stage_slack.tcl

stages-top: $(TOP_FINAL_GDS)
	mkdir -p $(TOP_STAGES)
	CEP_ODB=$(TOP_BACK_RESULTS)/4_1_cts.odb CEP_STAGE=tree CEP_OUT=$(TOP_STAGES)/tree \
	  $(TOP_STAGE_SLACK) > $(TOP_STAGES)/tree.log 2>&1 || { tail -20 $(TOP_STAGES)/tree.log; exit 1; }
	CEP_ODB=$(TOP_BACK_RESULTS)/5_1_grt.odb CEP_STAGE=global_route CEP_OUT=$(TOP_STAGES)/global_route \
	  $(TOP_STAGE_SLACK) > $(TOP_STAGES)/global_route.log 2>&1 || { tail -20 $(TOP_STAGES)/global_route.log; exit 1; }
	test "$$(sha256sum < $(TOP_FINAL_DEF) | cut -d' ' -f1)" = "$$($(PYTHON) -c 'import json, sys; \
	  print(json.load(open(sys.argv[1]))["inputs"]["build/cep_top/final.def"])' $(TOP_SIGNOFF)/report.json)" \
	  || { echo "the last sign-off run in $(TOP_SIGNOFF) did not read this layout: run signoff-top first"; exit 1; }
	$(call eco_unchanged,$(TOP_ECO_RESULTS),STAGE SLACK)
	CEP_ODB=$(TOP_BACK_RESULTS)/6_final.odb CEP_STAGE=signoff CEP_SPEF_DIR=$(TOP_SIGNOFF)/parasitics \
	  CEP_OUT=$(TOP_STAGES)/signoff $(TOP_STAGE_SLACK) > $(TOP_STAGES)/signoff.log 2>&1 \
	  || { tail -20 $(TOP_STAGES)/signoff.log; exit 1; }
	grep -h "^stage " $(TOP_STAGES)/tree.log $(TOP_STAGES)/global_route.log $(TOP_STAGES)/signoff.log
	$(PYTHON) flow/stage_margins.py $(SIGNOFF_UNCERTAINTY) $(TOP_STAGES) | tee $(TOP_STAGES)/margins.txt

# Stage margins of both levels
# The endpoint tables of both levels give each stage's largest optimism against sign-off, and the
# kit set-up takes the margins from the file written here. Every layout then changes with them.
stage-margins: stages-part stages-top
	$(PYTHON) flow/stage_margins.py $(SIGNOFF_UNCERTAINTY) $(PART_STAGES) $(TOP_STAGES) --tcl $(MEASURED_MARGINS) \
	  | tee $(BUILD)/stage_margins.txt

# Picture of the routed top
pictures-route-top: $(TOP_FINAL_GDS)
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TOP_LEFS)' CEP_DEF=$(TOP_FINAL_DEF) \
	  CEP_OUT=$(TOP) openroad -no_splash -threads $(THREADS) -exit flow/picture_routed.tcl \
	  > $(TOP)/picture_routed.log 2>&1 || { tail -20 $(TOP)/picture_routed.log; exit 1; }
	convert $(TOP)/final_routed.png -resize 800x $(TOP)/final_routed_800.png

# Sign-off of the top
# It reads the partition's own sign-off run, so that runs first. A group that failed is run again
# alone with 'make signoff-group-top GROUP=name', into a folder of its own.
signoff-top: $(TOP_FINAL_GDS)
	signoff run signoff/cep_top.toml --out $(TOP_SIGNOFF)

signoff-group-top: $(TOP_FINAL_GDS)
	signoff run signoff/cep_top.toml --only $(GROUP) --out $(TOP_SIGNOFF)-$(GROUP)

# Sign-off of the same layout at 133 MHz, with the partition's run at that grade
.PHONY: signoff-top-133
signoff-top-133: $(TOP_FINAL_GDS)
	signoff run signoff/cep_top_133.toml --out $(BUILD)/signoff/cep_top_133

# Post-route ECO stage of both levels
include flow/eco.mk

# Pictures of both routed levels with their spare cells alone beside the macros
.PHONY: pictures-spares
pictures-spares: $(PART_FINAL_GDS) $(TOP_FINAL_GDS)
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TECH_LEF) $(CELL_LEF) $(SRAM_512_LEF)' CEP_DEF=$(PART_FINAL_DEF) \
	  CEP_OUT=$(PART)/spares.png CEP_RESOLUTION=1.0 openroad -no_splash -threads $(THREADS) -exit \
	  flow/picture_spares.tcl > $(PART)/picture_spares.log 2>&1 || { tail -20 $(PART)/picture_spares.log; exit 1; }
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TOP_LEFS)' CEP_DEF=$(TOP_FINAL_DEF) \
	  CEP_OUT=$(TOP)/spares.png CEP_RESOLUTION=1.25 openroad -no_splash -threads $(THREADS) -exit \
	  flow/picture_spares.tcl > $(TOP)/picture_spares.log 2>&1 || { tail -20 $(TOP)/picture_spares.log; exit 1; }
	grep -h "^spare picture" $(PART)/picture_spares.log $(TOP)/picture_spares.log
