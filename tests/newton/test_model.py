"""Accuracy and edge-operand test of model/newton.py against floating-point math."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import newton  # noqa: E402
from model.newton import EXP2, LOG2, RCP, RSQ, newton_op, value_of  # noqa: E402

# stated bounds (doc/newton.rst)
RCP_BOUND = 2.0 ** -29
RSQ_BOUND = 2.0 ** -28
LOG2_BOUND = 1.0
EXP2_BOUND = 2.0 ** -22

LARGEST = value_of(0x7FFFFFFF, 127)
SMALLEST = value_of(1 << 30, -128)


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.worst = {op: 0.0 for op in (RCP, RSQ, LOG2, EXP2)}
        self.worst_operand = {}

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL", message)

    def record(self, op, error, operand):
        if error > self.worst[op]:
            self.worst[op] = error
            self.worst_operand[op] = operand


def operand_value(x, q):
    return math.ldexp(float(x), q - 32)


def check_operand(tally, op, x, q):
    mant, exp = newton_op(op, x, q)
    label = f"{newton.OP_NAMES[op]}(x={x}, q={q}) = ({mant:#x}, {exp})"
    tally.check(-(1 << 31) <= mant < 1 << 31 and -128 <= exp <= 127, label + " out of range")
    v = operand_value(x, q)

    if op == LOG2:
        if x <= 0:
            tally.check((mant, exp) == (-(1 << 31), 0), label + " for v <= 0")
            return
        error = abs(mant - (math.log2(x) + q - 32) * 65536)
        tally.record(op, error, (x, q))
        tally.check(exp == 0 and error <= LOG2_BOUND, f"{label} error {error:.3f} LSB")
        return

    if op == RCP:
        if x == 0:
            tally.check((mant, exp) == (0x7FFFFFFF, 127), label + " for v = 0")
            return
        if x < 0:
            positive = newton_op(RCP, -x, q) if x != -(1 << 63) else None
            if positive is not None:
                tally.check((mant, exp) == (-positive[0], positive[1]), label + " not -RCP(|v|)")
        true = 1.0 / abs(v)
        mant = abs(mant)
        bound = RCP_BOUND
    elif op == RSQ:
        if x <= 0:
            tally.check((mant, exp) == (0x7FFFFFFF, 127), label + " for v <= 0")
            return
        true = 1.0 / math.sqrt(v)
        bound = RSQ_BOUND
    else:
        if v > 600:
            tally.check((mant, exp) == (0x7FFFFFFF, 127), label + " for a large v")
            return
        if v < -600:
            tally.check((mant, exp) == (0, 0), label + " for a large negative v")
            return
        true = 2.0 ** v
        bound = EXP2_BOUND

    if true >= LARGEST * (1 + bound):
        tally.check((mant, exp) == (0x7FFFFFFF, 127), label + " should saturate")
        return
    if true < SMALLEST * (1 - bound):
        tally.check((mant, exp) == (0, 0), label + " should underflow to 0")
        return
    if (mant, exp) in ((0x7FFFFFFF, 127), (0, 0)):
        tally.check(true > LARGEST * (1 - bound) or true < SMALLEST * (1 + bound),
                    label + " saturated in range")
        return
    tally.check(1 << 30 <= mant < 1 << 31, label + " not normalized")
    error = abs(value_of(mant, exp) / true - 1)
    tally.record(op, error, (x, q))
    tally.check(error < bound, f"{label} relative error {error:.3e}")


def random_operand(rng, op):
    length = rng.randint(1, 64)
    x = rng.getrandbits(length) | (1 << (length - 1))
    if op == EXP2:
        q = max(-256, min(255, rng.randint(-40, 9) + 33 - length))
    else:
        q = rng.randint(-256, 255)
    if rng.random() < 0.25:
        x = -x
    return ((x + (1 << 63)) % (1 << 64)) - (1 << 63), q


def check_exact(tally):
    one = 1 << 32
    tally.check(newton_op(RCP, one, 0) == (1 << 30, -14), "RCP(1.0) is not (0x40000000, -14)")
    tally.check(newton_op(RSQ, one, 0) == (1 << 30, -14), "RSQ(1.0) is not (0x40000000, -14)")
    tally.check(newton_op(EXP2, 0, 0) == (1 << 30, -14), "EXP2(0) is not (0x40000000, -14)")
    tally.check(newton_op(LOG2, one, 0) == (0, 0), "LOG2(1.0) is not 0")
    for shift in range(64):
        for q in range(-256, 256, 7):
            x = 1 << shift
            if shift == 63:
                x = -x
            v = math.ldexp(abs(x), q - 32)
            exponent = shift + q - 32
            mant, exp = newton_op(RCP, x, q)
            if -142 < exponent < 114:
                tally.check(value_of(abs(mant), exp) * v == 1.0, f"RCP of 2^{exponent} not exact")
            if x < 0:
                continue
            if -282 <= exponent <= 228:
                mant, exp = newton_op(RSQ, x, q)
                scale = 1.0 / math.sqrt(v)
                if exponent % 2 == 0:
                    tally.check(value_of(mant, exp) == scale, f"RSQ of 2^{exponent} not exact")
                else:
                    tally.check(mant == newton.RSQ_HALF_ROOT, f"RSQ of 2^{exponent} not rounded")
            mant, exp = newton_op(LOG2, x, q)
            tally.check((mant, exp) == (exponent << 16, 0), f"LOG2 of 2^{exponent} not exact")
    for integer in range(-114, 142):
        mant, exp = newton_op(EXP2, integer << 32, 0)
        tally.check((mant, exp) == (1 << 30, integer - 14), f"EXP2({integer}) not exact")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=20000, help="random operands per operation")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break-table", action="store_true",
                        help="offset one reciprocal seed, to see the test fail")
    args = parser.parse_args()

    if args.break_table:
        newton.RCP_TABLE[37] += 24

    tally = Tally()
    rng = random.Random(args.seed)
    check_exact(tally)
    for op in (RCP, RSQ, LOG2, EXP2):
        for _ in range(args.count):
            check_operand(tally, op, *random_operand(rng, op))
        # dense sweep of the mantissa at E = 0
        for step in range(4096):
            x = ((1 << 31) + (step << 19) + rng.getrandbits(19)) << 1
            check_operand(tally, op, x, 0 if op != EXP2 else rng.randint(-8, 8))
        for x, q in ((0, 0), (-1, 0), (1, -256), (1, 255), ((1 << 63) - 1, 255), (-(1 << 63), 255),
                     (-(1 << 63), -256), ((1 << 63) - 1, -256)):
            check_operand(tally, op, x, q)

    for op, bound in ((RCP, RCP_BOUND), (RSQ, RSQ_BOUND), (EXP2, EXP2_BOUND)):
        worst = tally.worst[op]
        print(f"{newton.OP_NAMES[op]}: largest relative error 2^{math.log2(worst):.2f} "
              f"at {tally.worst_operand[op]}, bound 2^{math.log2(bound):.0f}")
    print(f"LOG2: largest error {tally.worst[LOG2]:.3f} LSB at {tally.worst_operand[LOG2]}, "
          f"bound {LOG2_BOUND} LSB")
    print(f"test_model: {tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
