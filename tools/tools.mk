# Tool command lines for flow.mk

LAYOUT_TOOL ?= /usr/local/bin/laypnr
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck

# Versions count as stage inputs, so a new tool release reruns its stages.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) -version 2>&1 | head -1)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# synthesis: out folder, then the RTL files
RUN_SYNTHESIS = CORE_PERIOD=$(CORE_PERIOD) $(SYNTH_TOOL) tools/synth.tcl
# A name in the constraints that matches nothing is only a warning to
# synthesis, which then drops the command, so the log is searched for it.
CHECK_SYNTH_LOG = ! grep -m5 'Warning: \[SDC-' $(1)

# The platform puts sg13g2_slgcp_1 on its dont-use list and overwrites the
# variable, so the list is given on the command line.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Stages run through the flow's do- targets, which check no dependencies.
# flow.mk decides what is out of date.
RUN_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  CORE_PERIOD=$(CORE_PERIOD) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# layouts as DEF and Verilog, which the sign-off, the viewer and the
# equivalence check read: database, output
WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl
# database, output, ports to leave out
WRITE_NETLIST = NETLIST_ODB=$(1) NETLIST_FILE=$(2) NETLIST_DROP_PORTS="$(3)" $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl

# slow-corner timing of a database, and every core clock endpoint beside the
# report: database, constraints, report
REPORT_TIMING = CORE_PERIOD=$(CORE_PERIOD) TIMING_ODB=$(1) TIMING_SDC=$(2) TIMING_ENDPOINTS=$(3:.txt=_endpoints.csv) $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(3) 2>&1

# core clock tree by part, slow corner: database, report
REPORT_CLOCK_TREE = CLOCK_ODB=$(1) CLOCK_OUT=$(2) $(LAYOUT_TOOL) -exit scripts/clock_tree_report.tcl > $(2).log 2>&1

# own checks of a database: database, constraints
CHECK_SDC = CORE_PERIOD=$(CORE_PERIOD) CHECK_ODB=$(1) CHECK_SDC=$(2) $(LAYOUT_TOOL) -exit scripts/check_sdc.tcl
CHECK_LAYOUT = CHECK_ODB=$(1) $(LAYOUT_TOOL) -exit scripts/check_layout.tcl

# picture of a DEF
DRAW = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) openroad -exit flow/picture.tcl > /dev/null 2>&1

# equivalence: the RTL as a reference without the scan outputs, then the job
# in its own folder. The tool refuses inputs in its working folder and paths
# through a link, so it runs in the real folder with the inputs one below.
# reference, RTL files
WRITE_REFERENCE = $(SYNTH_TOOL) ref --top moraine_tnl $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings -o $(1) $(2)
comma := ,
EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))
# folder
RUN_EQUIV = sed "s|@LIBS@|$(EQUIV_LIBS)|" tools/equiv.yaml > $(1)/job.yaml && \
  cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml

# the verdict line of a finished job: folder
EQUIV_VERDICT = grep -m1 'Verdict:' $(1)/equiv.log

# known-risk slacks and clock figures at one corner: database, SPEF, corner, threads, report
RISK_FIGURES = CORE_PERIOD=$(CORE_PERIOD) RISK_ODB=$(1) RISK_SPEF=$(2) RISK_CORNER=$(3) RISK_THREADS=$(4) RISK_SDC=constraints/func.sdc \
  $(LAYOUT_TOOL) -exit flow/risk_figures.tcl > $(5) 2>&1
# global-route usage in the lanes' bank channels: database, halo, report
CHANNEL_USAGE = CHANNEL_ODB=$(1) MACRO_HALO=$(2) $(LAYOUT_TOOL) -exit flow/channel_usage.tcl > $(3) 2>&1
