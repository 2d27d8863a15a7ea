CHECK_THREADS = 2
CHECK_SLICE_RESULTS ?= $(or $(RFE_SLICE_WORK),$(CURDIR)/build/rfe_slice)/results/asap7/rfe_slice/base
CHECK_TOP_RESULTS ?= $(or $(RFE_TOP_WORK),$(CURDIR)/build/rfe_top)/results/asap7/rfe_top/base

# databases
CHECK_SLICE_ODB ?= $(CHECK_SLICE_RESULTS)/6_final.odb
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_SLICE_SPEF ?=
CHECK_TOP_SPEF ?=

# hierarchy for flat timing
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_RESULTS)/6_final.v
CHECK_FLAT_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_FLAT_SLICE_SPEF ?= $(CHECK_SLICE_RESULTS)/6_final.spef

# A0 and B0 layouts, B0 being the flow variant b0 of each level
CHECK_SLICE_A0_GDS ?= $(CHECK_SLICE_RESULTS)/6_final.gds
CHECK_SLICE_B0_GDS ?= $(CHECK_SLICE_RESULTS)/../b0/6_final.gds
CHECK_TOP_A0_GDS ?= $(CHECK_TOP_RESULTS)/6_final.gds
CHECK_TOP_B0_GDS ?= $(CHECK_TOP_RESULTS)/../b0/6_final.gds

# libraries of one corner, as the level's flow loads them. the top's list
# holds the slice's timing view from RFE_SLICE_VIEWS
CHECK_LIBS_OF = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  print-$(if $(filter slow,$(2)),SLOW,FAST)_LIB_FILES | sed 's/^[A-Z_]*: //')

CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD = timeout 1800 openroad -no_init -exit -threads $(CHECK_THREADS)

.PHONY: check-physical check-floorplan-slice check-floorplan-top check-channels check-slvt-slice check-slvt-top \
  check-spares-slice check-spares-top check-clock-slice check-clock-top check-flat check-layers-slice check-layers-top

check-physical: check-floorplan-slice check-floorplan-top check-channels check-slvt-slice check-slvt-top \
  check-spares-slice check-spares-top check-clock-slice check-clock-top check-flat check-layers-slice check-layers-top

# floorplan, utilization, scan chains and layers of each level, and the
# channels between the slices
CHECK_FLOORPLAN = CHECK_STAGE=routed CHECK_LEVEL=$(1) CHECK_CONFIG=flow/$(1)/config.mk CHECK_ODB=$(2) \
  $(CHECK_OPENROAD) flow/checks/floorplan.tcl

check-floorplan-slice:
	$(call CHECK_FLOORPLAN,rfe_slice,$(CHECK_SLICE_ODB))

check-floorplan-top:
	$(call CHECK_FLOORPLAN,rfe_top,$(CHECK_TOP_ODB))

check-channels:
	CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/channels.tcl

# threshold flavours
check-slvt-slice:
	CHECK_ODB=$(CHECK_SLICE_ODB) $(CHECK_OPENROAD) flow/checks/vt_share.tcl

check-slvt-top:
	CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/vt_share.tcl

# spare cells
check-spares-slice:
	CHECK_LEVEL=rfe_slice CHECK_ODB=$(CHECK_SLICE_ODB) $(CHECK_OPENROAD) flow/checks/spare_cells.tcl

check-spares-top:
	CHECK_LEVEL=rfe_top CHECK_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/spare_cells.tcl

# clock tree, one corner a session
CHECK_CLOCK = CHECK_CORNER=$(2) CHECK_LIBS="$(call CHECK_LIBS_OF,$(1),$(2))" CHECK_SDC=constraints/$(1).sdc \
  CHECK_ODB=$(3) CHECK_SPEF=$(4) $(CHECK_OPENROAD) flow/checks/clock_tree.tcl

check-clock-slice:
	@status=0; \
	$(call CHECK_CLOCK,rfe_slice,slow,$(CHECK_SLICE_ODB),$(CHECK_SLICE_SPEF)) || status=1; \
	$(call CHECK_CLOCK,rfe_slice,fast,$(CHECK_SLICE_ODB),$(CHECK_SLICE_SPEF)) || status=1; \
	exit $$status

check-clock-top:
	@status=0; \
	$(call CHECK_CLOCK,rfe_top,slow,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF)) || status=1; \
	$(call CHECK_CLOCK,rfe_top,fast,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF)) || status=1; \
	exit $$status

# flat timing, one corner and mode a session. the slice's own libraries
# carry no slice view, so the four instances link to the slice netlist
CHECK_FLAT = SIGNOFF_MODE=$(2) CHECK_CORNER=$(1) CHECK_LIBS="$(call CHECK_LIBS_OF,rfe_slice,$(1))" \
  CHECK_SDC=constraints/rfe_top.sdc CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
  CHECK_SLICE_NETLIST=$(CHECK_FLAT_SLICE_NETLIST) CHECK_TOP_SPEF=$(CHECK_FLAT_TOP_SPEF) \
  CHECK_SLICE_SPEF="$(CHECK_FLAT_SLICE_SPEF)" timeout 3600 sta -no_init -no_splash -threads $(CHECK_THREADS) \
  -exit flow/checks/flat_timing.tcl

check-flat:
	@status=0; \
	$(call CHECK_FLAT,slow,func) || status=1; \
	$(call CHECK_FLAT,slow,shift) || status=1; \
	$(call CHECK_FLAT,fast,func) || status=1; \
	$(call CHECK_FLAT,fast,shift) || status=1; \
	exit $$status

# B0 against A0 on M1 and below
check-layers-slice:
	timeout 3600 $(CHECK_PYTHON) flow/checks/layer_compare.py $(CHECK_SLICE_A0_GDS) $(CHECK_SLICE_B0_GDS)

check-layers-top:
	timeout 3600 $(CHECK_PYTHON) flow/checks/layer_compare.py $(CHECK_TOP_A0_GDS) $(CHECK_TOP_B0_GDS)
