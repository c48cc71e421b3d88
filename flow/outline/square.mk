# The released outline: the squarest tile at 60% starting utilization and a
# die of at most 1.3:1, signed off at both speed grades. Its layouts build in
# build/xtc_tile and build/xtc_top.
OUTLINE_SUFFIX :=
OUTLINE_SLOT :=
# the generator's own channel width, the narrowest that holds the cells
OUTLINE_CHANNEL :=
# the routed databases' ECO closes setup at the faster grade's period
ECO_PERIOD_PS := $(GRADE_PERIOD_PS)
# periods of the own checks and their tables
CHECK_PERIODS_PS := $(FLOW_PERIOD_PS) $(GRADE_PERIOD_PS)
# the sign-off levels of this outline
OUTLINE_TILE_LEVELS := xtc_tile xtc_tile_1100
OUTLINE_TOP_LEVELS := xtc_top xtc_top_1100
# settings that each level's flow takes for this outline alone
TILE_OUTLINE_FLOW :=
TOP_OUTLINE_FLOW :=
