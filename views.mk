# Hand-off views of the final layout, included after flow.mk and scripts/power.mk

include tools/views.mk

VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
views_libs_slow = $(POWER_SLOW_LIBS)
views_libs_typ = $(POWER_TYP_LIBS)
views_libs_fast = $(POWER_FAST_LIBS)

VIEWS := $(VIEWS_DIR)/moraine_tnl.gds $(VIEWS_DIR)/moraine_tnl.lef \
  $(VIEWS_DIR)/moraine_tnl.v $(VIEWS_DIR)/moraine_tnl.pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/moraine_tnl_$(corner).lib $(VIEWS_DIR)/moraine_tnl_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/moraine_tnl_$(mode).sdc) $(VIEWS_DIR)/moraine_tnl_func_160mhz.sdc \
  $(VIEWS_DIR)/moraine_tnl_spares.csv $(VIEWS_DIR)/moraine_tnl_spare_islands.csv

.PHONY: views views-power

views: $(VIEWS) views-power views-power-fast
	@ls -l $(VIEWS) $(VIEWS_DIR)/power/* $(VIEWS_DIR)/power_160mhz/*

# GDS, already merged with the kit's cells and the SRAMs
$(VIEWS_DIR)/moraine_tnl.gds: $(FINAL_DEF) scripts/check_views.py
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@
	python3 scripts/check_views.py gds $@ --def $(FINAL_DEF)

# abstract and netlists
$(VIEWS_DIR)/moraine_tnl.lef $(VIEWS_DIR)/moraine_tnl.v $(VIEWS_DIR)/moraine_tnl.pg.v &: $(FINAL_DEF) flow/views/abstract.tcl scripts/check_views.py
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LEF=$(VIEWS_DIR)/moraine_tnl.lef VIEWS_NETLIST=$(VIEWS_DIR)/moraine_tnl.v \
	  VIEWS_PG_NETLIST=$(VIEWS_DIR)/moraine_tnl.pg.v $(call RUN_VIEWS,flow/views/abstract.tcl,$(VIEWS_LOGS)/abstract.log)
	test -s $(VIEWS_DIR)/moraine_tnl.v
	grep -q 'VDD' $(VIEWS_DIR)/moraine_tnl.pg.v
	python3 scripts/check_views.py lef $(VIEWS_DIR)/moraine_tnl.lef --def $(FINAL_DEF) --netlist $(VIEWS_DIR)/moraine_tnl.v

# functional constraints for the timing models
# write_timing_model counts a port's driving cell into every arc, the clock
# port's too, so the models are written without set_driving_cell.
$(VIEWS_DIR)/timing/func.sdc: constraints/func.sdc constraints/common.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/common.sdc > $(@D)/common.sdc
	sed 's|constraints/common.sdc|$(@D)/common.sdc|' constraints/func.sdc > $@
	! grep -n set_driving_cell $(@D)/common.sdc $@
	grep -q '^source $(@D)/common.sdc' $@

# parasitics and timing model, one corner a session
# With several corners loaded, a model takes the slow corner's clock to
# output at the fast corner too.
$(VIEWS_DIR)/moraine_tnl_%.lib $(VIEWS_DIR)/moraine_tnl_%.spef: $(FINAL_DEF) $(VIEWS_DIR)/timing/func.sdc $(VIEWS_DIR)/moraine_tnl.v \
  flow/views/timing.tcl scripts/check_views.py
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS="$(views_libs_$*)" VIEWS_CORNER=$* VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
	  VIEWS_SDC=$(VIEWS_DIR)/timing/func.sdc VIEWS_SPEF=$(VIEWS_DIR)/moraine_tnl_$*.spef VIEWS_LIB=$(VIEWS_DIR)/moraine_tnl_$*.lib \
	  $(call RUN_VIEWS,flow/views/timing.tcl,$(VIEWS_LOGS)/timing_$*.log)
	python3 scripts/check_views.py spef $(VIEWS_DIR)/moraine_tnl_$*.spef
	python3 scripts/check_views.py liberty $(VIEWS_DIR)/moraine_tnl_$*.lib --reference $(firstword $(views_libs_$*)) \
	  --netlist $(VIEWS_DIR)/moraine_tnl.v

# constraints of each mode, self-contained
$(VIEWS_DIR)/moraine_tnl_%.sdc: $(FINAL_DEF) $(VIEWS_DIR)/moraine_tnl_typ.spef constraints/%.sdc constraints/common.sdc \
  flow/views/constraints.tcl scripts/check_views.py
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS="$(views_libs_typ)" VIEWS_SPEF=$(VIEWS_DIR)/moraine_tnl_typ.spef \
	  VIEWS_MODE_SDC=constraints/$*.sdc VIEWS_OUT_SDC=$@ $(call RUN_VIEWS,flow/views/constraints.tcl,$(VIEWS_LOGS)/sdc_$*.log)
	python3 scripts/check_views.py sdc $@

# the fast grade's functional constraints: the core clock at 6.25 ns with
# the uncertainty that its sign-off takes
$(VIEWS_DIR)/moraine_tnl_func_160mhz.sdc: $(FINAL_DEF) $(VIEWS_DIR)/moraine_tnl_typ.spef constraints/func.sdc \
  constraints/common.sdc flow/views/constraints.tcl scripts/check_views.py
	mkdir -p $(VIEWS_LOGS)
	VIEWS_ODB=$(FINAL_ODB) VIEWS_LIBS="$(views_libs_typ)" VIEWS_SPEF=$(VIEWS_DIR)/moraine_tnl_typ.spef \
	  VIEWS_CORE_PERIOD=6.25 VIEWS_CORE_UNCERTAINTY=0.215 VIEWS_MODE_SDC=constraints/func.sdc VIEWS_OUT_SDC=$@ \
	  $(call RUN_VIEWS,flow/views/constraints.tcl,$(VIEWS_LOGS)/sdc_func_160mhz.log)
	python3 scripts/check_views.py sdc $@
	grep -q 'create_clock -name core_clk -period 6.2500' $@

# spare-cell inventory, and each island's nearest clock leaves with room
$(VIEWS_DIR)/moraine_tnl_spares.csv $(VIEWS_DIR)/moraine_tnl_spare_islands.csv &: $(FINAL_DEF) $(SPARES_PLAN) \
  scripts/spare_inventory.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/spare_inventory.py $(FINAL_DEF) $(SPARES_PLAN) --out $(VIEWS_DIR)/moraine_tnl_spares.csv \
	  --islands $(VIEWS_DIR)/moraine_tnl_spare_islands.csv $(if $(SPARES_USED),--used $(SPARES_USED))

# power of the three runs, IR drop per rail and its picture, at each grade's
# core clock: the standard grade's into power/, the fast grade's into
# power_160mhz/ (make views-power-fast)
VIEWS_POWER_DIR ?= $(VIEWS_DIR)/power

.PHONY: views-power-fast
views-power-fast:
	$(MAKE) --no-print-directory views-power POWER_PERIOD_NS=6.25 POWER_DIR=build/power/flow_160mhz \
	  POWER_FULL_MAX_MW=39.89 VIEWS_POWER_DIR=$(VIEWS_DIR)/power_160mhz

views-power: check-power check-ir
	mkdir -p $(VIEWS_POWER_DIR)
	cp $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power.txt) $(POWER_DIR)/power_ratios.txt $(VIEWS_POWER_DIR)/
	for rail in VDD VSS; do \
	  { sed -n "/^Net *: $$rail\$$/,/^Percentage drop/p" $(POWER_DIR)/ir/ir.log; \
	    echo "Sources (x, y, size in um, volts):"; cat $(POWER_DIR)/ir/$$rail.vsrc; \
	    grep -E "^($$rail|power|limit)" $(POWER_DIR)/ir/ir_drop.txt; } > $(VIEWS_POWER_DIR)/ir_$$rail.txt || exit 1; \
	  grep -q 'Worstcase IR drop' $(VIEWS_POWER_DIR)/ir_$$rail.txt || exit 1; \
	  test $$(grep -c ',' $(POWER_DIR)/ir/$$rail.vsrc) -eq 5 || exit 1; \
	done
	python3 scripts/ir_picture.py --folder $(POWER_DIR)/ir --supply $(POWER_SUPPLY) --out $(VIEWS_POWER_DIR)/ir_drop.png
	for file in $(foreach run,$(POWER_RUNS),$(run).power.txt) power_ratios.txt ir_VDD.txt ir_VSS.txt ir_drop.png; do \
	  test -s $(VIEWS_POWER_DIR)/$$file || { echo "$(VIEWS_POWER_DIR)/$$file is empty"; exit 1; }; \
	done

# Proof of the hand-off netlist against the RTL, after the clock tree, repair,
# routing, fill and the ECO stage. The scan outputs are taken off both sides
# and scan_en is held low, as in the placed netlist's proof. prove-final has
# no prerequisites, so it proves the netlist as it stands.
FINAL_EQUIV_DIR := $(FLOW_DIR)/equiv_final

.PHONY: final-equiv prove-final

final-equiv: $(VIEWS_DIR)/moraine_tnl.v $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory prove-final

prove-final:
	rm -rf $(FINAL_EQUIV_DIR)
	mkdir -p $(FINAL_EQUIV_DIR)/inputs
	python3 scripts/drop_ports.py $(VIEWS_DIR)/moraine_tnl.v $(FINAL_EQUIV_DIR)/inputs/moraine_tnl.v scan_out
	$(call WRITE_REFERENCE,$(FINAL_EQUIV_DIR)/inputs/reference.v,$(RTL_FILES))
	cp -r $(SYNTH_DIR)/hints $(FINAL_EQUIV_DIR)/inputs/hints
	$(call RUN_EQUIV,$(FINAL_EQUIV_DIR)) > /dev/null 2>&1 || \
	  { $(call EQUIV_VERDICT,$(CURDIR)/$(FINAL_EQUIV_DIR)); result=proved; echo "prove-final: the hand-off netlist is not $$result equal to the RTL"; exit 1; }
	$(call EQUIV_VERDICT,$(FINAL_EQUIV_DIR))
