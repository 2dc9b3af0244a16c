# Tool command lines for flow.mk

LAYOUT_TOOL ?= /usr/local/bin/laypnr
SYNTH_TOOL ?= gatesyn

# synthesis: out folder, then the RTL files
RUN_SYNTHESIS = $(SYNTH_TOOL) tools/synth.tcl

# The platform puts sg13g2_slgcp_1 on its dont-use list and overwrites the
# variable, so the list is given on the command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

RUN_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.sdc

# layouts as DEF, which the sign-off and the viewer read
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl

# slow-corner timing of a database: database, constraints, report
REPORT_TIMING = TIMING_ODB=$(1) TIMING_SDC=$(2) $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(3) 2>&1

# picture of a DEF
DRAW = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) openroad -exit flow/picture.tcl > /dev/null 2>&1
