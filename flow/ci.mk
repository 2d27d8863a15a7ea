CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CI_DIR = $(CURDIR)/build/ci
CI_STEPS = $(CI_DIR)/steps
CI_SLICE_WORK = $(CI_DIR)/rfe_slice
CI_TOP_WORK = $(CI_DIR)/rfe_top
CI_SLICE_PLACED = $(CI_SLICE_WORK)/results/asap7/rfe_slice/base/3_5_place_dp.odb
CI_TOP_SYNTH = $(CI_TOP_WORK)/results/asap7/rfe_top/base/1_2_yosys.v
CI_ONLY = --only lock,design,bench
CI_SLICE_CORES ?= 10

# a step passes or fails on its own, so that one failure still lets the others
# report. its log is kept, and its tail is printed when it fails
define ci_step
	@mkdir -p $(CI_STEPS)
	@rm -f $(CI_STEPS)/$(1).pass $(CI_STEPS)/$(1).fail
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_STEPS)/$(1).log 2>&1; then \
	  touch $(CI_STEPS)/$(1).pass; echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  touch $(CI_STEPS)/$(1).fail; echo "ci: $(1) FAILED in $$(( $$(date +%s) - start )) s"; tail -n 40 $(CI_STEPS)/$(1).log; \
	fi
endef

# the project's own checks fail on any item that signoff/pending does not
# list under the step's key, and on a row there that names no failed item
define ci_own_step
	@mkdir -p $(CI_STEPS)
	@rm -f $(CI_STEPS)/$(1).pass $(CI_STEPS)/$(1).fail
	@start=$$(date +%s); \
	( $(3) ) > $(CI_STEPS)/$(1).log 2>&1; status=$$?; \
	if tclsh flow/checks/waivers.tcl $(2) $$status $(CI_STEPS)/$(1).log > $(CI_STEPS)/$(1).waivers 2>&1; then \
	  verdict=$$(test $$status -eq 0 && echo passed || echo open); \
	  touch $(CI_STEPS)/$(1).pass; echo "ci: $(1) $$verdict in $$(( $$(date +%s) - start )) s"; cat $(CI_STEPS)/$(1).waivers; \
	else \
	  touch $(CI_STEPS)/$(1).fail; echo "ci: $(1) FAILED in $$(( $$(date +%s) - start )) s"; tail -n 40 $(CI_STEPS)/$(1).log; \
	  cat $(CI_STEPS)/$(1).waivers; \
	fi
endef

.PHONY: ci ci-steps ci-bench-slice ci-bench-top ci-coverage-slice ci-coverage-top ci-mutants-slice ci-mutants-top ci-slice-place ci-top-synth ci-early-slice ci-early-top ci-floorplan-slice

ci:
	@rm -rf $(CI_STEPS)
	@$(MAKE) -f $(CI_MAKEFILE) --no-print-directory -j6 ci-steps
	@passed=$$(ls $(CI_STEPS)/*.pass 2>/dev/null | wc -l); failed=$$(ls $(CI_STEPS)/*.fail 2>/dev/null | wc -l); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq 11

ci-steps: ci-bench-slice ci-bench-top ci-coverage-slice ci-coverage-top ci-mutants-slice ci-mutants-top \
  ci-early-slice ci-early-top ci-floorplan-slice

# sources and benches
ci-bench-slice:
	$(call ci_step,bench-slice,signoff run signoff/rfe_slice.toml $(CI_ONLY))

ci-bench-top:
	$(call ci_step,bench-top,signoff run signoff/rfe_top.toml $(CI_ONLY))

# coverage and mutants, each in a folder of its own, since a run empties its
# folder and the steps run side by side
ci-coverage-slice:
	$(call ci_step,coverage-slice,signoff run signoff/rfe_slice.toml -j 2 --only coverage --out $(CI_DIR)/coverage-slice)

ci-coverage-top:
	$(call ci_step,coverage-top,signoff run signoff/rfe_top.toml -j 2 --only coverage --out $(CI_DIR)/coverage-top)

ci-mutants-slice:
	$(call ci_step,mutants-slice,signoff run signoff/rfe_slice.toml -j 2 --only mutants --out $(CI_DIR)/mutants-slice)

ci-mutants-top:
	$(call ci_step,mutants-top,signoff run signoff/rfe_top.toml -j 2 --only mutants --out $(CI_DIR)/mutants-top)

# slice through detailed placement, where the floorplan check can read the
# legal cells' pin shapes for the grid
# the flow makes some files as a side effect of others, so it runs one job at a time
CI_SLICE_FLOW = rm -rf $(CI_SLICE_WORK) && $(MAKE) -j1 -f $(CI_MAKEFILE) --no-print-directory RFE_SLICE_WORK=$(CI_SLICE_WORK) RFE_SLICE_CORES=$(CI_SLICE_CORES) $(CI_SLICE_PLACED)

ci-slice-place:
	$(call ci_step,slice-place,$(CI_SLICE_FLOW))

$(CI_SLICE_PLACED):
	$(RFE_SLICE_FLOW) $@

ci-early-slice: ci-slice-place
	$(call ci_step,early-slice,signoff run signoff/rfe_slice.toml --early $(CI_SLICE_PLACED))

CI_SLICE_CHECK = CHECK_STAGE=placed CHECK_LEVEL=rfe_slice CHECK_CONFIG=flow/rfe_slice/config.mk CHECK_ODB=$(CI_SLICE_PLACED) \
  openroad -no_init -exit flow/checks/floorplan.tcl

ci-floorplan-slice: ci-slice-place
	$(call ci_own_step,floorplan-slice,rfe_slice_floorplan,$(CI_SLICE_CHECK))

# top from its netlist, the slice a black box
CI_TOP_FLOW = rm -rf $(CI_TOP_WORK) && $(MAKE) -j1 -f $(CI_MAKEFILE) --no-print-directory RFE_TOP_WORK=$(CI_TOP_WORK) rfe_top-netlist

ci-top-synth:
	$(call ci_step,top-synth,$(CI_TOP_FLOW))

ci-early-top: ci-top-synth
	$(call ci_step,early-top,signoff run signoff/rfe_top.toml --early $(CI_TOP_SYNTH))
