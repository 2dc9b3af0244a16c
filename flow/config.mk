# moraine_tnl on ihp-sg13g2
# A stage reruns when the lines under its heading change. Lines above the
# first heading count for the floorplan.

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
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# runs repeat only on a fixed thread count
export NUM_CORES = 8

# floorplan
# The outline comes from the measured area at 53% utilization (3:2).
export OUTLINE_WIDTH = 2229
export OUTLINE_HEIGHT = 1486
export CORE_MARGIN = 17.5
export DIE_AREA = 0 0 $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(shell echo $(OUTLINE_WIDTH) $(CORE_MARGIN) | awk '{print $$1 - $$2}') $(shell echo $(OUTLINE_HEIGHT) $(CORE_MARGIN) | awk '{print $$1 - $$2}')
export PLANNED_UTILIZATION = 53
export KEEPOUT_SIZE = 250
export FIFO_STRIP_WIDTH = 120
export PORT_STRIP_WIDTH = 100
export MACRO_HALO = 40
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export IVB_SEAM = 5
export TAPCELL_TCL = $(PROJECT_DIR)/flow/cut_rows.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/grid_vias.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl

# placement
# Spare-cell islands stand on the rows before the first global placement:
# a staggered grid of 170 um, every register within 200 um of an island.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_GRID = 170
export SPARE_REACH = 200
export SPARE_SAMPLE = 10
export SPARE_ROW_WIDTH = 36
export SPARE_CAPTURE_BAND = 20
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_MIX = sg13g2_inv_1 1 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1 \
  sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 \
  sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_nand4_1 1 sg13g2_a21oi_1 1 \
  sg13g2_a22oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 \
  sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1 sg13g2_antennanp 2
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/capture_place.tcl
# The flow's detailed placement writes the platform's via resistances, a
# tenth of the kit's, into the database. The kit's come back right after it,
# so that the tree, repairs, routing and the ECO all time with them.
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/kit_vias.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.1
# A net from a weak gate went over the slew limit once extracted, so repairs
# aim 20% below it.
export SLEW_MARGIN = 20

# clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold 8
# sinks at most. Unbounded, the tree builder spent 600 ps of skew on timing
# and 4,600 buffers, so skew is held to 150 ps. Buffers stand up to 600 um
# apart: at 151 um the tree took 28 to 35 levels, 3.2 ns of latency and 359
# buffers above the root gates, which toggle in idle. The arguments replace
# the cluster and distance settings, which are repeated in them.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_place.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 600
# The tree aims at 200 ps of slew at the registers instead of the library's
# default near 85 ps, which took half of the tree's buffers away; the
# clock-pin limit is 476 ps at the SRAMs and 1 ns elsewhere.
export CTS_MAX_SLEW = 0.2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.15 -max_slew $(CTS_MAX_SLEW)
# Timing is repaired in the hook, after the constraints are read again
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/power_recovery.tcl
export RECOVER_POWER_MARGIN = 0.1

# detailed routing
# Decap fills the free rows before the router starts, and fill cells the
# gaps of one to three sites after it.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# eco
export ECO_SDC_FILE = $(PROJECT_DIR)/constraints/eco.sdc

# finishing
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# Cell area of the last layout after routing over its placed area, which the
# floorplan check uses to judge a placement: release 2.2, 944,353 over
# 918,048 um2 (2.1: 1.032, 2.0: 1.038, 1.3 at 140 MHz: 1.052). It sits in
# the last section, since the flow itself does not read it.
export ROUTED_CELL_GROWTH = 1.029
