# Guava-PRACH layout flow

include tools/flow.mk

FLOW_TOP := guava_prach
FLOW_DIR ?= $(or $(BUILD),build)/flow
FLOW_SDC ?= constraints/guava_prach.sdc
FLOW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
FLOW_STUBS ?=
FLOW_CELL_AREA ?=
OPENROAD ?= openroad
SIGNOFF ?= signoff

export FLOW_HOME FLOW_CELL_AREA

# Sources: the package first, then every RTL file, and a stand-in for each unit not yet written
FLOW_UNITS := ingest rotator ifft power search capture canceller sequencer detect registers bridge
FLOW_RTL := rtl/guava_pkg.sv $(sort $(filter-out rtl/guava_pkg.sv,$(wildcard rtl/guava_*.sv)))
FLOW_MISSING := $(filter-out $(patsubst rtl/guava_%.sv,%,$(FLOW_RTL)),$(FLOW_UNITS))
FLOW_SOURCES ?= $(FLOW_RTL) $(foreach unit,$(FLOW_MISSING),$(FLOW_STUBS)/guava_$(unit).sv)

FLOW_SETTINGS := flow/settings.tcl
FLOW_NETLIST := $(FLOW_DIR)/synth/$(FLOW_TOP).v
FLOW_STAGE = env FLOW_OUT=$(abspath $(@D)) FLOW_SDC=$(abspath $(FLOW_SDC)) SIGNOFF_MODE=layout
FLOW_OPENROAD = env QT_QPA_PLATFORM=offscreen FLOW_SDC=$(abspath $(FLOW_SDC)) SIGNOFF_MODE=func \
  $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit

# Rewrite a key only when the content of the stage's inputs changes, so that make redoes the
# stage on new content and never on a new date alone
define flow_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run one stage, keep its log and show its own progress lines
define flow_run
	@mkdir -p $(@D)
	@echo "flow: $(1)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -n 40 $(@D)/$(1).log; echo "flow: $(1) failed, log in $(@D)/$(1).log"; exit 1; }
	@grep -E "^[a-z][a-z ]*: " $(@D)/$(1).log || true
endef

# Synthesis
$(FLOW_DIR)/synth.key: FORCE
	@if [ -n "$(FLOW_MISSING)" ] && [ -z "$(FLOW_STUBS)" ]; then \
	  echo "flow: no RTL for $(FLOW_MISSING); give FLOW_STUBS a folder of stand-ins"; exit 1; fi
	$(call flow_key,$(FLOW_SOURCES) tools/synth.tcl tools/flow.mk $(FLOW_SDC),threads=$(FLOW_THREADS) effort=$(SYNTH_EFFORT) leak=$(SYNTH_LEAK_PRICE) copies=$(SYNTH_COPY_FANOUT))

$(FLOW_NETLIST): $(FLOW_DIR)/synth.key
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(FLOW_SOURCES)) > $(@D)/sources.txt
	$(call flow_run,synthesis,$(FLOW_SYNTHESIZE))
	@if [ -n "$(FLOW_MISSING)" ]; then echo "flow: stand-ins used for $(FLOW_MISSING)" | tee $(@D)/stand_ins.txt; \
	  else rm -f $(@D)/stand_ins.txt; fi

# Operators in each register's fan-in cone, from the elaborated netlist of synthesis, for the
# stage-slack check
FLOW_CONES := $(FLOW_DIR)/synth/register_cones.tsv

$(FLOW_DIR)/synth/words.json: $(FLOW_NETLIST)
	$(call flow_run,words,$(FLOW_WORDS_JSON))

$(FLOW_CONES): $(FLOW_DIR)/synth/words.json scripts/register_cones.py
	$(call flow_run,register_cones,$(PYTHON) scripts/register_cones.py --netlist $< --top $(FLOW_TOP) --out $@)

register-cones: $(FLOW_CONES)

.PHONY: register-cones

