export DESIGN_NAME = rfe_slice
export DESIGN_NICKNAME = rfe_slice
export PLATFORM = asap7

RFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(RFE_ROOT)/flow/rfe_slice

# design
export VERILOG_FILES ?= $(sort $(wildcard $(RFE_ROOT)/rtl/*.sv))
export SDC_FILE = $(RFE_ROOT)/constraints/rfe_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners
# synthesis maps at the slow corner, and every later stage repairs at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner is timed only by the hold round after detailed routing
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the first flavour gives the flops and clock buffers, and RVT must stay
# loaded because the clock gate wrapper names the RVT gate
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(SLICE_FLOW)/canonicalize.tcl
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
# 261.36 x 198.72 um, a multiple of 2.16 um each way so that rows, sites
# and the M3 to M5 tracks line up in every mirrored copy at the top. the
# cells and SRAMs fill 44% of it when placed, which leaves room for the
# tree and hold buffers below 48%
export DIE_AREA = 0 0 261.36 198.72
export CORE_AREA = 1.08 1.08 260.28 197.64
# pins are placed by the footprint hook, which also keeps the flow's own pin
# placer from moving them later
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export TAPCELL_TCL = $(SLICE_FLOW)/taps.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# placement
# cells fill 38% of the core left beside the SRAMs. a density of 0.46
# spread the CRC and the placement logic into the east channel, but the
# global routes grew from 1.06 to 1.28 mm and read -844 ps before repair
# (run s22), so the target stays at 0.56
export PLACE_DENSITY = 0.56
# test_mode and scan_en stay free in the flow's constraints, so that every
# repair reaches their trees
export RFE_FREE_TEST_CONTROLS = 1
# ports are buffered in the hook, once the scan chains reach their ports
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(RFE_ROOT)/flow/common/hold_test_controls.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/post_detail_place.tcl
export SCAN_CHAINS = 8
# spares are placed at 3% of the placed cell area, since the tree, repair
# and hold buffers grow the rest by about a quarter: 2.5% placed came to
# 1.95% of the routed slice (run s13)
export SPARE_AREA_PCT = 3.0

# clock tree
# timing is repaired in the hook, once the constraints are read again with the
# built tree
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
export RFE_SLICE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# only the root net gets a tree, since every gate drives one leaf net. the
# builder counts each gate's own delay and leaf as the gate's insertion
# delay, so that gated and free registers are balanced: without that, run
# s10 clocked gated CRC registers 137 ps after their scan neighbours and hold
# repair stopped 74 ps short. the SRAMs, whose views give large insertion
# delays, are off the clock net while the tree is built. the builder takes
# the gates for macros and grouped them four at a time over up to 168 um
# (run s11), so their groups are set like the registers' own
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 40 -repair_clock_nets -clk_nets clk -balance_levels \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# margins for the extracted parasitics: run s11 read -4 ps of setup after
# global routing and -55 ps at sign-off, and 10 ps of hold against -3 ps.
# a hold margin of 20 ps put a buffer on nearly every scan hop (21,614 after
# the tree, 49.4% utilization, run s12b), so it stays a little above 10
export HOLD_SLACK_MARGIN = 13
export SETUP_SLACK_MARGIN = 25
# the routed nets of long test control trees and wide selects came out up to
# 126 ps over the slew limit that placement had met (run s11)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export RFE_CLOCK_LAYERS = M4-M5
# layers by resistance are left out. the tree of run s17 read -54 ps with
# them against -372 ps without, before any repair, but after a route by
# resistance every design rule repair stopped the router's incremental
# reroutes with GRT-0183 (runs s20, s21b, and s22 with the option cleared
# for the repair), while without them the repair ran (runs s13 to s16).
# the platform's layer adjustment of 0.25 stays: with 0.45 on M2 and 0.35
# on M3 the router kept its overflow through 30 rounds and began taking the
# clock nets' rules off one at a time (run s22)
export ENABLE_RESISTANCE_AWARE = 0
# the global router ends on a few gcells of overflow in the CRC (33 in run s2,
# all of one track, after 30 extra passes, and 1,028 after 10), which the
# detailed router resolves, so it may pass them on. the kit has no antenna
# rules, and an antenna repair after global routing left no routes for the
# parasitics that follow it (EST-0005), so none is run there
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/../common/global_route_congestion.tcl
# a tenth of M4 and M5 kept back instead of the platform's quarter, and
# every net routed again after repair (both explained in the hooks)
export RFE_GRT_LAYER_ADJUSTMENT = M4 0.10 M5 0.10
export POST_GLOBAL_ROUTE_TCL = $(RFE_ROOT)/flow/common/global_route_again.tcl
# repair after global routing takes about 50 minutes (run s2). run s7 left
# it out and read -190 ps once routed, and the resizer cannot repair the
# routed database in place: it crashes in the global router's callback
# without global routes, and stops on RSZ-0074 with them. so the repair
# stays in the global route stage
export SKIP_INCREMENTAL_REPAIR = 0
# the design rule repair after global routing runs, since the routes no
# longer use layers by resistance (see above)
export RFE_GRT_REPAIR_DESIGN = 1
# wires longer than this are split by the design rule repair after global
# routing, since their extracted slew outgrew the estimate (run s24)
export RFE_GRT_MAX_WIRE_LENGTH = 150
export SKIP_ANTENNA_REPAIR = 1
# hold misses that the repair leaves are mended on the routed database, with
# the margin that flat timing across the hierarchy takes from a block's hold,
# in a session after the detailed router's (see the Makefile)
export POST_DETAIL_ROUTE_TCL = $(RFE_ROOT)/flow/common/detail_route_save.tcl
export RFE_ECO_SDC = $(SDC_FILE)
export RFE_ECO_HOLD_MARGIN = 6
# only the changed nets are routed again: with the nets on scan enable pins
# and beside the new cells it came to nearly a full route, which ran out of
# memory at 47 GB (run s30)
export RFE_ECO_REROUTE_NEAR = 0
export RFE_ECO_BUFFER_DELAY = 11
# cells on paths under this setup slack that drive slow edges get a stronger drive
export RFE_ECO_SETUP_MARGIN = 5
# setup misses left on the routed database are mended by threshold swaps
# before the final report, within a margin of the SLVT share's limit
export PRE_FINAL_REPORT_TCL = $(RFE_ROOT)/flow/common/eco_vt.tcl
export RFE_ECO_VT_MARGIN = 5
export RFE_ECO_VT_SLVT_LIMIT = 24
export SKIP_REPORT_METRICS = 1
