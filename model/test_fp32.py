#!/usr/bin/env python3
"""Binary32 model tests."""

import random
import sys
import unittest
from fractions import Fraction

import fp32

F = fp32.from_float


def check_fma(a, b, c, expected, neg_prod=False, neg_addend=False):
    got = fp32.fma(a, b, c, neg_prod, neg_addend)
    if got != expected:
        raise AssertionError("fma(%08x, %08x, %08x, %d, %d) = %08x, expected %08x"
                             % (a, b, c, neg_prod, neg_addend, got, expected))


def check_rcp(a, expected):
    got = fp32.rcp_seed(a)
    if got != expected:
        raise AssertionError("rcp_seed(%08x) = %08x, expected %08x" % (a, got, expected))


def check_cmple(a, b, expected):
    got = fp32.cmple(a, b)
    if got != expected:
        raise AssertionError("cmple(%08x, %08x) = %s, expected %s" % (a, b, got, expected))


def reference_fma(a, b, c, neg_prod=False, neg_addend=False):
    """Second, slower FMA: Fraction value, then rounding by repeated scaling."""
    a, b, c = fp32.flush(a), fp32.flush(b), fp32.flush(c)
    if any(fp32.is_nan(x) for x in (a, b, c)):
        return fp32.QNAN
    if not (fp32.is_finite(a) and fp32.is_finite(b) and fp32.is_finite(c)):
        return None
    product = fp32.to_fraction(a) * fp32.to_fraction(b)
    addend = fp32.to_fraction(c)
    if neg_prod:
        product = -product
    if neg_addend:
        addend = -addend
    value = product + addend
    if value == 0:
        product_negative = (((a ^ b) >> 31) ^ int(neg_prod)) == 1
        addend_negative = ((c >> 31) ^ int(neg_addend)) == 1
        product_zero = fp32.is_zero(a) or fp32.is_zero(b)
        both = product_zero and fp32.is_zero(c) and product_negative and addend_negative
        return fp32.SIGN if both else 0
    sign = fp32.SIGN if value < 0 else 0
    magnitude = abs(value)
    exp = 0
    while magnitude >= 2:
        magnitude /= 2
        exp += 1
    while magnitude < 1:
        magnitude *= 2
        exp -= 1
    scaled = magnitude * (1 << 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exp += 1
    if exp + 127 >= 255:
        return sign | fp32.PINF
    if exp + 127 <= 0:
        return sign
    return sign | ((exp + 127) << 23) | (whole - (1 << 23))


class DirectedFma(unittest.TestCase):

    def test_double_rounding_triple(self):
        check_fma(0x3F800001, 0x3F7FFFFE, 0x4B800001, 0x4B800001)

    def test_double_precision_fma_rounds_twice(self):
        # exact 2^24 + 3 - 2^-46 rounds in double to the tie 2^24 + 3, then to even
        self.assertEqual(fp32.fma_double(0x3F800001, 0x3F7FFFFE, 0x4B800001), 0x4B800002)

    def test_result_below_normal_flushed(self):
        check_fma(0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000)

    def test_nan_operands(self):
        for nan in (0x7FC00000, 0x7F800001, 0xFFFFFFFF):
            check_fma(nan, F(1.0), F(1.0), fp32.QNAN)
            check_fma(F(1.0), nan, F(1.0), fp32.QNAN)
            check_fma(F(1.0), F(1.0), nan, fp32.QNAN, neg_addend=True)
            check_fma(fp32.PINF, F(1.0), nan, fp32.QNAN)

    def test_inf_times_zero(self):
        check_fma(fp32.PINF, 0, F(1.0), fp32.QNAN)
        check_fma(0x80000000, fp32.NINF, fp32.PINF, fp32.QNAN)
        check_fma(fp32.PINF, 0x00000001, F(1.0), fp32.QNAN)

    def test_inf_minus_inf(self):
        check_fma(fp32.PINF, F(1.0), fp32.NINF, fp32.QNAN)
        check_fma(fp32.PINF, F(1.0), fp32.PINF, fp32.QNAN, neg_addend=True)
        check_fma(fp32.PINF, F(1.0), fp32.PINF, fp32.QNAN, neg_prod=True)
        check_fma(fp32.PINF, F(1.0), fp32.PINF, fp32.NINF, neg_prod=True, neg_addend=True)

    def test_infinite_results(self):
        check_fma(fp32.PINF, F(-2.0), F(1.0), fp32.NINF)
        check_fma(F(3.0), F(5.0), fp32.NINF, fp32.NINF)
        check_fma(F(3.0), F(5.0), fp32.NINF, fp32.PINF, neg_addend=True)
        check_fma(fp32.NINF, F(-1.0), F(1e30), fp32.NINF, neg_prod=True)

    def test_zero_signs(self):
        pz, nz = 0, 0x80000000
        check_fma(pz, pz, nz, pz)
        check_fma(nz, pz, nz, nz)
        check_fma(pz, F(-1.0), nz, nz)
        check_fma(pz, F(1.0), nz, nz, neg_prod=True)
        check_fma(nz, F(1.0), pz, nz, neg_addend=True)
        check_fma(nz, F(1.0), nz, pz, neg_addend=True)
        check_fma(F(1.0), F(1.0), F(-1.0), pz)
        check_fma(F(1.0), F(1.0), F(1.0), pz, neg_addend=True)
        check_fma(F(-1.0), F(1.0), F(1.0), pz)
        check_fma(F(2.0), F(0.5), F(1.0), pz, neg_prod=True)

    def test_overflow(self):
        check_fma(0x7F7FFFFF, F(2.0), 0, fp32.PINF)
        check_fma(0x7F7FFFFF, F(-2.0), 0, fp32.NINF)
        check_fma(0x7F7FFFFF, F(1.0), 0x73000000, fp32.PINF)
        check_fma(0x7F7FFFFF, F(1.0), 0x72FFFFFF, 0x7F7FFFFF)
        check_fma(0x7F7FFFFF, F(1.0), 0x73000000, fp32.NINF, neg_prod=True, neg_addend=True)

    def test_underflow_boundary(self):
        check_fma(0x1A000000, 0x1A000000, 0x00800000, 0x00000000, neg_prod=True)
        check_fma(0x1A000000, 0x19800000, 0x00800000, 0x00800000, neg_prod=True)
        check_fma(0x19800000, 0x19800000, 0x00800000, 0x00800000, neg_prod=True)
        check_fma(0x1A000000, 0x1A000000, 0x80800000, 0x80000000)
        check_fma(0x00800000, F(0.5), 0, 0x00000000)
        check_fma(0x00800000, F(-0.5), 0, 0x80000000)
        check_fma(0x00800001, F(1.0), 0x80800000, 0x00000000)

    def test_subnormal_operands(self):
        check_fma(0x00000001, F(1e30), 0, 0)
        check_fma(0x80000001, F(1e30), 0x80000000, 0x80000000)
        check_fma(F(1.0), F(1.0), 0x00400000, F(1.0))
        check_fma(0x007FFFFF, F(2.0), 0x00400000, 0)


class RandomFma(unittest.TestCase):

    def test_against_fraction_reference(self):
        rng = random.Random(5)
        count = 0
        for _ in range(20000):
            if rng.random() < 0.5:
                a, b, c = (rng.getrandbits(32) for _ in range(3))
            else:
                ea = rng.randint(100, 154)
                a = (rng.getrandbits(1) << 31) | (ea << 23) | rng.getrandbits(23)
                b = (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | rng.getrandbits(23)
                p = fp32.fma(a, b, 0)
                c = (p ^ (fp32.SIGN if rng.random() < 0.5 else 0)) + rng.randint(-2, 2)
                c &= 0xFFFFFFFF
            flags = rng.getrandbits(2)
            expected = reference_fma(a, b, c, bool(flags & 1), bool(flags & 2))
            if expected is None:
                continue
            check_fma(a, b, c, expected, bool(flags & 1), bool(flags & 2))
            count += 1
        print("\n    %d random FMAs agree with the Fraction reference" % count, end=" ")


class Reciprocal(unittest.TestCase):

    def test_special_operands(self):
        check_rcp(0, fp32.PINF)
        check_rcp(0x80000000, fp32.NINF)
        check_rcp(0x00000001, fp32.PINF)
        check_rcp(0x80400000, fp32.NINF)
        check_rcp(fp32.PINF, 0)
        check_rcp(fp32.NINF, 0x80000000)
        check_rcp(0x7F800001, fp32.QNAN)
        check_rcp(0xFFC00000, fp32.QNAN)

    def test_exponent_range(self):
        check_rcp(0x7E800000, 0)
        check_rcp(0x7F000000, 0)
        check_rcp(0xFE800000, 0x80000000)
        check_rcp(0x7E7FFFFF, 0x00800000 | (fp32.RCP_TABLE[127] << 15))
        check_rcp(0x00800000, (252 << 23) | (fp32.RCP_TABLE[0] << 15))
        check_rcp(F(1.0), (126 << 23) | (254 << 15))
        check_rcp(F(-3.0), 0x80000000 | (125 << 23) | (fp32.RCP_TABLE[64] << 15))

    def test_table(self):
        self.assertEqual(fp32.RCP_TABLE[0], 254)
        self.assertEqual(fp32.RCP_TABLE[127], 1)
        for index, value in enumerate(fp32.RCP_TABLE):
            exact = 256 * (2 / (1 + (index + 0.5) / 128) - 1)
            self.assertLessEqual(abs(value - exact), 0.5)

    def test_seed_accuracy(self):
        # seed within 2^-7 of 1/a over every table interval
        for index in range(128):
            for low in (0, 0xFFFF):
                a = 0x3F800000 | (index << 16) | low
                error = abs(fp32.to_float(fp32.rcp_seed(a)) * fp32.to_float(a) - 1.0)
                self.assertLess(error, 2.0 ** -7, "index %d" % index)

    def test_two_newton_steps(self):
        rng = random.Random(9)
        worst = 0.0
        for _ in range(2000):
            a = (rng.getrandbits(1) << 31) | (rng.randint(2, 250) << 23) | rng.getrandbits(23)
            y = fp32.rcp_seed(a)
            for _ in range(2):
                e = fp32.fma(a, y, fp32.ONE, neg_prod=True)
                y = fp32.fma(y, e, y)
            error = abs(fp32.to_fraction(y) * fp32.to_fraction(a) - 1)
            worst = max(worst, float(error))
        self.assertLess(worst, 2.0 ** -22)
        print("\n    worst relative error after two Newton steps %.3g" % worst, end=" ")


class Compare(unittest.TestCase):

    def test_ordered(self):
        check_cmple(F(1.0), F(2.0), True)
        check_cmple(F(2.0), F(1.0), False)
        check_cmple(F(-2.0), F(-1.0), True)
        check_cmple(F(-1.0), F(-2.0), False)
        check_cmple(F(3.0), F(3.0), True)
        check_cmple(fp32.NINF, F(-1e38), True)
        check_cmple(F(1e38), fp32.PINF, True)
        check_cmple(fp32.PINF, fp32.PINF, True)

    def test_signed_zero_equal(self):
        check_cmple(0x80000000, 0, True)
        check_cmple(0, 0x80000000, True)

    def test_nan_false(self):
        for nan in (fp32.QNAN, 0x7F800001, 0xFFC00000):
            check_cmple(nan, F(1.0), False)
            check_cmple(F(1.0), nan, False)
            check_cmple(nan, nan, False)
            check_cmple(fp32.NINF, nan, False)

    def test_subnormal_kept(self):
        check_cmple(0x00000001, 0, False)
        check_cmple(0, 0x00000001, True)


class ChecksCatchErrors(unittest.TestCase):
    """Every check above must fail on a wrong expected value."""

    def test_check_fma_fails(self):
        with self.assertRaises(AssertionError):
            check_fma(0x3F800001, 0x3F7FFFFE, 0x4B800001, 0x4B800002)

    def test_check_rcp_fails(self):
        with self.assertRaises(AssertionError):
            check_rcp(0, 0)

    def test_check_cmple_fails(self):
        with self.assertRaises(AssertionError):
            check_cmple(fp32.QNAN, fp32.QNAN, True)

    def test_reference_disagrees_with_wrong_rounding(self):
        # truncation instead of nearest even must be caught by the reference
        a, b, c = F(1.0), F(1.0), 0x33800001
        truncated = F(1.0)
        with self.assertRaises(AssertionError):
            self.assertEqual(reference_fma(a, b, c), truncated)

    def test_table_check_fails(self):
        table = list(fp32.RCP_TABLE)
        table[5] += 1
        with self.assertRaises(AssertionError):
            for index, value in enumerate(table):
                exact = 256 * (2 / (1 + (index + 0.5) / 128) - 1)
                self.assertLessEqual(abs(value - exact), 0.5)


def run(modules):
    suite = unittest.TestSuite()
    for module in modules:
        suite.addTests(unittest.defaultTestLoader.loadTestsFromModule(module))
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


if __name__ == "__main__":
    sys.exit(run([sys.modules[__name__]]))
