"""Bit-exact model of one MAC lane running micro-instructions."""

from dataclasses import dataclass, field

try:
    from model.newton import newton_op as _newton_op
except ImportError:  # pragma: no cover
    _newton_op = None

MASK32 = 0xFFFFFFFF
ONE = 1 << 16

# opcodes and field codes
OP_VMAC = 0
OP_CTRL = 1

SRC_A = ("REG", "MTX", "LGT", "LGTI", "SCR", "CURMV", "CURP", "IVB")
SRC_B = ("REG", "IVB", "ONE", "ONEREG")
DEST = ("REG", "NEWTON", "FMT", "FLAG", "MTX", "LGT", "LGTI", "SCR")
MODES = ("SAT", "MAX0", "CLAMP01", "KEEP", "NSCAN", "NWRITE", "MASKF", "EXPW")
NEWTON_OPS = ("RCP", "RSQ", "LOG2", "EXP2")
CTRL_OPS = ("END", "EMIT", "SYNC", "JMP", "LOOP", "ENDL", "BDIR", "BNTWO", "CLRS",
            "CALL", "RET", "BNLIT")
BRANCHES = ("JMP", "LOOP", "ENDL", "BDIR", "BNTWO", "CALL", "BNLIT")
BANK_SOURCES = ("MTX", "LGT", "LGTI", "SCR", "CURMV", "CURP")

# VMAC fields: name -> (high bit, low bit)
VMAC_FIELDS = {
    "nres": (59, 58),
    "nterm": (57, 56),
    "asrc": (55, 53),
    "abase": (52, 45),
    "a_tstride": (44, 42),
    "a_rstride": (41, 39),
    "aexp": (38, 37),
    "bsrc": (36, 35),
    "bbase": (34, 30),
    "b_tstride": (29, 27),
    "b_rstride": (26, 24),
    "dtype": (23, 21),
    "dbase": (20, 13),
    "wbmode": (12, 10),
    "nop": (9, 8),
    "neg": (7, 4),
    "cross": (3, 3),
    "fsel": (2, 2),
    "acc": (1, 1),
    "aone": (0, 0),
}

CTRL_FIELDS = {"ctrl": (59, 56), "target": (7, 0)}

# program space: the loadable store, then the routine ROM
STORE_WORDS = 64
ROM_BASE = 64
PROGRAM_WORDS = 256
RETURN_DEPTH = 4

# register words that a program may use in each lane, r0 to r(REGISTERS - 1)
REGISTERS = 20

# entry table fields in word 0, lowest bits first
PROGRAMS = ("unlit", "lit", "derived", "prepare")
ENTRY_FIELDS = {name: (8 * k + 7, 8 * k) for k, name in enumerate(PROGRAMS)}


