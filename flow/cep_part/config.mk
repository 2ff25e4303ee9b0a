# cep_part on IHP SG13G2
# The top Makefile passes CEP_ROOT (the checkout), CEP_KIT (the generated kit set-up) and
# CEP_NETLIST (the synthesized netlist).

export DESIGN_NAME = cep_part
export DESIGN_NICKNAME = cep_part
export PLATFORM = ihp-sg13g2

include $(CEP_KIT)/kit.mk

HOOKS = $(CEP_ROOT)/flow/cep_part

# Inputs
export SYNTH_NETLIST_FILES = $(CEP_NETLIST)
export SDC_FILE = $(CEP_ROOT)/constraints/cep_part_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# 4,230 sites by 199 rows, one row and ten sites inside the die on each side. The height was
# raised from 172 rows after the first placement came out at 64.5% (see runs, R02).
export DIE_AREA = 0 0 2040.0 759.78
export CORE_AREA = 4.8 3.78 2035.2 756.00
export UTILIZATION_TARGET = 52
export UTILIZATION_TOLERANCE = 3
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl

# Macros and keep-outs
# Rows stop 10 um beside a strip and 5 um off its pin edge, so the capture registers can sit
# close to the pins.
export MACRO_PLACEMENT_TCL = $(HOOKS)/macro_place.tcl
export MACRO_HALO_X = 10
export MACRO_HALO_Y = 5
export MACRO_PLACE_HALO = $(MACRO_HALO_X) $(MACRO_HALO_Y)
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl

# Pins
export POST_MACRO_PLACE_TCL = $(HOOKS)/pins.tcl

# Power grid
export PDN_TCL = $(HOOKS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
export SCAN_CHAINS = 4

# Clock tree and repair
# The leaves obey the library's fan-out limit of 8. No distance between tree buffers is set: 100 um
# made the tree 14 to 20 cells deep, with 1.7 to 2.5 ns of latency. The SRAM strips are taken off
# the tree and tapped 0.5 ns ahead of the register leaves. Hold into the SRAMs needs a margin of
# 0.1 ns.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export CEP_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(HOOKS)/sram_detach.tcl
export POST_CTS_TCL = $(HOOKS)/cts.tcl
export CEP_SRAM_LEAD = 0.5
export HOLD_SLACK_MARGIN = 0.1

# Slew of repaired nets
# Design repair holds every net to a quarter of the library's 2.5 ns transition limit. With the
# full limit, weak buffers were left on long nets, whose delay then moved by 0.2 to 0.35 ns a stage
# between the global-route estimate and extraction (run R11).
export SLEW_MARGIN = 75

export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/repair.tcl

# Spacing of long nets
# Nets over CEP_SPACED_UM of global route are routed at twice the spacing. The guides come out
# about 5% shorter than the routed wire, so the threshold sits below the 100 um of the net
# capacitance target.
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route_final.tcl
export CEP_SPACED_UM = 90

# Fill
# Decap cells next to signal wires break M1.b, so fill is plain filler.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

export SKIP_REPORT_METRICS = 1
