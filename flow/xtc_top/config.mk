export DESIGN_NAME = xtc_top
export DESIGN_NICKNAME = xtc_top
export PLATFORM = asap7

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# design
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
export SDC_FILE = $(TOP_ROOT)/constraints/xtc_top.sdc
export TOP_SDC = $(SDC_FILE)

# tile views, from the make command line
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)

# libraries
# Synthesis and the flow map to LVT and RVT. The grade ECO may also take
# SLVT, so it and the steps after it read all three (FINAL_VT).
export ASAP7_USE_VT = LVT RVT
export FINAL_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# floorplan
# The generated include gives the die, core, halos, pins and density.
-include $(TOP_FLOORPLAN_DIR)/xtc_top.mk
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_cleanup.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power
# POWER_VCD names the workload's port activity, which the router's power
# hook prices in each step that places or repairs.
export POWER_VCD
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/common/power.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_ROOT)/flow/common/power.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/common/power.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/port_buffers.tcl
export TOP_PORT_BUFFER = BUFx3_ASAP7_75t_L
export SCAN_CHAINS = clk 11 hclk 1
export SCAN_FIRST_CHAIN = 96
export SCAN_NOT_LAST = *sync_stage?0?*
export TNS_END_PERCENT = 100

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export TOP_CLOCK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_CLOCK_REPEAT = 60
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaves of up to 24 sinks, where the stock clusters gave a median of 10,
# for less internal power in the leaf buffers.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 50
export TOP_TILE_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# finishing
# The platform gives no density rules, so the empty rows get filler cells and
# the metal layers no fill.
export USE_FILL = 0
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl

# reports
export SKIP_REPORT_METRICS = 1
