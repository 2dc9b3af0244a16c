# Synthesis and layout of moraine_tnl, included by the Makefile

include tools/tools.mk

FLOW_DIR ?= build/flow

# The layout is built for the fast grade's core period; the flow's
# constraints, synthesis and timing reports take it from CORE_PERIOD, and the
# sign-off of each grade sets its own.
CORE_PERIOD ?= 6.25
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/moraine_tnl.v
FLOW_WORK := $(FLOW_DIR)/orfs
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/moraine_tnl/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/moraine_tnl/base
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_ODB := $(FLOW_RESULTS)/3_place.odb
PLACED_DEF := $(FLOW_DIR)/moraine_tnl.place.def
SPARES_PLAN := $(FLOW_DIR)/moraine_tnl.spares.csv
CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
GRT_ODB := $(FLOW_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
ECO_ODB := $(FLOW_RESULTS)/6_1_fill.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_DIR)/moraine_tnl.final.def
FINAL_GDS := $(FLOW_DIR)/moraine_tnl.gds
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STAMP = python3 scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: check-spares decap-report clock-tree-report synth floorplan place cts grt route eco final early check-floorplan check-floorplan-final check-sdc check-layout check-supplies ci-flow ci-equiv risk-figures pin-table FORCE

# Every stage depends on a stamp of its inputs instead of the inputs
# themselves. The stamp is rewritten only when the content of an input
# changes, so touching a file rebuilds nothing.

# synthesis
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION) $(CORE_PERIOD)" $(RTL_FILES) tools/synth.tcl constraints/common.sdc constraints/func.sdc

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(RUN_SYNTHESIS) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	$(call CHECK_SYNTH_LOG,$(SYNTH_DIR)/synth.log)
	python3 tools/unit_cells.py $@ > $(SYNTH_DIR)/unit_cells.rst
	python3 tools/unit_cells.py $@ --liberty $(SLOW_LIBS) > $(SYNTH_DIR)/unit_area.rst

synth: $(SYNTH_NETLIST)

# floorplan
# The flow reads the netlist and the flow constraints from its results
# folder, so both are copied there. Each stage removes only its own results.
# Later results stay, since make has already looked at them, and their
# stamps decide whether they are still good.
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) constraints/common.sdc constraints/flow.sdc tools/tools.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/cut_rows.tcl flow/pdn.tcl flow/grid_vias.tcl flow/supply_pins.tcl flow/make_tracks.tcl flow/layer_rc.tcl

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ --text "$(LAYOUT_VERSION) $(CORE_PERIOD)" --config flow/config.mk floorplan $(FLOORPLAN_INPUTS)