def _get(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def decode(word):
    """Fields of a micro-instruction as a dict (with 'op')."""
    op = _get(word, 63, 60)
    layout = VMAC_FIELDS if op == OP_VMAC else CTRL_FIELDS
    fields = {name: _get(word, high, low) for name, (high, low) in layout.items()}
    fields["op"] = op
    return fields


def encode(fields):
    """64-bit word from a dict of fields, the inverse of decode."""
    op = fields["op"]
    layout = VMAC_FIELDS if op == OP_VMAC else CTRL_FIELDS
    word = op << 60
    for name, (high, low) in layout.items():
        value = fields.get(name, 0)
        width = high - low + 1
        if value < 0 or value >= 1 << width:
            raise ValueError("field %s = %d does not fit in %d bits" % (name, value, width))
        word |= value << low
    return word


def entry_address(image, program):
    high, low = ENTRY_FIELDS[program]
    return _get(image[0], high, low)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp_exp(value):
    return max(-128, min(127, value))


def nbits(acc):
    return acc.bit_length() if acc >= 0 else (-acc - 1).bit_length()


def shift_round(acc, shift):
    """acc * 2^-shift with rounding half up, as the write-back computes it."""
    if shift >= 63:
        return 0
    if shift >= 1:
        return (acc + (1 << (shift - 1))) >> shift
    return sat(acc << -shift, 64)


def _stand_in_newton(op, x, q):
    """Float stand-in with the result format of the Newton unit."""
    import math

    value = math.ldexp(float(x), q - 32)
    if op == 2:
        if value <= 0:
            return -(1 << 31), 0
        return sat(int(math.floor(math.log2(value) * 65536 + 0.5)), 32), 0
    if op == 3:
        result = 2.0 ** value if value < 1024 else math.inf
    elif op == 0:
        if value == 0:
            return 0x7FFFFFFF, 127
        result = 1.0 / value
    else:
        if value <= 0:
            return 0x7FFFFFFF, 127
        result = 1.0 / math.sqrt(value)
    if result == 0:
        return 0, 0
    if math.isinf(result):
        return 0x7FFFFFFF, 127
    fraction, power = math.frexp(abs(result))
    exp = power - 15
    mant = int(math.floor(fraction * (1 << 31) + 0.5))
    if mant == 1 << 31:
        mant >>= 1
        exp += 1
    if exp > 127:
        return 0x7FFFFFFF, 127
    if exp < -128:
        return 0, 0
    return (-mant if result < 0 else mant), exp


def newton(op, x, q):
    """(mantissa, exponent) of a Newton operation, signed."""
    mant, exp = (_newton_op or _stand_in_newton)(op, x, q)
    return signed(mant, 32), signed(exp, 8)


class ProgramError(Exception):
    """A program did something the hardware leaves undefined."""


@dataclass
class Context:
    """What the sequencer supplies to a lane while a program runs."""

    light_en: int = 0
    light_dir: int = 0
    lighting: bool = False
    two_sided: bool = False
    mv_level: int = 0
    p_level: int = 0
    ivb: list = field(default_factory=lambda: [0] * 16)
    half: int = 0

    @classmethod
    def make(cls, value):
        if value is None:
            return cls()
        if isinstance(value, cls):
            return value
        return cls(**value)


class Lane:
    """One lane: a register file of `registers` words, flags, scan register,
    current light and banks. Bank words are unsigned 32-bit values, and None
    marks a word that nothing wrote. Reading such a word or an unwritten
    register raises ProgramError."""

    MAX_STEPS = 4096

    def __init__(self, mtx=None, lgt=None, scr=None, registers=REGISTERS):
        self.registers = registers
        self.mtx = list(mtx) if mtx is not None else [0] * 256
        self.lgt = list(lgt) if lgt is not None else [0] * 256
        self.scr = list(scr) if scr is not None else [0] * 256
        self.reset()

    def reset(self):
        """Control state after a core reset. The banks keep their contents;
        the register file is undefined."""
        self.mant = [None] * self.registers
        self.exp = [None] * self.registers
        self.flags = [False, False]
        self.scan = 0
        self.light = 0
        self.mac_cycles = 0

    # banks
    def _level_base(self, kind, ctx):
        if kind == "CURP":
            return self.mtx, 17 * ctx.p_level
        if ctx.mv_level <= 10:
            return self.mtx, 51 + 17 * ctx.mv_level
        return self.scr, 17 * (ctx.mv_level - 11)

    def _bank(self, kind, offset, ctx):
        if kind == "MTX":
            return self.mtx, offset % 256
        if kind == "LGT":
            return self.lgt, offset % 256
        if kind == "LGTI":
            return self.lgt, (offset + 28 * self.light) % 256
        if kind == "SCR":
            return self.scr, offset % 256
        if kind in ("CURMV", "CURP"):
            bank, base = self._level_base(kind, ctx)
            return bank, (base + offset) % 256
        raise ValueError(kind)

    def _bank_read(self, kind, offset, ctx):
        bank, address = self._bank(kind, offset, ctx)
        value = bank[address]
        if value is None:
            raise ProgramError("read of undefined %s word %d" % (kind, address))
        return signed(value, 32)

    def _bank_write(self, kind, offset, value, ctx):
        bank, address = self._bank(kind, offset, ctx)
        bank[address] = value & MASK32

    # registers
    # Addresses are 5 bits wide as in the RTL. A word at or above
    # self.registers reads as zero, mantissa and exponent, and drops every
    # write, Newton results included.
    def _reg(self, number):
        number %= 32
        if number >= self.registers:
            return 0, 0
        if self.mant[number] is None:
            raise ProgramError("read of undefined register r%d" % number)
        return self.mant[number], self.exp[number]

    def _set_reg(self, number, mant, exp):
        number %= 32
        if number >= self.registers:
            return
        self.mant[number] = sat(mant, 32)
        self.exp[number] = exp

    def register_value(self, number):
        mant, exp = self._reg(number)
        return mant * 2.0 ** (exp - 16)

    # operands
    def _ivb(self, offset, ctx):
        word = ctx.ivb[offset % 16]
        if word is None:
            raise ProgramError("read of undefined buffer word %d" % (offset % 16))
        return signed(word >> (32 * ctx.half), 32)

    def _operand_a(self, f, address, block_exp, ctx):
        kind = SRC_A[f["asrc"]]
        if kind == "REG":
            return self._reg(address)
        if kind == "IVB":
            return self._ivb(address, ctx), 0
        return self._bank_read(kind, address, ctx), block_exp

    def _operand_b(self, f, address, ctx):
        kind = SRC_B[f["bsrc"]]
        if kind in ("REG", "ONEREG"):
            return self._reg(address)
        if kind == "IVB":
            return self._ivb(address, ctx), 0
        return ONE, 0

    def _terms(self, f):
        """(i, [(a address, b address or None for ONE, aone, negate)]) per result."""
        if f["cross"]:
            for i in range(3):
                j, k = (i + 1) % 3, (i + 2) % 3
                a0 = f["abase"] + j * f["a_tstride"]
                b0 = f["bbase"] + k * f["b_tstride"]
                a1 = f["abase"] + k * f["a_tstride"]
                b1 = f["bbase"] + j * f["b_tstride"]
                yield i, [(a0, b0, False, False), (a1, b1, False, True)]
            return
        nres = f["nres"] + 1
        nterm = f["nterm"] + 1
        onereg = SRC_B[f["bsrc"]] == "ONEREG"
        for i in range(nres):
            terms = []
            for t in range(nterm):
                a = f["abase"] + i * f["a_rstride"] + t * f["a_tstride"]
                if onereg:
                    b = None if t == 0 else f["bbase"] + i * f["b_rstride"] + (t - 1) * f["b_tstride"]
                else:
                    b = f["bbase"] + i * f["b_rstride"] + t * f["b_tstride"]
                terms.append((a, b, bool(f["aone"]) and t == 0, bool(f["neg"] >> t & 1)))
            yield i, terms

    def vmac(self, f, ctx, staging):
        kind_a = SRC_A[f["asrc"]]
        block_exp = 0
        if f["aexp"]:
            if kind_a not in BANK_SOURCES:
                raise ProgramError("aexp on a %s operand" % kind_a)
            # the exponent word of a stack level is found from the level base
            offset = 16 if f["aexp"] == 1 else 9
            if kind_a not in ("CURMV", "CURP"):
                offset += f["abase"]
            block_exp = signed(self._bank_read(kind_a, offset, ctx), 8)
        mode = MODES[f["wbmode"]]
        dest = DEST[f["dtype"]]
        for i, terms in self._terms(f):
            acc = 0
            q = 0
            for a_address, b_address, aone, negate in terms:
                if aone:
                    ma, ea = ONE, 0
                else:
                    ma, ea = self._operand_a(f, a_address, block_exp, ctx)
                if b_address is None:
                    mb, eb = ONE, 0
                else:
                    mb, eb = self._operand_b(f, b_address, ctx)
                product = ma * mb
                acc = sat(acc - product if negate else acc + product, 64)
                q = ea + eb
                self.mac_cycles += 1
            self._write_back(f, i, acc, q, mode, dest, ctx, staging)

    def _write_back(self, f, i, acc, q, mode, dest, ctx, staging):
        if dest == "NEWTON":
            mant, exp = newton(f["nop"], acc, q)
            self._set_reg(f["dbase"] + i, mant, exp)
            return
        if mode == "NSCAN":
            self.scan = max(self.scan, nbits(acc))
            return
        exp = 0
        if mode == "KEEP":
            mant = sat(shift_round(acc, 16), 32)
            exp = clamp_exp(q)
        elif mode == "NWRITE":
            if self.scan == 0:
                mant = 0
            else:
                shift = self.scan - 31
                mant = sat(shift_round(acc, shift), 32)
                exp = clamp_exp(q - 16 + shift)
        elif mode == "EXPW":
            mant = clamp_exp(q)
        else:
            mant = sat(shift_round(acc, 16 - q), 32)
            if dest == "FLAG":
                if mode == "SAT":
                    self.flags[f["fsel"]] = mant > 0
                elif mode == "MAX0":
                    self.flags[f["fsel"]] = mant >= 0
                else:
                    raise ProgramError("flag write in mode %s" % mode)
                return
            if mode == "MAX0":
                mant = max(0, mant)
            elif mode == "CLAMP01":
                mant = min(max(mant, 0), ONE)
            elif mode == "MASKF":
                mant = mant if self.flags[f["fsel"]] else 0
        if dest == "REG":
            number = f["dbase"] + i
            if f["acc"] and mode in ("SAT", "MAX0", "CLAMP01", "MASKF"):
                old, _ = self._reg(number)
                mant, exp = sat(old + mant, 32), 0
            self._set_reg(number, mant, exp)
        elif dest == "FMT":
            staging[(f["dbase"] + i) % 16] = mant & MASK32
        elif dest == "FLAG":
            raise ProgramError("flag write in mode %s" % mode)
        else:
            self._bank_write(dest, f["dbase"] + i, mant, ctx)

    def _lights_from(self, ctx, first):
        for light in range(first, 8):
            if ctx.light_en >> light & 1:
                return light
        return None

    def run(self, image, entry, ctx=None, trace=None):
        """Runs the program at word entry of the program space until END.
        Returns the staging writes as {slot: unsigned 32-bit value}. If trace
        is a list, every executed micro-instruction is appended as (address,
        word, light)."""
        ctx = Context.make(ctx)
        staging = {}
        returns = []
        self.light = 0
        pc = entry
        for _ in range(self.MAX_STEPS):
            if not 0 < pc < len(image):
                raise ProgramError("execution reached word %d" % pc)
            word = image[pc]
            if trace is not None:
                trace.append((pc, word, self.light))
            f = decode(word)
            pc += 1
            if f["op"] == OP_VMAC:
                self.vmac(f, ctx, staging)
                continue
            if f["op"] != OP_CTRL or f["ctrl"] >= len(CTRL_OPS):
                raise ProgramError("undefined micro-instruction %016x" % word)
            name = CTRL_OPS[f["ctrl"]]
            target = f["target"]
            if name == "END":
                return staging
            if name == "JMP":
                pc = target
            elif name == "CALL":
                if len(returns) == RETURN_DEPTH:
                    raise ProgramError("CALL at word %d overflows the return stack" % (pc - 1))
                returns.append(pc)
                pc = target
            elif name == "RET":
                if not returns:
                    raise ProgramError("RET at word %d with an empty return stack" % (pc - 1))
                pc = returns.pop()
            elif name == "LOOP":
                light = self._lights_from(ctx, 0)
                if light is None:
                    pc = target
                else:
                    self.light = light
            elif name == "ENDL":
                light = self._lights_from(ctx, self.light + 1)
                if light is not None:
                    self.light = light
                    pc = target
            elif name == "BDIR":
                if ctx.light_dir >> self.light & 1:
                    pc = target
            elif name == "BNTWO":
                if not ctx.two_sided:
                    pc = target
            elif name == "BNLIT":
                if not ctx.lighting:
                    pc = target
            elif name == "CLRS":
                self.scan = 0
        raise ProgramError("no END after %d micro-instructions" % self.MAX_STEPS)
