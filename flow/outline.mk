# Outlines of both levels, in um. The bank size is set from the first synthesis for 56% starting utilization.
export BANK_WIDTH ?= 74.736
export BANK_HEIGHT ?= 125.28
export BANK_MARGIN ?= 1.08
export UTILIZATION_TARGET ?= 56

# Strips and columns of the top around the row of banks
# The outline is a 2:1 rectangle (specification, Floorplan): its height is set on the banks' 2.16 um grid and its
# width is twice that, which is also on the 0.432 um grid of the bank origins. 198.72 x 397.44 um is 78,977 um2
# (the goal is at most 80,000). Up to run r33 the die was 374.976 x 207.36 um (1.81:1).
export TOP_HEIGHT ?= 198.72
export TOP_WIDTH := $(shell awk 'BEGIN { printf "%.3f", 2 * $(TOP_HEIGHT) }')
export CHANNEL ?= 8
# The added width goes to the columns: the west one holds the TAP and the command queue, the east one the TLB, the
# MMU port and the register file. The east column takes what the banks, channels and west column leave.
export WEST_COLUMN ?= 24
export EAST_COLUMN := $(shell awk 'BEGIN { printf "%.3f", $(TOP_WIDTH) - $(WEST_COLUMN) - 4 * $(BANK_WIDTH) - 3 * $(CHANNEL) }')
# The strips give back 8.64 um of height to the 2:1 outline. Up to r33 the south strip was 45.36 um and the north
# strip 36.72 um. The plan's north strip of 22 um overflowed at global routing (run r10): the fill broadcast runs along
# the banks' north edges to all four banks, beside the drains, misses and the memory side's own wiring, and the banks'
# views leave no horizontal layer over the banks. So the south strip, whose lanes run mostly upright into their banks,
# gives more of the height (38.88 um) and the north strip takes the rest (34.56 um).
export SOUTH_STRIP ?= 38.88
export NORTH_STRIP := $(shell awk 'BEGIN { printf "%.3f", $(TOP_HEIGHT) - 2.16 * int($(SOUTH_STRIP) / 2.16 + 0.999) - $(BANK_HEIGHT) }')
export TOP_MARGIN ?= 1.08
