# Power, SRAM enables, IR drop, TopMetal2 and clock-pin slew of a routed layout

include tools/power.mk

FLOW_DIR ?= build/flow
POWER_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/moraine_tnl/base
POWER_NETLIST = $(POWER_RESULTS)/6_final.v
POWER_ODB = $(POWER_RESULTS)/6_final.odb
POWER_SPEF = $(POWER_RESULTS)/6_final.spef
POWER_DEF = $(POWER_RESULTS)/6_final.def
POWER_GDS = $(FLOW_DIR)/moraine_tnl.gds
POWER_DIR ?= build/power/$(notdir $(FLOW_DIR))
POWER_SIM_DIR = $(POWER_DIR)/sim

.PHONY: check-power check-ir check-gds check-clock-slew

# kit views
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
POWER_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
POWER_LEFS = $(POWER_PLATFORM)/lef/sg13g2_tech.lef $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/lef/$(sram).lef)
# standard-cell corner, SRAM corner
power_libs = $(POWER_PLATFORM)/lib/sg13g2_stdcell_$(1).lib $(foreach sram,$(POWER_SRAMS),$(POWER_SRAM_DIR)/lib/$(sram)_$(2).lib)

# Power is judged at the typical corner, as the sign-off's power check is,
# and the IR drop at its nominal supply.
POWER_TYP_CELLS = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TYP_LIBS = $(call power_libs,typ_1p20V_25C,typ_1p20V_25C)
POWER_SLOW_LIBS = $(call power_libs,slow_1p08V_125C,slow_1p08V_125C)
POWER_FAST_LIBS = $(call power_libs,fast_1p32V_m40C,fast_1p32V_m55C)
POWER_SUPPLY = 1.2
POWER_SCALE = 1.25
IR_LIMIT_PCT = 2.0
# The standard grade's runs take the core period of design.json; a grade
# gives its own period, its own folder and its own bar on full-load power.
POWER_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_FULL_MAX_MW ?= 34.90
POWER_SCOPE = power_bench/bench/dut
POWER_RUNS = idle transform workload
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).activity.json $(POWER_DIR)/$(run).power.json)

# netlist bench
# Cells come from the typical Liberty. Their inner wires are not traced, which
# keeps the trace to cell pins and took the workload run from 8.5 to 2 minutes.
$(POWER_SIM_DIR)/cells.v: $(POWER_TYP_CELLS)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; proc; opt -purge; write_verilog -noattr $@.raw"
	sed -E 's#^(\s*)(wire|reg) (_[0-9]+_);#\1/*verilator tracing_off*/ \2 \3; /*verilator tracing_on*/#' $@.raw > $@
	rm $@.raw

$(POWER_SIM_DIR)/files.f: $(POWER_SIM_DIR)/cells.v $(POWER_NETLIST)
	printf '%s\n' $^ scripts/power_slgcp.v tb/tnl_tb_pkg.sv tb/tnl_tb_sram.sv \
	  $(foreach sram,$(POWER_SRAMS),tb/$(sram).sv) tb/tnl_tb.sv scripts/power_bench.sv > $@

$(POWER_SIM_DIR)/built: $(POWER_SIM_DIR)/files.f scripts/power_slgcp.v scripts/power_bench.sv tb/tnl_tb.sv \
  tb/tnl_tb_pkg.sv tb/tnl_tb_sram.sv $(foreach sram,$(POWER_SRAMS),tb/$(sram).sv)
	rm -rf $(POWER_SIM_DIR)/obj
	$(call POWER_SIM_BUILD,$(POWER_SIM_DIR)/obj,$<) > $(POWER_SIM_DIR)/build.log 2>&1 || (tail -20 $(POWER_SIM_DIR)/build.log; false)
	touch $@

# activity of each run over its window
$(POWER_DIR)/%.activity.json: $(POWER_SIM_DIR)/built tests/cases/%.stim tests/cases/%.exp scripts/power_activity.py
	$(call POWER_SIM_BENCH,$(POWER_SIM_DIR)/obj) +test=$* +cases=tests/cases +period_ns=$(POWER_PERIOD_NS) +saif=$(POWER_DIR)/$*.raw.saif > $(POWER_DIR)/$*.sim.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$*.sim.log; false)
	python3 scripts/power_activity.py --log $(POWER_DIR)/$*.sim.log --raw $(POWER_DIR)/$*.raw.saif \
	  --saif $(POWER_DIR)/$*.saif --netlist $(POWER_NETLIST) --period-ns $(POWER_PERIOD_NS) --summary $@
	rm $(POWER_DIR)/$*.raw.saif

