RFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RFE_TOP_FLOW := $(RFE_ROOT)/flow/rfe_top

export PLATFORM = asap7
export DESIGN_NAME = rfe_top
export DESIGN_NICKNAME = rfe_top

# sources
RFE_TOP_DESIGN ?= $(RFE_ROOT)/designs/rfe_top.json
export VERILOG_FILES ?= $(wildcard $(addprefix $(RFE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RFE_TOP_DESIGN))))
export SDC_FILE = $(RFE_ROOT)/constraints/rfe_top.sdc
export RFE_TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(RFE_TOP_FLOW)/synth.tcl

# hardened slice and table banks
RFE_SLICE_VIEWS ?= $(RFE_ROOT)/build/rfe_slice/results/asap7/rfe_slice/base
export RFE_SLICE_LEF ?= $(RFE_SLICE_VIEWS)/rfe_slice.lef
export RFE_SLICE_LIB_SLOW ?= $(RFE_SLICE_VIEWS)/rfe_slice_slow.lib
export RFE_SLICE_LIB_FAST ?= $(RFE_SLICE_VIEWS)/rfe_slice_fast.lib
export RFE_SLICE_GDS ?= $(RFE_SLICE_VIEWS)/6_final.gds
RFE_BANK_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
RFE_BANK_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# synthesis keeps the slice a black box and reads no slice view, because the
# view has no parameter for the instance to carry. every later stage needs the
# views
export SYNTH_BLACKBOXES = rfe_slice
export ADDITIONAL_LEFS = $(RFE_BANK_LEF) $(wildcard $(RFE_SLICE_LEF))
export ADDITIONAL_LIBS = $(RFE_BANK_LIB)
export ADDITIONAL_GDS = $(wildcard $(RFE_SLICE_GDS))

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RFE_BANK_LIB) $(wildcard $(RFE_SLICE_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RFE_BANK_LIB) $(wildcard $(RFE_SLICE_LIB_FAST))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(RFE_BANK_LIB) $(wildcard $(RFE_SLICE_VIEWS)/rfe_slice_typical.lib)

# taps
# the slice is tapped with the LVT tap, its first flavour. sign-off knows a
# tap inside a slice only by a master that the top places too, and read every
# slice well of run t29, whose top used the RVT tap, as reaching no tap
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# floorplan
# the slices stand in a row under the ingress band and over the strip, at a
# pitch of their width rounded up to 0.432 um. the die follows the slice
# outline read from its abstract
export RFE_STRIP_HEIGHT = 94.77
export RFE_BAND_HEIGHT = 2.16
export RFE_MARGIN_X = 0.432
export RFE_MARGIN_Y = 0.54
RFE_SLICE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(RFE_SLICE_LEF) 2>/dev/null)
RFE_CORE_TOP := $(shell echo $(RFE_SLICE_SIZE) | awk '{ pitch = 0.432 * int($$1 / 0.432 + 0.999999); \
  printf "%.3f %.3f", $(RFE_MARGIN_X) + 3 * pitch + $$1, $(RFE_MARGIN_Y) + $(RFE_STRIP_HEIGHT) + $$2 + $(RFE_BAND_HEIGHT) }')
