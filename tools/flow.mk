# Synthesis and layout commands of the flow

# Synthesis runs tools/synth.tcl with its inputs in the environment.
# The constraints source /opt/signoff/sdc.tcl, so that folder is opened to them.
FLOW_SYNTHESIZE = env SYNTH_TOP=$(FLOW_TOP) SYNTH_OUT=$(abspath $(FLOW_DIR)/synth) \
  SYNTH_SOURCES=$(abspath $(FLOW_DIR)/synth/sources.txt) SYNTH_SDC=$(abspath $(FLOW_SDC)) \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
  SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  SYNTH_CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
  SYNTH_COPY_FANOUT=$(SYNTH_COPY_FANOUT) \
  $(SYNTHESIS) tools/synth.tcl

# The elaborated word-level stage of synthesis as JSON, for the stage-slack check
# The synthesis tool's JSON writer refuses that stage as no plain netlist (UTIL-010), so Yosys
# reads it, with the word-level cells taken as its own.
FLOW_WORDS_JSON = env TMPDIR=/tmp yosys -q -p "read_verilog -icells $(abspath $(FLOW_DIR)/synth/stages/read.v); \
  hierarchy -top $(FLOW_TOP); write_json $(abspath $(FLOW_DIR)/synth/words.json)"

# Synthesis effort and the price of leakage, which holds the SLVT share down
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_COPY_FANOUT ?= 0

# The place-and-route tool runs one stage script and exits, with its own commands in the hooks
FLOW_LAYOUT = env FLOW_HOOKS=$(abspath tools/hooks.tcl) $(PLACE_ROUTE) -threads $(FLOW_THREADS) -exit

# Tool versions for the run records
flow-versions:
	@$(SYNTHESIS) --version
	@$(PLACE_ROUTE) --version
	@$(EQUIVALENCE) --version

.PHONY: flow-versions
