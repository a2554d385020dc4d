# Top level (vmu), with the four banks as macros from the placed bank's views
VMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export VMU_ROOT
include $(VMU_ROOT)/flow/outline.mk

export DESIGN_NAME = vmu
export DESIGN_NICKNAME = vmu
export PLATFORM = asap7

# sources and constraints
TOP_LIST ?= $(VMU_ROOT)/rtl/top.f
# The banks come in as views, so their sources stay out. Given the bank's SystemVerilog, slang turns its genvars into
# parameters of the black box, which the top's instances then lack.
export VERILOG_FILES := $(addprefix $(VMU_ROOT)/,$(filter-out rtl/bank/% %/vmu_bank.sv,$(shell cat $(TOP_LIST))))
export SDC_FILE = $(VMU_ROOT)/constraints/vmu_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 938

# macros and the bank views
BANK_RESULTS ?= $(VMU_ROOT)/build/flow-bank/results/asap7/vmu_bank/base
# The bank RTL among the sources names its data macro, so its view is read too.
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef \
                         $(BANK_RESULTS)/vmu_bank.lef
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(BANK_RESULTS)/vmu_bank_slow.lib

# corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(BANK_RESULTS)/vmu_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(BANK_RESULTS)/vmu_bank_fast.lib
# only for the top's typical view (make views)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(BANK_RESULTS)/vmu_bank_typical.lib

# synthesis
export SYNTH_SCRIPT = $(VMU_ROOT)/flow/scripts/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vmu_bank
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
# With a gate on every enable of 4 registers or more the top had 300 gates over 8,749 registers, and the tree builder
# left 170 ps between gated branches (hold misses on 8,369 scan and data endpoints). From 16 registers up there are 81
# gates over 7,017 registers, about the bank's count, and 1,732 registers take their enable through a mux.
export SYNTH_GATE_MIN = 16
# Registers keep the RTL's names and encoding (flow/scripts/synth.tcl): the RTL match at sign-off failed on r26's
# netlist, where four state registers were re-encoded and the miss queue's arrays merged into wide words.
export SYNTH_KEEP_REGISTERS = 1

