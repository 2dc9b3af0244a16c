# Synthesis and layout of moraine_tnl, included by the Makefile

include tools/tools.mk

FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/moraine_tnl.v
FLOW_WORK := $(FLOW_DIR)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/moraine_tnl/base
PLACED_DEF := $(FLOW_DIR)/moraine_tnl.place.def
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

.PHONY: synth floorplan place early check-floorplan FORCE

synth: $(SYNTH_NETLIST)

# The list of RTL files is a prerequisite too, so that a changed list synthesizes again.
$(SYNTH_DIR)/rtl_files.txt: FORCE
	mkdir -p $(SYNTH_DIR)
	echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_DIR)/rtl_files.txt tools/synth.tcl $(SDC_FILES)
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	python3 tools/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.rst

# The layout starts from the netlist and the flow's constraints as they
# are. The flow is told not to remake these two, and then does not see them
# change either, so its first database goes too.
$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.*
	cp constraints/flow.sdc $@

# The layout steps do not follow our hooks, so later results go first.
FLOORPLAN_HOOKS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pdn.tcl flow/supply_pins.tcl
PLACE_HOOKS := flow/pins.tcl flow/scan_stitch.tcl flow/capture_place.tcl

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_HOOKS)
	rm -f $(FLOW_RESULTS)/[2-6]_*
	$(RUN_LAYOUT) floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_HOOKS)
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(RUN_LAYOUT) place

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(call WRITE_DEF,$<,$@)
	$(call REPORT_TIMING,$<,constraints/func.sdc,$(FLOW_DIR)/place_timing.txt)
	grep -E 'wns|period_min' $(FLOW_DIR)/place_timing.txt
	$(call DRAW,$@,$(FLOW_DIR)/place.png)

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(PLACED_DEF)

early: $(PLACED_DEF)
	signoff run signoff/moraine_tnl.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
