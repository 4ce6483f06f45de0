# Songhua-KCAL build

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   := build
THREADS ?= 8
CONFIG  := signoff/kcal.toml

include model/model.mk
include flow/flow.mk
include flow/handoff.mk

.PHONY: help test check-lock bench bench-ci signoff-early signoff clean

help:
	@echo "make test       what CI runs: lock, design, bench, mutants, flow to placement, equivalence, early sign-off, floorplan check, power report bad case"
	@echo "make model      regenerate tests/cases from the reference model"
	@echo "make bench      run the testbench through sign-off (lock, design, bench)"
	@echo "make place      synthesis, floorplan, power grid, scan swap and placement"
	@echo "make signoff    every stage to GDS, then sign-off and the project's own checks"

check-lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

# lock, design, bench, mutants and coverage, as CI runs them
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/ci

# constraints and taps on the placed layout
signoff-early: $(BUILD)/place/$(TOP).odb
	signoff run $(CONFIG) --early $(BUILD)/place/$(TOP).def -j $(THREADS) --out $(BUILD)/signoff/early

# what CI runs on every landing
test: model-check bench-ci flow-ci signoff-early power-report-bad

clean:
	rm -rf $(BUILD)/*