$(FLOORPLAN_ODB): $(STAMPS)/floorplan
	rm -f $(FLOW_RESULTS)/[12]_*
	mkdir -p $(FLOW_RESULTS) $(LOGS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(RUN_LAYOUT) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 || (tail -20 $(LOGS)/floorplan.log; false)

floorplan: $(FLOORPLAN_ODB)

# placement
$(STAMPS)/place: $(FLOORPLAN_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk placement $(FLOORPLAN_ODB) $(FLOW_RESULTS)/2_floorplan.sdc \
	  flow/spares.tcl flow/pins.tcl flow/scan_stitch.tcl flow/capture_place.tcl flow/kit_vias.tcl

$(PLACE_ODB): $(STAMPS)/place
	rm -f $(FLOW_RESULTS)/3_*
	$(RUN_LAYOUT) do-place > $(LOGS)/place.log 2>&1 || (tail -20 $(LOGS)/place.log; false)

$(PLACED_DEF): $(PLACE_ODB)
	$(call WRITE_DEF,$<,$@)
	$(call REPORT_TIMING,$<,constraints/func.sdc,$(FLOW_DIR)/place_timing.txt)
	grep -E 'wns|period_min' $(FLOW_DIR)/place_timing.txt
	python3 scripts/path_groups.py $(FLOW_DIR)/place_timing_endpoints.csv --title "Placement at $(CORE_PERIOD) ns" \
	  > $(FLOW_DIR)/place_groups.rst
	$(call DRAW,$@,$(FLOW_DIR)/place.png)

# plan of the spare cells and their tie cells, as the placement put them
$(SPARES_PLAN): $(PLACE_ODB)
	cp $(FLOW_RESULTS)/3_spares.csv $@

place: $(PLACED_DEF) $(SPARES_PLAN)

# clock tree
$(STAMPS)/cts: $(PLACE_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk "clock tree" $(PLACE_ODB) $(FLOW_RESULTS)/3_place.sdc \
	  constraints/flow.sdc constraints/common.sdc flow/clock_place.tcl flow/post_cts.tcl

$(CTS_ODB): $(STAMPS)/cts
	rm -f $(FLOW_RESULTS)/4_*
	$(RUN_LAYOUT) do-cts > $(LOGS)/cts.log 2>&1 || (tail -20 $(LOGS)/cts.log; false)
	$(call REPORT_TIMING,$@,constraints/func.sdc,$(FLOW_DIR)/cts_timing.txt)
	grep -E 'wns|period_min' $(FLOW_DIR)/cts_timing.txt

cts: $(CTS_ODB)

# global routing
$(STAMPS)/grt: $(CTS_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk "global routing" $(CTS_ODB) $(FLOW_RESULTS)/4_cts.sdc flow/route_layers.tcl flow/power_recovery.tcl

$(GRT_ODB): $(STAMPS)/grt
	rm -f $(FLOW_RESULTS)/5_1_* $(FLOW_REPORTS)/congestion*
	$(RUN_LAYOUT) do-5_1_grt > $(LOGS)/grt.log 2>&1 || (tail -20 $(LOGS)/grt.log; false)
	# A missing congestion report counts as no overflow.
	touch $(FLOW_REPORTS)/congestion_post_recover_power.rpt
	$(call REPORT_TIMING,$@,constraints/func.sdc,$(FLOW_DIR)/grt_timing.txt)
	grep -E 'wns|period_min' $(FLOW_DIR)/grt_timing.txt

grt: $(GRT_ODB)

# detailed routing, antenna repair and fill cells
# Detailed routing takes most of the run, so it starts only from a global
# route with next to no overflow and timing nearly met.
$(STAMPS)/route: $(GRT_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk "detailed routing" $(GRT_ODB) $(FLOW_RESULTS)/5_1_grt.sdc flow/decap.tcl

$(ROUTE_ODB): $(STAMPS)/route
	python3 scripts/route_ready.py $(FLOW_DIR)/grt_timing.txt $(FLOW_REPORTS)/congestion_post_recover_power.rpt
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(RUN_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOGS)/route.log 2>&1 || (tail -20 $(LOGS)/route.log; false)

route: $(ROUTE_ODB)

# timing ECO after routing
# The ECO writes the database of the flow's own fill step, which finishing
# then reads, so it runs in every build and writes the routed database as it
# is when nothing misses. Its script runs through the flow's run target to
# get the flow's settings. The target is named here, since a change to
# tools.mk would rerun the floorplan.
$(STAMPS)/eco: $(ROUTE_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk eco $(ROUTE_ODB) $(FLOW_RESULTS)/5_route.sdc \
	  flow/eco.tcl constraints/eco.sdc constraints/flow.sdc constraints/common.sdc flow/layer_rc.tcl

$(ECO_ODB): $(STAMPS)/eco
	rm -f $(FLOW_RESULTS)/6_1_fill.*
	$(RUN_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco > $(LOGS)/eco.log 2>&1 || (tail -20 $(LOGS)/eco.log; false)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	grep '^ECO' $(LOGS)/eco.log

eco: $(ECO_ODB)

# final database, DEF and GDS
$(STAMPS)/final: $(ECO_ODB) FORCE
	@$(STAMP) $@ --config flow/config.mk finishing $(ECO_ODB) $(FLOW_RESULTS)/6_1_fill.sdc

$(FINAL_ODB): $(STAMPS)/final
	rm -f $(FLOW_RESULTS)/6_final.* $(FLOW_RESULTS)/6_1_merged.gds
	$(RUN_LAYOUT) do-6_final.sdc do-6_report do-gds > $(LOGS)/final.log 2>&1 || (tail -20 $(LOGS)/final.log; false)

# trunk, root gates and subtrees of the core clock on the final layout
clock-tree-report: $(FINAL_ODB)
	$(call REPORT_CLOCK_TREE,$<,$(FLOW_DIR)/clock_tree.txt) || (tail -20 $(FLOW_DIR)/clock_tree.txt.log; false)
	cat $(FLOW_DIR)/clock_tree.txt

# The sign-off reads a DEF, so the final one is written from the database
# with its keep-out obstructions, which the flow's own DEF leaves out.
$(FINAL_DEF): $(FINAL_ODB)
	$(call WRITE_DEF,$<,$@)
	python3 scripts/gds_dates.py $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	$(call REPORT_TIMING,$<,constraints/func.sdc,$(FLOW_DIR)/final_timing.txt)
	$(call DRAW,$@,$(FLOW_DIR)/final.png)

final: $(FINAL_DEF)

# checks of the placed layout
check-sdc: $(PLACE_ODB)
	$(call CHECK_SDC,$<,constraints/func.sdc)
	$(call CHECK_SDC,$<,constraints/shift.sdc)
	$(call CHECK_SDC,$<,constraints/flow.sdc)
	$(call CHECK_SDC,$<,constraints/eco.sdc)

check-layout: $(PLACE_ODB)
	$(call CHECK_LAYOUT,$<)

check-supplies: $(PLACED_DEF)
	python3 scripts/supply_sources.py $<

early: $(PLACED_DEF)
	signoff run signoff/moraine_tnl.toml -j 8 --early $(PLACED_DEF) --out build/signoff/early

check-floorplan: $(PLACED_DEF) $(SPARES_PLAN)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --plan $(SPARES_PLAN)

check-floorplan-final: $(FINAL_DEF) $(SPARES_PLAN)
	python3 scripts/check_floorplan.py --routed $(FINAL_DEF) --plan $(SPARES_PLAN)

# spare cells as the plan left them, on the final layout, and the used ones
# as a metal change's list gives them (SPARES_USED)
check-spares: $(FINAL_DEF) $(SPARES_PLAN)
	python3 scripts/check_spares.py $(FINAL_DEF) --plan $(SPARES_PLAN) $(if $(SPARES_USED),--used $(SPARES_USED))

# decap and fill of the final layout, and the decap beside the clock trunk
decap-report: $(FINAL_DEF)
	set -o pipefail; python3 scripts/decap_report.py $(FINAL_DEF) | tee $(FLOW_DIR)/decap_report.txt

ci-flow: check-sdc check-layout check-supplies early check-floorplan

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(FLOW_DIR)/equiv

ci-equiv: $(PLACE_ODB)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(call WRITE_NETLIST,$<,$(EQUIV_DIR)/inputs/moraine_tnl.v,scan_out)
	$(call WRITE_REFERENCE,$(EQUIV_DIR)/inputs/reference.v,$(RTL_FILES))
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/inputs/hints
	$(call RUN_EQUIV,$(EQUIV_DIR))

# known-risk figures of the final layout
# The databases are read as they stand, so the figures of a layout that
# another run built can be taken without rebuilding it.
RISK_DIR := $(FLOW_DIR)/risk
RISK_THREADS ?= 3
# the whole sign-off run's extraction of the same layout, a file per corner
RISK_SPEF_DIR ?= build/signoff/full/parasitics

risk-figures:
	rm -rf $(RISK_DIR)
	mkdir -p $(RISK_DIR)
	$(call RISK_FIGURES,$(FINAL_ODB),$(RISK_SPEF_DIR)/slow_1p08V_125C.spef,slow,$(RISK_THREADS),$(RISK_DIR)/slow.log) \
	  || (tail -20 $(RISK_DIR)/slow.log; false)
	$(call RISK_FIGURES,$(FINAL_ODB),$(RISK_SPEF_DIR)/fast_1p32V_m40C.spef,fast,$(RISK_THREADS),$(RISK_DIR)/fast.log) \
	  || (tail -20 $(RISK_DIR)/fast.log; false)
	$(call CHANNEL_USAGE,$(GRT_ODB),$(shell sed -n 's/^export MACRO_HALO = //p' flow/config.mk),$(RISK_DIR)/channels.log) \
	  || (tail -20 $(RISK_DIR)/channels.log; false)
	NEWTON_BUILD=$(CURDIR)/$(RISK_DIR)/newton bash tests/newton/run.sh > $(RISK_DIR)/newton.log 2>&1 \
	  || (tail -20 $(RISK_DIR)/newton.log; false)
	python3 scripts/risk_figures.py --folder $(RISK_DIR) | tee $(RISK_DIR)/figures.txt; exit $${PIPESTATUS[0]}

# pin tables of the integration notes from the final DEF as it stands
pin-table:
	python3 scripts/pin_table.py $(FINAL_DEF) --out doc/integration_pins.inc