# Floorplan, with macros, pins, taps and the supply grid
$(FLOW_DIR)/floorplan.key: FORCE | $(FLOW_NETLIST)
	$(call flow_key,$(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC),cell_area=$(FLOW_CELL_AREA))

$(FLOW_DIR)/floorplan/floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(call flow_run,floorplan,$(FLOW_STAGE) FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) $(FLOW_LAYOUT) flow/floorplan.tcl)

# Scan flop swap
$(FLOW_DIR)/scan.key: $(FLOW_DIR)/floorplan.key FORCE | $(FLOW_DIR)/floorplan/floorplan.odb
	$(call flow_key,$< flow/scan_swap.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/scan/scan.odb: $(FLOW_DIR)/scan.key
	$(call flow_run,scan_swap,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/floorplan/floorplan.odb) $(FLOW_LAYOUT) flow/scan_swap.tcl)

# Global placement
$(FLOW_DIR)/global.key: $(FLOW_DIR)/scan.key FORCE | $(FLOW_DIR)/scan/scan.odb
	$(call flow_key,$< flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/global/global.odb: $(FLOW_DIR)/global.key
	$(call flow_run,global_placement,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/scan/scan.odb) $(FLOW_LAYOUT) flow/global_place.tcl)

# Scan chain stitch
$(FLOW_DIR)/stitch.key: $(FLOW_DIR)/global.key FORCE | $(FLOW_DIR)/global/global.odb
	$(call flow_key,$< flow/scan_stitch.tcl $(FLOW_SETTINGS))

$(FLOW_DIR)/stitch/stitched.odb: $(FLOW_DIR)/stitch.key
	$(call flow_run,scan_stitch,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/global/global.odb) $(FLOW_LAYOUT) flow/scan_stitch.tcl)

# Timing repair
$(FLOW_DIR)/repair.key: $(FLOW_DIR)/stitch.key FORCE | $(FLOW_DIR)/stitch/stitched.odb
	$(call flow_key,$< flow/repair.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/repair/repaired.odb: $(FLOW_DIR)/repair.key
	$(call flow_run,repair,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/stitch/stitched.odb) $(FLOW_LAYOUT) flow/repair.tcl)

# Detailed placement
$(FLOW_DIR)/place.key: $(FLOW_DIR)/repair.key FORCE | $(FLOW_DIR)/repair/repaired.odb
	$(call flow_key,$< flow/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/place/placed.odb: $(FLOW_DIR)/place.key
	$(call flow_run,detailed_placement,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/repair/repaired.odb) $(FLOW_LAYOUT) flow/detail_place.tcl)

$(FLOW_DIR)/place/placement.png: $(FLOW_DIR)/place/placed.odb
	$(call flow_run,picture,env FLOW_DEF=$(abspath $(FLOW_DIR)/place/placed.def) FLOW_PICTURE=$(abspath $@) $(FLOW_OPENROAD) flow/picture.tcl)

# Run one check script on a layout, and carry on to the next check after a failure
define flow_check
	@echo "flow: check $(1)"
	@FLOW_DEF=$(abspath $(2)) $(3) $(FLOW_OPENROAD) scripts/$(1).tcl > $(dir $(2))$(1).log 2>&1 \
	  || echo $(1) >> $(dir $(2))failed_checks.txt
	@grep -E "^ +FAIL|^[a-z][a-z ]*: " $(dir $(2))$(1).log || tail -n 5 $(dir $(2))$(1).log
endef

FLOW_FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/floorplan.def
FLOW_PLACED_DEF := $(FLOW_DIR)/place/placed.def

# Gates of every landing: constraints, macros, supplies, floorplan and scan targets
flow-gates: $(FLOW_DIR)/place/placed.odb
	@rm -f $(FLOW_DIR)/place/failed_checks.txt
	$(call flow_check,check_design,$(FLOW_PLACED_DEF))
	$(call flow_check,check_floorplan,$(FLOW_PLACED_DEF),FLOW_START_DEF=$(abspath $(FLOW_FLOORPLAN_DEF)))
	@if [ -s $(FLOW_DIR)/place/failed_checks.txt ]; then \
	  echo "flow: failed $$(tr '\n' ' ' < $(FLOW_DIR)/place/failed_checks.txt)"; exit 1; fi

