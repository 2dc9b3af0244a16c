# Tool command lines of release 1.3.1's metal-only change, for eco.mk

# the change on the release 1.3 database: out folder, log
# Eight threads, as in every layout stage, so that the route repeats exactly.
ECO_LAYOUT = ECO_LIBS="$(SLOW_LIBS)" ECO_START=$(BASE_ODB) ECO_LAYER_RC=flow/layer_rc.tcl \
  ECO_ROUTE_LAYERS=flow/route_layers.tcl ECO_LAYERS=$(ECO_LAYERS) ECO_SDC=constraints/func.sdc \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_OUT=$(1) \
  $(LAYOUT_TOOL) -threads 8 -exit eco/wflag.tcl > $(2) 2>&1

# the flow's finishing steps on the change's database, in its own work folder
RUN_ECO_FINISH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR)/orfs \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
