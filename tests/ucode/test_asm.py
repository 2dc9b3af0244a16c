"""Assembler: store and ROM limits, operand checks, outputs."""

import contextlib
import io
import os
import tempfile

import scenes
from model.isa import REGISTERS, ROM_BASE, decode, encode
from ucode import asm
from ucode.asm import AsmError, assemble, build, disassemble, listing

BUILD = os.path.join(scenes.ROOT, "build", "ucode")
ROM_FILE = os.path.join(scenes.ROOT, "rtl", "tnl_sequencer_rom.sv")

# resident set, as listed in doc/microcode.rst
STORE_USED = 63
ROM_USED = 164


def source_file(text):
    os.makedirs(BUILD, exist_ok=True)
    handle = tempfile.NamedTemporaryFile("w", suffix=".uc", dir=BUILD, delete=False)
    handle.write(text)
    handle.close()
    return handle.name


def expect_error(text, fragment, rom_text=None):
    paths = [source_file(text)]
    rom_paths = [source_file(rom_text)] if rom_text is not None else []
    try:
        build(paths, rom_paths)
    except AsmError as error:
        assert fragment in str(error), "error '%s' does not mention '%s'" % (error, fragment)
        return
    finally:
        for path in paths + rom_paths:
            os.unlink(path)
    raise AssertionError("no error for:\n" + text)


def straight_program(count, rom=False):
    body = "\n".join("    mac 1x1 r%d = one * one" % (k % REGISTERS) for k in range(count - 1))
    if rom:
        return ".rom\nroutine:\n%s\n    ret\n" % body
    return ".entry unlit\nunlit:\n%s\n    end\n" % body


def test_store_limit():
    path = source_file(straight_program(63))
    try:
        assert len(assemble([path], [])) == 64
    finally:
        os.unlink(path)
    expect_error(straight_program(64), "need 65 words and the store holds 64 (1 over)")


def test_rom_limit():
    store = ".entry unlit\nunlit:\n    call routine\n    end\n"
    paths = [source_file(store), source_file(straight_program(192, rom=True))]
    try:
        space = build(paths[:1], paths[1:]).space
        assert len(space) == 256 and space[255] >> 60 == 1
    finally:
        for path in paths:
            os.unlink(path)
    expect_error(store, "need 193 words and the ROM holds 192 (1 over)", straight_program(193, rom=True))


def test_full_set_fits_contract_store():
    """The resident set fits the 64-word store and the 192-word ROM."""
    assembly = build()
    assert assembly.store_used <= 64, assembly.store_used
    assert assembly.rom_used <= 192, assembly.rom_used
    assert len(assemble()) == 64 and len(asm.program_space()) == 256


def test_program_sizes():
    assembly = build()
    assert (assembly.store_used, assembly.rom_used) == (STORE_USED, ROM_USED), (
        assembly.store_used, assembly.rom_used)
    assert asm.rom_image() == assembly.rom


# ROM routines that store programs call, at the words of the published
# listing, so that a host's own programs keep working
ROUTINE_WORDS = {"position": 64, "lit_begin": 70, "directional": 78, "directional_back": 86,
                 "directional_back_first": 93, "positional": 95, "derived_matrices": 136,
                 "prepare_lights": 169}


def test_routine_words():
    labels = build().labels
    moved = {name: labels.get(name) for name, word in ROUTINE_WORDS.items() if labels.get(name) != word}
    assert not moved, moved


def test_sections():
    head = ".entry unlit\nunlit:\n"
    expect_error(head + "    end\n", "entries are in the store", ".rom\n.entry lit\nx:\n    ret\n")
    expect_error(head + "    call r1\n    end\n", "cannot jump into the store",
                 ".rom\nr1:\n    jmp unlit\n")
    expect_error(head + "    end\n", "stands alone on the first line", ".reg a 1\n.rom\n    ret\n")
    expect_error(head + "    ret 5\n", "'ret' takes no operand")
    expect_error(head + "    call\n", "'call' takes a target")
    expect_error(head + "    jmp 300\n", "outside words 1..255")


def test_operand_checks():
    head = ".entry unlit\nunlit:\n"
    expect_error(head + "    mac 1x1 r0 = ivb 0 * ivb 1\n", "both read the input buffer")
    expect_error(head + "    mac 2x1 r0 = mtx 0/8 * one\n", "stride 8 out of range")
    expect_error(head + "    mac 4x8 r0 = mtx 0 * one\n", "term count 8")
    expect_error(head + "    mac 4x1 r30 = mtx 0/1 * one\n", "last destination register")
    expect_error(head + "    mac 2x2 r0 = mtx 0/1/1^16 * one aone\n", "mixed exponents")
    expect_error(head + "    mac 1x1 mtx 4 = one * one acc\n", "acc adds into a register")
    expect_error(head + "    mac 1x1 flag0 = one * one keep\n", "a flag is written")
    expect_error(head + "    mac 1x1 r0 = one * one nscan\n", "write the destination as 'none'")
    expect_error(head + "    mac 3x3 r0 = r0/0/1 * r4/0/1 cross\n", "written 3x2")
    expect_error(head + "    jmp nowhere\n", "no label 'nowhere'")
    expect_error(head + "    mac 1x1 fmt 16 = one * one\n", "last staging slot")