export CORE_AREA = $(RFE_MARGIN_X) $(RFE_MARGIN_Y) $(RFE_CORE_TOP)
export DIE_AREA = 0 0 $(shell echo $(RFE_CORE_TOP) | awk '{ printf "%.3f %.3f", $$1 + $(RFE_MARGIN_X), $$2 + $(RFE_MARGIN_Y) }')
export FOOTPRINT_TCL = $(RFE_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RFE_TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export RFE_BANK_OFFSET = 0.3
export PDN_TCL = $(RFE_TOP_FLOW)/pdn.tcl

# scan
# the reset synchronizers keep their asynchronous-reset flops, which have no
# scan form. test_mode bypasses them in scan
export POST_FLOORPLAN_TCL = $(RFE_ROOT)/flow/common/scan_swap.tcl
export SCAN_CHAINS = 8
export SCAN_CLOCKS = clk 7 pclk 1
export SCAN_EXCLUDE = *u_core_reset* *u_apb_reset*

# placement
# the routability mode never reaches its target in the nearly empty strip,
# and in one run its inflation made the placer diverge (GPL-0305)
# at 0.60 the placer gathered the crossbar in the middle of the strip, and the
# global route overflowed there by 12,626 gcells (run t7); at 0.40 it spread
# the strip's logic and overflowed by 1,882 (run t11)
export PLACE_DENSITY = 0.40
# test_mode and scan_en stay free in the flow's constraints, so that every
# repair reaches their trees
export RFE_FREE_TEST_CONTROLS = 1
export GPL_ROUTABILITY_DRIVEN = 0
export RFE_REPEATER_STEP = 120
export SPARE_AREA_PCT = 2.5
export SPARE_DENSE_MASTER = fakeram_256x128
export SPARE_DENSE_MARGIN = 24
export PRE_GLOBAL_PLACE_TCL = $(RFE_ROOT)/flow/common/hold_test_controls.tcl
export POST_GLOBAL_PLACE_TCL = $(RFE_TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RFE_TOP_FLOW)/post_detail_place.tcl

# clock tree
# gates are split as in the slice, and the tree builder gets only the two
# root nets, with LVT buffers, since an RVT tree took about 800 ps at SS.
# the banks and slices are tapped in the hook, and timing is repaired there
# once the constraints are read again. the builder balances each gate by its
# own delay and leaf, as in the slice. it takes the gates for macros, and
# grouped them four at a time over up to 523 um in run t26, which spread the
# gated registers' clock by 200 ps, so their groups are set as in the slice
export PRE_CTS_TCL = $(RFE_TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(RFE_TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 40 -repair_clock_nets -clk_nets {clk pclk} -balance_levels \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# hold inside a slice reads a few ps worse in flat timing than in its view
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
# long repeater chains and test control trees came out up to 615 ps over the
# slew limit once routed (run t26)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export RFE_CLOCK_LAYERS = M5-M7
# layers by resistance are left out, as in the slice, since a design rule
# repair after a route by resistance stops on GRT-0183
export ENABLE_RESISTANCE_AWARE = 0
# overflow and antennas as in the slice. ten rounds of rip-up left 4,666
# gcells over by one to five tracks each, spread over the strip below the
# slices (run t33), so the router gets the slice's thirty, which left 1,237
# (run t35)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(RFE_ROOT)/flow/common/global_route_congestion.tcl
# a tenth of M4 to M7 kept back instead of the platform's quarter, since
# the overflow of run t35 lay on M6 (1,043 gcells) and M4 (163), and every
# net routed again after repair (both explained in the hooks)
export RFE_GRT_LAYER_ADJUSTMENT = M4 0.10 M5 0.10 M6 0.10 M7 0.10
export POST_GLOBAL_ROUTE_TCL = $(RFE_ROOT)/flow/common/global_route_again.tcl
# repaired after global routing, as in the slice, since the routed database
# cannot be repaired in place. run t26 went to detailed routing without it
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 1
export SKIP_REPORT_METRICS = 1
# hold misses that the repair leaves are mended on the routed database
export POST_DETAIL_ROUTE_TCL = $(RFE_ROOT)/flow/common/eco_hold_in_route.tcl
export RFE_ECO_SDC = $(SDC_FILE)
export RFE_ECO_HOLD_MARGIN = 2
export RFE_ECO_BUFFER_DELAY = 11
# cells on paths under this setup slack that drive slow edges get a stronger drive
export RFE_ECO_SETUP_MARGIN = 5
export RFE_ECO_VT_MARGIN = 5
export RFE_ECO_VT_SLVT_LIMIT = 24

# final report
export PRE_FINAL_REPORT_TCL = $(RFE_TOP_FLOW)/pre_final_report.tcl
