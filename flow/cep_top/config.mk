# cep_top on IHP SG13G2
# The top Makefile passes CEP_ROOT (the checkout), CEP_KIT (the generated kit set-up),
# CEP_NETLIST (the synthesized netlist), CEP_VIEWS (the partition's abstract) and, in the back
# end, CEP_PART_GDS (the routed partition's GDS).

export DESIGN_NAME = cep_top
export DESIGN_NICKNAME = cep_top
export PLATFORM = ihp-sg13g2

include $(CEP_KIT)/kit.mk

HOOKS = $(CEP_ROOT)/flow/cep_top
PART_HOOKS = $(CEP_ROOT)/flow/cep_part

# Inputs
# The partitions come in as their abstract, with the template SRAM beside them.
export SYNTH_NETLIST_FILES = $(CEP_NETLIST)
export SDC_FILE = $(CEP_ROOT)/constraints/cep_top_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $(CEP_VIEWS)/cep_part.lef
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(CEP_VIEWS)/cep_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(CEP_VIEWS)/cep_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(CEP_VIEWS)/cep_part_typ.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# Four partitions of 2,040 by 759.78 um stacked with 20 um channels make 3,099.12 um. The west
# strip is 20.16 um, the east column 540.48 um and the north band 121.44 um from the top
# partition to the core's edge (see runs, R03, for the derivation from the synthesized top). The
# template SRAM's east end stands 240 um short of the column, which leaves the band's own logic
# room beside it, off the passage under it.
export DIE_AREA = 0 0 2610.24 3228.12
export CORE_AREA = 4.8 3.78 2605.44 3224.34
export PARTITION_CHANNEL = 20
export WEST_STRIP = 20.16
export TEMPLATE_SRAM_SET_BACK = 240
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 5
export MAKE_TRACKS = $(PART_HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(PART_HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(HOOKS)/floorplan.tcl
export CEP_PART_VIEW = $(CEP_VIEWS)/cep_part_slow.lib

# Macros, keep-outs and regions
# Rows stop 4.8 um beside a macro, so the west strip keeps 10.56 um of rows for the line
# buffers, and 10 um above and below one, so the channels hold no row at all.
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export MACRO_HALO_X = 4.8
export MACRO_HALO_Y = 10
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(HOOKS)/regions.tcl

# Pins
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins.tcl

# Power grid
export PDN_TCL = $(HOOKS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
# The lattice's bands one cluster deep (under and beside the template SRAM, around the slices)
# hold a cluster every 150 um, so a fix in the register block finds four spare flops within 300 um.
export SPARE_PITCH = 150
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/detail_place.tcl

# Scan
# The top's chains follow the partitions' sixteen: three on clk and one on pclk alone.
export SCAN_CHAINS = 4
export SCAN_CHAIN_FIRST = 16
export SCAN_CLOCKS = clk clk clk pclk

# Clock trees and repair
# The leaves obey the library's fan-out limit of 8. The partitions' clk pins are sinks of the clk
# tree, balanced by the insertion delay in their timing views. The template SRAM is taken off the
# tree and tapped CEP_SRAM_LEAD ahead of the register leaves, as in the partition. Hold into the
# SRAMs needs a margin of 0.1 ns.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export CEP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(HOOKS)/tree_prepare.tcl
export POST_CTS_TCL = $(HOOKS)/cts.tcl
export CEP_SRAM_LEAD = 0.5
export HOLD_SLACK_MARGIN = 0.1

# Slew of repaired nets
# Design repair holds every net to a quarter of the library's 2.5 ns transition limit. With the
# full limit, weak buffers were left on long nets, whose delay then moved by 0.2 to 0.35 ns a stage
# between the global-route estimate and extraction (run R11).
export SLEW_MARGIN = 75

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route_final.tcl

# Fill and stream
# Decap cells next to signal wires break M1.b, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds $(CEP_PART_GDS)
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map

export SKIP_REPORT_METRICS = 1
