RFE_TOP_WORK ?= $(CURDIR)/build/rfe_top
RFE_TOP_RESULTS = $(RFE_TOP_WORK)/results/asap7/rfe_top/base

# the platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# the command line. DFFHQx4 has no scan twin and is kept out for the scan swap
RFE_TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# the flow makes some files as a side effect of others, so it runs one job at a time
RFE_TOP_CORES ?= 8
RFE_TOP_FLOW = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rfe_top/config.mk \
  WORK_HOME=$(RFE_TOP_WORK) \
  NUM_CORES=$(RFE_TOP_CORES) \
  DONT_USE_CELLS='$(RFE_TOP_DONT_USE)'

.PHONY: rfe_top-netlist rfe_top-synth rfe_top-floorplan rfe_top-place rfe_top-cts rfe_top-route rfe_top-final rfe_top-clean

# the netlist alone needs no slice view
rfe_top-netlist:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) $(RFE_TOP_RESULTS)/1_2_yosys.v
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-synth:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) synth
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-floorplan:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) floorplan
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-place:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) place
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-cts:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) cts
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-route:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) route
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-final:
	$(RFE_RESTAMP) begin $(RFE_TOP_WORK)
	$(RFE_TOP_FLOW) finish
	$(RFE_RESTAMP) end $(RFE_TOP_WORK)

rfe_top-clean:
	rm -rf $(RFE_TOP_WORK)
