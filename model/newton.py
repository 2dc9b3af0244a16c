"""Bit-exact reference of the Newton unit and generator of its seed-table ROM."""

import argparse
import decimal
import math

RCP, RSQ, LOG2, EXP2 = 0, 1, 2, 3
OP_NAMES = ("RCP", "RSQ", "LOG2", "EXP2")

MANT_MAX = 0x7FFFFFFF
EXP_MAX = 127
EXP_MIN = -128

# seed and coefficient precision; the RTL and rom() are written for these values
RCP_INDEX_BITS = 7
RCP_SEED_BITS = 11
RSQ_INDEX_BITS = 6
RSQ_SEED_BITS = 10
LOG2_INDEX_BITS = 4
LOG2_L_BITS = 24
LOG2_S_BITS = 22
LOG2_C_BITS = 16
EXP2_INDEX_BITS = 5
EXP2_T_BITS = 26

# interpolation nodes of the constrained quadratics, as fractions of a segment
LOG2_NODES = ("0.47", "0.93")
EXP2_NODES = ("0.47", "0.93")

_CTX = decimal.Context(prec=60)


def _dec(value):
    return decimal.Decimal(value)


def _round_half_up(value):
    return int((value + _dec("0.5")).to_integral_value(rounding=decimal.ROUND_FLOOR))


def _log2(value):
    return _CTX.divide(_CTX.ln(value), _CTX.ln(_dec(2)))


def _exp2(value):
    return _CTX.exp(_CTX.multiply(value, _CTX.ln(_dec(2))))


def _quadratic_through(p0, d1, p1, d2, p2):
    # p(d) = p0 + a*d + b*d^2 through (0, p0), (d1, p1), (d2, p2)
    r1 = (p1 - p0) / d1
    r2 = (p2 - p0) / d2
    b = (r2 - r1) / (d2 - d1)
    a = r1 - b * d1
    return a, b


def _rcp_table():
    # y0 is the reciprocal of the segment midpoint
    table = []
    count = 1 << RCP_INDEX_BITS
    for index in range(count):
        mid = _dec(2 * count + 2 * index + 1) / (2 * count)
        table.append(_round_half_up(_CTX.divide(1 << RCP_SEED_BITS, mid)))
    return table


def _rsq_table():
    # entry (parity, j) covers g = 2^parity * [1 + j/64, 1 + (j+1)/64)
    # y0 = sqrt(2 / (g_lo + g_hi)) makes the first residual symmetric
    table = []
    count = 1 << RSQ_INDEX_BITS
    for parity in range(2):
        for index in range(count):
            g_lo = _dec(count + index) / count * (1 << parity)
            g_hi = _dec(count + index + 1) / count * (1 << parity)
            y0 = _CTX.sqrt(_dec(2) / (g_lo + g_hi))
            seed = _round_half_up(y0 * (1 << RSQ_SEED_BITS))
            table.append((seed, (seed * seed) << parity))
    return table


def _log2_table():
    # log2(c + d) ~ L + d*(S - C*d), exact at d = 0
    table = []
    count = 1 << LOG2_INDEX_BITS
    width = _dec(1) / count
    d1 = _dec(LOG2_NODES[0]) * width
    d2 = _dec(LOG2_NODES[1]) * width
    for index in range(count):
        c = 1 + _dec(index) / count
        p0 = _log2(c)
        a, b = _quadratic_through(p0, d1, _log2(c + d1), d2, _log2(c + d2))
        level = _round_half_up(p0 * (1 << LOG2_L_BITS))
        slope = _round_half_up(a * (1 << LOG2_S_BITS))
        curve = _round_half_up(-b * (1 << LOG2_C_BITS))
        table.append((level, slope, curve))
    return table


def _exp2_table():
    count = 1 << EXP2_INDEX_BITS
    table = []
    for index in range(count):
        value = _exp2(_dec(index) / count)
        table.append(_round_half_up(value * (1 << EXP2_T_BITS)))
    return table


def _exp2_coefficients():
    # 2^d ~ 1 + d*(c1 + c2*d) on one segment, exact at d = 0
    width = _dec(1) / (1 << EXP2_INDEX_BITS)
    d1 = _dec(EXP2_NODES[0]) * width
    d2 = _dec(EXP2_NODES[1]) * width
    a, b = _quadratic_through(_dec(1), d1, _exp2(d1), d2, _exp2(d2))
    return _round_half_up(a * (1 << 30)), _round_half_up(b * (1 << 18))


