"""Lane model: program space, CALL, RET, BNLIT, the stack-level exponent rule
and the register file size."""

import os
import re

import scenes
from model.isa import REGISTERS, Context, Lane, ProgramError, RETURN_DEPTH, entry_address
from ucode.asm import build

BUILD = os.path.join(scenes.ROOT, "build", "ucode")


def space_of(store, rom="", registers=REGISTERS):
    os.makedirs(BUILD, exist_ok=True)
    paths = []
    for name, text in (("isa_store.uc", store), ("isa_rom.uc", rom)):
        if text:
            path = os.path.join(BUILD, name)
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return build(paths[:1], paths[1:], registers).space


def run(space, ctx=None, lane=None):
    lane = lane or Lane()
    trace = []
    staging = lane.run(space, entry_address(space, "unlit"), ctx, trace)
    return staging, [address for address, _, _ in trace], lane


def test_call_and_return():
    space = space_of(".entry unlit\nunlit:\n"
                     "    call first\n"
                     "    mac 1x1 fmt 0 = r1 * one\n"
                     "    end\n",
                     ".rom\n"
                     "first:\n"
                     "    call second\n"
                     "    mac 1x2 r1 = r1/0/0 * one\n"
                     "    ret\n"
                     "second:\n"
                     "    mac 1x1 r1 = one * one\n"
                     "    ret\n")
    staging, addresses, _ = run(space)
    assert staging == {0: 2 << 16}
    assert addresses == [1, 64, 67, 68, 65, 66, 2, 3]


def test_return_stack_depth():
    nested = "".join("level%d:\n    call level%d\n    ret\n" % (k, k + 1) for k in range(RETURN_DEPTH + 1))
    space = space_of(".entry unlit\nunlit:\n    call level0\n    end\n",
                     ".rom\n" + nested + "level%d:\n    ret\n" % (RETURN_DEPTH + 1))
    try:
        run(space)
    except ProgramError as error:
        assert "overflows the return stack" in str(error)
    else:
        raise AssertionError("a fifth CALL ran")
    space = space_of(".entry unlit\nunlit:\n    ret\n    end\n")
    try:
        run(space)
    except ProgramError as error:
        assert "empty return stack" in str(error)
    else:
        raise AssertionError("RET with an empty stack ran")


def test_branch_if_not_lit():
    space = space_of(".entry unlit\nunlit:\n"
                     "    bnlit dark\n"
                     "    mac 1x1 fmt 0 = one * one\n"
                     "    end\n"
                     "dark:\n"
                     "    mac 1x1 fmt 0 = lgt 0 * one neg=0\n"
                     "    end\n")
    lane = Lane(lgt=[1 << 16] * 256)
    assert run(space, Context(lighting=True), lane)[0] == {0: 1 << 16}
    assert run(space, Context(lighting=False), lane)[0] == {0: (-(1 << 16)) & 0xFFFFFFFF}


def test_stack_level_exponent():
    """aexp on CURMV and CURP takes the exponent word at the level base + 16,
    whatever abase is."""
    space = space_of(".entry unlit\nunlit:\n"
                     "    mac 1x1 fmt 0 = curmv 5^16 * one\n"
                     "    mac 1x1 fmt 1 = curp 3^16 * one\n"
                     "    mac 1x1 fmt 2 = mtx 5^16 * one\n"
                     "    end\n")
    mtx = [0] * 256
    scr = [0] * 256
    mtx[51 + 17 * 2 + 5] = 3 << 16
    mtx[51 + 17 * 2 + 16] = 1
    mtx[17 + 3] = 3 << 16
    mtx[17 + 16] = 2
    mtx[5] = 3 << 16
    mtx[21] = 3
    staging, _, _ = run(space, Context(mv_level=2, p_level=1), Lane(mtx, [0] * 256, scr))
    assert staging == {0: 6 << 16, 1: 12 << 16, 2: 24 << 16}
    scr[17 * 2 + 5] = 3 << 16
    scr[17 * 2 + 16] = 4
    staging, _, _ = run(space, Context(mv_level=13, p_level=1), Lane(mtx, [0] * 256, scr))
    assert staging[0] == 48 << 16


def test_entry_table_is_not_run():
    space = space_of(".entry unlit\nunlit:\n    end\n")
    try:
        Lane().run(space, 0)
    except ProgramError as error:
        assert "reached word 0" in str(error)
    else:
        raise AssertionError("word 0 ran")


def test_registers_beyond_the_file():
    """A word at or above REGISTERS reads as zero, exponent too, and drops
    plain, accumulated and Newton writes. A 32-word lane keeps them all."""
    assert len(Lane().mant) == len(Lane().exp) == REGISTERS
    if REGISTERS > 30:
        return
    high = REGISTERS
    top = REGISTERS - 1
    space = space_of(".entry unlit\nunlit:\n"
                     "    mac 1x1 r%d = one * one\n"
                     "    mac 1x1 r%d = one * one\n"
                     "    mac 1x1 rcp r31 = r%d * one\n"
                     "    mac 1x1 r%d = r%d * one acc\n"
                     "    mac 1x1 fmt 0 = r%d * one\n"
                     "    mac 1x1 fmt 1 = one * r%d\n"
                     "    mac 1x1 fmt 2 = r31 * one\n"
                     "    mac 1x1 fmt 3 = r%d * one\n"
                     "    mac 1x1 r%d = r31 * r%d keep\n"
                     "    mac 1x1 fmt 4 = r%d * one\n"
                     "    end\n" % (top, high, top, high, top, high, high, top, top, top, top),
                     registers=32)
    one = 1 << 16
    staging, _, lane = run(space)
    assert staging == {0: 0, 1: 0, 2: 0, 3: one, 4: 0}
    assert lane.exp[top] == 0
    staging, _, lane = run(space, lane=Lane(registers=32))
    assert staging[0] == staging[1] == 2 * one
    assert staging[2] == one and staging[4] == one
    assert lane.exp[top] != 0


def test_register_count_matches_the_rtl():
    """The block top hands the lanes as many words as the model holds."""
    with open(os.path.join(scenes.ROOT, "rtl", "moraine_tnl.sv")) as handle:
        text = handle.read()
    assert re.findall(r"localparam int LANE_REGISTERS = (\d+);", text) == [str(REGISTERS)]
    assert len(re.findall(r"\.REGISTERS\s*\(LANE_REGISTERS\)", text)) == 2
