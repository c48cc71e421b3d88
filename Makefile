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

# The outline that the layout targets build: square (the release's) or wide
# (the derivative for a 312 x 240 um slot). The wide-* targets in flow/wide.mk
# call make again with OUTLINE=wide.
OUTLINE ?= square
ifeq ($(wildcard flow/outline/$(OUTLINE).mk),)
$(error no outline $(OUTLINE) in flow/outline)
endif
include flow/outline/$(OUTLINE).mk

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard tb/*.mk))
include $(sort $(wildcard flow/*.mk))

.PHONY: all ci ci-targets
all: tile-views

# the sign-off command's function checks beside the layout's, two at a time
ci:
	$(MAKE) --no-print-directory -j 2 ci-targets

ci-targets: $(CI_TARGETS)
