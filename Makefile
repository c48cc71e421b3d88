.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

CI_TARGETS :=

# Both levels are built for the specification's 1.0 GHz, and the paths that
# miss the 1.1 GHz grade's period are closed on the routed database by the
# grade ECO. The constraints read the period from CLK_PERIOD_PS, which the
# sign-off modes, the ECO and the own checks set for themselves.
FLOW_PERIOD_PS := 1000
GRADE_PERIOD_PS := 909
export CLK_PERIOD_PS := $(FLOW_PERIOD_PS)

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard tb/*.mk))
include $(sort $(wildcard flow/*.mk))

.PHONY: all ci ci-targets
all: tile-views

# the sign-off command's function checks beside the layout's, two at a time
ci:
	$(MAKE) --no-print-directory -j 2 ci-targets

ci-targets: $(CI_TARGETS)
