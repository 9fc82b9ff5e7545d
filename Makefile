SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tools/equiv.mk
include flow/handoff.mk
include scripts/flat_timing.mk
include formal/formal.mk
include scripts/layout_checks.mk
include scripts/netlist_checks.mk
include scripts/shift_run.mk

# sign-off runs, each with its own output folder
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6

.PHONY: help ci function early-bf_partition early-malatyar_bf signoff

help:
	@echo "make flow             both levels from RTL through placement and the partition views"
	@echo "make layout           both levels to GDS, with views, timing of every mode and corner, and pictures"
	@echo "make check-layout     constraints, macros, supplies, wiring and slack of both routed levels"
	@echo "make check-layout-demo  the layout checks on bad inputs, each of which must be caught"
	@echo "make check-power-sources  the top's feed points in the sign-off configuration against the layout"
	@echo "make model            reference model figures"
	@echo "make function         sign-off's lock, design, bench and mutant checks"
	@echo "make equiv            equivalence of each level's last netlist with the RTL"
	@echo "make flat-timing      timing across the hierarchy, every mode and corner"
	@echo "make partition-models the partition's timing model against flat timing on boundary paths, every mode"
	@echo "make partition-models-broken  the same on a model of the other corner and on one counted from"
	@echo "                      another reference, each of which must fail"
	@echo "make mutant-proofs    k-induction proofs of sign-off's surviving mutants, each with a case that must fail"
	@echo "make scan-shift       a pattern through every chain of both final netlists in test mode, the"
	@echo "                      top's through its shift phases, and a capture edge against a functional one"
	@echo "make scan-shift-broken  the same on four netlists with a test-mode fault, each of which must fail"
	@echo "make latency          west port to bank write and last partial sum to east port, in cycles"
	@echo "make latency-broken   the same with an extra register stage and with a short limit, which must fail"
	@echo "make reset-x          four-state reset of both final netlists from an unknown state"
	@echo "make reset-x-bf_partition, make reset-x-malatyar_bf  the same for one level"
	@echo "make reset-x-broken   the same on a partition with a register left without reset, which must fail"
	@echo "make reset-x-axi-unknown  the same on the top with its AXI clock enable left unknown, which must fail"
	@echo "make bist-fail        memory BIST with a stuck cell in a bank and in a delay-state memory"
	@echo "make bist-fail-broken the bank case with two fail bits swapped at the top, which must fail"
	@echo "make handoff          GDS, LEF, Liberty, netlists, SPEF and SDC of both routed levels for integration"
	@echo "make handoff-broken   the hand-off checks on bad views, each of which must be caught"
	@echo "make handoff-timing   each level timed from its hand-off views alone"
	@echo "make integration-tables  the figures of the integration notes that follow the floorplan"
	@echo "make shift-run        the bench's shift run on both final netlists, every chain at once"
	@echo "make shift-run-broken  the same with a broken chain in the partition, which must fail"
	@echo "make check-docs       every document under doc/ and runs/ parsed, a warning failing it"
	@echo "make check-docs-broken  the same on a malformed table, which must fail"
	@echo "make ci               everything that CI runs"
	@echo "make release          sign-off's release bars at both levels, in both variants"
	@echo "make signoff          the whole sign-off of the partition, then of the top, each in the"
	@echo "                      functional, the shift and the density variant, then the project's checks"
	@echo "make signoff-memory   peak memory, wall time and exit status of each sign-off run"
	@echo "make fill-timing      both levels in every mode at the slow and fast corners, with their GDS fill"
	@echo "                      counted as grounded metal"
	@echo "make fill-timing-check  the same held to setup and hold of at least 0; fill-timing-check-broken"
	@echo "                      sees a missed setup fail"

function:
	signoff run signoff/malatyar_bf.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/malatyar_bf.function

early-bf_partition: $(BUILD)/bf_partition/place/placed.def
	signoff run signoff/bf_partition.toml --early $< --out $(SIGNOFF_OUT)/bf_partition.early

early-malatyar_bf: $(BUILD)/malatyar_bf/place/placed.def
	signoff run signoff/malatyar_bf.toml --early $< --out $(SIGNOFF_OUT)/malatyar_bf.early

