# Release 1.3.1: the w flag in header bit 118, made in the metal layers of the
# release 1.3 database. Included by the Makefile after flow.mk and views.mk.

include tools/eco.mk

# The release 1.3 layout, named apart from FINAL_ODB and the rest, which the
# change's own checks below set to the change's layout.
BASE_ODB := $(FLOW_RESULTS)/6_final.odb
BASE_DEF := $(FLOW_DIR)/moraine_tnl.final.def
BASE_GDS := $(FLOW_DIR)/moraine_tnl.gds

ECO_DIR := build/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_SYNTH_DIR := $(ECO_FLOW_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/moraine_tnl.v
ECO_RESULTS := $(ECO_FLOW_DIR)/orfs/results/ihp-sg13g2/moraine_tnl/base
ECO_LOGS := $(ECO_FLOW_DIR)/logs
ECO_FILL_ODB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_FLOW_DIR)/moraine_tnl.final.def
ECO_FINAL_GDS := $(ECO_FLOW_DIR)/moraine_tnl.gds
ECO_USED := $(ECO_FLOW_DIR)/moraine_tnl.used_spares.csv
ECO_NETS := $(ECO_FLOW_DIR)/moraine_tnl.touched_nets.txt
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_LAYERS := Metal2-Metal3
ECO_SOURCES := $(sort $(shell find rtl tb model ucode tests/cases tests/formatter -type f ! -path '*/__pycache__/*' ! -name '*.pyc')) design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# layers that may differ from the release 1.3 GDS
ECO_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

.PHONY: eco-source eco-synth eco eco-final eco-signoff eco-own-checks eco-views eco-equiv eco-masks eco-prove-final eco-drc-extra eco-picture