# Sign-off's early checks of the constraints and taps
flow-early: $(FLOW_DIR)/place/placed.odb
	$(SIGNOFF) run signoff/$(FLOW_TOP).toml --early $(FLOW_PLACED_DEF)

# The specification's targets on the trial placement
# Cells and macros may fill 56% to 60% of the core here, to leave room for the clock tree and hold buffers.
FLOW_PLACED_UTILIZATION ?= 0.555 0.60

flow-checks: $(FLOW_DIR)/place/placed.odb $(FLOW_CONES)
	@rm -f $(FLOW_DIR)/place/failed_checks.txt
	$(call flow_check,utilization,$(FLOW_PLACED_DEF),FLOW_UTILIZATION="$(FLOW_PLACED_UTILIZATION)")
	$(call flow_check,region_density,$(FLOW_PLACED_DEF))
	$(call flow_check,slvt_share,$(FLOW_PLACED_DEF))
	$(call flow_check,register_fanout,$(FLOW_PLACED_DEF))
	$(call flow_check,unit_slack,$(FLOW_PLACED_DEF),FLOW_REPORT=$(abspath $(FLOW_DIR)/place/unit_slack.txt))
	$(call flow_check,stage_slack,$(FLOW_PLACED_DEF),FLOW_CONES=$(abspath $(FLOW_CONES)) FLOW_REPORT=$(abspath $(FLOW_DIR)/place/stage_slack.txt))
	@if [ -s $(FLOW_DIR)/place/failed_checks.txt ]; then \
	  echo "flow: failed $$(tr '\n' ' ' < $(FLOW_DIR)/place/failed_checks.txt)"; exit 1; fi

# Stage targets
synth: $(FLOW_NETLIST)
floorplan: $(FLOW_DIR)/floorplan/floorplan.odb
scan: $(FLOW_DIR)/scan/scan.odb
global_place: $(FLOW_DIR)/global/global.odb
stitch: $(FLOW_DIR)/stitch/stitched.odb
repair: $(FLOW_DIR)/repair/repaired.odb
place: $(FLOW_DIR)/place/placement.png
flow-ci: place flow-gates flow-early

.PHONY: synth floorplan scan global_place stitch repair place flow-gates flow-early flow-checks flow-ci FORCE
FORCE:

# One of the specification's target checks on the placed design, for the pending list
flow-check-%: $(FLOW_DIR)/place/placed.odb
	@echo "flow: check $*"
	@FLOW_DEF=$(abspath $(FLOW_PLACED_DEF)) FLOW_UTILIZATION="$(FLOW_PLACED_UTILIZATION)" \
	  FLOW_REPORT=$(abspath $(FLOW_DIR)/place/$*.txt) $(FLOW_OPENROAD) scripts/$*.tcl

# Small placement picture for the README
doc/images/placement.png: $(FLOW_DIR)/place/placed.odb
	@mkdir -p $(@D)
	@echo "flow: small picture"
	@env FLOW_DEF=$(abspath $(FLOW_PLACED_DEF)) FLOW_PICTURE=$(abspath $@) FLOW_PICTURE_RESOLUTION=0.25 \
	  $(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_DIR)/place/picture_small.log 2>&1

# Clock tree, with setup and hold repair
$(FLOW_DIR)/clock_tree.key: $(FLOW_DIR)/place.key FORCE | $(FLOW_DIR)/place/placed.odb
	$(call flow_key,$< flow/clock_tree.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/clock_tree/clock_tree.odb: $(FLOW_DIR)/clock_tree.key
	$(call flow_run,clock_tree,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/place/placed.odb) $(FLOW_LAYOUT) flow/clock_tree.tcl)

