.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

CI_TARGETS :=

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard tb/*.mk))
include $(sort $(wildcard flow/*.mk))

.PHONY: all ci ci-targets
all: tile-views

# the sign-off command's function checks beside the layout's, two at a time
ci:
	$(MAKE) --no-print-directory -j 2 ci-targets

ci-targets: $(CI_TARGETS)