RCP_TABLE = _rcp_table()
RSQ_TABLE = _rsq_table()
LOG2_TABLE = _log2_table()
EXP2_TABLE = _exp2_table()
EXP2_C1, EXP2_C2 = _exp2_coefficients()

# 1/sqrt(2) in units of 2^-31, for RSQ of an odd power of two
RSQ_HALF_ROOT = _round_half_up(_CTX.sqrt(_dec(2)) * (1 << 30))


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalize(x, q):
    """Front end: |x|, bit length, exponent E and the 32-bit window."""
    x = _wrap(x, 64)
    q = _wrap(q, 9)
    negative = x < 0
    magnitude = -x if negative else x
    length = magnitude.bit_length()
    exponent = length - 33 + q
    window = ((magnitude << 32) >> length) & 0xFFFFFFFF
    shift = min(max(41 - q, 0), 96)
    fixed = ((magnitude << 32) >> shift) & 0xFFFFFFFF
    return {
        "negative": negative,
        "zero": magnitude == 0,
        "exponent": exponent,
        "f": window,
        "fixed": fixed,
    }


def _multiply(a, b, split, addend):
    # 28-bit signed a; b is unsigned in a full product, two signed halves in a split one
    a = _wrap(a, 28)
    if split:
        return a * _wrap(b >> 16, 16), a * _wrap(b, 16)
    return _wrap(a * (b & 0xFFFFFFFF) + addend, 66)


def _round_to_mantissa(value):
    # value in units of 2^-31 of a result in [0.5, 1], or 2^-30 of one in [1, 2]
    if value >= 1 << 31:
        return 1 << 30, 1
    if value < 1 << 30:
        return 1 << 30, 0
    return value, 0


def _saturate(mant, exp):
    if exp > EXP_MAX:
        return MANT_MAX, EXP_MAX
    if exp < EXP_MIN:
        return 0, 0
    return mant, exp


def rom(index):
    """ROM word for a 7-bit index, as the datapath reads it (all operations)."""
    rcp_seed = RCP_TABLE[index & 0x7F]
    rsq_seed, rsq_square = RSQ_TABLE[index & 0x7F]
    level, slope, curve = LOG2_TABLE[index & 0xF]
    return {
        "rcp_seed": rcp_seed,
        "rsq_seed": rsq_seed,
        "rsq_square": rsq_square,
        "log2_level": level,
        "log2_slope": slope << (30 - LOG2_S_BITS),
        "log2_curve": curve,
        "exp2_scale": EXP2_TABLE[index & 0x1F],
    }


def _reciprocal_core(op, front):
    # residual e0 and correction u in units of 2^-33, seed y0 in units of 2^-15
    f = front["f"]
    if op == RCP:
        word = rom((f >> 24) & 0x7F)
        seed = word["rcp_seed"] << (15 - RCP_SEED_BITS)
        e0 = _multiply(-word["rcp_seed"], f, False, 1 << 42) >> 9
        q = (1 << 14) + ((e0 + (1 << 18)) >> 19)
    else:
        parity = front["exponent"] & 1
        word = rom((parity << 6) | ((f >> 25) & 0x3F))
        seed = word["rsq_seed"] << (15 - RSQ_SEED_BITS)
        e0 = _multiply(-word["rsq_square"], f, False, 1 << 51) >> 18
        q = 24576 + ((5 * e0 + (1 << 20)) >> 21)

    high, low = _multiply(e0, (seed << 16) | (q & 0xFFFF), True, 0)
    u = high >> 15
    if op == RCP:
        r = (1 << 30) + (low >> 17)
    else:
        r = (1 << 29) + (low >> 19)

    return _multiply(u, r, False, (seed << 48) + (1 << 31)) >> 32


def _log2_core(front):
    f = front["f"]
    word = rom((f >> 27) & 0xF)
    d = f & 0x7FFFFFF
    t = _multiply(d, word["log2_curve"], False, 0) >> 17
    acc = _multiply(d, word["log2_slope"] - t, False, (word["log2_level"] << 37) + (1 << 44))
    return acc >> 45


def _exp2_split(front):
    fixed = -front["fixed"] if front["negative"] else front["fixed"]
    return fixed >> 23, fixed & 0x7FFFFF


def _exp2_core(fraction):
    word = rom(fraction >> 18)
    d = fraction & 0x3FFFF
    t = _multiply(d, EXP2_C2, False, 0) >> 11
    acc = _multiply(d, EXP2_C1 + t, False, 0)
    r = (1 << 30) + (acc >> 23)
    return _multiply(word["exp2_scale"], r, False, 1 << 25) >> 26


