include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]

# The kit's extra DRC decks take over three hours on this die, and a release
# over 10,000 cells leaves them out. They run on the same layout from
# signoff/moraine_tnl_extra.toml.
[decks]
extra_rules = false

# supply sources at the centres of the supply pins, written by scripts/supply_sources.py from the placed DEF
[power]
sources.VDD = [["TopMetal1", 217.9, 743.0], ["TopMetal1", 663.7, 743.0], ["TopMetal1", 1109.5, 743.0], ["TopMetal1", 1555.3, 743.0], ["TopMetal1", 2001.1, 743.0]]
sources.VSS = [["TopMetal1", 227.9, 743.0], ["TopMetal1", 673.7, 743.0], ["TopMetal1", 1119.5, 743.0], ["TopMetal1", 1565.3, 743.0], ["TopMetal1", 2011.1, 743.0]]

# The release 1.1 outline, 2229 x 1486 um (3:2, sized for 53% utilization of
# the smaller netlist). The locked goal above keeps the 1.0 outline's area.
[[goal]]
figure = "die_area_um2"
max = 3312294

# faults of the project's own checks
[[fault]]
name = "final_netlist_gate"
build = "python3 tests/faults/final_netlist_gate.py build/views/moraine_tnl.v"
command = "make prove-final"
says = "not proved equal to the RTL"
needs = ["build/views/moraine_tnl.v", "build/flow/synth/hints/adders.v", "build/flow/synth/hints/cells.v",
         "build/flow/synth/hints/clean.v", "build/flow/synth/hints/filled.v", "build/flow/synth/hints/gathered.v",
         "build/flow/synth/hints/mapped.v", "build/flow/synth/hints/merged.v", "build/flow/synth/hints/picked.v",
         "build/flow/synth/hints/sized.v", "build/flow/synth/hints/sums.v", "build/flow/synth/hints/swept.v",
         "build/flow/synth/hints/tidied.v"]
