# Scan shift and reset checks of the routed netlist

include tools/netsim.mk

NETLIST ?= $(FLOW_RESULTS)/6_final.v
# the flow's placement log lists the stitched chains
SCAN_REPORT ?= $(patsubst %/orfs/results/ihp-sg13g2/moraine_tnl/base/6_final.v,%/logs/place.log,$(NETLIST))
SCAN_LENGTHS ?=
SCAN_SEED ?= 1
# packets sent after the reset, so that vtx_data is seen in real beats
RESET_TRAFFIC ?= tests/cases/transform
NETSIM_DIR ?= build/netsim
CELL_VERILOG ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETSIM_MODELS := tb/tnl_tb_pkg.sv tb/tnl_tb_sram.sv tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv tb/sg13g2_slgcp_1.sv

.PHONY: check-scan check-reset probe-buffer-x

check-scan:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --cell-models $(CELL_VERILOG)/sg13g2_stdcell.v \
	  --simulator "$(NETSIM_RUN) $(NETSIM_CELLS)" --random-start "$(call NETSIM_RANDOM_START,$(SCAN_SEED))" \
	  --models $(NETSIM_MODELS) --bench tests/netlist/scan_tb.sv \
	  $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS),--report $(SCAN_REPORT)) \
	  --seed $(SCAN_SEED) --out $(NETSIM_DIR)/scan

check-reset:
	python3 scripts/reset_x.py --netlist $(NETLIST) \
	  --simulator "$(NETSIM_RUN) $(NETSIM_CELLS)" \
	  --models $(NETSIM_MODELS) --bench tests/netlist/reset_tb.sv \
	  --stimulus $(RESET_TRAFFIC).stim --expected $(RESET_TRAFFIC).exp \
	  --out $(NETSIM_DIR)/reset

# Unknown data pins of the output buffer macros in a four-state run of the RTL
# through the transform case, from unknown flops and macro contents. It
# measures and judges nothing.
probe-buffer-x:
	mkdir -p $(NETSIM_DIR)/buffer_x
	{ for file in $(NETSIM_MODELS) $(RTL_FILES) tests/netlist/reset_tb.sv tests/netlist/buffer_x_probe.sv; do \
	    realpath $$file; done; } > $(NETSIM_DIR)/buffer_x/files.f
	$(call NETSIM_PROBE_RUN,$(NETSIM_DIR)/buffer_x/files.f,buffer_x_probe) \
	  +log=$(NETSIM_DIR)/buffer_x/run.log +core_release_ps=100000 +fabric_release_ps=120000 +settle_cycles=200 \
	  +stim=tests/cases/transform.stim | grep '^buffer_x_probe'
