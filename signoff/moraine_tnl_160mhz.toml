# The fast grade: the layout of signoff/moraine_tnl.toml with the core clock
# at 160 MHz. The design file is design.json with the core clock's period at
# 6.25 ns, written by make, so that the bench, gate-level and power runs
# take that period too.
include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]
name = "moraine_tnl-160mhz"
design = "build/grade_160mhz/design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/moraine_tnl.v"
def = "$flow/moraine_tnl.final.def"
gds = "$flow/moraine_tnl.gds"

# Modes at the fast grade's core clock; shift stays at 40 ns. The limits
# hold core_clk's setup uncertainty in func to 0.215 ns, 3% of the standard
# grade's period, so the grade keeps that in place of 3% of its own
# (0.1875 ns), which costs it 27.5 ps of slack.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { core_period = "6.25", core_setup_uncertainty = "0.215" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the grade cannot pass at the standard grade's clock
[[goal]]
figure = "period_core_clk_ns"
max = 6.25

[decks]
extra_rules = false

# faults of the hand-off netlist's proof and of the bench at this clock
[[fault]]
name = "final_netlist_gate"
build = "python3 tests/faults/final_netlist_gate.py build/views/moraine_tnl.v"
command = "make prove-final"
says = "not proved equal to the RTL"
needs = ["build/views/moraine_tnl.v", "build/flow/synth/hints/*.v"]

[[fault]]
name = "wflag_no_sign"
patch = "tests/faults/wflag_no_sign.patch"
fails = "bench:run/test=edges"