# power of each run
# The flow's netlist leaves out the decap cells, whose leakage counts, so the
# timer reads a netlist written from the database with every cell.
$(POWER_DIR)/power.v: $(POWER_ODB)
	mkdir -p $(@D)
	$(call WRITE_NETLIST,$<,$@,)
	grep -q sg13g2_decap_ $@

$(POWER_DIR)/%.power.json: $(POWER_DIR)/%.activity.json $(POWER_DIR)/power.v $(POWER_SPEF) scripts/power_ratios.tcl constraints/func.sdc constraints/common.sdc
	CORE_PERIOD=$(POWER_PERIOD_NS) POWER_LIBS="$(POWER_TYP_LIBS)" POWER_NETLIST=$(POWER_DIR)/power.v POWER_SPEF=$(POWER_SPEF) POWER_SDC=constraints/func.sdc \
	  POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$(POWER_DIR)/$*.saif POWER_OUT=$(POWER_DIR)/$*.power \
	  sta -no_init -exit scripts/power_ratios.tcl > $(POWER_DIR)/$*.sta.log 2>&1 || (tail -20 $(POWER_DIR)/$*.sta.log; false)
	test -s $@

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json)
	set -o pipefail; python3 scripts/power_ratios.py $(POWER_DIR) --full-max-mw $(POWER_FULL_MAX_MW) | tee $(POWER_DIR)/power_ratios.txt

# IR drop at the workload power with every toggle count scaled, sources at the
# layout's TopMetal1 supply pins
# The activity is scaled because the grid solver adds set_pdnsim_inst_power to
# the timer's own instance power instead of replacing it: an override of
# exactly the simulated power doubled the drop.
$(POWER_DIR)/ir/ir.log: $(POWER_DIR)/workload.activity.json $(POWER_DEF) $(POWER_SPEF) scripts/ir_drop.tcl scripts/ir_drop.py
	mkdir -p $(@D)
	python3 scripts/ir_drop.py scale --saif $(POWER_DIR)/workload.saif --scaled $(@D)/workload_scaled.saif \
	  --scale $(POWER_SCALE)
	IR_LEFS="$(POWER_LEFS)" IR_LIBS="$(POWER_TYP_LIBS)" IR_DEF=$(POWER_DEF) IR_SPEF=$(POWER_SPEF) \
	  IR_SAIF=$(POWER_DIR)/workload.saif IR_SCALED_SAIF=$(@D)/workload_scaled.saif IR_SCOPE=$(POWER_SCOPE) \
	  IR_SUPPLY=$(POWER_SUPPLY) IR_OUT=$(@D) openroad -no_init -exit scripts/ir_drop.tcl > $@ 2>&1 \
	  || (tail -20 $@; false)

check-ir: $(POWER_DIR)/ir/ir.log
	set -o pipefail; python3 scripts/ir_drop.py judge --folder $(POWER_DIR)/ir --log $< --supply $(POWER_SUPPLY) \
	  --library $(POWER_TYP_CELLS) --limit-pct $(IR_LIMIT_PCT) --scale $(POWER_SCALE) | tee $(POWER_DIR)/ir/ir_drop.txt

check-gds:
	python3 scripts/check_gds.py $(POWER_GDS)

check-clock-slew:
	python3 scripts/clock_slew.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --out $(POWER_DIR)/slew \
	  --corner slow "$(POWER_SLOW_LIBS)" --corner typ "$(POWER_TYP_LIBS)" --corner fast "$(POWER_FAST_LIBS)"

# power by kind and unit of each run, from the instance figures of the power runs
.PHONY: power-breakdown
power-breakdown: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.json) scripts/power_breakdown.py
	python3 scripts/power_breakdown.py --netlist $(POWER_DIR)/power.v --def $(POWER_DEF) --folder $(POWER_DIR) \
	  --cycles $(POWER_DIR) --json $(POWER_DIR)/breakdown.json --table $(POWER_DIR)/breakdown.rst
