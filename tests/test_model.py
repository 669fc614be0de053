# Numerics and sequencer model tests

import bisect
import os
import random
import sys
import unittest
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import aru_model as m
import make_vectors
import ring_model as r

CASES = os.path.join(ROOT, "tests", "cases")
TWO = Fraction(2)


def say(text):
    sys.stderr.write("  %s\n" % text)
    sys.stderr.flush()


# Exact reference arithmetic

def exact(x):
    e = (x >> 7) & 0xFF
    f = x & 0x7F
    value = Fraction(f, 1 << 133) if e == 0 else (128 + f) * TWO ** (e - 134)
    return -value if x >> 15 else value


POSITIVE_VALUES = [exact(p) for p in range(0x7F80)]
OVERFLOW = TWO ** 128 - TWO ** 119


def reference_round(value):
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    if magnitude >= OVERFLOW:
        return sign | 0x7F80
    i = bisect.bisect_left(POSITIVE_VALUES, magnitude)
    if i < len(POSITIVE_VALUES) and POSITIVE_VALUES[i] == magnitude:
        return sign | i
    if i == len(POSITIVE_VALUES):
        return sign | (i - 1)
    below = magnitude - POSITIVE_VALUES[i - 1]
    above = POSITIVE_VALUES[i] - magnitude
    if below < above or (below == above and (i - 1) % 2 == 0):
        return sign | (i - 1)
    return sign | i


def reference_add(a, b):
    nan_a = (a & 0x7F80) == 0x7F80 and a & 0x7F
    nan_b = (b & 0x7F80) == 0x7F80 and b & 0x7F
    inf_a = (a & 0x7FFF) == 0x7F80
    inf_b = (b & 0x7FFF) == 0x7F80
    if nan_a or nan_b or (inf_a and inf_b and a != b):
        return 0x7FC0
    if inf_a or inf_b:
        return a if inf_a else b
    total = exact(a) + exact(b)
    if total == 0:
        return 0x8000 if a == 0x8000 and b == 0x8000 else 0
    return reference_round(total)


def tree_value(x):
    """Element value as the output tree takes it."""
    if (x & 0x7FFF) == 0x7F80:
        value = m.INF_SIGNIFICAND * TWO ** 121
        return -value if x >> 15 else value
    if (x & 0x7F80) == 0x7F80:
        return Fraction(0)
    return exact(x)