def newton_op(op, x, q):
    """Result (mant, exp) of one operation; mant is a signed 32-bit integer."""
    front = normalize(x, q)
    exponent = front["exponent"]
    power_of_two = front["f"] == 1 << 31

    if op == RCP:
        if front["zero"]:
            return MANT_MAX, EXP_MAX
        value = _reciprocal_core(RCP, front)
        if power_of_two:
            value = 1 << 31
        mant, carry = _round_to_mantissa(value)
        mant, exp = _saturate(mant, -exponent - 15 + carry)
        return (-mant if front["negative"] else mant), exp

    if op == RSQ:
        if front["zero"] or front["negative"]:
            return MANT_MAX, EXP_MAX
        parity = exponent & 1
        value = _reciprocal_core(RSQ, front)
        if power_of_two:
            value = RSQ_HALF_ROOT if parity else 1 << 31
        mant, carry = _round_to_mantissa(value)
        return _saturate(mant, -((exponent - parity) >> 1) - 15 + carry)

    if op == LOG2:
        if front["zero"] or front["negative"]:
            return -(1 << 31), 0
        return (exponent << 16) + _log2_core(front), 0

    if exponent >= 9 and not front["zero"]:
        return (0, 0) if front["negative"] else (MANT_MAX, EXP_MAX)
    integer, fraction = _exp2_split(front)
    mant, carry = _round_to_mantissa(_exp2_core(fraction))
    return _saturate(mant, integer - 14 + carry)


def value_of(mant, exp):
    """Register value m * 2^(e-16) as a float."""
    return math.ldexp(mant, exp - 16)


ROM_FIELDS = (
    ("rcp_seed", 11, 7, lambda: RCP_TABLE),
    ("rsq_seed", 10, 7, lambda: [seed for seed, _ in RSQ_TABLE]),
    ("rsq_square", 21, 7, lambda: [square for _, square in RSQ_TABLE]),
    ("log2_level", 24, 4, lambda: [entry[0] for entry in LOG2_TABLE]),
    ("log2_slope", 23, 4, lambda: [entry[1] for entry in LOG2_TABLE]),
    ("log2_curve", 16, 4, lambda: [entry[2] for entry in LOG2_TABLE]),
    ("exp2_scale", 27, 5, lambda: EXP2_TABLE),
)


ROM_CONSTANTS = (
    ("exp2_c1", 30, EXP2_C1),
    ("exp2_c2", 16, EXP2_C2),
    ("rsq_half_root", 31, RSQ_HALF_ROOT),
)


def rom_text():
    """Text of rtl/tnl_newton_rom.sv."""
    lines = [
        "// Generated by model/newton.py (python3 -m model.newton --rom FILE); do not edit.",
        "module tnl_newton_rom (",
        "  input  logic [6:0]   index,",
    ]
    widths = [(name, width) for name, width, _, _ in ROM_FIELDS]
    widths += [(name, width) for name, width, _ in ROM_CONSTANTS]
    ports = [f"  output logic {f'[{width - 1}:0]':<7} {name}" for name, width in widths]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")
    for name, width, value in ROM_CONSTANTS:
        assert 0 <= value < 1 << width, name
        lines.append(f"  assign {name} = {width}'d{value};")
    for name, width, index_bits, values in ROM_FIELDS:
        table = values()
        assert len(table) == 1 << index_bits
        assert all(0 <= value < 1 << width for value in table), name
        digits = (width + 3) // 4
        lines.append("")
        lines.append("  always_comb begin")
        lines.append(f"    case (index[{index_bits - 1}:0])")
        for index, value in enumerate(table):
            lines.append(f"      {index_bits}'d{index}: {name} = {width}'h{value:0{digits}x};")
        lines.append(f"      default: {name} = '0;")
        lines.append("    endcase")
        lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_rom(path):
    with open(path, "w", encoding="ascii") as handle:
        handle.write(rom_text())


def main():
    parser = argparse.ArgumentParser(description="Newton unit reference and ROM generator")
    parser.add_argument("--rom", help="write the ROM module to this path")
    args = parser.parse_args()
    if args.rom:
        write_rom(args.rom)
    else:
        print(f"EXP2_C1 = {EXP2_C1}, EXP2_C2 = {EXP2_C2}, RSQ_HALF_ROOT = {RSQ_HALF_ROOT}")


if __name__ == "__main__":
    main()
