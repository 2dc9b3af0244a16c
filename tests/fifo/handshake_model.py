#!/usr/bin/env python3
"""Exhaustive model of the FIFO reset handshake, with a two-entry FIFO behind it."""

import argparse
import sys
from collections import deque

RUN, STOP, CLEAR, WAIT = 0b00, 0b01, 0b11, 0b10
NAMES = {RUN: "RUN", STOP: "STOP", CLEAR: "CLEAR", WAIT: "WAIT"}
DEPTH = 2
FABRIC, CORE = 0, 1

# Fields of one side, in the tuple that holds it
(STATE, PIN, RESET1, RESET2, VIEW1, VIEW2, REQUEST1, REQUEST2, POINTER, COPY1, COPY2,
 OLD_STATE, STATE_FRESH, OLD_RESET, RESET_FRESH, OLD_GRAY, GRAY_FRESH, MOVED,
 LOW_OWN, LOW_OTHER) = range(20)


def gray(value):
    return value ^ (value >> 1)


def binary(code):
    high = code >> 1
    return (high << 1) | (high ^ (code & 1))


def next_state(state, view, request):
    """Same rules as tnl_fifo_handshake."""
    if state == RUN:
        return STOP if request else RUN
    if state == STOP:
        return CLEAR if view != RUN else STOP
    if state == CLEAR:
        return WAIT if not request and view in (CLEAR, WAIT) else CLEAR
    return RUN if view in (WAIT, RUN) else WAIT


