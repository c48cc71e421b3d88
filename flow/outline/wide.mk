# The derivative for a landscape slot of 312.0 x 240.0 um (width by height):
# the tile takes its height from the slot and its width from 60% starting
# utilization, and the top is laid out around it (specification, section
# Outline of the wide derivative). It is signed off at 1.0 GHz only. Its
# layouts build in build/xtc_tile_wide and build/xtc_top_wide.
OUTLINE_SUFFIX := _wide
OUTLINE_SLOT := 312.0 240.0
ECO_PERIOD_PS := $(FLOW_PERIOD_PS)
CHECK_PERIODS_PS := $(FLOW_PERIOD_PS)
OUTLINE_TILE_LEVELS := xtc_tile_wide
OUTLINE_TOP_LEVELS := xtc_top_wide
# The strips beside the tiles hold the port buffers too
# (flow/xtc_top/port_strips.tcl).
TILE_OUTLINE_FLOW :=
TOP_OUTLINE_FLOW := TOP_PORT_BUFFERS_IN_STRIPS=1
