"""Cycle model: issue rules, fetch costs, Newton timing and the throughput case."""

import os

import scenes
from model import schedule
from model.isa import Lane, entry_address
from ucode.asm import build

BUILD = os.path.join(scenes.ROOT, "build", "ucode")
GOAL = 80


def timed(text, runs=1, params=None, ctx=None, rom=""):
    """First and last issue cycle of every executed word, in program order."""
    os.makedirs(BUILD, exist_ok=True)
    paths = []
    for name, body in (("schedule_case.uc", ".entry unlit\nunlit:\n" + text + "    end\n"),
                       ("schedule_rom.uc", rom)):
        if body:
            path = os.path.join(BUILD, name)
            with open(path, "w") as handle:
                handle.write(body)
            paths.append(path)
    space = build(paths[:1], paths[1:]).space
    traces = []
    for _ in range(runs):
        trace = []
        Lane(lgt=[1 << 16] * 256, scr=[1 << 16] * 256).run(
            space, entry_address(space, "unlit"), ctx or {"ivb": [1 << 16] * 16}, trace)
        traces.append(trace)
    stream, issued = schedule.simulate(traces, params)
    spans = {}
    for t, op in issued:
        first, _ = spans.get(op.word_index, (t, t))
        spans[op.word_index] = (first, t)
    return [spans[k] for k in sorted(spans)]


def test_register_latency():
    spans = timed("    mac 1x2 r1 = ivb 0/0/1 * one\n    mac 1x1 r2 = r1 * one\n")
    assert spans[1][0] - spans[0][1] == schedule.W1


def test_newton_latency():
    """Alone, RCP answers 13 cycles after its request at W1 and LOG2 10; the
    second lane's answer follows one cycle later."""
    for op, latency in (("rcp", 14), ("rsq", 14), ("exp2", 14), ("log2", 11)):
        spans = timed("    mac 1x1 %s r1 = ivb 0 * one\n    mac 1x1 r2 = r1 * one\n" % op)
        assert spans[1][0] - spans[0][1] == schedule.W1 + latency, (op, spans)


def test_newton_slots():
    spans = timed("    mac 1x1 rcp r1 = ivb 0 * one\n"
                  "    mac 1x1 rcp r2 = ivb 1 * one\n"
                  "    mac 1x1 rcp r3 = ivb 2 * one\n"
                  "    mac 1x1 r4 = r1 * one\n")
    assert spans[2][0] >= spans[0][1] + schedule.W1 + 14, "third request waits for a free slot"
    assert spans[3][0] == spans[2][0] + 1
    spans = timed("    mac 1x1 rcp r1 = ivb 0 * one\n"
                  "    mac 1x1 rcp r2 = ivb 1 * one\n"
                  "    mac 1x1 rcp r3 = ivb 2 * one\n", params={"newton_slots": 3})
    assert spans[2][0] == spans[1][0] + 1


def test_bank_read_after_write():
    spans = timed("    mac 1x1 scr 3 = ivb 0 * one\n    mac 1x1 r1 = scr 3 * one\n")
    assert spans[1][0] == spans[0][1] + schedule.BANK_WAIT + 1


def test_flow_costs():
    """In a run of single-cycle VMACs a taken branch, CALL or RET loses two
    issue cycles and a branch not taken one; after EMIT and END the next run
    issues four cycles after the last MAC."""
    single = "    mac 1x1 r%d = ivb 0 * one\n"
    base = [span[0] for span in timed(single % 1 + single % 2 + single % 3)]
    assert base[2] - base[0] == 2
    taken = [span[0] for span in timed(single % 1 + "    jmp next\nnext:\n" + single % 2)]
    assert taken[1] - taken[0] == 3
    not_taken = [span[0] for span in timed(single % 1 + "    bntwo next\nnext:\n" + single % 2,
                                           ctx={"two_sided": True, "ivb": [0] * 16})]
    assert not_taken[1] - not_taken[0] == 2
    called = [span[0] for span in timed(single % 1 + "    call routine\n" + single % 2,
                                        rom=".rom\nroutine:\n" + single % 3 + "    ret\n")]
    assert called[1] - called[0] == 3 and called[2] - called[1] == 3
    runs = timed("    mac 1x1 none = ivb 0 * one nscan\n    emit\n", runs=2)
    assert runs[2][0] - runs[0][0] == 4


def test_throughput_goal():
    """One directional light, shininess 10.3: at most 80 cycles per pair, at
    the worst Newton arbitration phase."""
    machine, ivb = schedule.throughput_machine(10.3)
    period, rows = schedule.pair_estimate(machine, ivb)
    print("    throughput case: %.1f cycles per pair" % period)
    assert period <= GOAL, "%.1f cycles per pair, goal %d" % (period, GOAL)


def test_shininess_does_not_change_the_schedule():
    machine, ivb = schedule.throughput_machine(128.0)
    period, rows = schedule.pair_estimate(machine, ivb)
    assert rows[0]["issue"] == 0 and max(row["last"] for row in rows) < period
    assert period == schedule.pair_estimate(*schedule.throughput_machine(10.3))[0]
