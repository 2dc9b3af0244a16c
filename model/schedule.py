#!/usr/bin/env python3
"""Cycle model of the sequencer, lanes and Newton unit, for cycles per pair."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.isa import (  # noqa: E402
    BANK_SOURCES, CTRL_OPS, DEST, MODES, NEWTON_OPS, OP_CTRL, SRC_A, SRC_B, decode, entry_address,
)

# lane pipeline, in cycles from issue
W1 = 6
PIPE_DEPTH = 7

# sequencer
QUEUE_DEPTH = 3
BANK_WAIT = 7
STAGING_WAIT = 6

DEFAULTS = {
    "formatter": 4,     # cycles the formatter reads the staging registers of a pair
    "phase": 0,         # Newton arbitration phase in cycle 0
    "newton_slots": 2,  # Newton operations in flight per lane (anything but 2 is a proposal)
}

FLOW = ("JMP", "LOOP", "ENDL", "BDIR", "BNTWO", "BNLIT", "CALL", "RET")
ALWAYS_TAKEN = ("JMP", "CALL", "RET")
SLOT_CTRL = ("EMIT", "SYNC", "CLRS")


class MicroOp:
    """One issue cycle of a word: an exponent read, a MAC cycle or a CTRL slot."""

    def __init__(self, kind, word_index):
        self.kind = kind
        self.word_index = word_index
        self.reads = []
        self.bank_read = False
        self.dest_check = None
        self.newton_first = False
        self.fmt_first = False
        self.last = False
        self.dest = None
        self.dest_reg = None
        self.newton_op = None


def micro_ops(word, word_index):
    """Micro-operations of one word, or None for a word that the fetch drops."""
    f = decode(word)
    if f["op"] == OP_CTRL:
        name = CTRL_OPS[f["ctrl"]] if f["ctrl"] < len(CTRL_OPS) else "?"
        if name in FLOW:
            return None
        if name in SLOT_CTRL:
            return [MicroOp(name.lower(), word_index)]
        return []
    kind_a = SRC_A[f["asrc"]]
    kind_b = SRC_B[f["bsrc"]]
    dest = DEST[f["dtype"]]
    mode = MODES[f["wbmode"]]
    if mode == "NSCAN" and dest != "NEWTON":
        dest = "NONE"
    bank_a = kind_a in BANK_SOURCES
    ops = []
    if bank_a and f["aexp"] in (1, 2):
        op = MicroOp("exp", word_index)
        op.bank_read = True
        ops.append(op)
    if f["cross"]:
        shape = [(i, [((i + 1 + t) % 3, (i + 2 - t) % 3) for t in range(2)]) for i in range(3)]
    else:
        shape = [(i, [(t, t) for t in range(f["nterm"] + 1)]) for i in range(f["nres"] + 1)]
    for i, terms in shape:
        for n, (ta, tb) in enumerate(terms):
            op = MicroOp("mac", word_index)
            if kind_a == "REG" and not (f["aone"] and n == 0):
                stride = 0 if f["cross"] else i * f["a_rstride"]
                op.reads.append((f["abase"] + stride + ta * f["a_tstride"]) % 32)
            if kind_b == "REG" or (kind_b == "ONEREG" and n > 0):
                t = tb - 1 if kind_b == "ONEREG" else tb
                stride = 0 if f["cross"] else i * f["b_rstride"]
                op.reads.append((f["bbase"] + stride + t * f["b_tstride"]) % 32)
            op.bank_read = bank_a and not (f["aone"] and n == 0)
            if n == 0:
                if dest in ("REG", "NEWTON"):
                    op.dest_check = (f["dbase"] + i) % 32
                op.newton_first = dest == "NEWTON"
                op.fmt_first = dest == "FMT"
            if n == len(terms) - 1:
                op.last = True
                op.dest = dest
                op.dest_reg = (f["dbase"] + i) % 32
                op.newton_op = NEWTON_OPS[f["nop"]]
            ops.append(op)
    return ops


class Newton:
    """Slots, front end and multiplier arbitration of the Newton unit. Each lane
    owns per_lane slots, lane 0 the lower ones."""

    def __init__(self, phase=0, per_lane=2):
        self.per_lane = per_lane
        self.count = 2 * per_lane
        self.phase = phase % self.count
        self.busy = [False] * self.count
        self.raw = [False] * self.count
        self.ready = [False] * self.count
        self.passes = [0] * self.count
        self.op = [None] * self.count
        self.dest = [None] * self.count
        self.front = None
        self.multiply = None
        self.product = None
        self.final = None
        self.response = []

    def responses(self):
        """(lane, register) answered in this cycle."""
        return list(self.response)

    def step(self, requests):
        """Ends the cycle; requests are (lane, op, register) presented in it."""
        grant = None
        for k in range(self.count):
            slot = (self.phase + k) % self.count
            if self.ready[slot]:
                grant = slot
                break
        front_grant = None
        for k in range(self.count):
            slot = (self.phase + 2 + k) % self.count
            if self.raw[slot]:
                front_grant = slot
                break

        response = []
        if self.final is not None:
            slot = self.final
            response.append((slot // self.per_lane, self.dest[slot]))
            self.busy[slot] = False
        final = None
        if self.product is not None:
            slot, last = self.product
            if last:
                final = slot
            else:
                self.ready[slot] = True
                self.passes[slot] += 1
        product = self.multiply
        multiply = None
        if grant is not None:
            self.ready[grant] = False
            last_pass = 1 if self.op[grant] == "LOG2" else 2
            multiply = (grant, self.passes[grant] == last_pass)
        if self.front is not None:
            self.ready[self.front] = True
            self.passes[self.front] = 0
        if front_grant is not None:
            self.raw[front_grant] = False
        busy = list(self.busy)
        if self.final is not None:
            busy[self.final] = True
        for lane, op, register in requests:
            free = [k for k in range(self.per_lane * lane, self.per_lane * (lane + 1)) if not busy[k]]
            if not free:
                raise RuntimeError("Newton request of lane %d with every slot busy" % lane)
            slot = free[0]
            busy[slot] = True
            self.busy[slot] = True
            self.raw[slot] = True
            self.op[slot] = op
            self.dest[slot] = register

        self.front = front_grant
        self.multiply = multiply
        self.product = product
        self.final = final
        self.response = response
        self.phase = (self.phase + 1) % self.count


class Sequencer:
    """Fetch, control stage, issue stage and lanes, stepped one cycle at a time.
    Both lanes run the same program on the same data, so they differ only in
    their Newton slots."""

    def __init__(self, stream, params=None):
        self.p = dict(DEFAULTS)
        self.p.update(params or {})
        self.stream = stream
        self.newton = Newton(self.p["phase"], self.p["newton_slots"])
        self.cycle = 0

        # fetch
        self.fetch_next = 0
        self.fetch_on = True
        self.read_d1 = None
        self.read_d2 = None
        self.queue = []

        # control stage and its micro-operation slot
        self.word = None
        self.word_ops = []
        self.slot = None

        # scoreboard
        self.reg_ready = {}
        self.newton_pending = [set(), set()]
        self.newton_count = [0, 0]
        self.bank_wait = 0
        self.staging_wait = 0
        self.pipe = []
        self.w1_events = {}

        # formatter hand-over
        self.emit_armed = False
        self.emit_held = False
        self.formatter_free = 0

        self.issued = []

    # fetch
    def _fetch(self):
        arrive = self.read_d2
        keep = None
        redirect = False
        halt = False
        if arrive is not None and arrive != "wrong":
            entry = self.stream[arrive]
            if entry["ops"] is not None:
                keep = arrive
            if entry["taken"]:
                redirect = True
            if entry["end"] and arrive == len(self.stream) - 1:
                halt = True
        kill = redirect or halt
        keep_d1 = None if kill else self.read_d1
        occupancy = len(self.queue) + (keep is not None) + (keep_d1 is not None)
        read_want = redirect or (self.fetch_on and not halt)
        read = None
        if read_want and occupancy < QUEUE_DEPTH:
            if redirect:
                read = arrive + 1
            elif self.fetch_next == "wrong":
                read = "wrong"
            elif self.fetch_next < len(self.stream):
                read = self.fetch_next
            else:
                read = "wrong"
        # A read issued after a redirecting word is on the wrong path. It is
        # killed when that word arrives, and the target is read instead.
        if read is not None:
            if read == "wrong" or self.stream[read]["taken"]:
                self.fetch_next = "wrong"
            else:
                self.fetch_next = read + 1
        elif redirect:
            self.fetch_next = arrive + 1
        self.fetch_on = read_want
        self.read_d2 = keep_d1
        self.read_d1 = read
        return keep

    # issue
    def _reg_busy(self, register, t):
        if any(register in pending for pending in self.newton_pending):
            return True
        return self.reg_ready.get(register, 0) > t

    def _can_issue(self, op, t, responses):
        for register in op.reads:
            if self._reg_busy(register, t):
                return False
        if op.dest_check is not None and self._reg_busy(op.dest_check, t):
            return False
        if op.bank_read and self.bank_wait:
            return False
        waiting = self.emit_armed or self.emit_held
        if op.fmt_first and (self.formatter_free > t or waiting):
            return False
        if op.newton_first:
            for lane in range(2):
                left = self.newton_count[lane] - sum(1 for r in responses if r[0] == lane)
                if left >= self.p["newton_slots"]:
                    return False
        if op.kind == "emit" and waiting:
            return False
        if op.kind == "sync" and (any(c > t for c in self.pipe) or any(self.newton_count)):
            return False
        return True

    def _issue(self, op, t):
        self.issued.append((t, op))
        if op.kind in ("mac", "exp", "clrs"):
            self.pipe.append(t + PIPE_DEPTH + 1)
        if op.kind == "emit":
            self.emit_armed = True
        if not op.last:
            return
        if op.dest == "REG":
            self.reg_ready[op.dest_reg] = t + W1
        elif op.dest == "NEWTON":
            for lane in range(2):
                self.newton_pending[lane].add(op.dest_reg)
                self.newton_count[lane] += 1
            self.w1_events.setdefault(t + W1, []).append((op.newton_op, op.dest_reg))
        elif op.dest in ("MTX", "LGT", "LGTI", "SCR"):
            self.bank_wait = BANK_WAIT + 1
        elif op.dest == "FMT":
            self.staging_wait = STAGING_WAIT + 1

    def step(self):
        t = self.cycle
        responses = self.newton.responses()
        for lane, register in responses:
            self.newton_pending[lane].discard(register)
            self.newton_count[lane] -= 1

        # issue stage
        issued = False
        if self.slot is not None and self._can_issue(self.slot, t, responses):
            self._issue(self.slot, t)
            issued = True

        # control stage
        slot_free = self.slot is None or issued
        word_done = False
        if issued:
            self.slot = None
        if self.word is not None:
            if self.word_ops:
                if slot_free:
                    self.slot = self.word_ops.pop(0)
                    word_done = not self.word_ops
            else:
                word_done = True

        # fetch and the head of the queue
        keep = self._fetch()
        head = self.queue[0] if self.queue else keep
        take = head is not None and (self.word is None or word_done)
        if take:
            if self.queue:
                self.queue.pop(0)
                if keep is not None:
                    self.queue.append(keep)
            self.word = head
            self.word_ops = list(self.stream[head]["ops"])
        else:
            if word_done:
                self.word = None
            if keep is not None:
                self.queue.append(keep)

        # hand-over to the formatter
        staging_busy = self.staging_wait > 0
        if self.emit_armed and not staging_busy:
            self.emit_armed = False
            self.emit_held = True
        elif self.emit_held and self.formatter_free <= t:
            self.emit_held = False
            self.formatter_free = t + 1 + self.p["formatter"]

        # lanes at W1 and the Newton unit
        requests = []
        for op, register in self.w1_events.pop(t, []):
            for lane in range(2):
                requests.append((lane, op, register))
        self.newton.step(requests)

        self.bank_wait = max(0, self.bank_wait - 1)
        self.staging_wait = max(0, self.staging_wait - 1)
        self.cycle += 1

    def done(self):
        return (self.word is None and self.slot is None and not self.queue
                and self.read_d1 is None and self.read_d2 is None and not self.fetch_on)

    def run(self, limit=100000):
        while not self.done():
            self.step()
            if self.cycle > limit:
                raise RuntimeError("the program did not finish in %d cycles" % limit)
        return self.issued


def stream_of(traces):
    """Fetch stream of consecutive runs: each word with its micro-operations,
    whether the fetch redirects after it, and the run it belongs to."""
    stream = []
    for run, trace in enumerate(traces):
        for k, (address, word, light) in enumerate(trace):
            f = decode(word)
            name = CTRL_OPS[f["ctrl"]] if f["op"] == OP_CTRL and f["ctrl"] < len(CTRL_OPS) else None
            following = trace[k + 1][0] if k + 1 < len(trace) else None
            taken = False
            if name in ALWAYS_TAKEN:
                taken = True
            elif name in FLOW:
                taken = following != address + 1
            elif name == "END":
                taken = run + 1 < len(traces)
            entry = {"address": address, "word": word, "run": run, "end": name == "END",
                     "taken": taken}
            entry["ops"] = micro_ops(word, len(stream))
            stream.append(entry)
    return stream


def simulate(traces, params=None):
    """Issue cycles of every micro-operation of consecutive runs."""
    stream = stream_of(traces)
    issued = Sequencer(stream, params).run()
    return stream, issued


def estimate(space, entry, context_of, lane, pairs=10, params=None):
    """Steady-state cycles per pair and the schedule of one pair. context_of
    gives the context of a run, and lane runs the program for its trace."""
    traces = []
    for run in range(pairs):
        trace = []
        lane.run(space, entry, context_of(run), trace)
        traces.append(trace)
    stream, issued = simulate(traces, params)
    starts = {}
    for t, op in issued:
        run = stream[op.word_index]["run"]
        starts.setdefault(run, t)
    first, last = pairs // 2, pairs - 1
    period = (starts[last] - starts[first]) / float(last - first)
    rows = {}
    for t, op in issued:
        entry = stream[op.word_index]
        if entry["run"] != first:
            continue
        row = rows.setdefault(op.word_index, {"address": entry["address"], "word": entry["word"],
                                              "issue": t - starts[first], "last": t - starts[first]})
        row["last"] = t - starts[first]
    return period, [rows[k] for k in sorted(rows)]


def worst_estimate(space, entry, context_of, lane, pairs=10, params=None):
    """The estimate at the Newton phase that gives the most cycles per pair."""
    results = []
    for phase in range(2 * dict(DEFAULTS, **(params or {}))["newton_slots"]):
        merged = dict(params or {}, phase=phase)
        results.append(estimate(space, entry, context_of, lane, pairs, merged))
    return max(results, key=lambda result: result[0])


def throughput_machine(shininess=10.3):
    """The throughput case: one directional light, infinite viewer, one-sided,
    a specular material with fractional shininess."""
    sys.path.insert(0, os.path.join(ROOT, "tests", "ucode"))
    import scenes

    scene = scenes.Scene()
    scene.modelview = scenes.block(scenes.affine(scenes.rotation((1, 1, 0), 0.4), (0, 0, -5)), True)
    scene.projection = scenes.block(scenes.frustum(-0.5, 0.5, -0.4, 0.4, 1, 50), True)
    scene.lighting = True
    scene.set_light(0, (0.1, 0.1, 0.1), (0.8, 0.8, 0.8), (1, 1, 1), (0.3, 0.4, 0.866, 0))
    scene.set_material((0, 0, 0, 1), (0.2, 0.2, 0.2, 1), (0.6, 0.5, 0.4, 1), (0.5, 0.5, 0.5, 1), shininess)
    scene.scene_ambient = [scenes.s1516(v) for v in (0.1, 0.1, 0.1, 1)]
    machine = scenes.Machine(scene, scenes.space())
    machine.configure()
    ivb = scenes.vertex_words((0.2, -0.3, 0.1, 1), (0.1, 0.2, 0.97), (1, 1, 1, 1))
    return machine, ivb


# The lit cases of the schedule table after the throughput case: name, the
# kind of each enabled light from light 0 on, and two-sided lighting.
LIT_CASES = (
    ("the same, two-sided", ("directional",), True),
    ("two directional lights", ("directional", "directional"), False),
    ("one positional light", ("positional",), False),
    ("one spot", ("spot",), False),
    ("eight lights, 1, 3, 5 and 7 positional", ("directional", "positional") * 4, False),
    ("eight lights, 0 to 3 positional", ("positional",) * 4 + ("directional",) * 4, False),
    ("eight lights, 4 to 7 positional", ("directional",) * 4 + ("positional",) * 4, False),
    ("lighting on, no light enabled", (), False),
)


def case_machines(shininess=10.3):
    """The cases of the schedule table: (name, machine, vertex, program)."""
    machine, ivb = throughput_machine(shininess)
    import scenes

    yield "one directional light (throughput case)", machine, ivb, "lit"
    for name, kinds, two_sided in LIT_CASES:
        machine, ivb = throughput_machine(shininess)
        scene = machine.scene
        scene.lights = [None] * 8
        scene.two_sided = two_sided
        for index, kind in enumerate(kinds):
            if kind == "directional":
                position = (0.3, 0.4 - 0.1 * index, 0.866, 0)
            else:
                position = (1.0 + index, -2.0, 1.0, 1)
            scene.set_light(index, (0.1, 0.1, 0.1), (0.8, 0.8, 0.8), (1, 1, 1), position,
                            spot_direction=(0, 0, -1), spot_exponent=10.3 if kind == "spot" else 0.0,
                            spot_cutoff_cos=0.5 if kind == "spot" else -1.0, attenuation=(1, 0.05, 0.01))
        machine = scenes.Machine(scene, scenes.space())
        machine.configure()
        yield name, machine, ivb, "lit"
    machine, ivb = throughput_machine(shininess)
    machine.scene.lighting = False
    yield "lighting off", machine, ivb, "unlit"


def pair_estimate(machine, ivb, program="lit", params=None):
    """Cycles per pair of a program on a configured scenes.Machine."""
    entry = entry_address(machine.space, program)
    return worst_estimate(machine.space, entry, lambda run: machine.context(ivb),
                          machine.lane, params=params)


def schedule_table(rows):
    from ucode.asm import disassemble

    lines = []
    for row in rows:
        text = disassemble(row["word"])
        span = "%d" % row["issue"] if row["last"] == row["issue"] else "%d-%d" % (row["issue"], row["last"])
        lines.append("%-8s %3d  %s" % (span, row["address"], text))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="cycles per vertex pair of the throughput case")
    parser.add_argument("--shininess", type=float, default=10.3)
    parser.add_argument("--program", default="lit", choices=("lit", "unlit"))
    parser.add_argument("--formatter", type=int, default=DEFAULTS["formatter"],
                        help="formatter cycles per pair (default %d)" % DEFAULTS["formatter"])
    parser.add_argument("--newton-slots", type=int, default=DEFAULTS["newton_slots"],
                        help="Newton operations in flight per lane (default %d)" % DEFAULTS["newton_slots"])
    parser.add_argument("--table", action="store_true", help="print the schedule of one pair")
    parser.add_argument("--cases", action="store_true", help="cycles per pair of each case of the schedule table")
    args = parser.parse_args(argv)
    params = {"formatter": args.formatter, "newton_slots": args.newton_slots}
    if args.cases:
        for name, machine, ivb, program in case_machines(args.shininess):
            period, _ = pair_estimate(machine, ivb, program, params)
            print("%-40s %6.1f" % (name, period))
        return 0
    machine, ivb = throughput_machine(args.shininess)
    if args.program == "unlit":
        machine.scene.lighting = False
    params = {"formatter": args.formatter, "newton_slots": args.newton_slots}
    period, rows = pair_estimate(machine, ivb, args.program, params)
    if args.table:
        print("\n".join(schedule_table(rows)))
    print("cycles per pair %.1f, per vertex %.1f" % (period, period / 2))
    return 0


if __name__ == "__main__":
    sys.exit(main())
