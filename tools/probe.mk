# Layout tool command line of the metal-only change on the final database

# database, register pattern, out folder
METAL_FIX = PROBE_ODB=$(1) PROBE_REGISTERS='$(2)' PROBE_OUT=$(3) PROBE_LIBS="$(SLOW_LIBS)" \
  PROBE_LAYER_RC=flow/layer_rc.tcl PROBE_ROUTE_LAYERS=flow/route_layers.tcl PROBE_SDC=constraints/func.sdc \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(LAYOUT_TOOL) -threads 8 -exit tests/probes/metal_fix.tcl > $(3)/fix.log 2>&1
