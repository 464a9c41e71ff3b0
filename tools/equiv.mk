# Equivalence of the placed netlist with the RTL

EQUIV_DIR = $(FLOW_DIR)/equivalence
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_WALL ?= 600
EQUIV_THREADS ?= 8
EQUIV_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
EQUIV_LIBS = $(filter-out %SRAM% %FAKE% %DFFHQNV% %DFFHQNH% %DFHV%,$(wildcard $(EQUIV_LIB_DIR)/*_SS_*.lib*)) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# The checker refuses inputs in its working folder and paths through links,
# so the job runs in the real folder with its inputs one folder below.
equivalence: $(FLOW_DIR)/place/placed.odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference from the RTL"
	@$(SYNTHESIS) ref --top $(FLOW_TOP) --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  $(foreach macro,$(EQUIV_MACROS),--lib $(EQUIV_LIB_DIR)/$(macro).lib) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	@$(PYTHON) scripts/strip_scan_outputs.py $(FLOW_DIR)/place/$(FLOW_TOP).v $(EQUIV_DIR)/in/net.v
	@cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,\]|]|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|; s|@THREADS@|$(EQUIV_THREADS)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: checking the placed netlist, at most $(EQUIV_WALL) s"
	@cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -E "Verdict" check.log | tail -n 1; exit $$status

.PHONY: equivalence