# Global route
$(FLOW_DIR)/global_route.key: $(FLOW_DIR)/clock_tree.key FORCE | $(FLOW_DIR)/clock_tree/clock_tree.odb
	$(call flow_key,$< flow/global_route.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/global_route/global_route.odb: $(FLOW_DIR)/global_route.key
	$(call flow_run,global_route,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/clock_tree/clock_tree.odb) $(FLOW_LAYOUT) flow/global_route.tcl)

# Detailed route
$(FLOW_DIR)/route.key: $(FLOW_DIR)/global_route.key FORCE | $(FLOW_DIR)/global_route/global_route.odb
	$(call flow_key,$< flow/detail_route.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/route/routed.odb: $(FLOW_DIR)/route.key
	$(call flow_run,detail_route,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/global_route/global_route.odb) $(FLOW_LAYOUT) flow/detail_route.tcl)

# Timing repair on the routes
$(FLOW_DIR)/route_repair.key: $(FLOW_DIR)/route.key FORCE | $(FLOW_DIR)/route/routed.odb
	$(call flow_key,$< flow/route_repair.tcl tools/hooks.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/route_repair/repaired.odb: $(FLOW_DIR)/route_repair.key
	$(call flow_run,route_repair,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/route/routed.odb) $(FLOW_LAYOUT) flow/route_repair.tcl)

# Leakage recovery on the routes, by threshold-voltage swaps
$(FLOW_DIR)/recover.key: $(FLOW_DIR)/route_repair.key FORCE | $(FLOW_DIR)/route_repair/repaired.odb
	$(call flow_key,$< flow/recover.tcl tools/hooks.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/recover/recovered.odb: $(FLOW_DIR)/recover.key
	$(call flow_run,recover,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/route_repair/repaired.odb) $(FLOW_LAYOUT) flow/recover.tcl)

# Fill, final layout and netlist
$(FLOW_DIR)/final.key: $(FLOW_DIR)/recover.key FORCE | $(FLOW_DIR)/recover/recovered.odb
	$(call flow_key,$< flow/finish.tcl tools/hooks.tcl $(FLOW_SETTINGS) $(FLOW_SDC))

$(FLOW_DIR)/final/$(FLOW_TOP).odb: $(FLOW_DIR)/final.key
	$(call flow_run,finish,$(FLOW_STAGE) FLOW_IN=$(abspath $(FLOW_DIR)/recover/recovered.odb) $(FLOW_LAYOUT) flow/finish.tcl)

clock_tree: $(FLOW_DIR)/clock_tree/clock_tree.odb
global_route: $(FLOW_DIR)/global_route/global_route.odb
detail_route: $(FLOW_DIR)/route/routed.odb
route_repair: $(FLOW_DIR)/route_repair/repaired.odb
recover: $(FLOW_DIR)/recover/recovered.odb
final: $(FLOW_DIR)/final/$(FLOW_TOP).odb

.PHONY: clock_tree global_route detail_route route_repair recover final

# GDS and hand-off views
include flow/handoff.mk

# The specification's targets on the routed design, on the slow corner's parasitics
# Repair and hold buffers may take the core to 62% after routing.
FLOW_FINAL_UTILIZATION ?= 0.555 0.62
FLOW_CLOCK_CORNERS := slow typical fast

define flow_clock_report
	@echo "flow: check clock_report at $(1)"
	@FLOW_DEF=$(abspath $(FLOW_FINAL_DEF)) FLOW_CORNER=$(1) FLOW_SPEF=$(abspath $(2)) \
	  FLOW_REPORT=$(abspath $(FLOW_DIR)/final/clock_$(1).txt) $(FLOW_OPENROAD) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/final/clock_report_$(1).log 2>&1 || echo clock_report_$(1) >> $(FLOW_DIR)/final/failed_checks.txt
	@grep -E "^ +FAIL|^[a-z][a-z ]*: " $(FLOW_DIR)/final/clock_report_$(1).log || tail -n 5 $(FLOW_DIR)/final/clock_report_$(1).log
endef