class Model:
    """A world is (fabric side, core side, entries, stale, fabric stale).

    Entries hold (sequence, current, stable). A fabric clear marks every entry as
    not current, and stable is cleared by a write until the next core edge.
    stale: the core read pointer counts reads from before the last fabric clear.
    fabric stale: the fabric write pointer counts writes from before the last core clear.
    """

    def __init__(self, minimum, handshake_only):
        self.minimum = minimum
        self.handshake_only = handshake_only

    def initial(self):
        side = [0] * 20
        side[STATE] = STOP
        side[OLD_STATE] = STOP
        side[REQUEST1] = side[REQUEST2] = 1
        side[OLD_RESET] = 1
        side = tuple(side)
        entries = tuple((0, 0, 1) for _ in range(DEPTH))
        return (side, side, entries, 0, 0)

    @staticmethod
    def captures(value, previous, fresh):
        """Values that a first synchronizer stage can take: changed bits go either way."""
        if not fresh:
            return [value]
        unsure = value ^ previous
        results = set()
        mask = unsure
        while True:
            results.add((value & ~unsure) | (previous & mask) | (value & unsure & ~mask))
            if mask == 0:
                break
            mask = (mask - 1) & unsure
        return sorted(results)

    @staticmethod
    def note_changes(side, old_state, old_reset, old_gray):
        """Remember the value before a change of what the other side samples."""
        if side[STATE] != old_state:
            side[OLD_STATE], side[STATE_FRESH] = old_state, 1
        if side[RESET2] != old_reset:
            side[OLD_RESET], side[RESET_FRESH] = old_reset, 1
        if gray(side[POINTER]) != old_gray:
            side[OLD_GRAY], side[GRAY_FRESH] = old_gray, 1

    def canonical(self, world):
        sides = []
        for side in world[:2]:
            side = list(side)
            if not side[STATE_FRESH]:
                side[OLD_STATE] = 0
            if not side[RESET_FRESH]:
                side[OLD_RESET] = 0
            if not side[GRAY_FRESH]:
                side[OLD_GRAY] = 0
            if side[PIN]:
                side[LOW_OWN] = side[LOW_OTHER] = 0
            sides.append(tuple(side))
        entries = tuple(entry if entry[1] else (0, 0, 1) for entry in world[2])
        return (sides[0], sides[1], entries) + world[3:]

    def assert_reset(self, world, who):
        sides = list(world[:2])
        me = list(sides[who])
        if me[PIN] == 0:
            return None
        old = (me[STATE], me[RESET2], gray(me[POINTER]))
        me[PIN] = 0
        me[LOW_OWN] = me[LOW_OTHER] = 0
        me[RESET1] = me[RESET2] = 0
        me[STATE] = STOP
        for field in (VIEW1, VIEW2, COPY1, COPY2):
            me[field] = 0
        me[REQUEST1] = me[REQUEST2] = 1
        self.note_changes(me, *old)
        sides[who] = tuple(me)
        return (sides[0], sides[1]) + world[2:]

    def release_reset(self, world, who):
        sides = list(world[:2])
        me = list(sides[who])
        if me[PIN] == 1 or me[LOW_OWN] < self.minimum or me[LOW_OTHER] < self.minimum:
            return None
        me[PIN] = 1
        sides[who] = tuple(me)
        return (sides[0], sides[1]) + world[2:]

    def clock_edge(self, world, who):
        """Every world that one clock edge of one side can lead to."""
        entries, stale, fabric_stale = world[2], world[3], world[4]
        me = world[who]
        other = world[1 - who]
        in_reset = me[RESET2] == 0
        results = []

        if in_reset:
            views, requests, copies = [0], [1], [0]
            state = STOP
        else:
            views = self.captures(other[STATE], other[OLD_STATE], other[STATE_FRESH])
            requests = self.captures(1 - other[RESET2], 1 - other[OLD_RESET], other[RESET_FRESH])
            copies = self.captures(gray(other[POINTER]), other[OLD_GRAY], other[GRAY_FRESH])
            state = next_state(me[STATE], me[VIEW2], me[REQUEST2])

        moves = [False]
        if not in_reset and me[STATE] == RUN and not self.handshake_only:
            if who == FABRIC:
                if (me[POINTER] - binary(me[COPY2])) % (2 * DEPTH) < DEPTH:
                    moves.append(True)
            elif gray(me[POINTER]) != me[COPY2]:
                moves.append(True)

        for move in moves:
            new_entries = list(entries)
            new_stale, new_fabric_stale = stale, fabric_stale
            pointer, moved = me[POINTER], me[MOVED]
            violation = None
            if move:
                slot = pointer % DEPTH
                if who == FABRIC:
                    if stale:
                        violation = "fabric writes while the core pointer is from before its clear"
                    new_entries[slot] = (pointer, 1, 0)
                else:
                    sequence, current, stable = entries[slot]
                    if stale or fabric_stale:
                        violation = "core reads while the pointers are from different clears"
                    elif not stable:
                        violation = "core reads an entry in the cycle it is written"
                    elif (sequence, current) != (pointer, 1):
                        violation = "core reads a wrong word at pointer %d" % pointer
                pointer = (pointer + 1) % (2 * DEPTH)
                moved = 1
            if state == CLEAR:
                if me[STATE] != CLEAR:
                    if who == FABRIC:
                        new_entries = [(sequence, 0, stable) for sequence, _, stable in new_entries]
                        new_fabric_stale = 0
                        if other[MOVED]:
                            new_stale = 1
                    else:
                        new_stale = 0
                        if me[MOVED] and other[MOVED]:
                            new_fabric_stale = 1
                pointer, moved = 0, 0
            if who == CORE:
                new_entries = [(sequence, current, 1) for sequence, current, _ in new_entries]

            new_other = list(other)
            new_other[STATE_FRESH] = new_other[RESET_FRESH] = new_other[GRAY_FRESH] = 0
            if not other[PIN]:
                new_other[LOW_OTHER] = min(other[LOW_OTHER] + 1, self.minimum)
            new_other = tuple(new_other)

            for view in views:
                for request in requests:
                    for copy in copies:
                        new_me = list(me)
                        new_me[STATE] = state
                        new_me[RESET1] = me[PIN]
                        new_me[RESET2] = me[RESET1] if me[PIN] else 0
                        if in_reset:
                            new_me[VIEW1] = new_me[VIEW2] = 0
                            new_me[REQUEST1] = new_me[REQUEST2] = 1
                            new_me[COPY1] = new_me[COPY2] = 0
                        else:
                            new_me[VIEW1], new_me[VIEW2] = view, me[VIEW1]
                            new_me[REQUEST1], new_me[REQUEST2] = request, me[REQUEST1]
                            new_me[COPY1], new_me[COPY2] = copy, me[COPY1]
                        new_me[POINTER], new_me[MOVED] = pointer, moved
                        if not me[PIN]:
                            new_me[LOW_OWN] = min(me[LOW_OWN] + 1, self.minimum)
                        self.note_changes(new_me, me[STATE], me[RESET2], gray(me[POINTER]))
                        pair = [None, None]
                        pair[who] = tuple(new_me)
                        pair[1 - who] = new_other
                        results.append(((pair[0], pair[1], tuple(new_entries), new_stale,
                                         new_fabric_stale), violation))
        return results

    def successors(self, world, resets):
        for who in (FABRIC, CORE):
            for result, violation in self.clock_edge(world, who):
                yield self.canonical(result), violation
            if resets:
                for change in (self.assert_reset, self.release_reset):
                    result = change(world, who)
                    if result is not None:
                        yield self.canonical(result), None

    def explore(self):
        start = self.initial()
        parent = {start: None}
        queue = deque([start])
        while queue:
            world = queue.popleft()
            for result, violation in self.successors(world, True):
                if violation:
                    trace = [result, world]
                    while parent[trace[-1]] is not None:
                        trace.append(parent[trace[-1]])
                    return parent, violation, trace[::-1]
                if result not in parent:
                    parent[result] = world
                    queue.append(result)
        return parent, None, None

    def recovery(self, worlds):
        """With both resets released, both sides can always reach RUN, and a RUN
        that no reset request or stale view can disturb is never left."""
        nodes = [world for world in worlds if all(side[PIN] and side[RESET2] for side in world[:2])]
        edges = {world: [result for result, _ in self.successors(world, False)] for world in nodes}
        reverse = {}
        for world, targets in edges.items():
            for target in targets:
                reverse.setdefault(target, []).append(world)
        running = {world for world in nodes if world[0][STATE] == RUN and world[1][STATE] == RUN}
        reach = set(running)
        queue = deque(running)
        while queue:
            for source in reverse.get(queue.popleft(), []):
                if source not in reach:
                    reach.add(source)
                    queue.append(source)
        stuck = [world for world in nodes if world not in reach]
        settled = [world for world in running
                   if all(side[REQUEST1] == 0 and side[REQUEST2] == 0 and side[VIEW1] == RUN
                          and side[VIEW2] == RUN for side in world[:2])]
        leaks = [world for world in settled
                 if any(target[0][STATE] != RUN or target[1][STATE] != RUN for target in edges[world])]
        return len(nodes), stuck, leaks


