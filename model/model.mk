MODEL_BUILD := build/model
MODEL_VERILATOR ?= verilator
MODEL_FLAGS := --binary --timing -j 1 -O3 -CFLAGS -O2
MODEL_PACKAGE := model/bf_model_pkg.sv
MODEL_SELFTEST := $(MODEL_BUILD)/selftest/Vmodel_selftest
MODEL_CROSSBAR := $(MODEL_BUILD)/crossbar/Vcrossbar_model

.PHONY: model

$(MODEL_SELFTEST): $(MODEL_PACKAGE) model/model_selftest.sv
	mkdir -p $(MODEL_BUILD)
	$(MODEL_VERILATOR) $(MODEL_FLAGS) --top-module model_selftest -Mdir $(MODEL_BUILD)/selftest $^ > $(MODEL_BUILD)/selftest_build.log 2>&1 || (cat $(MODEL_BUILD)/selftest_build.log; exit 1)

$(MODEL_CROSSBAR): $(MODEL_PACKAGE) model/crossbar_model.sv
	mkdir -p $(MODEL_BUILD)
	$(MODEL_VERILATOR) $(MODEL_FLAGS) --top-module crossbar_model -Mdir $(MODEL_BUILD)/crossbar $^ > $(MODEL_BUILD)/crossbar_build.log 2>&1 || (cat $(MODEL_BUILD)/crossbar_build.log; exit 1)

# the self-test must print its pass line, so a run that stops early also fails
model: $(MODEL_SELFTEST) $(MODEL_CROSSBAR)
	$(MODEL_SELFTEST) > $(MODEL_BUILD)/selftest.log 2>&1 || (cat $(MODEL_BUILD)/selftest.log; exit 1)
	grep '^model_selftest' $(MODEL_BUILD)/selftest.log
	grep -q '^model_selftest PASS' $(MODEL_BUILD)/selftest.log
	$(MODEL_CROSSBAR) +groups=$(MODEL_BUILD)/model_groups.txt > $(MODEL_BUILD)/model_figures.log 2>&1 || (cat $(MODEL_BUILD)/model_figures.log; exit 1)
	$(MODEL_CROSSBAR) +depth=8 +nominal +groups=$(MODEL_BUILD)/model_groups_q8.txt > $(MODEL_BUILD)/model_figures_q8.log 2>&1 || (cat $(MODEL_BUILD)/model_figures_q8.log; exit 1)
	grep '^TABLE ' $(MODEL_BUILD)/model_figures.log | cut -c7-
	grep '^TABLE ' $(MODEL_BUILD)/model_figures_q8.log | grep -v '^TABLE run ' | cut -c7-
	grep -h '^FIGURE ' $(MODEL_BUILD)/model_figures.log $(MODEL_BUILD)/model_figures_q8.log
