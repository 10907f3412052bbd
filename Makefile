# BM25 scoring unit: build, test and implementation
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 12
SIGNOFF_OUT := $(BUILD)/ci

.PHONY: all
all: part-place unit-place

include flow/part.mk
include flow/unit.mk

# reference models
.PHONY: model-test
model-test:
	python3 model/test_bm25_model.py
	python3 model/cycle_model.py --only-default

# sign-off of sources: lock, design, bench, mutants, coverage
.PHONY: function
function:
	signoff lock
	signoff run signoff/bm25_unit.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bm25_unit.function
	signoff run signoff/bm25_part.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/bm25_part.function

# early sign-off of constraints and taps
.PHONY: early
early:
	$(MAKE) part-place part-abstract unit-synth UNIT_PART_STAGE=3_place
	signoff run signoff/bm25_part.toml -j $(THREADS) --early $(BUILD)/bm25_part/3_place.odb --out $(SIGNOFF_OUT)/bm25_part.early
	signoff run signoff/bm25_unit.toml -j $(THREADS) --early $(BUILD)/bm25_unit/1_synth.v --out $(SIGNOFF_OUT)/bm25_unit.early

# floorplan and scan targets on the placed partition
.PHONY: floorplan-check
floorplan-check: part-place
	scripts/check_floorplan.sh bm25_part $(BUILD)/bm25_part/3_place.odb

# scan shift through every chain of the placed partition
.PHONY: scan-shift
scan-shift: part-place
	scripts/scan_shift/scan_shift.py $(BUILD)/bm25_part/3_place.odb --out $(BUILD)/scansim --threads 4

# the CI test command
.PHONY: test
test: model-test function early floorplan-check

# full sign-off: both levels to GDS, the sign-off command, then our own checks
# Every step runs even when an earlier one fails, and the target fails at the
# end if any did. Results are listed in build/signoff/summary.txt. The own
# checks, one after another at SIGNOFF_OWN_THREADS, run beside the sign-off
# runs. The top's run starts once the partition's has ended, since its levels
# check reads the partition's result on the same GDS, and each partition
# copy counts in the top's power with that run's figure: started side by
# side, the top failed levels and its power read 18.6 mW for 548.5
# (run record "Timing ECO on the routed top"). SIGNOFF_ARGS passes options such as --record to both.
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
SIGNOFF_STEP = { $(2) > $(BUILD)/signoff/$(1).log 2>&1 && echo "PASS $(1)" || echo "FAIL $(1)"; } | tee -a $(SIGNOFF_SUMMARY)
# A sign-off run ends 0 on SIGNOFF OPEN too, so its verdict line decides:
# only SIGNOFF PASS is a pass.
SIGNOFF_RUN = { $(2) > $(BUILD)/signoff/$(1).log 2>&1; \
  verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(BUILD)/signoff/$(1).log | tail -1 | cut -d' ' -f2); \
  echo "$${verdict:-FAIL} $(1)"; } | tee -a $(SIGNOFF_SUMMARY)
SIGNOFF_PART_THREADS ?= 8
SIGNOFF_OWN_THREADS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-part signoff-unit signoff-own
signoff:
	$(MAKE) part-final
	$(MAKE) unit-final
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_SUMMARY)
	$(MAKE) -j 3 signoff-part signoff-unit signoff-own
	! grep -v '^PASS' $(SIGNOFF_SUMMARY)

signoff-part:
	$(call SIGNOFF_RUN,bm25_part.signoff,signoff run signoff/bm25_part.toml -j $(SIGNOFF_PART_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bm25_part)

signoff-unit: signoff-part
	$(call SIGNOFF_RUN,bm25_unit.signoff,signoff run signoff/bm25_unit.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bm25_unit)

signoff-own:
	$(call SIGNOFF_STEP,flat_timing,THREADS=$(SIGNOFF_OWN_THREADS) sta -no_init -no_splash -exit scripts/flat_timing.tcl)
	$(call SIGNOFF_STEP,scan_shift,scripts/scan_shift/scan_shift.py $(BUILD)/bm25_part/6_final.odb $(BUILD)/bm25_unit/6_final.odb --out $(BUILD)/scansim --threads $(SIGNOFF_OWN_THREADS))
	$(call SIGNOFF_STEP,xcheck_reset,scripts/xcheck_reset.sh)
	$(call SIGNOFF_STEP,floorplan_part,scripts/check_floorplan.sh bm25_part $(BUILD)/bm25_part/6_final.odb)
	$(call SIGNOFF_STEP,floorplan_unit,scripts/check_floorplan.sh bm25_unit $(BUILD)/bm25_unit/6_final.odb)
	$(call SIGNOFF_STEP,power_sources,$(OPENROAD_PYTHON) scripts/power_sources.py $(BUILD)/bm25_unit/6_final.odb --check)
