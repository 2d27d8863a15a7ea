FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth floorplan place gds signoff model
all: gds

synth: rfe_slice-synth rfe_top-synth
floorplan: rfe_slice-floorplan rfe_top-floorplan
place: rfe_slice-place rfe_slice-views rfe_top-place

# both levels to GDS, the top on the views of the routed slice, then B0 of
# each level from the routed A0 databases
gds:
	$(MAKE) rfe_slice-final
	$(MAKE) rfe_slice-views RFE_SLICE_VIEW_STAGE=6_final
	$(MAKE) rfe_top-final
	$(MAKE) b0

.PHONY: b0
b0:
	$(MAKE) rfe_slice_b0-synth
	$(MAKE) rfe_slice_b0-final
	$(MAKE) rfe_slice_b0-views
	$(MAKE) rfe_top_b0-synth
	$(MAKE) rfe_top_b0-final

# sign-off of every level and the project's own checks. each step runs even
# when an earlier one fails, and the target fails if any did
SIGNOFF_STEPS = signoff-rfe_slice signoff-rfe_top signoff-rfe_slice_b0 signoff-rfe_top_b0 signoff-own
signoff: gds
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; test $$failed -eq 0

.PHONY: signoff-rfe_slice signoff-rfe_top signoff-rfe_slice_b0 signoff-rfe_top_b0
signoff-rfe_slice:
	signoff run signoff/rfe_slice.toml

signoff-rfe_top:
	signoff run signoff/rfe_top.toml

signoff-rfe_slice_b0:
	signoff run signoff/rfe_slice_b0.toml

signoff-rfe_top_b0:
	signoff run signoff/rfe_top_b0.toml

# bump model of the top's supplies for IR drop, from its floorplan
.PHONY: rfe_top-bumps
rfe_top-bumps:
	BUMPS_ODB=$(RFE_TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=signoff/rfe_top.bumps.toml \
	  openroad -no_init -exit flow/rfe_top/bumps.tcl

# the project's own checks on the final databases. -k lets every check of a
# step run after one of them fails
.PHONY: signoff-own
signoff-own:
	@failed=0; for step in check-physical checks-scan checks-reset-placed; do \
	  $(MAKE) -k --no-print-directory $$step CHECKS_STAGE=6_final || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# slice
# the platform overwrites DONT_USE_CELLS in its own config, so the list goes on
# the command line; DFFHQx4 has no scan twin
RFE_SLICE_WORK ?= $(CURDIR)/build/rfe_slice
RFE_SLICE_CORES ?= 8
RFE_SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RFE_SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rfe_slice/config.mk \
  WORK_HOME=$(RFE_SLICE_WORK) \
  NUM_CORES=$(RFE_SLICE_CORES) \
  DONT_USE_CELLS='$(RFE_SLICE_DONT_USE)'

.PHONY: rfe_slice-synth rfe_slice-floorplan rfe_slice-place rfe_slice-cts rfe_slice-route rfe_slice-final rfe_slice-clean

# a work folder kept from an earlier checkout is judged by its inputs'
# content (flow/restamp.py)
RFE_RESTAMP = python3 $(CURDIR)/flow/restamp.py

rfe_slice-synth:
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) synth
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

rfe_slice-floorplan:
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) floorplan
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

rfe_slice-place:
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) place
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

rfe_slice-cts:
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) cts
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

# the hold and slew round runs in a session of its own after the detailed
# router. a try that stops on a pin without an access point (DRT-1231) is
# started again with that pin's net routed too
RFE_SLICE_ECO_TRIES ?= 3
# pins that earlier tries on the same database stopped on, to start with
RFE_SLICE_ECO_PINS ?=
RFE_SLICE_LOGS = $(RFE_SLICE_WORK)/logs/asap7/rfe_slice/base
rfe_slice-route:
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) $(RFE_SLICE_RESULTS)/5_2_route.odb
	if ! test -e $(RFE_SLICE_RESULTS)/eco_hold/routed; then \
	  pins='$(RFE_SLICE_ECO_PINS)'; try=1; \
	  until RFE_ECO_REROUTE_PINS="$$pins" $(RFE_SLICE_FLOW) run \
	      RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_run.tcl RUN_LOG_NAME_STEM=5_2_eco_hold_$$try; do \
	    stopped=$$(sed -n 's/^.*eco_hold: detailed routing failed .* at //p' $(RFE_SLICE_LOGS)/5_2_eco_hold_$$try.log | tr -d '{}'); \
	    test -n "$$stopped" && test $$try -lt $(RFE_SLICE_ECO_TRIES) || exit 1; \
	    pins="$$pins $$stopped"; try=$$((try + 1)); \
	  done; \
	fi
	$(RFE_SLICE_FLOW) $(RFE_SLICE_RESULTS)/5_route.odb $(RFE_SLICE_RESULTS)/5_route.sdc
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

rfe_slice-final: rfe_slice-route
	$(RFE_RESTAMP) begin $(RFE_SLICE_WORK)
	$(RFE_SLICE_FLOW) finish
	$(RFE_RESTAMP) end $(RFE_SLICE_WORK)

# timing views and abstract of the placed slice, one corner a session
RFE_SLICE_RESULTS = $(RFE_SLICE_WORK)/results/asap7/rfe_slice/base
RFE_SLICE_VIEW_STAGE ?= 3_place
RFE_SLICE_LIBS = $(shell $(RFE_SLICE_FLOW) -s print-$(1)_LIB_FILES | sed 's/^[A-Z_]*: //')

.PHONY: rfe_slice-views
rfe_slice-views:
	RFE_VIEW_CORNER=slow RFE_VIEW_STAGE=$(RFE_SLICE_VIEW_STAGE) RFE_VIEW_RESULTS=$(RFE_SLICE_RESULTS) \
	  RFE_VIEW_LIBS="$(call RFE_SLICE_LIBS,SLOW)" openroad -no_init -exit flow/rfe_slice/abstract.tcl
	RFE_VIEW_CORNER=fast RFE_VIEW_STAGE=$(RFE_SLICE_VIEW_STAGE) RFE_VIEW_RESULTS=$(RFE_SLICE_RESULTS) \
	  RFE_VIEW_LIBS="$(call RFE_SLICE_LIBS,FAST)" openroad -no_init -exit flow/rfe_slice/abstract.tcl
	RFE_VIEW_CORNER=typical RFE_VIEW_STAGE=$(RFE_SLICE_VIEW_STAGE) RFE_VIEW_RESULTS=$(RFE_SLICE_RESULTS) \
	  RFE_VIEW_LIBS="$(call RFE_SLICE_LIBS,TC_NLDM) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib" \
	  openroad -no_init -exit flow/rfe_slice/abstract.tcl

rfe_slice-clean:
	rm -rf $(RFE_SLICE_WORK)

# top
include flow/rfe_top/rules.mk
include flow/ci.mk
include eco/eco.mk
include tests/checks.mk
include flow/checks/checks.mk

# protocol models
model:
	$(MAKE) -C models
