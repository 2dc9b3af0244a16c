include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]

# supply sources at the centres of the supply pins, written by scripts/supply_sources.py from the placed DEF
[power]
sources.VDD = [["TopMetal1", 233.2, 794.0], ["TopMetal1", 709.6, 794.0], ["TopMetal1", 1186.0, 794.0], ["TopMetal1", 1662.4, 794.0], ["TopMetal1", 2138.8, 794.0]]
sources.VSS = [["TopMetal1", 243.2, 794.0], ["TopMetal1", 719.6, 794.0], ["TopMetal1", 1196.0, 794.0], ["TopMetal1", 1672.4, 794.0], ["TopMetal1", 2148.8, 794.0]]

# The kit's extra DRC decks take over three hours on this die, and a release
# over 10,000 cells leaves them out. They run on the same layout from
# signoff/moraine_tnl_extra.toml.
[decks]
extra_rules = false
