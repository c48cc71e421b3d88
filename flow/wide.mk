# The wide outline's targets: wide-TARGET makes TARGET with OUTLINE=wide, in
# the wide outline's own folders (make wide-tile-views, wide-top-final,
# wide-own-checks, wide-handoff, wide-signoff-outline, ...).
WIDE_SLOT := $(shell sed -n 's/^OUTLINE_SLOT *:= *//p' flow/outline/wide.mk)
WIDE_CHANNEL := $(shell sed -n 's/^OUTLINE_CHANNEL *:= *//p' flow/outline/wide.mk)

.PHONY: wide-layout
wide-layout:
	$(MAKE) --no-print-directory OUTLINE=wide tile-views top-final

wide-%:
	$(MAKE) --no-print-directory OUTLINE=wide $*
