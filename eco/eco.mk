# B0 revision

B0_WORK ?= build/b0
B0_THREADS ?= 2
B0_SLICE_DB ?= build/rfe_slice/results/asap7/rfe_slice/base/6_final.odb
B0_TOP_DB ?= build/rfe_top/results/asap7/rfe_top/base/6_final.odb
B0_SLICE_RTL = $(addprefix $(B0_WORK)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rfe_slice.json"))["files"]))'))
B0_BANK_RTL = $(addprefix $(B0_WORK)/rtl/,rfe_clock_gate.sv rfe_sram_256x128.sv rfe_stag_bank.sv)
B0_BANK_A0_RTL = $(addprefix rtl/,rfe_clock_gate.sv rfe_sram_256x128.sv rfe_stag_bank.sv)
B0_OPENROAD = openroad -no_init -no_splash -threads $(B0_THREADS) -exit

.PHONY: b0-rtl rfe_slice_b0-eco rfe_top_b0-eco rfe_slice_b0-equiv rfe_top_b0-equiv rfe_top_b0-spares b0-clean

# patched RTL
# patch fails on a rejected hunk, and the copy is made afresh every time, so
# a patch that no longer applies to rtl/ stops here
b0-rtl:
	rm -rf $(B0_WORK)/rtl
	mkdir -p $(B0_WORK)/rtl
	cp rtl/*.sv $(B0_WORK)/rtl/
	patch -p1 --batch --no-backup-if-mismatch -d $(B0_WORK) -i $(CURDIR)/eco/rfe_slice_b0.patch
	patch -p1 --batch --no-backup-if-mismatch -d $(B0_WORK) -i $(CURDIR)/eco/rfe_top_b0.patch

# changes on the database
# the slice's change is routed on the routed A0 database, on the slice's own
# layers
rfe_slice_b0-eco:
	mkdir -p $(B0_WORK)
	ECO_LAYERS=M2-M5 ECO_DRC=$(B0_WORK)/rfe_slice_b0_drc.rpt \
	  ECO_DB=$(B0_SLICE_DB) ECO_SCRIPT=eco/rfe_slice_b0.tcl ECO_OUT=$(B0_WORK)/rfe_slice_b0.odb \
	  ECO_REPORT=$(B0_WORK)/rfe_slice_b0_eco.rpt $(B0_OPENROAD) eco/run_eco.tcl

# B0 slice views
# the flow's final stage runs on the routed ECO as a variant of its own: the
# netlist from the patched RTL, then reports, parasitics and the GDS
B0_SLICE_HOME = $(RFE_SLICE_WORK)
B0_SLICE_RESULTS = $(B0_SLICE_HOME)/results/asap7/rfe_slice/b0
B0_SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rfe_slice/config.mk \
  WORK_HOME=$(B0_SLICE_HOME) \
  FLOW_VARIANT=b0 \
  NUM_CORES=$(RFE_SLICE_CORES) \
  DONT_USE_CELLS='$(RFE_SLICE_DONT_USE)'

.PHONY: rfe_slice_b0-synth rfe_slice_b0-final
rfe_slice_b0-synth: b0-rtl
	$(B0_SLICE_FLOW) VERILOG_FILES='$(abspath $(B0_SLICE_RTL))' $(B0_SLICE_RESULTS)/1_2_yosys.v

rfe_slice_b0-final: rfe_slice_b0-eco
	mkdir -p $(B0_SLICE_RESULTS)
	cp $(B0_WORK)/rfe_slice_b0.odb $(B0_SLICE_RESULTS)/6_1_fill.odb
	cp $(dir $(B0_SLICE_DB))6_final.sdc $(B0_SLICE_RESULTS)/6_1_fill.sdc
	$(B0_SLICE_FLOW) do-6_report do-gds

# B0 slice views, for the B0 top
.PHONY: rfe_slice_b0-views
rfe_slice_b0-views:
	$(MAKE) rfe_slice-views RFE_SLICE_VIEW_STAGE=6_final RFE_SLICE_RESULTS=$(B0_SLICE_RESULTS)

rfe_top_b0-eco:
	mkdir -p $(B0_WORK)
	ECO_LAYERS=M2-M7 ECO_DRC=$(B0_WORK)/rfe_top_b0_drc.rpt \
	  ECO_DB=$(B0_TOP_DB) ECO_SCRIPT=eco/rfe_top_b0.tcl ECO_OUT=$(B0_WORK)/rfe_top_b0.odb \
	  ECO_REPORT=$(B0_WORK)/rfe_top_b0_eco.rpt $(B0_OPENROAD) eco/run_eco.tcl

# B0 top views, on the B0 slice's views and GDS
B0_TOP_HOME = $(RFE_TOP_WORK)
B0_TOP_RESULTS = $(B0_TOP_HOME)/results/asap7/rfe_top/b0
B0_TOP_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rfe_top/config.mk \
  RFE_TOP_DESIGN=$(CURDIR)/designs/rfe_top_b0.json \
  RFE_SLICE_VIEWS=$(B0_SLICE_RESULTS) \
  WORK_HOME=$(B0_TOP_HOME) \
  FLOW_VARIANT=b0 \
  NUM_CORES=4 \
  DONT_USE_CELLS='$(RFE_TOP_DONT_USE)'

.PHONY: rfe_top_b0-synth rfe_top_b0-final
rfe_top_b0-synth: b0-rtl
	$(B0_TOP_FLOW) $(B0_TOP_RESULTS)/1_2_yosys.v

rfe_top_b0-final: rfe_top_b0-eco
	mkdir -p $(B0_TOP_RESULTS)
	cp $(B0_WORK)/rfe_top_b0.odb $(B0_TOP_RESULTS)/6_1_fill.odb
	cp $(dir $(B0_TOP_DB))6_final.sdc $(B0_TOP_RESULTS)/6_1_fill.sdc
	$(B0_TOP_FLOW) do-6_report do-gds

# changed cones against the patched RTL
# each cone is also run against the unpatched RTL, where the proof must fail,
# to show that it compares the changed logic at all
rfe_slice_b0-equiv: b0-rtl
	ECO_DB=$(B0_WORK)/rfe_slice_b0.odb CONE_PREFIX= CONE_PORTS='sts[7]' CONE_REGISTERS= \
	  CONE_MODULE=slice_cone CONE_GOLD=rfe_slice CONE_OUT=$(B0_WORK)/rfe_slice_b0_cone.v \
	  $(B0_OPENROAD) eco/write_cone.tcl
	EQUIV_GOLD=rfe_slice EQUIV_RTL='$(B0_SLICE_RTL)' EQUIV_CONE=$(B0_WORK)/rfe_slice_b0_cone.v \
	  EQUIV_MITER=slice_cone_miter yosys -q -l $(B0_WORK)/rfe_slice_b0_equiv.log -c eco/equiv.tcl
	! EQUIV_GOLD=rfe_slice EQUIV_RTL='$(B0_SLICE_RTL:$(B0_WORK)/%=%)' EQUIV_CONE=$(B0_WORK)/rfe_slice_b0_cone.v \
	  EQUIV_MITER=slice_cone_miter yosys -q -l $(B0_WORK)/rfe_slice_b0_equiv_a0.log -c eco/equiv.tcl 2>/dev/null
	grep -q 'model found: FAIL' $(B0_WORK)/rfe_slice_b0_equiv_a0.log

rfe_top_b0-equiv: b0-rtl
	for bank in 0 1 2 3; do \
	  ECO_DB=$(B0_WORK)/rfe_top_b0.odb CONE_PREFIX=u_bank$$bank. CONE_PORTS= CONE_REGISTERS="u_bank$$bank.res_status*" \
	    CONE_MODULE=bank$${bank}_cone CONE_GOLD=rfe_stag_bank CONE_OUT=$(B0_WORK)/rfe_top_b0_bank$${bank}_cone.v \
	    $(B0_OPENROAD) eco/write_cone.tcl || exit 1; \
	  EQUIV_GOLD=rfe_stag_bank EQUIV_RTL='$(B0_BANK_RTL)' EQUIV_CONE=$(B0_WORK)/rfe_top_b0_bank$${bank}_cone.v \
	    EQUIV_MITER=bank$${bank}_cone_miter yosys -q -l $(B0_WORK)/rfe_top_b0_bank$${bank}_equiv.log -c eco/equiv.tcl || exit 1; \
	  EQUIV_GOLD=rfe_stag_bank EQUIV_RTL='$(B0_BANK_A0_RTL)' EQUIV_CONE=$(B0_WORK)/rfe_top_b0_bank$${bank}_cone.v \
	    EQUIV_MITER=bank$${bank}_cone_miter yosys -q -l $(B0_WORK)/rfe_top_b0_bank$${bank}_equiv_a0.log -c eco/equiv.tcl 2>/dev/null && exit 1; \
	  grep -q 'model found: FAIL' $(B0_WORK)/rfe_top_b0_bank$${bank}_equiv_a0.log || exit 1; \
	done

# spares on a placed top
# the top flow places no spares yet, so a trial adds them to a scratch copy
# and legalizes it
B0_TOP_PLACED ?= build/rfe_top/results/asap7/rfe_top/base/3_place.odb
rfe_top_b0-spares:
	mkdir -p $(B0_WORK)
	ECO_DB=$(B0_TOP_PLACED) ECO_OUT=$(B0_WORK)/rfe_top_a0_spares.odb $(B0_OPENROAD) eco/trial_top_spares.tcl

b0-clean:
	rm -rf $(B0_WORK)