flow-final-checks: $(FLOW_HANDOFF_SPEF) $(FLOW_CONES)
	@rm -f $(FLOW_DIR)/final/failed_checks.txt
	$(call flow_check,utilization,$(FLOW_FINAL_DEF),FLOW_UTILIZATION="$(FLOW_FINAL_UTILIZATION)")
	$(call flow_check,slvt_share,$(FLOW_FINAL_DEF))
	$(call flow_check,register_fanout,$(FLOW_FINAL_DEF))
	$(call flow_check,stage_slack,$(FLOW_FINAL_DEF),FLOW_CONES=$(abspath $(FLOW_CONES)) FLOW_SPEF=$(abspath $(FLOW_HANDOFF)/$(FLOW_TOP)_slow.spef) FLOW_REPORT=$(abspath $(FLOW_DIR)/final/stage_slack.txt))
	$(call flow_clock_report,slow,$(FLOW_HANDOFF)/$(FLOW_TOP)_slow.spef)
	$(call flow_clock_report,typical,$(FLOW_HANDOFF)/$(FLOW_TOP)_slow.spef)
	$(call flow_clock_report,fast,$(FLOW_HANDOFF)/$(FLOW_TOP)_fast.spef)
	@if [ -s $(FLOW_DIR)/final/failed_checks.txt ]; then \
	  echo "flow: failed $$(tr '\n' ' ' < $(FLOW_DIR)/final/failed_checks.txt)"; exit 1; fi

.PHONY: flow-final-checks

# Stage-slack check on a window narrowed to 0 to 100 ps, which must fail
flow-stage-slack-test: $(FLOW_HANDOFF_SPEF) $(FLOW_CONES)
	@echo "flow: stage-slack check on a narrowed window, expected to fail"
	@FLOW_DEF=$(abspath $(FLOW_FINAL_DEF)) FLOW_CONES=$(abspath $(FLOW_CONES)) FLOW_SPEF=$(abspath $(FLOW_HANDOFF)/$(FLOW_TOP)_slow.spef) \
	  FLOW_STAGE_WINDOW="0 100" FLOW_REPORT=$(abspath $(FLOW_DIR)/final/stage_slack_narrow.txt) \
	  $(FLOW_OPENROAD) scripts/stage_slack.tcl > $(FLOW_DIR)/final/stage_slack_narrow.log 2>&1; test $$? -ne 0
	@grep -E "FAIL +[0-9]+ of [0-9]+ judged register groups lie outside 0 to 100 ps" $(FLOW_DIR)/final/stage_slack_narrow.log

.PHONY: flow-stage-slack-test

# Memory power, static drop at the memories and in the logic, and the current at each feed
# point, read from a sign-off run's power and ir checks
SIGNOFF_RUN ?= $(or $(BUILD),build)/signoff/$(FLOW_TOP)

supply-report:
	@$(PYTHON) scripts/supply_report.py --config signoff/$(FLOW_TOP).toml --run $(SIGNOFF_RUN) \
	  > $(SIGNOFF_RUN)/supply_report.txt; status=$$?; cat $(SIGNOFF_RUN)/supply_report.txt; exit $$status

.PHONY: supply-report

# Pictures of the routed layout and of the global route's overflow for the README
FLOW_MACRO_LEFS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,\
  --lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

doc/images/layout.png: $(FLOW_FINAL_DEF)
	@mkdir -p $(@D)
	@echo "flow: layout picture"
	@env FLOW_DEF=$(abspath $(FLOW_FINAL_DEF)) FLOW_PICTURE=$(abspath $@) FLOW_PICTURE_RESOLUTION=0.25 \
	  $(FLOW_OPENROAD) flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/final/picture.log; exit 1; }

doc/images/congestion.png: $(FLOW_FINAL_DEF) $(FLOW_DIR)/global_route/global_route.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	@python3 scripts/congestion_map.py --def $(FLOW_FINAL_DEF) $(FLOW_MACRO_LEFS) \
	  --congestion $(FLOW_DIR)/global_route/congestion.rpt --out $@

pictures: doc/images/layout.png doc/images/congestion.png

.PHONY: pictures
