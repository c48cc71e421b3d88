export DESIGN_NAME = xtc_tile
export DESIGN_NICKNAME = xtc_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)

# design
export VERILOG_FILES = $(sort $(wildcard $(TILE_ROOT)/rtl/xtc_tile*.sv))
export SDC_FILE = $(TILE_ROOT)/constraints/xtc_tile.sdc
export TILE_SDC = $(SDC_FILE)

# libraries
# Synthesis and the flow map to LVT and RVT. The grade ECO may also take
# SLVT, so it and the steps after it read all three (FINAL_VT).
export ASAP7_USE_VT = LVT RVT
export FINAL_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
# The floorplan generator sizes the outline for 60% utilization of the placed
# cells and places the pins, in the file that TILE_OUTLINE names.
ifneq ($(wildcard $(TILE_OUTLINE)),)
include $(TILE_OUTLINE)
endif
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/straps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# power
# POWER_VCD names the workload's port activity, which the router's power
# hook prices in each step that places or repairs.
export POWER_VCD
export PRE_GLOBAL_PLACE_TCL = $(TILE_ROOT)/flow/common/power.tcl
export PRE_RESIZE_TCL = $(TILE_ROOT)/flow/common/power.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_ROOT)/flow/common/power.tcl
export PRE_CTS_TCL = $(TILE_ROOT)/flow/common/power.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TILE_ROOT)/flow/common/power.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk 6
export SCAN_NOT_LAST = *sync_stage?0?*
export TNS_END_PERCENT = 100

# clock tree
# Leaves of up to 30 sinks within 40 um, from buffers of x4 to x8, took a
# tenth of the tree's power off against the stock clusters (run t5).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
# Hold inside a tile reads a few ps worse in flat timing at the top than in
# the tile alone, so it is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# reports
export SKIP_REPORT_METRICS = 1
