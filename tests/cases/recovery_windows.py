#!/usr/bin/env python3
"""Recovery windows of pkt_ready after a reset, from an edge-level model of the
reset synchronizers and the FIFO handshake, at a given core clock period."""

import argparse
import random

RUN, STOP, CLEAR, WAIT = 0, 1, 3, 2
CORE_PS = 7142
FABRIC_PS = 10000
MARGIN_PS = 30
LIMIT_CYCLES = 16


def next_state(state, request, view):
    if state == RUN:
        return STOP if request else RUN
    if state == STOP:
        return CLEAR if view != RUN else STOP
    if state == CLEAR:
        return WAIT if not request and view in (CLEAR, WAIT) else CLEAR
    return RUN if view in (WAIT, RUN) else WAIT


class Side:
    """One clock domain: reset synchronizer, handshake state and its two
    synchronizers (the other side's reset and state)."""

    def __init__(self):
        self.reset = [1, 1]
        self.seen_reset = [1, 1]
        self.view = [RUN, RUN]
        self.state = RUN
        self.ready = 1

    def released(self, pin, bypass):
        return pin if bypass or not pin else self.reset[1]


def recovery(kind, core_ps, core_phase, fabric_phase, assert_ps, release_ps, bypass):
    """Fabric edges after the release at which pkt_ready is still low, as the
    bench counts them. kind is 'core' or 'fabric'."""
    def pin(side, time):
        return 0 if side == kind and assert_ps <= time < release_ps else 1

    edges = [(core_phase + n * core_ps, "core") for n in range((release_ps + 300000) // core_ps)]
    edges += [(fabric_phase + n * FABRIC_PS, "fabric") for n in range((release_ps + 300000) // FABRIC_PS)]
    edges.sort()
    sides = {"core": Side(), "fabric": Side()}
    count = 0
    for time, name in edges:
        other = "fabric" if name == "core" else "core"
        own, peer = sides[name], sides[other]
        own_reset = own.released(pin(name, time), bypass)
        peer_reset = peer.released(pin(other, time), bypass)
        peer_state = peer.state if peer_reset else STOP
        ready_before = sides["fabric"].ready

        # reset synchronizer, asserted at once by the pin
        own.reset = [0, 0] if not pin(name, time) else [1, own.reset[0]]

        if not own_reset:
            own.seen_reset = [0, 0]
            own.view = [RUN, RUN]
            own.state = STOP
            own.ready = 0
        else:
            state = next_state(own.state, not own.seen_reset[1], own.view[1])
            own.ready = int(state == RUN and own.view[1] == RUN)
            own.seen_reset = [peer_reset, own.seen_reset[0]]
            own.view = [peer_state, own.view[0]]
            own.state = state

        if name == "fabric" and time > release_ps:
            if ready_before:
                return count
            count += 1
    raise RuntimeError("pkt_ready never came back")


def off_edges(time, phase, period):
    offset = (time - phase) % (period // 2)
    return MARGIN_PS <= offset <= period // 2 - MARGIN_PS


def windows(trials, seed, core_ps=CORE_PS):
    rng = random.Random(seed)
    found = {}
    for kind in ("core", "fabric"):
        for bypass in (False, True):
            counts = set()
            done = 0
            while done < trials:
                core_phase = rng.randrange(core_ps)
                fabric_phase = rng.randrange(FABRIC_PS)
                assert_ps = 300000 + rng.randrange(FABRIC_PS)
                release_ps = assert_ps + 40000 + rng.randrange(30000)
                if not all(off_edges(time, core_phase, core_ps) and off_edges(time, fabric_phase, FABRIC_PS)
                           for time in (assert_ps, release_ps)):
                    continue
                counts.add(recovery(kind, core_ps, core_phase, fabric_phase, assert_ps, release_ps, bypass))
                done += 1
            if max(counts) > LIMIT_CYCLES:
                raise RuntimeError("%s reset recovers after %d fabric cycles, over the limit of %d"
                                   % (kind, max(counts), LIMIT_CYCLES))
            found[kind, bypass] = (min(counts), max(counts))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=5000, help="random releases per case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--core-ps", type=int, default=CORE_PS,
                        help="core_clk period in ps (7142 nominal, 6250 for the 160 MHz grade)")
    arguments = parser.parse_args()
    print("core_clk %d ps, fabric_clk %d ps, %d releases per case"
          % (arguments.core_ps, FABRIC_PS, arguments.trials))
    for (kind, bypass), (low, high) in windows(arguments.trials, arguments.seed, arguments.core_ps).items():
        mode = "test mode" if bypass else "functional"
        print("%-7s reset, %-10s %2d to %2d fabric cycles" % (kind, mode, low, high))


if __name__ == "__main__":
    main()
