# Functional ECO 1: the patched copy of the sources, the ECO stage on release 1.1's routed
# database, and the checks of its result

ECO_DIR := $(or $(BUILD),build)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(abspath $(ECO_DIR))/build
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile design.json constraints doc flow model rtl scripts tb tests tools eco
ECO_TOP := $(FLOW_TOP)_eco1

# Copy the sources and apply the patches in order. Only files whose content changed are
# written, so that the content keys of the patched copy's builds hold.
eco-src:
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_DIR)/src.new
	@mkdir -p $(ECO_DIR)/src.new
	@tar -cf - $(ECO_COPY) | tar -xf - -C $(ECO_DIR)/src.new
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: apply $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/src.new < $$patch || exit 1; \
	done
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/src.new
	@$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) $(ECO_DIR)/design.json

# Run a target of the patched copy with its own build folder: make eco-run ECO_TARGET="bench"
ECO_TARGET ?=

eco-run: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) $(ECO_TARGET)

# Netlist of the patched RTL, the reference of the ECO's sign-off
eco-synth: eco-src
	@$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD) synth

# The ECO stage on the routed database of release 1.1
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW)/final/$(FLOW_TOP).odb
ECO_CHAINS_IN := $(FLOW_DIR)/stitch/scan_chains.txt

$(ECO_FLOW)/eco.key: FORCE | $(FLOW_FINAL_ODB)
	$(call flow_key,$(FLOW_FINAL_ODB) $(ECO_CHAINS_IN) flow/eco.tcl tools/hooks.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(ECO_FINAL): $(ECO_FLOW)/eco.key
	$(call flow_run,eco,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_FINAL_ODB)) FLOW_CHAINS=$(abspath $(ECO_CHAINS_IN)) \
	  $(FLOW_LAYOUT) flow/eco.tcl)

eco: $(ECO_FINAL)

# The layout targets of this Makefile on the ECO's database, which is never rebuilt there
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) -o $(ECO_FINAL)

eco-gds: $(ECO_FINAL)
	@$(ECO_MAKE) gds

eco-handoff: $(ECO_FINAL)
	@$(ECO_MAKE) handoff

# The ECO's own figures against its targets
ECO_MAX_CELLS ?= 60
ECO_MAX_NETS ?= 125
ECO_REPORT = $(PYTHON) scripts/eco_report.py --stage $(ECO_FLOW)/final --start-def $(FLOW_FINAL_DEF)

eco-report: $(ECO_FINAL)
	@$(ECO_REPORT) --max-cells $(ECO_MAX_CELLS) --max-nets $(ECO_MAX_NETS) > $(ECO_FLOW)/final/eco_report_check.txt; \
	  status=$$?; cat $(ECO_FLOW)/final/eco_report_check.txt; exit $$status

# The project's own checks on the ECO's database: the targets after routing, the views, the
# scan shift through the eight chains and the ECO report
eco-checks: $(ECO_FINAL)
	@status=0; \
	$(ECO_MAKE) flow-final-checks || status=1; \
	$(ECO_MAKE) flow-stage-slack-test check-views || status=1; \
	$(ECO_MAKE) scan-shift scan-shift-broken SCAN_NETLIST=$(ECO_FLOW)/final/$(FLOW_TOP).v \
	  SCAN_CHAIN_REPORT=$(ECO_FLOW)/final/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory eco-report || status=1; \
	exit $$status

# Pictures of the ECO's layout for the README, its cells marked
doc/images/eco_layout.png: $(ECO_FLOW)/final/$(FLOW_TOP).gds scripts/eco_picture.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/eco_picture.py --gds $(ECO_FLOW)/final/$(FLOW_TOP).gds --def $(ECO_FLOW)/final/$(FLOW_TOP).def \
	  --out $@ --zoom-out doc/images/eco_zoom.png

eco-picture: doc/images/eco_layout.png

# Memory power, drop and feed-point currents from the ECO configuration's sign-off run
ECO_SIGNOFF_RUN ?= $(or $(BUILD),build)/signoff/$(ECO_TOP)

eco-supply-report:
	@$(PYTHON) scripts/supply_report.py --config signoff/$(ECO_TOP).toml --run $(ECO_SIGNOFF_RUN) \
	  > $(ECO_SIGNOFF_RUN)/supply_report.txt; status=$$?; cat $(ECO_SIGNOFF_RUN)/supply_report.txt; exit $$status

.PHONY: eco-src eco-run eco-synth eco eco-gds eco-handoff eco-report eco-checks eco-supply-report eco-picture

# The ECO report on targets of 40 cells and 60 nets, which must fail
eco-report-test: $(ECO_FINAL)
	@echo "eco report on targets of 40 cells and 60 nets, expected to fail"
	@$(ECO_REPORT) --max-cells 40 --max-nets 60 > $(ECO_FLOW)/final/eco_report_test.txt; test $$? -ne 0
	@grep -E "FAIL [0-9]+ cells added, over 40" $(ECO_FLOW)/final/eco_report_test.txt
	@grep -E "FAIL [0-9]+ nets rerouted, over 60" $(ECO_FLOW)/final/eco_report_test.txt

.PHONY: eco-report-test
