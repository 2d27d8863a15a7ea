# unit tests of the slice's front units, run from the repository root:
#   make -f tests/unit/front.mk            every run must print PASS
#   make -f tests/unit/front.mk unit-front-broken
#                                          every run on a broken input must print FAIL

UNIT_FRONT_BUILD ?= build/unit_front
UNIT_FRONT_JOBS ?= 4
VERILATOR ?= verilator
UNIT_FRONT_FLAGS = --binary --timing -j $(UNIT_FRONT_JOBS) -Wno-fatal -Wno-lint -Wno-style

UNIT_FRONT_TESTS = rfe_crc32c rfe_marker_strip rfe_ctx_cache rfe_ingress rfe_ddp_parse rfe_fpdu_align

rfe_crc32c_SOURCES = rtl/rfe_crc32c.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_marker_strip_SOURCES = rtl/rfe_marker_strip.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_ctx_cache_SOURCES = rtl/rfe_ctx_cache.sv rtl/rfe_sram_256x128.sv rtl/rfe_clock_gate.sv tb/models/fakeram_256x128.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_ingress_SOURCES = rtl/rfe_ingress.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_ddp_parse_SOURCES = rtl/rfe_ddp_parse.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv
rfe_fpdu_align_SOURCES = rtl/rfe_fpdu_align.sv rtl/rfe_clock_gate.sv tests/unit/ICGx1_ASAP7_75t_R.sv

# runs of each test, one set of plusargs a run
rfe_crc32c_RUNS = \
  "+seed=1 +fpdus=40" \
  "+seed=2 +fpdus=40 +bp=30" \
  "+seed=3 +fpdus=200 +minf=24 +maxf=64" \
  "+seed=4 +fpdus=100 +minf=24 +maxf=40 +bp=20" \
  "+seed=5 +fpdus=60 +minf=64 +segmode=1" \
  "+seed=6 +fpdus=10 +oversize=1" \
  "+seed=7 +fpdus=20 +disable2" \
  "+seed=8 +fpdus=40 +segmode=2 +bp=10" \
  "+seed=9 +fpdus=150 +minf=24 +maxf=80 +segmode=2"
rfe_marker_strip_RUNS = "+seed=1" "+seed=2 +bp=60"
rfe_ctx_cache_RUNS = "+seed=1" "+seed=2" "+seed=3"
rfe_ingress_RUNS = "+seed=1" "+seed=2"
rfe_ddp_parse_RUNS = "+seed=1" "+seed=2 +room_gap=40"
rfe_fpdu_align_RUNS = \
  "+seed=1 +mode=0" \
  "+seed=2 +mode=0 +hdr_bp=60 +in_gap=0" \
  "+seed=3 +mode=1" \
  "+seed=4 +mode=1 +hdr_bp=40 +end_bp=30" \
  "+seed=5 +mode=2 +in_gap=0" \
  "+seed=14 +mode=2 +hdr_bp=28 +end_bp=32 +in_gap=12 +segments=300"

rfe_crc32c_BROKEN = "+seed=1 +fpdus=30 +break=1" "+seed=1 +fpdus=30 +break=2"
rfe_marker_strip_BROKEN = "+seed=1 +break=1"
rfe_ctx_cache_BROKEN = "+seed=1 +break=1"
rfe_ingress_BROKEN = "+seed=1 +break=1"
rfe_ddp_parse_BROKEN = "+seed=1 +break=1" "+seed=1 +break=2"
rfe_fpdu_align_BROKEN = "+seed=1 +mode=0 +break=1"

.PHONY: unit-front unit-front-broken
.PHONY: $(addprefix unit-,$(UNIT_FRONT_TESTS)) $(addprefix broken-,$(UNIT_FRONT_TESTS))

unit-front: $(addprefix unit-,$(UNIT_FRONT_TESTS))

unit-front-broken: $(addprefix broken-,$(UNIT_FRONT_TESTS))

define unit_front_rule
$(UNIT_FRONT_BUILD)/$(1)/V$(1)_tb: tests/unit/$(1)_tb.sv $$($(1)_SOURCES)
	$(VERILATOR) $(UNIT_FRONT_FLAGS) --Mdir $(UNIT_FRONT_BUILD)/$(1) --top-module $(1)_tb -o V$(1)_tb $$^

unit-$(1): $(UNIT_FRONT_BUILD)/$(1)/V$(1)_tb
	@rm -f $(UNIT_FRONT_BUILD)/$(1)/run.log
	@for args in $$($(1)_RUNS); do \
	  echo "$(1) $$$$args"; \
	  $$< $$$$args > $(UNIT_FRONT_BUILD)/$(1)/last.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(UNIT_FRONT_BUILD)/$(1)/last.log | tee -a $(UNIT_FRONT_BUILD)/$(1)/run.log; \
	  grep -q '^PASS' $(UNIT_FRONT_BUILD)/$(1)/last.log || { cat $(UNIT_FRONT_BUILD)/$(1)/last.log; exit 1; }; \
	done

broken-$(1): $(UNIT_FRONT_BUILD)/$(1)/V$(1)_tb
	@for args in $$($(1)_BROKEN); do \
	  echo "$(1) $$$$args (must fail)"; \
	  $$< $$$$args > $(UNIT_FRONT_BUILD)/$(1)/broken.log 2>&1; \
	  grep -q '^FAIL' $(UNIT_FRONT_BUILD)/$(1)/broken.log || { echo "broken input not caught"; exit 1; }; \
	  grep -E '^FAIL' $(UNIT_FRONT_BUILD)/$(1)/broken.log | head -2; \
	done
endef

$(foreach test,$(UNIT_FRONT_TESTS),$(eval $(call unit_front_rule,$(test))))

# the context cache at the ends of its legal size range
UNIT_FRONT_SIZES = 4 16

.PHONY: unit-front-sizes
unit-front: unit-front-sizes
unit-front-sizes: $(foreach n,$(UNIT_FRONT_SIZES),unit-rfe_ctx_cache_e$(n))

define unit_front_size_rule
$(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/Vrfe_ctx_cache_tb: tests/unit/rfe_ctx_cache_tb.sv $$(rfe_ctx_cache_SOURCES)
	$(VERILATOR) $(UNIT_FRONT_FLAGS) -GENTRIES=$(1) --Mdir $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1) --top-module rfe_ctx_cache_tb -o Vrfe_ctx_cache_tb $$^

.PHONY: unit-rfe_ctx_cache_e$(1)
unit-rfe_ctx_cache_e$(1): $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/Vrfe_ctx_cache_tb
	@echo "rfe_ctx_cache with $(1) entries"
	@$$< +seed=1 > $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/last.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/last.log; \
	  grep -q '^PASS' $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/last.log || { cat $(UNIT_FRONT_BUILD)/rfe_ctx_cache_e$(1)/last.log; exit 1; }
endef

$(foreach n,$(UNIT_FRONT_SIZES),$(eval $(call unit_front_size_rule,$(n))))
