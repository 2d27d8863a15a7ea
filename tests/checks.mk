# scan shift and four-state reset simulations, run from the repository root:
#   make checks            every run must print PASS
#   make checks-broken     every run on a broken input must print FAIL

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD ?= build/sims
CHECKS_JOBS ?= 2
CHECKS_STAGE ?= 3_place
CHECKS_SLICE_WORK ?= $(or $(RFE_SLICE_WORK),$(CURDIR)/build/rfe_slice)
CHECKS_TOP_WORK ?= $(or $(RFE_TOP_WORK),$(CURDIR)/build/rfe_top)
CHECKS_SLICE_BASE = $(CHECKS_SLICE_WORK)/results/asap7/rfe_slice/base
CHECKS_TOP_BASE = $(CHECKS_TOP_WORK)/results/asap7/rfe_top/base
CHECKS_SLICE_CHAINS = $(CHECKS_SLICE_WORK)/reports/asap7/rfe_slice/base/scan_chains.tsv
CHECKS_TOP_CHAINS = $(CHECKS_TOP_WORK)/reports/asap7/rfe_top/base/scan_chains.tsv
CHECKS_SLICES = 4
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: checks checks-broken checks-scan checks-scan-slice checks-scan-top checks-scan-broken
.PHONY: checks-reset checks-reset-synth checks-reset-placed checks-reset-broken checks-sources

checks: checks-scan checks-reset

checks-broken: checks-scan-broken checks-reset-broken

# cell models
# the kit's Verilog covers RVT only, so every flavour takes its function from
# the slow Liberty. the clock gate is a state table there and comes from its
# stand-in
CHECKS_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,LVT RVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
CHECKS_CELLS = $(CHECKS_BUILD)/cells/asap7_cells.v
CHECKS_MODELS = $(CHECKS_CELLS) tests/unit/ICGx1_ASAP7_75t_R.sv tests/unit/ICGx4_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv

$(CHECKS_CELLS):
	@test $(words $(CHECKS_LIBERTY)) -eq 15 || { echo "FAIL cell models: $(words $(CHECKS_LIBERTY)) of 15 Liberty files found"; exit 1; }
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p '$(foreach lib,$(CHECKS_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	mv $@.tmp $@

# a change of work folder, stage or broken link remakes every product, even
# when the new database is older than the products of the last one
CHECKS_SOURCE_LIST = $(CHECKS_SLICE_WORK) $(CHECKS_TOP_WORK) $(CHECKS_STAGE) $(CHECKS_BREAK)
CHECKS_SOURCES = $(CHECKS_BUILD)/sources.txt

checks-sources:

$(CHECKS_SOURCES): checks-sources
	@mkdir -p $(dir $@)
	@echo '$(CHECKS_SOURCE_LIST)' | cmp -s - $@ || echo '$(CHECKS_SOURCE_LIST)' > $@

# netlists written from the databases
define checks_netlist
$(CHECKS_BUILD)/netlists/$(1).v: $(2) $(CHECKS_SOURCES)
	mkdir -p $$(dir $$@)
	CHECK_ODB=$$< CHECK_NETLIST=$$@.tmp CHECK_CHAINS=$(3) CHECK_BREAK='$(4)' \
	  openroad -no_init -threads 1 -exit tests/checks/netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	mv $$@.tmp $$@
endef

# the broken slice has the scan input of one flop, chain and position, cut
CHECKS_BREAK ?= 3 1000

$(eval $(call checks_netlist,rfe_slice,$(CHECKS_SLICE_BASE)/$(CHECKS_STAGE).odb,,))
$(eval $(call checks_netlist,rfe_top,$(CHECKS_TOP_BASE)/$(CHECKS_STAGE).odb,,))
$(eval $(call checks_netlist,rfe_slice_broken,$(CHECKS_SLICE_BASE)/$(CHECKS_STAGE).odb,$(CHECKS_SLICE_CHAINS),$(CHECKS_BREAK)))

# scan shift
CHECKS_VERILATOR = $(VERILATOR) --binary --timing -j $(CHECKS_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module scan_shift_tb -o scan_shift

$(CHECKS_BUILD)/scan/rfe_slice.chains: $(CHECKS_SLICE_CHAINS) $(CHECKS_SOURCES)
	mkdir -p $(dir $@)
	tclsh tests/checks/chains.tcl $@ $<

$(CHECKS_BUILD)/scan/rfe_top.chains: $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS) $(CHECKS_SOURCES)
	mkdir -p $(dir $@)
	tclsh tests/checks/chains.tcl $@ $(CHECKS_TOP_CHAINS) $(CHECKS_SLICE_CHAINS) $(CHECKS_SLICES)

define checks_scan_model
$(CHECKS_BUILD)/scan/$(1)/scan_shift: tests/checks/scan_shift_tb.sv $(2) $(CHECKS_MODELS) $(CHECKS_SOURCES)
	mkdir -p $$(dir $$@)
	$(CHECKS_VERILATOR) $(3) --Mdir $$(dir $$@) $$(filter-out $(CHECKS_SOURCES),$$^) > $$(dir $$@)build.log 2>&1 || { tail -40 $$(dir $$@)build.log; exit 1; }
