include = ["signoff/moraine_tnl.limits.toml", "signoff/moraine_tnl.common.toml"]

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

# The kit's extra DRC decks take over three hours on this die, and a release
# over 10,000 cells leaves them out. They run on the same layout from
# signoff/moraine_tnl_extra.toml.
[decks]
extra_rules = false

# faults of the project's own checks
[[fault]]
name = "final_netlist_gate"
build = "python3 tests/faults/final_netlist_gate.py build/views/moraine_tnl.v"
command = "make prove-final"
says = "not proved equal to the RTL"
needs = ["build/views/moraine_tnl.v", "build/flow/synth/hints/*.v"]

# The lost-packet events of test=reset_fabric: a fabric reset that falls
# after the decoder has read the ENABLE, and a MATRIX that the decoder takes
# at once. The bench sees both at its ports, the probe inside the decoder.
[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/spare_output_used.py build/flow/moraine_tnl.final.def"
command = "python3 scripts/check_spares.py"
says = "FAIL  spare outputs: 1 of"
needs = ["build/flow/moraine_tnl.final.def", "build/flow/moraine_tnl.spares.csv"]

[[fault]]
name = "reset_fabric_late_bench"
patch = "tests/faults/reset_fabric_late.patch"
build = "python3 tests/cases/gen_cases.py reset_fabric"
fails = "bench:run/test=reset_fabric"

[[fault]]
name = "reset_fabric_late_probe"
patch = "tests/faults/reset_fabric_late.patch"
build = "python3 tests/cases/gen_cases.py reset_fabric"
command = "make probe-reset-fabric"
says = "PROBE FAIL reset_fabric event 1: last header popped"

[[fault]]
name = "reset_fabric_not_held_bench"
patch = "tests/faults/reset_fabric_not_held.patch"
build = "python3 tests/cases/gen_cases.py reset_fabric"
fails = "bench:run/test=reset_fabric"

[[fault]]
name = "reset_fabric_not_held_probe"
patch = "tests/faults/reset_fabric_not_held.patch"
build = "python3 tests/cases/gen_cases.py reset_fabric"
command = "make probe-reset-fabric"
says = "PROBE FAIL reset_fabric event 1: decoder in S_PAYLOAD"

# Faults of the park in the lanes' register files, each caught by test=edges
[[fault]]
patch = "tests/faults/park_load_word10_lane1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_slot0_addr3_lane0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_slot1_addr0_lane1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_slot1_addr4_lane0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_no_w2_cancel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_no_newer_cancel.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_no_read_c.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_read_c_slot0_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_no_read_a_lane1.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/park_no_read_b_lane0.patch"
fails = "bench"

# Faults of the sequencer's hand-over and interlocks, each caught by the host programs of one run
[[fault]]
patch = "tests/faults/emit_wait_ignored.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/dest_check_any_result.patch"
fails = "bench:run/test=transform"

[[fault]]
patch = "tests/faults/sync_no_wait.patch"
fails = "bench:run/test=transform"

[[fault]]
patch = "tests/faults/newton_r19_lane0_dropped.patch"
fails = "bench:run/test=transform"

# The w flag of header bit 118 without the sign of w, caught by test=edges
[[fault]]
name = "wflag_no_sign"
patch = "tests/faults/wflag_no_sign.patch"
fails = "bench:run/test=edges"

# Faults of the registers that release 2.0 added for the 160 MHz grade, one
# in each unit that it changed
[[fault]]
patch = "tests/faults/fifo_select_clear.patch"
fails = "bench:run/test=transform"

[[fault]]
patch = "tests/faults/scan_shift_stale.patch"
fails = "bench:run/test=transform"

[[fault]]
patch = "tests/faults/issue_copy_swapped.patch"
fails = "bench:run/test=transform"

[[fault]]
patch = "tests/faults/newton_last_at_issue.patch"
fails = "bench:run/test=transform"