def describe(world):
    fabric, core = world[0], world[1]
    return "fabric %-5s pointer %d reset %d | core %-5s pointer %d reset %d" % (
        NAMES[fabric[STATE]], fabric[POINTER], 1 - fabric[RESET2],
        NAMES[core[STATE]], core[POINTER], 1 - core[RESET2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--minimum", type=int, default=3,
                        help="edges of each clock that a reset pin stays low (default 3)")
    parser.add_argument("--handshake-only", action="store_true",
                        help="no reads or writes, for a quick look at recovery alone")
    arguments = parser.parse_args()

    model = Model(arguments.minimum, arguments.handshake_only)
    worlds, violation, trace = model.explore()
    print("minimum reset %d edges: %d states" % (arguments.minimum, len(worlds)))
    if violation:
        print("FAIL: %s" % violation)
        for world in trace[-12:]:
            print("  " + describe(world))
        return 1

    count, stuck, leaks = model.recovery(worlds)
    print("%d states with both resets released, %d cannot reach RUN, %d leave a settled RUN"
          % (count, len(stuck), len(leaks)))
    if stuck:
        print("FAIL: no way back to RUN, for example from")
        for world in stuck[:3]:
            print("  " + describe(world))
        return 1
    if leaks:
        print("FAIL: a settled RUN is left")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