def test_register_limit():
    """Every register a word reads or writes, strides and cross products
    included, is below REGISTERS."""
    head = ".entry unlit\nunlit:\n"
    last = REGISTERS - 1
    message = "r%d is used, and the lanes have r0 to r%d" % (REGISTERS, last)
    path = source_file(head + "    mac 1x1 r%d = one * one\n    mac 1x2 fmt 0 = r%d/0/0 * one\n    end\n"
                       % (last, last))
    try:
        assemble([path], [])
    finally:
        os.unlink(path)
    for line in ("mac 1x1 r%d = one * one" % REGISTERS,
                 "mac 1x1 rcp r%d = one * one" % REGISTERS,
                 "mac 2x1 r%d = one * one" % last,
                 "mac 1x1 fmt 0 = r%d * one" % REGISTERS,
                 "mac 1x2 fmt 0 = r%d/0/1 * one" % last,
                 "mac 1x3 fmt 0 = ivb 0/0/1 * onereg r%d/0/1" % last,
                 "mac 1x1 fmt 0 = one * r%d" % REGISTERS,
                 "mac 3x2 none = r%d/0/1 * r0/0/1 nscan cross" % (REGISTERS - 2),
                 "mac 3x2 fmt 0 = ivb 0/0/1 * r%d/0/2 cross" % (REGISTERS - 4)):
        expect_error(head + "    %s\n    end\n" % line, message)
    expect_error(head + "    mac 3x1 r%d = one * one\n    end\n" % last, "r%d is used" % (last + 2))
    expect_error(".reg top %d\n" % REGISTERS + head + "    end\n", "register %d out of range" % REGISTERS)


def test_register_exponent_check():
    """A result mixing a Newton register with an exponent-0 term is refused,
    and a CALL makes every register unknown again."""
    text = (".entry unlit\nunlit:\n"
            "    mac 1x1 rcp r1 = one * one\n"
            "    mac 1x1 r2 = one * one\n"
            "    mac 1x2 r3 = r1/0/1 * one\n")
    expect_error(text, "mixed exponents in result 0")
    text = text.replace("    mac 1x2", "    call routine\n    mac 1x2") + "    end\n"
    paths = [source_file(text), source_file(".rom\nroutine:\n    ret\n")]
    try:
        build(paths[:1], paths[1:])
    finally:
        for path in paths:
            os.unlink(path)


def test_disassembly_round_trip():
    """Every store and ROM word of the resident set assembles again from its
    disassembly, branch targets as numbers."""
    assembly = build()
    store = [word for word in assembly.store[1:assembly.store_used]]
    rom = [word for word in assembly.rom[:assembly.rom_used]]
    lines = listing(assembly) + listing(assembly, rom=True)
    assert len(lines) == assembly.store_used + assembly.rom_used
    store_text = ".entry unlit\nunlit:\n" + "".join("    %s\n" % disassemble(w) for w in store)
    rom_text = ".rom\n" + "".join("    %s\n" % disassemble(w) for w in rom)
    paths = [source_file(store_text), source_file(rom_text)]
    try:
        again = build(paths[:1], paths[1:])
    finally:
        for path in paths:
            os.unlink(path)
    assert again.store[1:assembly.store_used] == store
    assert again.rom[:assembly.rom_used] == rom


def test_encode_fields():
    word = encode({"op": 0, "nres": 3, "nterm": 3, "asrc": 1, "abase": 34, "a_rstride": 1,
                   "a_tstride": 4, "aexp": 1, "bsrc": 1, "b_tstride": 1})
    assert word >> 60 == 0
    assert decode(word)["abase"] == 34
    assert disassemble(word) == "mac 4x4 r0 = mtx 34/1/4^16 * ivb 0/0/1"
    call = encode({"op": 1, "ctrl": 9, "target": 200})
    assert call == 0x19000000000000C8 and disassemble(call) == "call 200"


def test_outputs():
    """The command line writes the 64 store words and the ROM module."""
    hex_path = os.path.join(BUILD, "test_outputs.hex")
    rom_path = os.path.join(BUILD, "test_outputs_rom.sv")
    with contextlib.redirect_stdout(io.StringIO()):
        assert asm.main(["-o", hex_path, "--rom", rom_path]) == 0
    with open(hex_path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by ucode/asm.py")
    assert [int(line, 16) for line in lines[1:]] == assemble()
    with open(rom_path) as handle:
        text = handle.read()
    assert text.splitlines()[0].startswith("// Generated by ucode/asm.py --rom")
    assert "module tnl_sequencer_rom (" in text
    assert "8'd%d: data" % ROM_BASE in text and "8'd63: data" not in text


def rom_differences(path):
    """Lines of a ROM file that differ from what the assembler makes now."""
    with open(path) as handle:
        committed = handle.read().splitlines()
    fresh = asm.rom_text(build()).splitlines()
    differences = [(k + 1, a, b) for k, (a, b) in enumerate(zip(committed, fresh)) if a != b]
    if len(committed) != len(fresh):
        differences.append((min(len(committed), len(fresh)) + 1, "length", "length"))
    return differences


def test_committed_rom_is_current():
    """rtl/tnl_sequencer_rom.sv is what 'python3 ucode/asm.py --rom' writes."""
    differences = rom_differences(ROM_FILE)
    assert not differences, "stale ROM file, first difference at line %d: %r, expected %r" % differences[0]


def test_stale_rom_is_caught():
    os.makedirs(BUILD, exist_ok=True)
    stale = os.path.join(BUILD, "stale_rom.sv")
    with open(ROM_FILE) as handle:
        lines = handle.read().splitlines()
    first = next(k for k, line in enumerate(lines) if "8'd%d:" % ROM_BASE in line)
    lines[first] = "      8'd%d: data = 64'h0000000000000000;" % ROM_BASE
    with open(stale, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    assert rom_differences(stale) == [(first + 1, lines[first], asm.rom_text(build()).splitlines()[first])]
