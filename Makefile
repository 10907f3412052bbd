# BM25 scoring unit: build, test and implementation
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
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

# sign-off of sources: lock, design, bench, mutants
.PHONY: function
function:
	signoff lock
	signoff run signoff/bm25_unit.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bm25_unit.function
	signoff run signoff/bm25_part.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/bm25_part.function

# early sign-off of constraints and taps
.PHONY: early
early: part-place part-abstract unit-synth
	signoff run signoff/bm25_part.toml -j $(THREADS) --early $(BUILD)/bm25_part/3_place.odb --out $(SIGNOFF_OUT)/bm25_part.early
	signoff run signoff/bm25_unit.toml -j $(THREADS) --early $(BUILD)/bm25_unit/1_synth.v --out $(SIGNOFF_OUT)/bm25_unit.early

# floorplan and scan targets on the placed partition
.PHONY: floorplan-check
floorplan-check: part-place
	scripts/check_floorplan.sh bm25_part $(BUILD)/bm25_part/3_place.odb

# the CI test command
.PHONY: test
test: model-test function early floorplan-check
