# Release 1.3.1: the w flag in the metal layers of the release 1.3 database.
# The design and bench are the patched copy that make writes under
# build/eco/src, the synthesis is that of the patched RTL, and the layout is
# the change's final database.
include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]
name = "moraine_tnl-eco"
design = "build/eco/src/design.json"

[vars]
flow = "build/eco/flow"

[files]
synth = "$flow/synth/moraine_tnl.v"
def = "$flow/moraine_tnl.final.def"
gds = "$flow/moraine_tnl.gds"

# Only the metal layers may change: no cell is added, removed, moved or
# resized, and the tree, pins and outline are those of release 1.3. The start
# is the DEF written from the release 1.3 database, which the sign-off reads
# where it cannot read the database itself.
[frozen]
start = "build/flow/moraine_tnl.final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

[decks]
extra_rules = false

# faults of the change and of its own checks
[[fault]]
name = "wflag_no_sign"
patch = "tests/faults/wflag_no_sign.patch"
fails = "bench:run/test=edges"

[[fault]]
name = "eco_netlist_gate"
build = "python3 tests/faults/final_netlist_gate.py build/eco/views/moraine_tnl.v"
command = "make eco-prove-final"
says = "not proved equal to the RTL"
needs = ["build/eco/views/moraine_tnl.v", "build/eco/flow/synth/hints/adders.v", "build/eco/flow/synth/hints/cells.v",
         "build/eco/flow/synth/hints/clean.v", "build/eco/flow/synth/hints/filled.v", "build/eco/flow/synth/hints/gathered.v",
         "build/eco/flow/synth/hints/mapped.v", "build/eco/flow/synth/hints/merged.v", "build/eco/flow/synth/hints/picked.v",
         "build/eco/flow/synth/hints/sized.v", "build/eco/flow/synth/hints/sums.v", "build/eco/flow/synth/hints/swept.v",
         "build/eco/flow/synth/hints/tidied.v"]

[[fault]]
name = "used_spare_left_off"
build = "python3 tests/faults/used_spare_left_off.py build/eco/flow/moraine_tnl.used_spares.csv"
command = "python3 scripts/check_spares.py build/eco/flow/moraine_tnl.final.def --plan build/flow/moraine_tnl.spares.csv --used build/eco/flow/moraine_tnl.used_spares.csv"
says = "FAIL"
needs = ["build/eco/flow/moraine_tnl.final.def", "build/flow/moraine_tnl.spares.csv", "build/eco/flow/moraine_tnl.used_spares.csv"]
