"""Lane model: program space, CALL, RET, BNLIT and the stack-level exponent rule."""

import os

import scenes
from model.isa import Context, Lane, ProgramError, RETURN_DEPTH, entry_address
from ucode.asm import build

BUILD = os.path.join(scenes.ROOT, "build", "ucode")


def space_of(store, rom=""):
    os.makedirs(BUILD, exist_ok=True)
    paths = []
    for name, text in (("isa_store.uc", store), ("isa_rom.uc", rom)):
        if text:
            path = os.path.join(BUILD, name)
            with open(path, "w") as handle:
                handle.write(text)
            paths.append(path)
    return build(paths[:1], paths[1:]).space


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
