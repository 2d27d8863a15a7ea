# unit tests of the top's units, from the repository root:
#   make -f tests/unit/top.mk
# UNIT_TOP_ARGS passes plusargs to every run (+seed=N, +broken=1); flops
# start from random values, so every reset is tested from a random state.
# Each +broken value must make its bench fail: 1 in every bench, 2 and 3 in
# rfe_write_port (lost W rate, wrong retired lookup count) and 2 in
# rfe_stag_xbar (one finished lookup counted per joined run).

UNIT_TOP_BUILD ?= build/unit_top
UNIT_TOP_JOBS ?= 4
VERILATOR ?= verilator
VERILATOR_FLAGS = --binary --timing -j $(UNIT_TOP_JOBS) --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/models

UNIT_TOP_TESTS = rfe_write_port rfe_stag_xbar rfe_notify rfe_apb_bridge

rfe_write_port_SOURCES = rtl/rfe_write_port.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_stag_xbar_SOURCES = rtl/rfe_stag_xbar.sv rtl/rfe_stag_bank.sv rtl/rfe_table_update.sv rtl/rfe_sram_256x128.sv rtl/rfe_clock_gate.sv tb/models/fakeram_256x128.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_notify_SOURCES = rtl/rfe_notify.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_apb_bridge_SOURCES = rtl/rfe_apb_bridge.sv rtl/rfe_regs.sv rtl/rfe_sync.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv

UNIT_TOP_ARGS ?= +verilator+rand+reset+2

.PHONY: unit-top $(addprefix unit-,$(UNIT_TOP_TESTS))

unit-top: $(addprefix unit-,$(UNIT_TOP_TESTS))

define unit_top_rule
$(UNIT_TOP_BUILD)/$(1)/V$(1)_tb: tests/unit/$(1)_tb.sv $$($(1)_SOURCES)
	mkdir -p $(UNIT_TOP_BUILD)/$(1)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(UNIT_TOP_BUILD)/$(1) --top-module $(1)_tb -o V$(1)_tb $$^ > $(UNIT_TOP_BUILD)/$(1)/build.log 2>&1 || (tail -20 $(UNIT_TOP_BUILD)/$(1)/build.log; exit 1)

unit-$(1): $(UNIT_TOP_BUILD)/$(1)/V$(1)_tb
	$$< $(UNIT_TOP_ARGS) | tee $(UNIT_TOP_BUILD)/$(1)/run.log
	grep -q '^PASS' $(UNIT_TOP_BUILD)/$(1)/run.log
endef

$(foreach test,$(UNIT_TOP_TESTS),$(eval $(call unit_top_rule,$(test))))

# further runs of the notification bench: events handed over after their
# runs, ring room freed only by notifications, a ring that stays full, and
# the notification rate from one, two and four slices
NOTIFY_MODES = "+mode=held" "+mode=room" "+mode=full" "+mode=rate +slices=1" "+mode=rate +slices=2" "+mode=rate +slices=4"

.PHONY: unit-rfe_notify-modes
unit-top: unit-rfe_notify-modes

unit-rfe_notify-modes: $(UNIT_TOP_BUILD)/rfe_notify/Vrfe_notify_tb
	@for args in $(NOTIFY_MODES); do \
	  $< $$args $(UNIT_TOP_ARGS) > $(UNIT_TOP_BUILD)/rfe_notify/mode.log; \
	  grep -E '^(PASS|FAIL|FIGURE)' $(UNIT_TOP_BUILD)/rfe_notify/mode.log; \
	  grep -q '^PASS' $(UNIT_TOP_BUILD)/rfe_notify/mode.log || exit 1; \
	done
