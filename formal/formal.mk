BUILD ?= build
FORMAL := $(BUILD)/formal
FORMAL_TOOL := sby
# wall-time limit of one run, in seconds; a run that reaches it fails
FORMAL_TIMEOUT ?= 1200

# per mutant: the RTL file that its patch changes, the sources beside it, and its runs that must
# pass (proofs and bounded checks) and that must fail (non-vacuity cases)
FORMAL_MUTANTS := 8 13 20 91

mutant_8_PATCHED := rtl/partition/root_search.sv
mutant_8_SOURCES := rtl/partition/root_search.sv
mutant_8_PASS := check
mutant_8_FAIL := unbounded

mutant_13_PATCHED := rtl/top/line_sequencer.sv
mutant_13_SOURCES := rtl/bf_pkg.sv rtl/top/line_sequencer.sv
mutant_13_PASS := proof
mutant_13_FAIL := visible

mutant_20_PATCHED := rtl/top/sample_input.sv
mutant_20_SOURCES := rtl/bf_pkg.sv rtl/lib/reset_sync.sv rtl/top/sample_input.sv formal/cells.sv
mutant_20_PASS := proof
mutant_20_FAIL := test_mode held

mutant_91_PATCHED := rtl/partition/sample_writer.sv
mutant_91_SOURCES := rtl/bf_pkg.sv rtl/partition/sample_writer.sv
mutant_91_PASS := proof
mutant_91_FAIL := visible

.PHONY: mutant-proofs

# $(call formal_run,mutant,task,expected status,expected exit code)
# Each run gets its own work folder, since runs of one file side by side would share its status
# database.
define formal_run
	@cd $(FORMAL)/mutant_$(1) && \
	/usr/bin/time -f '%e' -o $(2).time timeout $(FORMAL_TIMEOUT) $(FORMAL_TOOL) -f -d mutant_$(1)_$(2) mutant_$(1).sby $(2) > $(2).log 2>&1; \
	code=$$?; status=$$(cut -d ' ' -f 1 mutant_$(1)_$(2)/status 2>/dev/null); \
	seconds=$$(tail -n 1 $(2).time); \
	where=$$(grep -o 'failed assertion .*' $(2).log | head -n 1 | sed 's/.* at //'); \
	if [ "$$code" = "$(4)" ] && [ "$$status" = "$(3)" ]; then \
	  echo "mutant $(1) $(2): $$status as it should be, $$seconds s $${where:+($$where)}"; \
	else \
	  echo "mutant $(1) $(2): $${status:-no status} with exit $$code after $$seconds s, expected $(3): $(FORMAL)/mutant_$(1)/$(2).log"; \
	  exit 1; \
	fi
endef

# $(1) mutant
define formal_mutant
$(FORMAL)/mutant_$(1)/sources.done: formal/mutant_$(1).sby formal/mutant_$(1).sv formal/mutant_$(1).patch $$(mutant_$(1)_SOURCES)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp $$(mutant_$(1)_SOURCES) formal/mutant_$(1).sv formal/mutant_$(1).sby $$(@D)/
	@# patch won't write through a linked folder, so it writes from inside the run's folder
	@cd $$(@D) && patch --quiet --fuzz=0 --no-backup-if-mismatch -r - -o $$(basename $$(notdir $$(mutant_$(1)_PATCHED)))_mutant.sv \
	  $(CURDIR)/$$(mutant_$(1)_PATCHED) $(CURDIR)/formal/mutant_$(1).patch
	@touch $$@

$$(foreach task,$$(mutant_$(1)_PASS),mutant-proof-$(1)-$$(task)): mutant-proof-$(1)-%: $(FORMAL)/mutant_$(1)/sources.done
	$$(call formal_run,$(1),$$*,PASS,0)

$$(foreach task,$$(mutant_$(1)_FAIL),mutant-proof-$(1)-$$(task)): mutant-proof-$(1)-%: $(FORMAL)/mutant_$(1)/sources.done
	$$(call formal_run,$(1),$$*,FAIL,2)

.PHONY: $$(foreach task,$$(mutant_$(1)_PASS) $$(mutant_$(1)_FAIL),mutant-proof-$(1)-$$(task))
mutant-proofs: $$(foreach task,$$(mutant_$(1)_PASS) $$(mutant_$(1)_FAIL),mutant-proof-$(1)-$$(task))
endef

$(foreach mutant,$(FORMAL_MUTANTS),$(eval $(call formal_mutant,$(mutant))))

mutant-proofs:
	@echo "every mutant proof passes and every non-vacuity case fails"