# floorplan
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA := $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell awk 'BEGIN { print $(TOP_WIDTH) - $(TOP_MARGIN), $(TOP_HEIGHT) - $(TOP_MARGIN) }')
export FOOTPRINT_TCL = $(VMU_ROOT)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(VMU_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VMU_ROOT)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.5
export PDN_TCL = $(VMU_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(VMU_ROOT)/flow/scripts/top_post_pdn.tcl
# The banks are drawn from their own run's GDS; the SRAMs stay black boxes.
export ADDITIONAL_GDS = $(dir $(BANK_RESULTS))eco/6_final.gds
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Repair at the floorplan and placement reaches only the worst 5% of failing endpoints, for run time, while the
# top's first RTL still misses by hundreds of ps.
export TNS_END_PERCENT = 5
export PLACE_DENSITY = 0.45
# Repair puts repeaters on the Steiner tree of a net, which can lie over a bank. The legalizer must be allowed to move
# such a cell past half a bank (37 um, 690 sites) into the nearest channel or strip.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
# The flow repairs setup only after the tree; the top repairs it once more at the end of placement.
export POST_DETAIL_PLACE_TCL = $(VMU_ROOT)/flow/scripts/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(VMU_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8

# clock tree, repair and reports, for the stages after placement
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VMU_ROOT)/flow/scripts/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(VMU_ROOT)/flow/scripts/upper_layer_rc.tcl
export VMU_SDC = $(SDC_FILE)
# The designed tree, as in the bank: SRAM clock pins on the register tree, clock wires on M5 and above, one strong
# buffer. The banks stay on the tree builder's macro tree, which balances them by the insertion delay of their views.
export PRE_CTS_TCL = $(VMU_ROOT)/flow/scripts/top_pre_cts.tcl
# Clock gates whose registers span more than 100 um are split by location before the tree (flow/scripts/gate_split.tcl).
# On r42's placement 11 of 85 gates span more: _87893_ (r41's worst setup endpoint, its enable) 172 registers over
# 292.9 um of the south strip, and up to 516 registers over 196 um. The bank's gates span up to 95 um and its tree
# passes sign-off with them whole.
export VMU_GATE_SPLIT_SPAN = 100
# The chain-end lockup latches come off their clock gates' nets before the tree (flow/scripts/pre_cts.tcl). Left on,
# they drew the gates that they hung on to the centre of sinks far apart: on r37's placement the tree builder's balance
# put in 104 delay buffers and the registers came at 594 to 819 ps at SS before the project's balance, the worst
# setup after the tree's repairs -262.2 ps (the enable of the gate _87418_). Off on the same placement (run r40): 46
# delay buffers, 449 to 566 ps, and 491 to 566 ps after the balance.
export VMU_CTS_LOCKUPS_OFF = 1
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# In r10 (RTL 200 to 440 ps short after placement, registers 460 to 670 ps apart after the tree) setup repair after
# the tree ran 14 minutes without moving the worst slack, and hold repair stopped at its buffer limit (RSZ-0060, 8,200
# endpoints). With the RTL's timing changes and the balanced tree, repair after the tree is back on. Without repair
# after global routing, r19 reached sign-off with -141 ps at SS on long wires between the lanes' units, so setup is
# repaired there by flow/scripts/grt_repair.tcl, in place of the flow's own repair, whose hold part did not converge
# in r22. The ECO stage repairs hold on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(VMU_ROOT)/flow/scripts/grt_repair.tcl
# Gate cloning copied clock gates and the test clock mux onto clock nets (r15 to r19), so it stays off in every repair.
export SKIP_GATE_CLONING = 1
# Global routing keeps back less of M4 to M7 than the platform's quarter (flow/scripts/top_grt_layers.tcl). With the
# banks' M6 open, the overflow that the router's extra iterations left was horizontal, in the strips beside the
# central channel (run r14: 9,809 after 25 iterations at 0.25); at 0.15 on M4-M7 it was 5,016 after 15.
export PRE_GLOBAL_ROUTE_TCL = $(VMU_ROOT)/flow/scripts/top_grt_layers.tcl
export VMU_UPPER_LAYER_ADJUSTMENT = 0.10
# Branches that arrive early are delayed to the 98th percentile of the registers' arrivals
# (flow/scripts/clock_balance.tcl). On the tree of r10 the registers' spread at SS after placement was 472-673 ps,
# and 266 buffers to the 98th percentile took it to 555-673 ps. Balanced to the latest register (r16 to r18), the
# register file's flops in the east column, 140 um of clock wire from their tap (733 ps against 660 at the 98th
# percentile in r18), took every register 100 ps later, the banks' feeds to 11 delay buffers and the ports' budgets
# 5% of that in derate.
export VMU_CLOCK_BALANCE = 98
# The balance is done once more on global-routing parasitics, to the same percentile, with the feeds moved after it
# (flow/scripts/grt_repair.tcl): r24's registers, 497 to 559 ps at SS on M5's estimate, came 488 to 587 ps on global
# routing's wires.
export VMU_GRT_CLOCK_BALANCE = 98
# Clock pins over 50 ps at the slow corner get their buffers after global routing already, before the balance and
# the repairs (flow/scripts/grt_repair.tcl), as the ECO stage gives them on the routed database (VMU_ECO_CLOCK_SLEW).
# On r40's tree: 50 pins over on 19 nets, 12 copies of leaf drivers; 12 pins left over, 8 of them the chain-end
# lockup latches on their own feeds, which the ECO stage takes.
export VMU_GRT_CLOCK_SLEW = 50
# After its repair of the worst endpoints, global routing's stage sizes for every failing endpoint
# (flow/scripts/grt_repair.tcl).
export VMU_GRT_SIZE_ALL = 1
# Hold is repaired after global routing too, on its parasitics (flow/scripts/grt_repair.tcl): r35 came to the ECO stage
# with 473 endpoints short of hold on extracted wires, whose repair there broke setup. On r35's tree (r36) this put
# 1,189 hold buffers in, from -42.5 ps to the 10 ps margin, with setup unchanged at -27.3 ps.
export VMU_GRT_HOLD = 1
# Hold repair after the tree stopped at its limit of 20% of the instances in one placement (RSZ-0060, 13,282
# buffers, -70 ps left); the ECO stage takes what is left.
export VMU_CTS_REPAIR = -max_buffer_percent 30
# The ECO stage's detailed routing: r26's 1,055 new and resized hold cells left 1,026 violations after the first pass
# and 116 after the second (the stage's default of 2 passes); the full route of r26 reached 0 in its eighth. r28's and
# r29's stood at 355 and 356 from the fifth pass to the tenth, each of those passes taking seconds, and sign-off's
# routing check found a short of a signal to VDD on M3 in r29. The passes after the tenth follow the router's own
# schedule of costs, as in the flow's detailed route (64 passes).
export ECO_ROUTE_PASSES = 40
# The ECO stage sizes for setup before it repairs hold (flow/scripts/eco.tcl): on r26's routed database the failing
# setup endpoints at sign-off went from 569 to 101 and the output setup failures from 191 to 10 (run r27).
export VMU_ECO_SETUP = 1
# Buffering in that repair (VMU_ECO_SETUP = buffer) was tried on r26's routed database without routing (VMU_ECO_DRY):
# 4 buffers, -122.1 ps as with sizing alone, so it stays off.
# The ECO stage repairs slew and capacitance on the extracted wires first (r27: 117 pins over 320 ps at sign-off; on
# r26's routed database 35 buffers and 44 resized cells for 99 violations), and hold again with test_mode at 1 (r27:
# -41.0 ps at FF in shift and tap; 11 buffers to +1.3 ps on r26's).
export VMU_ECO_DESIGN = 1
export VMU_ECO_TEST_PORT = test_mode
# Clock pins over 50 ps at the slow corner get a buffer near them in the ECO stage (the limits allow 60 ps at TT;
# r28 had 18 pins over, up to 176 ps behind a leaf buffer 136 um away). On r28's routed database this placed 19
# buffers on 12 nets, and left 4 nets whose loads and driver lie within 20 um of each other.
export VMU_ECO_CLOCK_SLEW = 50
# The size-up of drivers still over a slew (VMU_ECO_SLEW_SIZE_UP, ps) and the port hold margin (VMU_ECO_PORT_HOLD_MARGIN,
# ps) stay unset. In r35's first ECO pass, with 300 ps and 20 ps, they sized 51 drivers and buffered 1,189 port
# endpoints, whose nets were routed again: 5,132 nets in all, against 709 in r34. The incremental route took the
# long ones around (net1038, input1039 to two flops 105 um away: 26.8 fF extracted before the pass, 56.3 fF after),
# so that slew pins rose from 110 to 229 and setup from -85.3 to -356.2 ps (the flow's reports before and after).
# Scan chains are walked region by region where a band's flops leave a gap of 20 um, as over the banks.
export SCAN_REGION_GAP = 20
# Within a region the flops of one clock branch follow each other (flow/scripts/scan_stitch.tcl). In r33, 85% of the
# scan hops between two clock gates took a hold cell after the tree, and none within one leaf.
export SCAN_CLOCK_GROUPS = 1
