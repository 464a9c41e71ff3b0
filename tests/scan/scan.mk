# Scan shift simulation

BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

SCAN_NETLIST ?= $(BUILD)/flow/final/guava_prach.v
SCAN_CHAIN_REPORT ?= $(BUILD)/flow/stitch/scan_chains.txt
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS = $(wildcard rtl/models/*.v) tests/models/ICGx2_ASAP7_75t_L.v
SCAN_BROKEN_CHAIN ?= 3

SCAN_RUN = $(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --cells $(SCAN_CELLS) \
  --models $(SCAN_MODELS) --bench tests/scan/scan_shift_tb.sv \
  --simulator "$(SIMULATOR) $(SIMULATOR_FLAGS) $(SCAN_SIM_FLAGS)" \
  $(if $(SCAN_CHAIN_REPORT),--chain-report $(SCAN_CHAIN_REPORT))

.PHONY: scan-shift scan-shift-broken

# shift a pattern through all eight chains and compare every bit
scan-shift:
	@echo "scan-shift: $(SCAN_NETLIST), log in $(BUILD)/scan/shift/run.log"
	@$(SCAN_RUN) --out $(BUILD)/scan/shift; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(BUILD)/scan/shift/run.log)" != "SCAN PASS" ]; then \
	  echo "scan-shift: FAIL"; exit 1; \
	fi; \
	echo "scan-shift: PASS"

# Tie one SI pin of chain $(SCAN_BROKEN_CHAIN) to 0 and pass only if exactly that chain then fails
# in simulation and the seven others pass.
scan-shift-broken:
	@echo "scan-shift-broken: chain $(SCAN_BROKEN_CHAIN) broken, log in $(BUILD)/scan/broken/run.log"
	@$(SCAN_RUN) --out $(BUILD)/scan/broken --break-chain $(SCAN_BROKEN_CHAIN); \
	status=$$?; \
	log=$(BUILD)/scan/broken/run.log; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $$log)" = "SCAN FAIL" ] && \
	  awk -v broken=$(SCAN_BROKEN_CHAIN) ' \
	    NF == 7 && $$1 ~ /^[0-9]+$$/ && $$2 ~ /^[0-9]+$$/ { \
	      rows++; \
	      if ($$1 == broken) { seen = ($$6 > 0 && $$7 == "FAIL") } \
	      else if ($$6 != 0 || $$7 != "PASS") { others++ } \
	    } \
	    END { exit !(rows == 8 && seen && !others) }' $$log; then \
	  echo "scan-shift-broken: PASS, chain $(SCAN_BROKEN_CHAIN) alone failed as it must"; \
	else \
	  echo "scan-shift-broken: FAIL, the broken chain was not found alone"; exit 1; \
	fi