# patched copy of the sources
$(ECO_STAMPS)/source: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_SOURCES) $(wildcard eco/*.patch) scripts/eco_source.py

$(ECO_DESIGN): $(ECO_STAMPS)/source
	python3 scripts/eco_source.py --patches eco --out $(ECO_SRC)

eco-source: $(ECO_DESIGN)

# synthesis of the patched RTL, which the proofs take as their reference
$(ECO_STAMPS)/synth: $(ECO_DESIGN) FORCE
	@$(STAMP) $@ --text "$(SYNTH_VERSION)" $(ECO_RTL_FILES) tools/synth.tcl constraints/common.sdc constraints/func.sdc

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(RUN_SYNTHESIS) $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	$(call CHECK_SYNTH_LOG,$(ECO_SYNTH_DIR)/synth.log)

eco-synth: $(ECO_SYNTH_NETLIST)

# the change on the release 1.3 final database
$(ECO_STAMPS)/layout: $(BASE_DEF) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --text "$(LAYOUT_VERSION)" --text "$(ECO_LAYERS)" $(BASE_ODB) eco/wflag.tcl tools/eco.mk \
	  flow/layer_rc.tcl flow/route_layers.tcl constraints/func.sdc constraints/common.sdc

$(ECO_FILL_ODB): $(ECO_STAMPS)/layout
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(call ECO_LAYOUT,$(ECO_LOGS),$(ECO_LOGS)/eco.log) || (grep -v 'DRT-019[59]' $(ECO_LOGS)/eco.log | tail -20; false)
	grep '^ECO' $(ECO_LOGS)/eco.log
	mv $(ECO_LOGS)/6_1_fill.odb $@
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	cp $(ECO_LOGS)/used_spares.csv $(ECO_USED)
	cp $(ECO_LOGS)/touched_nets.txt $(ECO_NETS)

eco: $(ECO_FILL_ODB)

# final database, DEF and GDS of the change, from the flow's finishing steps
$(ECO_FINAL_ODB): $(ECO_FILL_ODB) $(ECO_SYNTH_NETLIST)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(RUN_ECO_FINISH) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/final.log 2>&1 || (tail -20 $(ECO_LOGS)/final.log; false)

$(ECO_FINAL_DEF): $(ECO_FINAL_ODB)
	$(call WRITE_DEF,$<,$@)
	python3 scripts/gds_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS)
	$(call REPORT_TIMING,$<,constraints/func.sdc,$(ECO_FLOW_DIR)/final_timing.txt)
	$(call DRAW,$@,$(ECO_FLOW_DIR)/final.png)

eco-final: $(ECO_FINAL_DEF)

# the README's picture: the change's nets and spares over the faded layout
eco-picture: $(ECO_FINAL_DEF)
	python3 scripts/eco_picture.py $(ECO_FINAL_DEF) $(ECO_FLOW_DIR)/final.png --nets $(ECO_NETS) --used $(ECO_USED) \
	  --out $(ECO_FLOW_DIR)/change.png
	convert $(ECO_FLOW_DIR)/change.png -resize 900x -background white -flatten -colors 128 PNG8:doc/layout.png

# Layers of the change's GDS against release 1.3: only the listed metal and
# via layers may differ.
eco-masks: $(ECO_FINAL_DEF)
	set -o pipefail; python3 scripts/gds_layers.py $(BASE_GDS) $(ECO_FINAL_GDS) --may-change $(ECO_MASK_LAYERS) \
	  | tee $(ECO_FLOW_DIR)/masks.txt

# The hand-off views and the own checks read the change's layout through
# these settings. None of them is an input of a release 1.3 stage's stamp,
# which a sub-make would otherwise rewrite. The scan chains are those of
# release 1.3, whose placement log lists them.
ECO_SETTINGS = FINAL_ODB=$(ECO_FINAL_ODB) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
  VIEWS_DIR=$(ECO_VIEWS_DIR) POWER_RESULTS=$(ECO_RESULTS) POWER_GDS=$(ECO_FINAL_GDS) POWER_DIR=build/power/eco \
  NETLIST=$(ECO_RESULTS)/6_final.v SCAN_REPORT=$(LOGS)/place.log NETSIM_DIR=$(ECO_DIR)/netsim \
  SPARES_USED=$(ECO_USED) RISK_DIR=$(ECO_FLOW_DIR)/risk RISK_SPEF_DIR=build/signoff/eco/parasitics

# The proof takes the patched RTL and the hints of its synthesis, through
# prove-final, which has no prerequisites.
ECO_PROOF_SETTINGS = VIEWS_DIR=$(ECO_VIEWS_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
  FINAL_EQUIV_DIR=$(ECO_FLOW_DIR)/equiv_final

eco-views: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(ECO_SETTINGS) views

eco-equiv: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(ECO_SETTINGS) $(ECO_VIEWS_DIR)/moraine_tnl.v
	$(MAKE) --no-print-directory $(ECO_PROOF_SETTINGS) prove-final

# The own checks of release 1.3 on the change, the gating on its synthesis.
# The power runs and the reset check drive the committed bench with the
# committed cases, so these must equal the patched copy's.
ECO_SAME_CASES := $(foreach run,$(POWER_RUNS) $(notdir $(RESET_TRAFFIC)),$(run).stim $(run).exp)

eco-own-checks: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST)
	status=0; \
	for file in $(sort $(ECO_SAME_CASES)); do cmp tests/cases/$$file $(ECO_SRC)/tests/cases/$$file || status=1; done; \
	python3 scripts/check_gating.py $(ECO_SYNTH_NETLIST) || status=1; \
	$(MAKE) --no-print-directory -k -j3 $(ECO_SETTINGS) $(filter-out check-gating,$(OWN_CHECKS)) || status=1; \
	$(MAKE) --no-print-directory eco-masks || status=1; \
	exit $$status

# The whole sign-off of the change: views, proof, the sign-off command on
# its own configuration, the own checks and the known-risk figures.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff: $(ECO_FINAL_DEF) $(ECO_SYNTH_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	signoff run signoff/moraine_tnl_eco.toml $(ECO_SIGNOFF_ARGS) --out build/signoff/eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory $(ECO_SETTINGS) risk-figures power-breakdown || status=1; \
	exit $$status

# the proof of the change's hand-off netlist as it stands, for the planted fault
eco-prove-final:
	$(MAKE) --no-print-directory $(ECO_PROOF_SETTINGS) prove-final

# the kit's extra DRC decks on the change's layout
eco-drc-extra: $(ECO_FINAL_DEF)
	signoff run signoff/moraine_tnl_extra.toml --only drc -D flow=$(ECO_FLOW_DIR) --out build/signoff/drc_extra_eco \
	  | tee build/signoff/drc_extra_eco.log
	grep -q '^PASS  drc' build/signoff/drc_extra_eco.log