# The partition first, since the top's levels check and its power read the partition's report of
# the same variant; the top's density variant takes the partition from its functional run, whose
# drc and lvs passed on the same GDS. A failing variant keeps no other from its verdict.
SIGNOFF_VARIANT_func :=
SIGNOFF_VARIANT_shift := -D variant=shift
SIGNOFF_VARIANT_density := -D variant=density
SIGNOFF_VARIANTS := func shift density
SIGNOFF_PARTITION_JOBS ?= 5
SIGNOFF_TOP_JOBS ?= 6
SIGNOFF_ARGS ?=

# Each run starts once the memory that it may take fits beside the runs already going on this
# machine, from every checkout, within SIGNOFF_MEMORY_GIB of the 48 GiB. In the record run of
# release 1.4 the partition's variants peaked at 10.6 to 13.1 GiB and the top's at 12.0 to
# 12.8 GiB, each run's processes summed (runs/signoff_7.rst), so three runs go side by side.
SIGNOFF_MEMORY_GIB ?= 42
SIGNOFF_SHARE_GIB_$(PARTITION) ?= 14
SIGNOFF_SHARE_GIB_$(TOP) ?= 14
SIGNOFF_POOL ?= /tmp/malatyar-signoff-memory
SIGNOFF_MEMORY := $(SIGNOFF_OUT)/memory
# $(call signoff_run,level,variant)
signoff_run = scripts/peak_memory.py --output $(SIGNOFF_MEMORY)/$(1)-$(2).txt --pool $(SIGNOFF_POOL) \
  --share-gib $(SIGNOFF_SHARE_GIB_$(1)) --budget-gib $(SIGNOFF_MEMORY_GIB) -- \
  signoff run signoff/$(1).toml $(SIGNOFF_VARIANT_$(2)) $(SIGNOFF_ARGS) \
  -j $(if $(filter $(PARTITION),$(1)),$(SIGNOFF_PARTITION_JOBS),$(SIGNOFF_TOP_JOBS))

SIGNOFF_TARGETS := $(foreach level,$(PARTITION) $(TOP),$(foreach variant,$(SIGNOFF_VARIANTS),signoff-$(level)-$(variant)))
.PHONY: $(SIGNOFF_TARGETS) signoff-partition signoff-$(TOP) signoff-density signoff-variants signoff-memory release

$(foreach variant,$(SIGNOFF_VARIANTS),signoff-$(PARTITION)-$(variant)): signoff-$(PARTITION)-%: layout
	$(call signoff_run,$(PARTITION),$*)

signoff-$(TOP)-func: signoff-$(PARTITION)-func
	$(call signoff_run,$(TOP),func)
signoff-$(TOP)-shift: signoff-$(PARTITION)-shift
	$(call signoff_run,$(TOP),shift)
signoff-$(TOP)-density: signoff-$(PARTITION)-func
	$(call signoff_run,$(TOP),density)

signoff-partition: $(foreach variant,func shift,signoff-$(PARTITION)-$(variant))
signoff-$(TOP): $(foreach variant,func shift,signoff-$(TOP)-$(variant))
signoff-density: signoff-$(PARTITION)-density signoff-$(TOP)-density
signoff-variants: $(SIGNOFF_TARGETS)

# each run's peak memory, wall time and exit status
signoff-memory:
	@for file in $(SIGNOFF_MEMORY)/*.txt; do \
	  printf '%-28s %s\n' "$$(basename $$file .txt)" "$$(head -3 $$file | tr '\n' ' ')"; \
	done

# The project's own checks run whatever the variants gave, so that one run gives every verdict.
SIGNOFF_PROJECT_CHECKS := check-floorplan check-layout equiv flat-timing fill-timing-check scan-shift latency reset-x \
  bist-fail partition-models

signoff: layout
	@status=0; \
	$(MAKE) -k -j 6 signoff-variants || status=1; \
	$(MAKE) -k -j 3 $(SIGNOFF_PROJECT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-memory; \
	exit $$status

# the release bars on the same builds, in the same order
release: layout
	@status=0; \
	$(MAKE) -k -j 4 signoff-$(TOP) SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory signoff-memory; \
	exit $$status

ci:
	scripts/ci.sh

# documents parsed with any warning a failure
.PHONY: check-docs check-docs-broken
check-docs:
	scripts/check_docs.py doc runs

check-docs-broken:
	@output=$$(scripts/check_docs.py tests/cases/docs/misaligned_table.rst); status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL tests/cases/docs/misaligned_table.rst:[0-9]*: ERROR Malformed table' <<< "$$output"; \
	then echo "misaligned table not caught"; exit 1; fi; \
	echo "misaligned table caught, as it should be"