endef

$(eval $(call checks_scan_model,rfe_slice,$(CHECKS_BUILD)/netlists/rfe_slice.v,))
$(eval $(call checks_scan_model,rfe_top,$(CHECKS_BUILD)/netlists/rfe_top.v $(CHECKS_BUILD)/netlists/rfe_slice.v,+define+CHECK_TOP))
$(eval $(call checks_scan_model,rfe_slice_broken,$(CHECKS_BUILD)/netlists/rfe_slice_broken.v,))

# the log keeps every chain's figures, and make prints the verdict and any
# chain that went wrong
define checks_scan_run
	@$(1) +chains=$(2) > $(3) 2>&1; \
	status=$$?; \
	grep -E '^chain' $(3) | grep -v ' 0 mismatches$$'; \
	grep -E '^(PASS|FAIL)' $(3) || tail -20 $(3); \
	test $$status $(4) && grep -q '^$(5)' $(3) || { echo "no '$(5)' verdict from $(1)"; exit 1; }
endef

checks-scan: checks-scan-slice checks-scan-top

checks-scan-slice: $(CHECKS_BUILD)/scan/rfe_slice/scan_shift $(CHECKS_BUILD)/scan/rfe_slice.chains
	$(call checks_scan_run,$<,$(CHECKS_BUILD)/scan/rfe_slice.chains,$(CHECKS_BUILD)/scan/rfe_slice/run.log,-eq 0,PASS scan shift rfe_slice: )

checks-scan-top: $(CHECKS_BUILD)/scan/rfe_top/scan_shift $(CHECKS_BUILD)/scan/rfe_top.chains
	$(call checks_scan_run,$<,$(CHECKS_BUILD)/scan/rfe_top.chains,$(CHECKS_BUILD)/scan/rfe_top/run.log,-eq 0,PASS scan shift rfe_top: )

checks-scan-broken: $(CHECKS_BUILD)/scan/rfe_slice_broken/scan_shift $(CHECKS_BUILD)/scan/rfe_slice.chains
	$(call checks_scan_run,$<,$(CHECKS_BUILD)/scan/rfe_slice.chains,$(CHECKS_BUILD)/scan/rfe_slice_broken/run.log,-ne 0,FAIL scan shift rfe_slice: )

# four-state reset
# Icarus cannot read the RTL (packed array parameters, among others), so the
# run takes the synthesized netlists, and again the placed ones that the scan
# runs use, with each slice instance filled by the slice's own netlist
define checks_reset_model
$(CHECKS_BUILD)/reset/$(1)/reset_x.vvp: tests/checks/reset_x_tb.sv $(2) $(CHECKS_MODELS) $(CHECKS_SOURCES)
	mkdir -p $$(dir $$@)
	$(IVERILOG) -g2012 -s reset_x_tb -o $$@ $$(filter-out $(CHECKS_SOURCES),$$^) > $$(dir $$@)build.log 2>&1 || { tail -40 $$(dir $$@)build.log; exit 1; }
endef

$(eval $(call checks_reset_model,synth,$(CHECKS_TOP_BASE)/1_2_yosys.v $(CHECKS_SLICE_BASE)/1_2_yosys.v))
$(eval $(call checks_reset_model,placed,$(CHECKS_BUILD)/netlists/rfe_top.v $(CHECKS_BUILD)/netlists/rfe_slice.v))

define checks_reset_run
	@$(VVP) -n $(1) $(2) > $(3) 2>&1; \
	status=$$?; \
	grep -E '^(unknown|PASS|FAIL)' $(3) | tail -24; \
	grep -qE '^(PASS|FAIL)' $(3) || tail -20 $(3); \
	test $$status $(4) && grep -q '^$(5)' $(3) || { echo "no '$(5)' verdict from $(1)"; exit 1; }
endef

checks-reset: checks-reset-synth checks-reset-placed

checks-reset-synth: $(CHECKS_BUILD)/reset/synth/reset_x.vvp
	$(call checks_reset_run,$<,'+source=synthesized netlists',$(CHECKS_BUILD)/reset/synth/run.log,-eq 0,PASS four-state reset)

checks-reset-placed: $(CHECKS_BUILD)/reset/placed/reset_x.vvp
	$(call checks_reset_run,$<,'+source=$(CHECKS_STAGE) netlists',$(CHECKS_BUILD)/reset/placed/run.log,-eq 0,PASS four-state reset)

# rst_n never asserted
checks-reset-broken: $(CHECKS_BUILD)/reset/synth/reset_x.vvp
	$(call checks_reset_run,$<,'+source=synthesized netlists' +rst_cycles=0,$(CHECKS_BUILD)/reset/synth/broken.log,-ne 0,FAIL four-state reset)
