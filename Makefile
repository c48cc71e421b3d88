.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

CI_TARGETS :=

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard tb/*.mk))

.PHONY: all ci
all: tile-views

ci: $(CI_TARGETS)