def random_finite(rng, low=0, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | \
        rng.getrandbits(7)


# Bound analysis

class Analysis:
    """Exact pieces of the error bound of one pass."""

    def __init__(self, up, local, step0=False, out=None):
        if step0:
            up = [[m.NEGATIVE_ZERO] * 16 for _ in local]
        self.result = m.check_chunk(up, local, False, out)
        self.lane_error = Fraction(0)
        self.element_bound = Fraction(0)
        self.tree_bound = Fraction(0)
        self.term_sum = Fraction(0)
        for u_beat, l_beat, o_beat in zip(up, local, self.result.sums):
            for i in range(16):
                w = m.WEIGHTS[i]
                self.lane_error += w * (tree_value(o_beat[i]) - exact(u_beat[i])
                                        - exact(l_beat[i]))
            out_checksum = m.beat_checksum(o_beat, output_tree=True)
            terms = m.output_tolerance_terms(o_beat, out_checksum)
            self.element_bound += sum(TWO ** k for k in terms[1:])
            for beat, tree in ((u_beat, False), (l_beat, False),
                               (o_beat, True)):
                e = m.beat_checksum(beat, output_tree=tree).exponent
                self.tree_bound += TWO ** (e - 136)
        self.term_sum = self.element_bound + self.tree_bound
        self.difference = m.ext_value(self.result.difference)
        self.tolerance = m.tol_value(self.result.tolerance)

    def ratio(self):
        return float(abs(self.difference) / self.tolerance)


class BoundCase(unittest.TestCase):
    worst = [0.0, ""]

    def assert_clean(self, name, up, local, step0=False):
        a = Analysis(up, local, step0)
        self.assertFalse(a.result.unchecked, name)
        self.assertFalse(a.result.flagged, "%s: clean chunk flagged, "
                         "|D|/TOL = %.4f" % (name, a.ratio()))
        self.assertLessEqual(abs(a.lane_error), a.element_bound,
                             "%s: lane rounding beyond element terms" % name)
        self.assertLessEqual(abs(a.difference - a.lane_error),
                             a.tree_bound / 4,
                             "%s: tree and ext error beyond a quarter of "
                             "the tree terms" % name)
        self.assertGreaterEqual(a.tolerance, a.term_sum, name)
        if a.ratio() > BoundCase.worst[0]:
            BoundCase.worst[:] = [a.ratio(), name]
        return a


# Lane adder

class TestLaneAdder(unittest.TestCase):

    def test_special_pairs(self):
        values = list(make_vectors.SPECIAL) + [0x0002, 0x8002, 0x7F7E, 0x0081,
                                               0x3F81, 0xBF81, 0x3B80, 0x4380]
        count = 0
        for a in values:
            for b in values:
                self.assertEqual(m.bf16_add(a, b), reference_add(a, b),
                                 "%04x + %04x" % (a, b))
                count += 1
        say("lane adder: %d special pairs match exact rounding" % count)

    def test_random_pairs(self):
        rng = random.Random(7)
        for n in range(10000):
            a = rng.getrandbits(16)
            if n % 2:
                e = (a >> 7) & 0xFF
                b = random_finite(rng, max(0, e - 10), min(254, e + 10))
            else:
                b = rng.getrandbits(16)
            self.assertEqual(m.bf16_add(a, b), reference_add(a, b),
                             "%04x + %04x" % (a, b))
        say("lane adder: 10000 random pairs match exact rounding")

    def test_rules(self):
        self.assertEqual(m.bf16_add(0x3F80, 0xBF80), 0x0000)
        self.assertEqual(m.bf16_add(0x8000, 0x8000), 0x8000)
        self.assertEqual(m.bf16_add(0x0000, 0x8000), 0x0000)
        self.assertEqual(m.bf16_add(0x7F80, 0xFF80), m.NAN)
        self.assertEqual(m.bf16_add(0xFFC1, 0x3F80), m.NAN)
        self.assertEqual(m.bf16_add(0x7F7F, 0x7B00), 0x7F80)
        self.assertEqual(m.bf16_add(0x7F7F, 0x7A80), 0x7F7F)
        self.assertEqual(m.bf16_add(0x007F, 0x0001), 0x0080)
        say("lane adder: signed zero, NaN, overflow and subnormal rules hold")

    def test_reference_rejects_wrong_adder(self):
        # Round toward zero must disagree with the reference somewhere.
        def truncating(a, b):
            total = exact(a) + exact(b)
            result = reference_round(total)
            if result & 0x7FFF not in (0, 0x7F80) and abs(exact(result)) > abs(total):
                result -= 1
            return result
        rng = random.Random(3)
        misses = sum(truncating(a, b) != reference_add(a, b) for a, b in
                     ((random_finite(rng), random_finite(rng))
                      for _ in range(500)))
        self.assertGreater(misses, 0)
        say("lane adder: reference catches a truncating adder (%d of 500)"
            % misses)


# Checksum tree and ext adder

class TestTreeAndExt(unittest.TestCase):

    def test_tree_truncation(self):
        rng = random.Random(11)
        for n in range(3000):
            if n % 2:
                beat = [random_finite(rng) for _ in range(16)]
            else:
                base = rng.randint(1, 254)
                beat = [random_finite(rng, max(0, base - 12), base)
                        for _ in range(16)]
            checksum = m.beat_checksum(beat)
            weighted = sum(w * exact(x) for w, x in zip(m.WEIGHTS, beat))
            error = abs(m.beat_value(checksum) - weighted)
            step = TWO ** (checksum.exponent - 142)
            self.assertLess(error, 15 * step)
            self.assertLess(abs(checksum.total), 1 << 25)
            shifts = [checksum.exponent - max(1, (x >> 7) & 0xFF) for x in beat]
            if max(shifts) <= 8:
                self.assertEqual(error, 0)
        say("tree: 3000 beats within 15 units of 2^(E-142)")

    def test_tree_decode(self):
        out = m.beat_checksum([0x7F80] + [0] * 15, output_tree=True)
        self.assertEqual((out.total, out.exponent, out.special),
                         (0xBF << 8, 255, False))
        out = m.beat_checksum([0x7FC0] * 16, output_tree=True)
        self.assertEqual((out.total, out.exponent, out.special), (0, 1, True))
        self.assertTrue(m.beat_checksum([0xFF80] + [0] * 15).special)
        self.assertEqual(m.beat_checksum([0x8000] * 16),
                         m.BeatChecksum(0, 1, False))
        say("tree: Inf, NaN, unchecked and -0.0 decode as specified")

    def test_ext_add_bound(self):
        rng = random.Random(5)
        exact_count = 0
        for _ in range(8000):
            a = make_vectors.random_ext(rng)
            b = make_vectors.near_ext(rng, a) if rng.random() < 0.7 else \
                make_vectors.random_ext(rng)
            result = m.ext_add(a, b)
            truth = m.ext_value(a) + m.ext_value(b)
            larger = max((a[1], a[2]), (b[1], b[2]))
            ulp = TWO ** (larger[0] - 542)
            self.assertLess(abs(m.ext_value(result) - truth), Fraction(9, 4) * ulp)
            if result[2]:
                self.assertEqual(result[2] >> 31, 1)
            else:
                self.assertEqual(result, m.EXT_ZERO)
            if truth == m.ext_value(result):
                exact_count += 1
        say("ext add: 8000 sums within 2.25 ulp of the larger operand "
            "(%d exact)" % exact_count)

    def test_ext_cases(self):
        one = m.ext_from_beat(m.BeatChecksum(1 << 20, 142 - 20, False))
        self.assertEqual(one, (0, 511, 1 << 31))
        self.assertEqual(m.ext_subtract(one, one), m.EXT_ZERO)
        self.assertEqual(m.ext_add(one, one), (0, 512, 1 << 31))
        self.assertEqual(m.ext_add(one, m.EXT_ZERO), one)
        self.assertEqual(m.ext_add(m.EXT_ZERO, m.EXT_ZERO), m.EXT_ZERO)
        tiny = (1, 511 - 33, 1 << 31)
        self.assertEqual(m.ext_add(one, tiny), (0, 510, (1 << 32) - 1))
        self.assertEqual(m.ext_signature(one), 511 << 21)
        say("ext add: carry, cancellation, zero and drop cases hold")


# Tolerance arithmetic

class TestToleranceFormat(unittest.TestCase):

    @staticmethod
    def ceiling(value):
        k = value.numerator.bit_length() - value.denominator.bit_length()
        if TWO ** k > value:
            k -= 1
        scaled = value / TWO ** (k - 15)
        s = -(-scaled.numerator // scaled.denominator)
        if s == 1 << 16:
            return k + 512, 1 << 15
        return k + 511, s

    def test_round_up_add_is_ceiling(self):
        rng = random.Random(13)
        for _ in range(8000):
            a = make_vectors.random_tol(rng)
            if rng.random() < 0.6 and a[1]:
                b = (max(376, a[0] - rng.randint(0, 20)),
                     (1 << 15) | rng.getrandbits(15))
            else:
                b = make_vectors.random_tol(rng)
            total = m.tol_value(a) + m.tol_value(b)
            result = m.tol_add(a, b)
            if total == 0:
                self.assertEqual(result, m.TOL_ZERO)
            else:
                self.assertEqual(result, self.ceiling(total))
        say("tol add: 8000 sums equal the exact ceiling")

    def test_beat_terms(self):
        rng = random.Random(17)
        for _ in range(5000):
            terms = [rng.randint(-135, 131) for _ in range(rng.randint(1, 17))]
            if rng.random() < 0.5:
                top = max(terms)
                terms = [rng.randint(top - 14, top) for _ in terms]
            value = m.tol_value(m.tol_from_terms(terms))
            truth = sum(TWO ** k for k in terms)
            self.assertGreaterEqual(value, truth)
            self.assertLessEqual(value - truth,
                                 len(terms) * TWO ** (max(terms) - 11))
        say("tol beat: 5000 term sets rounded up by at most one grid step each")

    def test_signature(self):
        self.assertEqual(m.tol_signature((511, 0x8000)), 511 << 6)
        self.assertEqual(m.tol_signature((511, 0x8001)), (511 << 6) | 1)
        self.assertEqual(m.tol_signature((511, 0xFE01)), 512 << 6)
        rng = random.Random(19)
        for _ in range(2000):
            a = make_vectors.random_tol(rng)
            if not a[1]:
                continue
            word = m.tol_signature(a)
            value = (64 + (word & 63)) * TWO ** ((word >> 6) - 511 - 6)
            self.assertGreaterEqual(value, m.tol_value(a))
            self.assertLess(value - m.tol_value(a), TWO ** (a[0] - 511 - 6))
        say("tol signature: rounded up within one step of 6 fraction bits")


# Clean chunks never flag

def max_rounding_beat(rng, low=20, high=240):
    """Every lane sum exactly half an ulp above an odd significand."""
    up, local = [], []
    for _ in range(16):
        e = rng.randint(low, high)
        up.append((e << 7) | (rng.getrandbits(6) << 1) | 1)
        local.append((e - 8) << 7)
    return up, local


class TestCleanBound(BoundCase):

    @classmethod
    def tearDownClass(cls):
        say("clean bound: largest |D|/TOL %.4f (%s)" % tuple(BoundCase.worst))

    def test_maximum_rounding(self):
        rng = random.Random(23)
        for size in (1, 2, 31, 128):
            pairs = [max_rounding_beat(rng) for _ in range(size)]
            self.assert_clean("max rounding %d" % size, [p[0] for p in pairs],
                              [p[1] for p in pairs])

        # same exponent in every lane and beat
        up = [[(200 << 7) | 1] * 16 for _ in range(128)]
        local = [[192 << 7] * 16 for _ in range(128)]
        self.assert_clean("max rounding one exponent", up, local)

        # only the power-of-two weights round, the rest stay exact
        up = [[(150 << 7) | 1 if i in (0, 1, 3, 7, 15) else 0
               for i in range(16)] for _ in range(64)]
        local = [[142 << 7 if i in (0, 1, 3, 7, 15) else 0
                  for i in range(16)] for _ in range(64)]
        self.assert_clean("max rounding power-of-two lanes", up, local)
        say("clean bound: maximum rounding chunks of 1 to 128 beats pass")

    def test_cancellation(self):
        rng = random.Random(29)
        up, local = [], []
        for _ in range(128):
            u = [random_finite(rng, 200, 230) & 0x7FFF for _ in range(16)]
            l = [x ^ 0x8000 if rng.random() < 0.8 else
                 (x ^ 0x8000) + rng.randint(1, 3) for x in u]
            up.append(u)
            local.append(l)
        self.assert_clean("cancellation in lanes", up, local)

        # large opposite checksums, small output
        up = [[0x7000 | rng.getrandbits(7) for _ in range(16)]
              for _ in range(128)]
        local = [[(x ^ 0x8000) if i % 4 else 0x3F80 for i, x in enumerate(u)]
                 for u in up]
        self.assert_clean("opposite checksums", up, local)
        say("clean bound: cancellation chunks pass")

    def test_wide_spread(self):
        rng = random.Random(31)
        up = [[random_finite(rng, 1 + 16 * i, 14 + 16 * i) for i in range(16)]
              for _ in range(128)]
        local = [[random_finite(rng, 240 - 15 * i, 254 - 15 * i)
                  for i in range(16)] for _ in range(128)]
        self.assert_clean("spread within beats", up, local)

        up, local = [], []
        for k in range(128):
            band = (250, 254) if k % 3 == 0 else (1, 10) if k % 3 == 1 \
                else (120, 130)
            up.append([random_finite(rng, *band) for _ in range(16)])
            local.append([random_finite(rng, *band) for _ in range(16)])
        self.assert_clean("spread across beats", up, local)

        pairs = [max_rounding_beat(rng, 9, 254) for _ in range(128)]
        self.assert_clean("max rounding full range", [p[0] for p in pairs],
                          [p[1] for p in pairs])
        say("clean bound: wide exponent spread passes")

    def test_subnormals(self):
        rng = random.Random(37)
        up = [[rng.getrandbits(7) | (rng.getrandbits(1) << 15)
               for _ in range(16)] for _ in range(128)]
        local = [[rng.getrandbits(7) | (rng.getrandbits(1) << 15)
                  for _ in range(16)] for _ in range(128)]
        self.assert_clean("subnormal pairs", up, local)
        local = [[random_finite(rng, 0, 3) for _ in range(16)]
                 for _ in range(128)]
        self.assert_clean("subnormal and small normal", up, local)
        self.assert_clean("all zero", [[0] * 16], [[0x8000] * 16])
        say("clean bound: subnormal chunks pass")

    def test_overflow_to_inf(self):
        rng = random.Random(41)
        up = [[0x7F7F] * 16 for _ in range(128)]
        local = [[0x7F7F] * 16 for _ in range(128)]
        self.assert_clean("both maximum", up, local)
        up = [[random_finite(rng, 254, 254) & 0x7FFF for _ in range(16)]
              for _ in range(32)]
        local = [[random_finite(rng, 250, 254) & 0x7FFF for _ in range(16)]
                 for _ in range(32)]
        self.assert_clean("random overflow", up, local)
        say("clean bound: overflow from large sums passes")

    def test_overflow_near_threshold(self):
        # The exact sum 2^128 - 2^119 rounds to Inf, which the output tree
        # takes as 191 x 2^121, an error just below 2^127.
        lanes = (0, 1, 3, 7, 15)
        up = [[0x7F7F if i in lanes else (255 - m.WEIGHT_LOG[i]) << 7 | 1
               for i in range(16)] for _ in range(8)]
        local = [[0x7B00 if i in lanes else (247 - m.WEIGHT_LOG[i]) << 7
                  for i in range(16)] for _ in range(8)]
        self.assert_clean("overflow at the threshold", up, local)

    def test_random_chunks(self):
        rng = random.Random(43)
        for n in range(60):
            size = rng.choice((1, 2, 17, 32, 64, 128))
            low = rng.randint(0, 240)
            high = rng.randint(low, 254)
            up = [[random_finite(rng, low, high) for _ in range(16)]
                  for _ in range(size)]
            local = [[random_finite(rng, low, high) for _ in range(16)]
                     for _ in range(size)]
            self.assert_clean("random %d" % n, up, local, step0=(n % 7 == 0))
        say("clean bound: 60 random chunks of 1 to 128 beats pass")

    def test_check_fails_on_smaller_tolerance(self):
        # Shrink every element term by half to show the data can break a bound.
        saved = m.output_tolerance_terms

        def smaller(elements, checksum):
            terms = saved(elements, checksum)
            return terms[:1] + [k - 1 for k in terms[1:]]

        m.output_tolerance_terms = smaller
        try:
            up = [[(200 << 7) | 1] * 16 for _ in range(16)]
            local = [[192 << 7] * 16 for _ in range(16)]
            result = m.check_chunk(up, local)
        finally:
            m.output_tolerance_terms = saved
        self.assertTrue(result.flagged)
        say("clean bound: maximum rounding flags once the element terms halve")


# Element errors above twice the tolerance flag

def corrupt(up, local, out, beat, lane, sign):
    """Smallest output change at one element whose error exceeds 2 TOL."""
    truth = exact(up[beat][lane]) + exact(local[beat][lane])
    result = m.check_chunk(up, local, False, out)
    target = truth + sign * 2 * m.tol_value(result.tolerance)
    while True:
        value = m.bf16_round(target)
        if value & 0x7FFF == 0x7F80:
            return None
        if abs(exact(value) - truth) <= 2 * m.tol_value(result.tolerance):
            target += sign * abs(target) / 256 + sign * TWO ** -133
            continue
        changed = [list(b) for b in out]
        changed[beat][lane] = value
        result = m.check_chunk(up, local, False, changed)
        if abs(exact(value) - truth) > 2 * m.tol_value(result.tolerance):
            return changed, result
        target = exact(value) + sign * TWO ** -133


class TestDetection(unittest.TestCase):

    def check_detects(self, name, up, local, trials, rng):
        out = m.lane_sums(up, local)
        tried = 0
        for _ in range(trials):
            beat = rng.randrange(len(up))
            lane = rng.randrange(16)
            for sign in (1, -1):
                found = corrupt(up, local, out, beat, lane, sign)
                if found is None:
                    continue
                self.assertTrue(found[1].flagged, "%s: beat %d lane %d sign %d"
                                % (name, beat, lane, sign))
                tried += 1
        self.assertGreater(tried, 0)
        return tried

    def test_random_errors(self):
        rng = random.Random(47)
        count = 0
        for n in range(12):
            size = rng.choice((1, 8, 32, 128))
            low = rng.randint(0, 200)
            up = [[random_finite(rng, low, low + 40) for _ in range(16)]
                  for _ in range(size)]
            local = [[random_finite(rng, low, low + 40) for _ in range(16)]
                     for _ in range(size)]
            count += self.check_detects("random %d" % n, up, local, 4, rng)
        say("detection: %d errors just above 2 TOL flag in random chunks"
            % count)

    def test_errors_against_maximum_rounding(self):
        rng = random.Random(53)
        up = [[(200 << 7) | 1] * 16 for _ in range(128)]
        local = [[192 << 7] * 16 for _ in range(128)]
        count = self.check_detects("max rounding", up, local, 8, rng)
        pairs = [max_rounding_beat(rng) for _ in range(64)]
        count += self.check_detects("max rounding spread",
                                    [p[0] for p in pairs],
                                    [p[1] for p in pairs], 8, rng)
        say("detection: %d errors just above 2 TOL flag against maximum "
            "rounding" % count)

    def test_nan_output(self):
        rng = random.Random(59)
        up = [[random_finite(rng) for _ in range(16)] for _ in range(4)]
        local = [[random_finite(rng) for _ in range(16)] for _ in range(4)]
        for lane in range(16):
            out = m.lane_sums(up, local)
            out[lane % 4][lane] = m.NAN
            result = m.check_chunk(up, local, False, out)
            self.assertTrue(result.flagged and result.out_nan)
        say("detection: a NaN output flags in every lane")

    def test_false_inf(self):
        rng = random.Random(61)
        up = [[random_finite(rng, 100, 160) for _ in range(16)]
              for _ in range(32)]
        local = [[random_finite(rng, 100, 160) for _ in range(16)]
                 for _ in range(32)]
        for lane in range(16):
            for value in (0x7F80, 0xFF80):
                out = m.lane_sums(up, local)
                out[lane][lane] = value
                self.assertTrue(m.check_chunk(up, local, False, out).flagged,
                                "Inf in lane %d" % lane)
        say("detection: a false Inf flags in every lane")

    def test_unchecked(self):
        up = [[0x3F80] * 16]
        local = [[0x3F80] * 15 + [0x7FC0]]
        result = m.check_chunk(up, local)
        self.assertTrue(result.unchecked)
        result = m.check_chunk([[0xFF80] + [0] * 15], [[0] * 16])
        self.assertTrue(result.unchecked)
        say("detection: Inf or NaN in an input marks the chunk unchecked")


# Vectors

GENERATED = {}


def vector_mismatches(name, text):
    if not GENERATED:
        GENERATED.update(make_vectors.all_vectors())
    expected = make_vectors.file_text(name, GENERATED[name])
    return [n for n, (a, b) in enumerate(zip(text.splitlines(),
                                             expected.splitlines()))
            if a != b] + ([] if len(text.splitlines()) ==
                          len(expected.splitlines()) else ["length"])


class TestVectors(unittest.TestCase):

    def read(self, name):
        path = os.path.join(CASES, name)
        with open(path) as handle:
            return handle.read()

    def test_files_are_current(self):
        for name in make_vectors.FIELDS:
            self.assertEqual(vector_mismatches(name, self.read(name)), [],
                             "%s differs from model/make_vectors.py" % name)
        say("vectors: %d files in tests/cases match the generator"
            % len(make_vectors.FIELDS))

    def test_comparison_catches_an_edit(self):
        text = self.read("ext_add.hex")
        lines = text.splitlines()
        lines[5] = lines[5][:-1] + ("0" if lines[5][-1] != "0" else "1")
        self.assertEqual(vector_mismatches("ext_add.hex",
                                           "\n".join(lines) + "\n"), [5])
        say("vectors: an edited line is reported")

    def test_adder_vectors_against_reference(self):
        count = 0
        for line in self.read("bf16_add.hex").splitlines():
            if line.startswith("//"):
                continue
            a, b, total = (int(field, 16) for field in line.split())
            self.assertEqual(reference_add(a, b), total, line)
            count += 1
        say("vectors: %d adder vectors match exact rounding" % count)

    def test_chunk_results_from_beats(self):
        beats = {}
        for line in self.read("chunk_beats.hex").splitlines():
            if line.startswith("//"):
                continue
            fields = line.split()
            chunk = int(fields[0], 16)
            beats.setdefault(chunk, []).append(
                [m.unpack_beat(int(f, 16)) for f in fields[4:7]] +
                [fields[3] == "1"])
        count = 0
        for line in self.read("chunk_results.hex").splitlines():
            if line.startswith("//"):
                continue
            fields = line.split()
            rows = beats[int(fields[0], 16)]
            inputs = m.check_inputs([b[0] for b in rows], [b[1] for b in rows])
            result = m.check_outputs([b[2] for b in rows], inputs)
            words = ["%08x" % w for w in result.signature_words()[:3]]
            self.assertEqual(fields[1], str(int(result.flagged)))
            self.assertEqual(fields[4:7], words)
            self.assertEqual(fields[7], "%04x" % result.signature_words()[3])
            count += 1
        say("vectors: %d chunk results recomputed from their beats" % count)


# Sequencer model

class TestRingModel(unittest.TestCase):

    def test_ring_order(self):
        s = r.Sequencer([r.Chunk(size=32) for _ in range(8)], ring_size=3,
                        ring_pos=1, start_round=30)
        self.assertEqual(s.run(), "done")
        ids = [(c >> 3, c & 7) for c, _ in s.downstream()]
        self.assertEqual(ids, [(30, 1), (30, 0), (30, 2), (31, 1), (31, 0),
                               (31, 2), (0, 1), (0, 0)])
        self.assertEqual([e.code for e in s.events], [r.CLEAN] * 8)
        say("ring: ids follow RING_POS - step and the round wraps at 32")

    def test_retry_limit_two(self):
        chunks = [r.Chunk(size=32, lane_faults={0}, staging_fault=True),
                  r.Chunk(size=32), r.Chunk(size=32), r.Chunk(size=32)]
        s = r.Sequencer(chunks, retry_limit=2, restart_when_idle=True)
        self.assertEqual(s.run(), "done")
        self.assertEqual(s.downstream()[:4], [(0, 0), (1, 0), (0, 1), (0, 2)])
        self.assertEqual([e.code for e in s.events][:4],
                         [r.RETRY, r.CLEAN, r.RETRY, r.FAILED])
        self.assertLessEqual(r.link_occupancy(s), 2)
        say("ring: a second retry opens no newer chunk and the link holds 2")

    def test_replay_clean(self):
        chunks = [r.Chunk(size=17, lane_faults={0}), r.Chunk(size=17),
                  r.Chunk(size=17)]
        s = r.Sequencer(chunks)
        self.assertEqual(s.run(), "done")
        self.assertEqual(s.downstream(), [(0, 0), (1, 0), (0, 1), (8, 0)])
        self.assertEqual([e.code for e in s.events],
                         [r.RETRY, r.CLEAN, r.REPLAY_CLEAN, r.CLEAN])
        say("ring: N, N+1, N again, then the next chunk")

    def test_parity_after_verdict(self):
        chunks = [r.Chunk(size=32, parity_faults={0: "after"}),
                  r.Chunk(size=32)]
        s = r.Sequencer(chunks)
        self.assertEqual(s.run(), "done")
        self.assertEqual([e.code for e in s.events],
                         [r.CLEAN, r.PARITY_RETRY, r.CLEAN, r.REPLAY_CLEAN])
        self.assertLessEqual(r.link_occupancy(s), 2)
        say("ring: a parity error after a clean verdict replays the chunk")

    def test_failed_halts(self):
        chunks = [r.Chunk(size=32, lane_faults={0}), r.Chunk(size=32),
                  r.Chunk(size=32)]
        s = r.Sequencer(chunks, retry_limit=0)
        self.assertEqual(s.run(), "halted")
        self.assertEqual([e.code for e in s.events], [r.FAILED, r.CLEAN])
        s = r.Sequencer(chunks, retry_limit=0, restart_when_idle=True)
        self.assertEqual(s.run(), "done")
        self.assertEqual(s.downstream()[2][0], 0)
        say("ring: FAILED halts, the open chunk ends, RESTART begins again")

    def test_replay_ahead_of_waiting_chunk(self):
        # The upstream of step 1 arrives only after the replay of step 0.
        chunks = [r.Chunk(size=32, lane_faults={0}),
                  r.Chunk(size=32, upstream_from=120)]
        s = r.Sequencer(chunks)
        self.assertEqual(s.run(), "done")
        self.assertEqual(s.downstream(), [(0, 0), (0, 1), (1, 0)])
        say("ring: a replay goes ahead of an opened chunk with no beat in")

    def test_stall_is_reported(self):
        chunks = [r.Chunk(size=32, lane_faults={0}),
                  r.Chunk(size=32, upstream_from=None)]
        s = r.Sequencer(chunks)
        self.assertEqual(s.run(), "stall")
        say("ring: a chunk whose upstream never comes is reported as a stall")

    def test_error_flags(self):
        chunks = [r.Chunk(size=8, order_error=True),
                  r.Chunk(size=8, order_error=True, framing_error=True,
                          lane_faults={0})]
        s = r.Sequencer(chunks)
        self.assertEqual(s.run(), "done")
        self.assertEqual([(e.code, e.error) for e in s.events],
                         [(r.CLEAN, 0), (r.RETRY, 3), (r.REPLAY_CLEAN, 3)])
        say("ring: evt_error is 0 at step 0 and repeats on every pass")

    def test_signature_index(self):
        s = r.Sequencer([r.Chunk(size=1) for _ in range(130)], ring_size=3)
        self.assertEqual(s.run(), "done")
        self.assertEqual(s.opened, 130)
        say("ring: 130 one-beat chunks at RING_SIZE 3 run to the end")


if __name__ == "__main__":
    unittest.main()
