SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/equiv.mk
include scripts/flat_timing.mk

# sign-off runs, each with its own output folder
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6

.PHONY: help ci function early-bf_partition early-malatyar_bf signoff

help:
	@echo "make flow             both levels from RTL through placement and the partition views"
	@echo "make model            reference model figures"
	@echo "make function         sign-off's lock, design, bench and mutant checks"
	@echo "make equiv            equivalence of each level's last netlist with the RTL"
	@echo "make flat-timing      timing across the hierarchy, every mode and corner"
	@echo "make ci               everything that CI runs"
	@echo "make signoff          every level to GDS and the whole sign-off (later stages)"

function:
	signoff run signoff/malatyar_bf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/malatyar_bf.function

early-bf_partition: $(BUILD)/bf_partition/place/placed.def
	signoff run signoff/bf_partition.toml --early $< --out $(SIGNOFF_OUT)/bf_partition.early

early-malatyar_bf: $(BUILD)/malatyar_bf/place/placed.def
	signoff run signoff/malatyar_bf.toml --early $< --out $(SIGNOFF_OUT)/malatyar_bf.early

ci:
	scripts/ci.sh
