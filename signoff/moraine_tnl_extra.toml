# The kit's extra DRC decks in a run of their own, on the same layout as the
# whole sign-off run: signoff run signoff/moraine_tnl_extra.toml --only drc.
# The latch-up deck runs on one core for over three hours on this die, so
# every time-out is multiplied by eight.
include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]
name = "moraine_tnl"
patience = 8

# the flow's build folder; a trial layout beside it is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/moraine_tnl.v"
def = "$flow/moraine_tnl.final.def"
gds = "$flow/moraine_tnl.gds"

# modes at the standard grade's core clock, 140 MHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
