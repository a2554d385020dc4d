# Bank partition (vmu_bank), hardened once and placed four times at the top
VMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VMU_ROOT

export DESIGN_NAME = vmu_bank
export DESIGN_NICKNAME = vmu_bank
export PLATFORM = asap7

include $(VMU_ROOT)/flow/outline.mk

# sources and constraints
BANK_LIST ?= $(VMU_ROOT)/rtl/bank.f
export VERILOG_FILES := $(addprefix $(VMU_ROOT)/,$(shell cat $(BANK_LIST)))
export SDC_FILE = $(VMU_ROOT)/constraints/vmu_bank_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# only for the bank's typical view, which signoff needs at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_SCRIPT = $(VMU_ROOT)/flow/scripts/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# floorplan
export DIE_AREA = 0 0 $(BANK_WIDTH) $(BANK_HEIGHT)
export CORE_AREA := $(BANK_MARGIN) $(BANK_MARGIN) \
  $(shell awk 'BEGIN { print $(BANK_WIDTH) - $(BANK_MARGIN), $(BANK_HEIGHT) - $(BANK_MARGIN) }')
export FOOTPRINT_TCL = $(VMU_ROOT)/flow/scripts/bank_pins.tcl
export POST_FLOORPLAN_TCL = $(VMU_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VMU_ROOT)/flow/scripts/bank_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.5
export PDN_TCL = $(VMU_ROOT)/flow/scripts/bank_pdn.tcl
export MIN_ROUTING_LAYER = M2
# Signals and the clock stay on M2 to M5, so that the bank's view leaves M6 to the top but for the bank's supply straps.
# With M6 blocked the top's global routing crossed the banks only on M7 and overflowed (run r12); the bank's own M6
# carried 3.8% of its routing demand (r11).
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(VMU_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8

# clock tree and repair, for the stages after placement
# Slews came out up to 9% over the limit at sign-off. A hold margin of 20 ps took the repair past its buffer limit
# (RSZ-0060, 5,098 buffers), so the few ps that sign-off finds below the flow's hold are left to the ECO stage.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
# Two paths ended within 1 ps of the clock at sign-off (run r09), so setup repair keeps 10 ps in hand.
export SETUP_SLACK_MARGIN = 10
# Branches that arrive early are delayed to the latest register (flow/scripts/clock_balance.tcl): on the tree of r09,
# 103 buffers took the registers' spread at SS from 281-352 ps to 309-351 ps after placement.
export VMU_CLOCK_BALANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VMU_ROOT)/flow/scripts/post_cts.tcl
export VMU_SDC = $(SDC_FILE)
# The designed tree (flow/scripts/pre_cts.tcl, post_cts.tcl): SRAM clock pins on the register tree, clock wires on M4
# and M5 (a layer of each direction below the top's M6), estimated as M5 (19 ohm/um against the platform's 51), and
# one strong buffer throughout.
export PRE_CTS_TCL = $(VMU_ROOT)/flow/scripts/pre_cts.tcl
export MIN_CLK_ROUTING_LAYER = M4
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# ECO stage
# Rerouting the bank's final database found 332 M1 and M2 spacing violations that no pass removed, with no cell
# changed at all, and twice stopped on a pin without access points (run r11); the final database itself passes DRC.
# Until that is understood the stage changes no wire here, and its hold repair is left undone. Setup is repaired by
# threshold swaps alone, which keep every cell's footprint and pins (VMU_ECO_REPAIR = vt): on r37's bank, built from
# the tree of c231afb, two swaps took setup from -11.8 to +8.5 ps in the stage's own timing.
export VMU_ECO_REPAIR = vt
