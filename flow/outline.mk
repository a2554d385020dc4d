# Outlines of both levels, in um. The bank size is set from the first synthesis for 56% starting utilization.
export BANK_WIDTH ?= 74.736
export BANK_HEIGHT ?= 125.28
export BANK_MARGIN ?= 1.08
export UTILIZATION_TARGET ?= 56

# Strips and columns of the top around the row of banks
export CHANNEL ?= 8
export WEST_COLUMN ?= 14
export EAST_COLUMN ?= 38
export SOUTH_STRIP ?= 45
# The plan's north strip of 22 um overflowed at global routing (run r10): the fill broadcast runs along the banks'
# north edges to all four banks, beside the drains, misses and the memory side's own wiring, and the banks' views
# leave no horizontal layer over the banks. 36 um adds about 600 horizontal tracks there.
export NORTH_STRIP ?= 36
export TOP_MARGIN ?= 1.08
export TOP_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 0.432 * int(($(WEST_COLUMN) + 4 * $(BANK_WIDTH) + 3 * $(CHANNEL) + $(EAST_COLUMN)) / 0.432 + 1) }')
export TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", 2.16 * int(($(SOUTH_STRIP) + $(BANK_HEIGHT) + $(NORTH_STRIP)) / 2.16 + 1) }')
