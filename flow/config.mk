# moraine_tnl on ihp-sg13g2

export DESIGN_NAME = moraine_tnl
export DESIGN_NICKNAME = moraine_tnl
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/moraine_tnl.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries, slow and fast corners
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export SLOW_LIB_FILES = $(STDCELL_LIB)_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB)_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
# The outline comes from the measured area at 53% utilization (3:2).
export OUTLINE_WIDTH ?= 2012
export OUTLINE_HEIGHT ?= 1341
export CORE_MARGIN = 17.5
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(OUTLINE_WIDTH) $(CORE_MARGIN) | awk '{print $$1 - $$2}') $(shell echo $(OUTLINE_HEIGHT) $(CORE_MARGIN) | awk '{print $$1 - $$2}')
export PLANNED_UTILIZATION = 53
export KEEPOUT_SIZE = 250
export FIFO_STRIP_WIDTH = 120
export PORT_STRIP_WIDTH = 100
export MACRO_HALO = 40
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/supply_pins.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/capture_place.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# runs repeat only on a fixed thread count
export NUM_CORES = 8
