# Guava-PRACH build

PYTHON ?= python3
BUILD ?= build
THREADS ?= 8

include tools/tools.mk
include tools/bench.mk
include flow/flow.mk
include tools/equiv.mk
include tests/scan/scan.mk

RTL_FILES = $(shell $(PYTHON) scripts/filelist.py files)
MACRO_MODELS = $(wildcard rtl/models/*.v)
UNITS = $(notdir $(wildcard tests/unit/*))

.PHONY: lint units cases unit-%

# lint the whole design
lint:
	@echo "lint: $(words $(RTL_FILES)) files"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module guava_prach $(RTL_FILES) $(MACRO_MODELS) tests/models/ICGx2_ASAP7_75t_L.v

# unit test: vectors from the model, then the simulator
unit-%:
	@echo "unit $*: vectors"
	@mkdir -p $(BUILD)/unit/$*
	$(PYTHON) tests/unit/$*/vectors.py $(BUILD)/unit/$*
	@echo "unit $*: simulation"
	cd $(BUILD)/unit/$* && $(SIMULATOR) $(SIMULATOR_FLAGS) -F $(CURDIR)/tests/unit/$*/files.f --top $*_tb +vectors=$(abspath $(BUILD))/unit/$* --seed 1

units: $(addprefix unit-,$(UNITS))

# regenerate the testbench cases from the model
cases:
	$(PYTHON) model/cases.py tests/cases

# the checks that CI runs on every landing
ci:
	scripts/ci.sh

.PHONY: ci

# Rebuild the layout from the committed files, run the project's checks on it, then sign-off,
# and last the supply report from that run
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory final gds handoff
	@status=0; \
	$(MAKE) --no-print-directory flow-final-checks || status=1; \
	$(MAKE) --no-print-directory flow-stage-slack-test check-views || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-shift-broken || status=1; \
	$(SIGNOFF) run signoff/$(FLOW_TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory supply-report || status=1; \
	exit $$status

.PHONY: signoff
