# unit tests of the slice's back half, run from the repository root:
#   make -f tests/unit/back.mk
# a run prints PASS or FAIL and make fails on FAIL

UNIT_BACK_BUILD ?= build/unit_back
UNIT_BACK_JOBS ?= 4
VERILATOR ?= verilator
UNIT_BACK_ARGS ?=
VERILATOR_FLAGS = --binary --timing -j $(UNIT_BACK_JOBS) -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/models

STAGING_SOURCES = rtl/rfe_staging.sv rtl/rfe_sram_256x128.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv \
                  tb/models/fakeram_256x128.sv
PLACE_OTHERS = rtl/rfe_fpdu_align.sv rtl/rfe_ddp_parse.sv $(STAGING_SOURCES)
PLACE_SOURCES = rtl/rfe_place.sv $(PLACE_OTHERS)

PLACE_RUNS = basic spill errors join short throughput_44 throughput_65 throughput_100 throughput_random \
             empty_piece verdicts long_write

basic_ARGS = +test=basic
spill_ARGS = +test=spill
errors_ARGS = +test=errors
join_ARGS = +test=join
short_ARGS = +test=short
throughput_44_ARGS = +test=throughput +size=44
throughput_65_ARGS = +test=throughput +size=65
throughput_100_ARGS = +test=throughput +size=100
throughput_random_ARGS = +test=throughput_random
empty_piece_ARGS = +test=empty_piece
verdicts_ARGS = +test=verdicts +seed=8
long_write_ARGS = +test=long_write +size=124

# messages of two 240-byte FPDUs in separate places, through a model of the write port
PLACE_RUNS += two_fpdu
two_fpdu_ARGS = +test=two_fpdu +size=220

# Sends and long Writes while the notification path holds events back
PLACE_RUNS += held_events
held_events_ARGS = +test=held_events

.PHONY: unit-back unit-rfe_staging unit-rfe_place $(addprefix unit-rfe_place-,$(PLACE_RUNS))

unit-back: unit-rfe_staging unit-rfe_place

$(UNIT_BACK_BUILD)/rfe_staging/Vrfe_staging_tb: tests/unit/rfe_staging_tb.sv $(STAGING_SOURCES)
	mkdir -p $(UNIT_BACK_BUILD)/rfe_staging
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(UNIT_BACK_BUILD)/rfe_staging --top-module rfe_staging_tb -o Vrfe_staging_tb $^

$(UNIT_BACK_BUILD)/rfe_place/Vrfe_place_tb: tests/unit/rfe_place_tb.sv $(PLACE_SOURCES)
	mkdir -p $(UNIT_BACK_BUILD)/rfe_place
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(UNIT_BACK_BUILD)/rfe_place --top-module rfe_place_tb -o Vrfe_place_tb $^

unit-rfe_staging: $(UNIT_BACK_BUILD)/rfe_staging/Vrfe_staging_tb
	$< $(UNIT_BACK_ARGS) | tee $(UNIT_BACK_BUILD)/rfe_staging/run.log
	grep -q '^PASS' $(UNIT_BACK_BUILD)/rfe_staging/run.log

unit-rfe_place: $(addprefix unit-rfe_place-,$(PLACE_RUNS))

define place_run
unit-rfe_place-$(1): $(UNIT_BACK_BUILD)/rfe_place/Vrfe_place_tb
	$$< $$($(1)_ARGS) $(UNIT_BACK_ARGS) | tee $(UNIT_BACK_BUILD)/rfe_place/$(1).log
	grep -q '^PASS' $(UNIT_BACK_BUILD)/rfe_place/$(1).log
endef

$(foreach run,$(PLACE_RUNS),$(eval $(call place_run,$(run))))

# each bench must fail on a broken input: the staging bench writes one word with a bit
# flipped behind its model, the placement bench flips one payload byte of a tagged FPDU
.PHONY: unit-back-broken

unit-back-broken: $(UNIT_BACK_BUILD)/rfe_staging/Vrfe_staging_tb $(UNIT_BACK_BUILD)/rfe_place/Vrfe_place_tb
	$(UNIT_BACK_BUILD)/rfe_staging/Vrfe_staging_tb +break=1 | tee $(UNIT_BACK_BUILD)/rfe_staging/broken.log
	grep -q '^FAIL' $(UNIT_BACK_BUILD)/rfe_staging/broken.log
	$(UNIT_BACK_BUILD)/rfe_place/Vrfe_place_tb +test=basic +break=1 | tee $(UNIT_BACK_BUILD)/rfe_place/broken.log
	grep -q '^FAIL' $(UNIT_BACK_BUILD)/rfe_place/broken.log

# each check of the placement interface must fail on a placement unit broken on purpose:
# joined runs that report one lookup, a Send with Invalidate whose event does not wait for
# its answer, an invalidation sent for a Send whose CRC failed, and a ring run for a Send
# with no payload
MUTANTS = lookups inv_wait inv_crc zero_ring

lookups_SED = s/pend.lookups <= pend.lookups + 5'd1;/pend.lookups <= pend.lookups;/
lookups_TEST = join
inv_wait_SED = s/assign inv_ready = .*/assign inv_ready = 1'b1;/
inv_wait_TEST = errors
inv_crc_SED = s/assign inv_go = d.inv \&\& !crc_bad/assign inv_go = d.inv/
inv_crc_TEST = errors
zero_ring_SED = s/if (d.plen != 14'd0) begin/if (1'b1) begin/
zero_ring_TEST = errors

# a slice that issues runs without limit past an event the notification path has not taken
MUTANTS += far_runs
far_runs_SED = s/>= 8'd12);/>= 8'd200);/
far_runs_TEST = held_events

.PHONY: unit-back-mutants $(addprefix unit-back-mutant-,$(MUTANTS))

unit-back-mutants: $(addprefix unit-back-mutant-,$(MUTANTS))

define place_mutant
unit-back-mutant-$(1): tests/unit/rfe_place_tb.sv $(PLACE_SOURCES)
	mkdir -p $(UNIT_BACK_BUILD)/mutant_$(1)
	sed -e "$$($(1)_SED)" rtl/rfe_place.sv > $(UNIT_BACK_BUILD)/mutant_$(1)/rfe_place.sv
	! cmp -s rtl/rfe_place.sv $(UNIT_BACK_BUILD)/mutant_$(1)/rfe_place.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(UNIT_BACK_BUILD)/mutant_$(1) --top-module rfe_place_tb -o Vrfe_place_tb \
	  tests/unit/rfe_place_tb.sv $(UNIT_BACK_BUILD)/mutant_$(1)/rfe_place.sv $(PLACE_OTHERS)
	$(UNIT_BACK_BUILD)/mutant_$(1)/Vrfe_place_tb +test=$$($(1)_TEST) | tee $(UNIT_BACK_BUILD)/mutant_$(1)/run.log
	grep -q '^FAIL' $(UNIT_BACK_BUILD)/mutant_$(1)/run.log
endef

$(foreach mutant,$(MUTANTS),$(eval $(call place_mutant,$(mutant))))
