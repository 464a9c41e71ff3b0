# Equivalence of a netlist with the RTL

EQUIV_DIR = $(FLOW_DIR)/equivalence
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_WALL ?= 600
EQUIV_THREADS ?= 8
EQUIV_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
EQUIV_LIBS = $(filter-out %SRAM% %FAKE% %DFFHQNV% %DFFHQNH% %DFHV%,$(wildcard $(EQUIV_LIB_DIR)/*_SS_*.lib*)) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# Prove one netlist against the RTL in a folder: $(1) output folder, $(2) netlist, $(3) project
# root that holds the RTL, $(4) synthesis stages for hints.
# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the real folder with its inputs one folder below.
define equiv_run
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@echo "equivalence: reference from the RTL in $(3)"
	@cd $(3) && $(SYNTHESIS) ref --top $(FLOW_TOP) --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  $(foreach macro,$(EQUIV_MACROS),--lib $(EQUIV_LIB_DIR)/$(macro).lib) --remove-port scan_out \
	  -o $(abspath $(1))/in/ref.v --findings $(abspath $(1))/in/findings.txt $(RTL_FILES) > $(abspath $(1))/reference.log 2>&1
	@$(PYTHON) scripts/strip_scan_outputs.py $(2) $(1)/in/net.v
	@cp -r $(4) $(1)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|; s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $(1)/job.yaml
	@echo "equivalence: checking $(2), at most $(EQUIV_WALL) s"
	@cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -E "Verdict" check.log | tail -n 1; exit $$status
endef

# the placed netlist against the frozen RTL
equivalence: $(FLOW_DIR)/place/placed.odb
	$(call equiv_run,$(EQUIV_DIR),$(FLOW_DIR)/place/$(FLOW_TOP).v,.,$(FLOW_DIR)/synth/stages)

.PHONY: equivalence
