#!/usr/bin/env python3
"""Assembler and disassembler of the Moraine-TnL microcode."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.isa import (  # noqa: E402
    BANK_SOURCES,
    BRANCHES,
    CTRL_OPS,
    DEST,
    ENTRY_FIELDS,
    MODES,
    NEWTON_OPS,
    OP_CTRL,
    OP_VMAC,
    PROGRAM_WORDS,
    PROGRAMS,
    REGISTERS,
    ROM_BASE,
    SRC_A,
    SRC_B,
    STORE_WORDS,
    decode,
    encode,
)

SAT_FAMILY = ("SAT", "MAX0", "CLAMP01", "MASKF")
BANK_DEST = ("mtx", "lgt", "lgti", "scr")
ROM_WORDS = PROGRAM_WORDS - ROM_BASE

UCODE = os.path.join(ROOT, "ucode")
STORE_SOURCES = [os.path.join(UCODE, name + ".uc") for name in PROGRAMS]
ROM_SOURCES = [os.path.join(UCODE, "rom", name + ".uc")
               for name in ("vertex", "light", "derived", "prepare", "tail")]


class AsmError(Exception):
    pass


class Source:
    """One parsed line that makes a program word."""

    def __init__(self, path, line, text, rom):
        self.path = path
        self.line = line
        self.text = text
        self.rom = rom
        self.fields = None
        self.target = None
        self.address = None

    def where(self):
        return "%s:%d" % (os.path.relpath(self.path, ROOT), self.line)


def _number(token, names, what):
    if token in names:
        return names[token]
    try:
        return int(token, 0)
    except ValueError:
        raise AsmError("bad %s '%s'" % (what, token)) from None


def _address(token, names, what):
    """'base[/rstride[/tstride]][^16|^9]' -> (base, rstride, tstride, aexp)."""
    aexp = 0
    if "^" in token:
        token, tail = token.split("^", 1)
        if tail not in ("16", "9"):
            raise AsmError("exponent word offset must be ^16 or ^9, not ^%s" % tail)
        aexp = 1 if tail == "16" else 2
    parts = token.split("/")
    if len(parts) > 3:
        raise AsmError("bad %s '%s'" % (what, token))
    values = [_number(part, names, what) for part in parts] + [0, 0]
    base, rstride, tstride = values[0], values[1], values[2]
    for stride in (rstride, tstride):
        if not 0 <= stride <= 7:
            raise AsmError("stride %d out of range 0..7 in '%s'" % (stride, token))
    return base, rstride, tstride, aexp


def _register(token, regs, names):
    """Register token 'r5' or an alias, with optional strides."""
    head = re.split(r"[/^]", token, maxsplit=1)[0]
    if head in regs:
        number = regs[head]
    elif re.fullmatch(r"r\d+", head):
        number = int(head[1:])
    else:
        return None
    tail = token[len(head):]
    base, rstride, tstride, aexp = _address("0" + tail, names, "register")
    if aexp:
        raise AsmError("a register operand carries its own exponent")
    if not 0 <= number <= 31:
        raise AsmError("no register r%d" % number)
    return number, rstride, tstride


def _check_range(value, low, high, what):
    if not low <= value <= high:
        raise AsmError("%s %d out of range %d..%d" % (what, value, low, high))


def _registers_used(f):
    """Every register that a VMAC reads or writes. Register addresses wrap at
    32, and with steps of at most 7 an operand that wraps has passed r25 to r31
    on the way, so checking the wrapped address is enough."""
    cross = f["cross"]
    nres, nterm = (3, 2) if cross else (f["nres"] + 1, f["nterm"] + 1)
    kind_b = SRC_B[f["bsrc"]]
    used = []
    for i in range(nres):
        for t in range(nterm):
            if SRC_A[f["asrc"]] == "REG" and not (f["aone"] and t == 0):
                if cross:
                    used.append(f["abase"] + ((i + 1 + t) % 3) * f["a_tstride"])
                else:
                    used.append(f["abase"] + i * f["a_rstride"] + t * f["a_tstride"])
            if kind_b == "REG" or (kind_b == "ONEREG" and t > 0):
                if cross:
                    used.append(f["bbase"] + ((i + 2 - t) % 3) * f["b_tstride"])
                else:
                    tb = t - 1 if kind_b == "ONEREG" else t
                    used.append(f["bbase"] + i * f["b_rstride"] + tb * f["b_tstride"])
        if DEST[f["dtype"]] in ("REG", "NEWTON") and MODES[f["wbmode"]] != "NSCAN":
            used.append(f["dbase"] + i)
    return used


def parse_vmac(text, regs, names, registers=REGISTERS):
    """Fields of one 'mac' line, plus the exponent-check description."""
    match = re.fullmatch(r"mac\s+(\d)x(\d)\s+(.+?)=(.+?)\*(.+)", text)
    if not match:
        raise AsmError("expected 'mac RxT dest = A * B [mode] [options]'")
    nres, nterm = int(match.group(1)), int(match.group(2))
    dest_text = match.group(3).split()
    a_text = match.group(4).split()
    rest = match.group(5).split()
    f = {"op": OP_VMAC}

    options = set()
    neg = 0
    mode = None
    b_text = []
    for token in rest:
        lower = token.lower()
        if lower.upper() in MODES:
            if mode is not None:
                raise AsmError("two write-back modes")
            mode = lower.upper()
        elif lower.startswith("neg="):
            for term in lower[4:].split(","):
                index = _number(term, names, "term")
                _check_range(index, 0, 3, "negated term")
                neg |= 1 << index
        elif lower in ("acc", "aone", "cross", "f0", "f1"):
            options.add(lower)
        else:
            if mode is not None or options:
                raise AsmError("unexpected '%s' after the mode or options" % token)
            b_text.append(token)

    _check_range(nres, 1, 4, "result count")
    _check_range(nterm, 1, 4, "term count")
    if nres * nterm > 16:
        raise AsmError("%dx%d is more than 16 MAC cycles" % (nres, nterm))
    cross = "cross" in options
    if cross and (nres, nterm) != (3, 2):
        raise AsmError("a cross product is written 3x2")
    f.update(nres=nres - 1, nterm=nterm - 1, cross=int(cross))
    f["fsel"] = 1 if "f1" in options else 0
    f["aone"] = 1 if "aone" in options else 0
    f["acc"] = 1 if "acc" in options else 0
    f["neg"] = neg

    # A operand
    if a_text == ["one"]:
        f.update(asrc=0, abase=0, a_rstride=0, a_tstride=0, aexp=0, aone=1)
        if nterm > 1:
            raise AsmError("A 'one' has a single term; use the aone option with an A operand")
    elif len(a_text) == 1:
        reg = _register(a_text[0], regs, names)
        if reg is None:
            raise AsmError("bad A operand '%s'" % " ".join(a_text))
        f.update(asrc=0, abase=reg[0], a_rstride=reg[1], a_tstride=reg[2], aexp=0)
    elif len(a_text) == 2 and a_text[0].upper() in SRC_A:
        kind = a_text[0].upper()
        base, rstride, tstride, aexp = _address(a_text[1], names, "A address")
        if aexp and kind not in BANK_SOURCES:
            raise AsmError("only a bank A operand has an exponent word")
        _check_range(base, 0, 15 if kind == "IVB" else 255, "A base")
        f.update(asrc=SRC_A.index(kind), abase=base, a_rstride=rstride, a_tstride=tstride, aexp=aexp)
    else:
        raise AsmError("bad A operand '%s'" % " ".join(a_text))

    # B operand
    if b_text == ["one"]:
        f.update(bsrc=2, bbase=0, b_rstride=0, b_tstride=0)
    elif len(b_text) == 1:
        reg = _register(b_text[0], regs, names)
        if reg is None:
            raise AsmError("bad B operand '%s'" % " ".join(b_text))
        f.update(bsrc=0, bbase=reg[0], b_rstride=reg[1], b_tstride=reg[2])
    elif len(b_text) == 2 and b_text[0] in ("ivb", "onereg"):
        if b_text[0] == "ivb":
            base, rstride, tstride, aexp = _address(b_text[1], names, "B address")
            _check_range(base, 0, 15, "B buffer word")
            f.update(bsrc=1, bbase=base, b_rstride=rstride, b_tstride=tstride)
        else:
            reg = _register(b_text[1], regs, names)
            if reg is None:
                raise AsmError("onereg takes a register, not '%s'" % b_text[1])
            f.update(bsrc=3, bbase=reg[0], b_rstride=reg[1], b_tstride=reg[2])
    else:
        raise AsmError("bad B operand '%s'" % " ".join(b_text))

    if SRC_A[f["asrc"]] == "IVB" and SRC_B[f["bsrc"]] == "IVB":
        raise AsmError("A and B cannot both read the input buffer")
    if cross:
        if f["aone"] or f["neg"]:
            raise AsmError("a cross product takes no aone or neg")
        if SRC_B[f["bsrc"]] not in ("REG", "IVB"):
            raise AsmError("a cross product needs a REG or IVB B operand")
    if f["aone"] and f["aexp"]:
        raise AsmError("mixed exponents: aone gives term 0 exponent 0, the other terms the block exponent")
    if SRC_B[f["bsrc"]] == "ONEREG" and nterm == 1:
        raise AsmError("onereg with one term is just 'one'")

    # destination
    mode = mode or "SAT"
    head = dest_text[0].lower()
    if head in [name.lower() for name in NEWTON_OPS]:
        if len(dest_text) != 2:
            raise AsmError("a Newton destination names one register")
        reg = _register(dest_text[1], regs, names)
        if reg is None or reg[1] or reg[2]:
            raise AsmError("bad Newton destination '%s'" % dest_text[1])
        if mode != "SAT" or f["acc"]:
            raise AsmError("a Newton destination takes no write-back mode")
        f.update(dtype=1, dbase=reg[0], nop=NEWTON_OPS.index(head.upper()))
        _check_range(reg[0] + nres - 1, 0, 31, "last destination register")
    elif head in ("flag0", "flag1"):
        if len(dest_text) != 1:
            raise AsmError("bad flag destination")
        if mode not in ("SAT", "MAX0"):
            raise AsmError("a flag is written in mode SAT (> 0) or MAX0 (>= 0)")
        if "f0" in options or "f1" in options:
            raise AsmError("the flag destination selects the flag")
        f.update(dtype=3, dbase=0, fsel=int(head[-1]))
    elif head == "none":
        if mode != "NSCAN":
            raise AsmError("only NSCAN writes nothing")
        f.update(dtype=0, dbase=0)
    elif head in ("fmt",) + BANK_DEST:
        if len(dest_text) != 2:
            raise AsmError("bad destination '%s'" % " ".join(dest_text))
        base = _number(dest_text[1], names, "destination address")
        if head == "fmt":
            _check_range(base + nres - 1, 0, 15, "last staging slot")
            f.update(dtype=2, dbase=base)
        else:
            _check_range(base, 0, 255, "bank address")
            f.update(dtype=DEST.index(head.upper()), dbase=base)
    else:
        reg = _register(dest_text[0], regs, names) if len(dest_text) == 1 else None
        if reg is None or reg[1] or reg[2]:
            raise AsmError("bad destination '%s'" % " ".join(dest_text))
        _check_range(reg[0] + nres - 1, 0, 31, "last destination register")
        f.update(dtype=0, dbase=reg[0])
    if mode == "NSCAN" and head != "none":
        raise AsmError("NSCAN writes nothing; write the destination as 'none'")
    if f["acc"] and (DEST[f["dtype"]] != "REG" or mode not in SAT_FAMILY):
        raise AsmError("acc adds into a register in modes SAT, MAX0, CLAMP01 or MASKF only")
    f["wbmode"] = MODES.index(mode)
    f.setdefault("nop", 0)
    highest = max((number % 32 for number in _registers_used(f)), default=0)
    if highest >= registers:
        raise AsmError("r%d is used, and the lanes have r0 to r%d" % (highest, registers - 1))
    return f


def _exp_class(f, result, term, reg_class):
    """Symbolic exponent of one term, or None where it is not known."""
    kinds = []
    if f["aone"] and term == 0:
        pass
    elif SRC_A[f["asrc"]] == "REG":
        address = (f["abase"] + result * f["a_rstride"] + term * f["a_tstride"]) % 32
        if f["cross"]:
            address = (f["abase"] + ((result + 1 + term) % 3) * f["a_tstride"]) % 32
        kinds.append(reg_class[address])
    elif f["aexp"]:
        kinds.append("block %s %d" % (SRC_A[f["asrc"]], f["abase"]))
    kind_b = SRC_B[f["bsrc"]]
    if kind_b == "REG" or (kind_b == "ONEREG" and term > 0):
        t = term - 1 if kind_b == "ONEREG" else term
        address = (f["bbase"] + result * f["b_rstride"] + t * f["b_tstride"]) % 32
        if f["cross"]:
            address = (f["bbase"] + ((result + 2 - term) % 3) * f["b_tstride"]) % 32
        kinds.append(reg_class[address])
    if any(kind is None for kind in kinds):
        return None
    return tuple(sorted(kind for kind in kinds if kind != "0"))


def check_exponents(sources, entry_points):
    """Flags a result whose terms provably have different exponents. Register
    exponents are followed through the text in order, which is enough for
    straight-line code. A register of unknown origin stops the check, and every
    register is unknown again at a file start, a routine entry and a return
    from a CALL."""
    reg_class = [None] * 32
    path = None
    for source in sources:
        f = source.fields
        if source.path != path or source.address in entry_points:
            reg_class = [None] * 32
            path = source.path
        if f["op"] != OP_VMAC:
            if CTRL_OPS[f["ctrl"]] == "CALL":
                reg_class = [None] * 32
            continue
        nres = 3 if f["cross"] else f["nres"] + 1
        nterm = 2 if f["cross"] else f["nterm"] + 1
        results = []
        for i in range(nres):
            classes = [_exp_class(f, i, t, reg_class) for t in range(nterm)]
            known = [c for c in classes if c is not None]
            if len(known) == nterm and len(set(known)) > 1:
                raise AsmError("%s: mixed exponents in result %d: %s" % (
                    source.where(), i, ", ".join("+".join(c) or "0" for c in known)))
            results.append(known[0] if len(known) == nterm else None)
        dest = DEST[f["dtype"]]
        mode = MODES[f["wbmode"]]
        if dest in ("REG", "NEWTON") and mode != "NSCAN":
            for i in range(nres):
                number = (f["dbase"] + i) % 32
                if dest == "NEWTON" and NEWTON_OPS[f["nop"]] == "LOG2":
                    reg_class[number] = "0"
                elif dest == "NEWTON":
                    reg_class[number] = "newton %s %d" % (source.where(), i)
                elif mode == "KEEP":
                    reg_class[number] = None if results[i] is None else ("+".join(results[i]) or "0")
                elif mode == "NWRITE":
                    reg_class[number] = "nwrite %s" % source.where()
                else:
                    reg_class[number] = "0"


def parse(paths, registers=REGISTERS):
    """Parsed sources in file order, with their section, labels and entries.
    A file that starts with '.rom' goes into the routine ROM."""
    sources = []
    labels = {}
    entries = {}
    for path in paths:
        regs = {}
        names = {}
        pending_entry = []
        pending_labels = []
        rom = None
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, raw in enumerate(lines, 1):
            text = raw.split("#", 1)[0].strip()
            where = "%s:%d" % (os.path.relpath(path, ROOT), number)
            try:
                while True:
                    match = re.match(r"([A-Za-z_]\w*):\s*", text)
                    if not match:
                        break
                    label = match.group(1)
                    if label in labels or label in pending_labels:
                        raise AsmError("label '%s' defined twice" % label)
                    pending_labels.append(label)
                    text = text[match.end():]
                if not text:
                    continue
                words = text.split()
                if words[0] == ".rom":
                    if rom is not None or pending_labels or len(words) != 1:
                        raise AsmError("'.rom' stands alone on the first line of a file")
                    rom = True
                    continue
                rom = bool(rom)
                if words[0] == ".reg":
                    if len(words) != 3:
                        raise AsmError("expected '.reg name number'")
                    regs[words[1]] = _number(words[2], names, "register")
                    _check_range(regs[words[1]], 0, registers - 1, "register")
                    continue
                if words[0] == ".set":
                    if len(words) != 3:
                        raise AsmError("expected '.set name value'")
                    names[words[1]] = _number(words[2], names, "value")
                    continue
                if words[0] == ".entry":
                    if rom:
                        raise AsmError("entries are in the store, not in the ROM")
                    if len(words) != 2 or words[1] not in PROGRAMS:
                        raise AsmError("expected '.entry' and one of %s" % ", ".join(PROGRAMS))
                    if words[1] in entries or words[1] in pending_entry:
                        raise AsmError("second entry of '%s'" % words[1])
                    pending_entry.append(words[1])
                    continue
                source = Source(path, number, text, rom)
                name = words[0].lower()
                if name == "mac":
                    source.fields = parse_vmac(text, regs, names, registers)
                elif name.upper() in CTRL_OPS:
                    code = CTRL_OPS.index(name.upper())
                    branch = name.upper() in BRANCHES
                    if branch != (len(words) == 2) or len(words) > 2:
                        raise AsmError("'%s' %s" % (name, "takes a target" if branch else "takes no operand"))
                    source.fields = {"op": OP_CTRL, "ctrl": code, "target": 0}
                    if branch:
                        source.target = words[1]
                else:
                    raise AsmError("unknown mnemonic '%s'" % words[0])
            except AsmError as error:
                raise AsmError("%s: %s" % (where, error)) from None
            for label in pending_labels:
                labels[label] = source
            for program in pending_entry:
                entries[program] = source
            pending_labels = []
            pending_entry = []
            sources.append(source)
        if pending_entry or pending_labels:
            raise AsmError("%s: label or entry at the end of the file" % os.path.relpath(path, ROOT))
    return sources, labels, entries


class Assembly:
    """Store and ROM images of a program set, with what made them."""

    def __init__(self, store, rom, sources, labels, entries):
        self.store = store
        self.rom = rom
        self.sources = sources
        self.labels = labels
        self.entries = entries

    @property
    def space(self):
        return self.store + self.rom

    @property
    def store_used(self):
        return 1 + sum(1 for source in self.sources if not source.rom)

    @property
    def rom_used(self):
        return sum(1 for source in self.sources if source.rom)


def build(paths=None, rom_paths=None, registers=REGISTERS):
    """Assembles store programs against the routine ROM. The ROM is built from
    its own files alone, because it is fixed in logic and cannot know the store.
    A program may use registers r0 to r(registers - 1)."""
    paths = list(STORE_SOURCES if paths is None else paths)
    sources, labels, entries = parse(paths + ([] if rom_paths is None else list(rom_paths)), registers)
    if not any(source.rom for source in sources) and rom_paths is None:
        sources, labels, entries = parse(paths + ROM_SOURCES, registers)
    store = [source for source in sources if not source.rom]
    rom = [source for source in sources if source.rom]
    if len(store) + 1 > STORE_WORDS:
        raise AsmError("the store programs need %d words and the store holds %d (%d over)" % (
            len(store) + 1, STORE_WORDS, len(store) + 1 - STORE_WORDS))
    if len(rom) > ROM_WORDS:
        raise AsmError("the routines need %d words and the ROM holds %d (%d over)" % (
            len(rom), ROM_WORDS, len(rom) - ROM_WORDS))
    for address, source in enumerate(store, 1):
        source.address = address
    for address, source in enumerate(rom, ROM_BASE):
        source.address = address
    for source in sources:
        if source.target is None:
            continue
        if source.target in labels:
            address = labels[source.target].address
        elif re.fullmatch(r"\d+|0x[0-9a-fA-F]+", source.target):
            address = int(source.target, 0)
            if not 0 < address < PROGRAM_WORDS:
                raise AsmError("%s: target %d is outside words 1..%d" % (
                    source.where(), address, PROGRAM_WORDS - 1))
        else:
            raise AsmError("%s: no label '%s'" % (source.where(), source.target))
        if source.rom and address < ROM_BASE:
            raise AsmError("%s: a routine cannot jump into the store ('%s')" % (
                source.where(), source.target))
        source.fields["target"] = address
    calls = {source.fields["target"] for source in sources
             if source.fields["op"] == OP_CTRL and CTRL_OPS[source.fields["ctrl"]] == "CALL"}
    check_exponents(rom, calls)
    check_exponents(store, calls)
    table = 0
    for program, source in entries.items():
        high, low = ENTRY_FIELDS[program]
        table |= source.address << low
    store_image = [table] + [encode(source.fields) for source in store]
    store_image += [0] * (STORE_WORDS - len(store_image))
    rom_words = [encode(source.fields) for source in rom]
    rom_words += [0] * (ROM_WORDS - len(rom_words))
    label_addresses = {label: source.address for label, source in labels.items()}
    entry_addresses = {program: source.address for program, source in entries.items()}
    return Assembly(store_image, rom_words, sources, label_addresses, entry_addresses)


def assemble(paths=None, rom_paths=None):
    """The 64 store words of the programs, as the host loads them."""
    return build(paths, rom_paths).store


def program_space(paths=None, rom_paths=None):
    """The 256-word program space: the store words, then the ROM words."""
    return build(paths, rom_paths).space


def rom_image(rom_paths=None):
    """The 192 ROM words alone, to follow a store image loaded by a host."""
    paths = list(rom_paths or ROM_SOURCES)
    sources, _, _ = parse(paths)
    if not all(source.rom for source in sources):
        raise AsmError("ROM files start with '.rom'")
    return build([], paths).rom


def _addr_text(base, rstride, tstride):
    text = str(base)
    if rstride or tstride:
        text += "/%d" % rstride
    if tstride:
        text += "/%d" % tstride
    return text


def disassemble(word, labels=None):
    """Source text of one micro-instruction word."""
    f = decode(word)
    names = {}
    for label, address in sorted((labels or {}).items()):
        names.setdefault(address, label)
    if f["op"] == OP_CTRL:
        if f["ctrl"] >= len(CTRL_OPS):
            return ".word 0x%016x" % word
        name = CTRL_OPS[f["ctrl"]]
        if name in BRANCHES:
            return "%s %s" % (name.lower(), names.get(f["target"], f["target"]))
        return name.lower()
    if f["op"] != OP_VMAC:
        return ".word 0x%016x" % word
    cross = f["cross"]
    nres, nterm = (3, 2) if cross else (f["nres"] + 1, f["nterm"] + 1)
    mode = MODES[f["wbmode"]]
    dest = DEST[f["dtype"]]
    if mode == "NSCAN":
        dest_text = "none"
    elif dest == "REG":
        dest_text = "r%d" % (f["dbase"] % 32)
    elif dest == "NEWTON":
        dest_text = "%s r%d" % (NEWTON_OPS[f["nop"]].lower(), f["dbase"] % 32)
    elif dest == "FLAG":
        dest_text = "flag%d" % f["fsel"]
    else:
        dest_text = "%s %d" % (dest.lower(), f["dbase"])
    kind_a = SRC_A[f["asrc"]]
    if f["aone"] and nterm == 1 and kind_a == "REG" and f["abase"] == 0:
        a_text = "one"
    elif kind_a == "REG":
        a_text = "r" + _addr_text(f["abase"] % 32, f["a_rstride"], f["a_tstride"])
    else:
        a_text = "%s %s" % (kind_a.lower(), _addr_text(f["abase"], f["a_rstride"], f["a_tstride"]))
        a_text += {0: "", 1: "^16", 2: "^9", 3: ""}[f["aexp"]]
    kind_b = SRC_B[f["bsrc"]]
    b_addr = _addr_text(f["bbase"], f["b_rstride"], f["b_tstride"])
    b_text = {"REG": "r" + b_addr, "IVB": "ivb " + b_addr, "ONE": "one", "ONEREG": "onereg r" + b_addr}[kind_b]
    parts = ["mac %dx%d %s = %s * %s" % (nres, nterm, dest_text, a_text, b_text)]
    if dest != "NEWTON" and mode != "SAT":
        parts.append(mode.lower())
    if f["neg"] and not cross:
        parts.append("neg=" + ",".join(str(t) for t in range(4) if f["neg"] >> t & 1))
    for name in ("cross", "acc"):
        if f[name]:
            parts.append(name)
    if f["aone"] and a_text != "one":
        parts.append("aone")
    if f["fsel"] and dest != "FLAG":
        parts.append("f1")
    return " ".join(parts)


def listing(assembly, rom=False):
    """Word-by-word listing of the store (or the ROM): address, encoding,
    label and source text."""
    by_address = {}
    for label, address in assembly.labels.items():
        by_address.setdefault(address, []).append(label)
    lines = []
    if not rom:
        lines.append("%3d  %016x  entry table: %s" % (0, assembly.store[0], ", ".join(
            "%s %d" % (name, assembly.entries[name]) for name in PROGRAMS if name in assembly.entries)))
    space = assembly.space
    for source in assembly.sources:
        if source.rom != rom:
            continue
        address = source.address
        label = ",".join(sorted(by_address.get(address, [])))
        text = disassemble(space[address], assembly.labels)
        lines.append("%3d  %016x  %-22s %s" % (address, space[address], label, text))
    return lines


def _relative(paths):
    return " ".join(os.path.relpath(path, ROOT) for path in paths)


def write_hex(path, assembly):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    files = _relative(sorted({source.path for source in assembly.sources if not source.rom}))
    with open(path, "w") as handle:
        handle.write("// generated by ucode/asm.py from %s\n" % files)
        for word in assembly.store:
            handle.write("%016x\n" % word)


def rom_text(assembly):
    """SystemVerilog of the routine ROM, one case item per word in use."""
    files = []
    for source in assembly.sources:
        name = os.path.relpath(source.path, ROOT)
        if source.rom and name not in files:
            files.append(name)
    lines = [
        "// Generated by ucode/asm.py --rom from %s; do not edit." % " ".join(files),
        "module tnl_sequencer_rom (",
        "  input  logic [7:0]  address,",
        "  output logic [63:0] data",
        ");",
        "",
        "  always_comb begin",
        "    case (address)",
    ]
    for offset, word in enumerate(assembly.rom):
        if word:
            lines.append("      8'd%d: data = 64'h%016x;" % (ROM_BASE + offset, word))
    lines += [
        "      default: data = 64'h0000000000000000;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def write_rom(path, assembly):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(rom_text(assembly))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*",
                        help="program files; files that start with .rom make the ROM")
    parser.add_argument("-o", "--output", default=os.path.join(ROOT, "build", "ucode", "ucode.hex"))
    parser.add_argument("--rom", metavar="SV", help="also write the ROM as a SystemVerilog module")
    parser.add_argument("--list", action="store_true", help="print the store listing")
    parser.add_argument("--list-rom", action="store_true", help="print the ROM listing")
    parser.add_argument("--disassemble", metavar="HEX", help="print the listing of a store hex file")
    parser.add_argument("--registers", type=int, default=REGISTERS,
                        help="registers a program may use (default %d)" % REGISTERS)
    args = parser.parse_args(argv)

    if args.disassemble:
        with open(args.disassemble) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        for address, word in enumerate(words):
            text = "entry table" if address == 0 else disassemble(word)
            print("%3d  %016x  %s" % (address, word, text))
        return 0

    try:
        assembly = build(args.sources or None, registers=args.registers)
    except (AsmError, OSError) as error:
        print("asm: error: %s" % error, file=sys.stderr)
        return 1
    write_hex(args.output, assembly)
    if args.rom:
        write_rom(args.rom, assembly)
    if args.list:
        print("\n".join(listing(assembly)))
    if args.list_rom:
        print("\n".join(listing(assembly, rom=True)))
    print("store: %d of %d words, %d spare; ROM: %d of %d words, %d spare" % (
        assembly.store_used, STORE_WORDS, STORE_WORDS - assembly.store_used,
        assembly.rom_used, ROM_WORDS, ROM_WORDS - assembly.rom_used))
    return 0


if __name__ == "__main__":
    sys.exit(main())
