# die of each fixed floorplan, and the pitch of the top's M8 strap pairs over it
# ccp_compact draws ccp's power in four fifths of its area, so its feed points stand closer (doc/plan.rst)
ifeq ($(VARIANT),compact)
FEED_DIE_UM ?= 251.10 167.40
FEED_TOP_PITCH_UM ?= 16
else
FEED_DIE_UM ?= 280.26 186.84
FEED_TOP_PITCH_UM ?= 24
endif

.PHONY: feed-points

# supply feed points of the static drop, rewritten in place in the sign-off configuration
feed-points:
	python3 scripts/feed_points.py --die $(FEED_DIE_UM) --top-pitch $(FEED_TOP_PITCH_UM) --toml signoff/$(CONFIG_NAME).toml
