# Kelvin-ARU numerics model

from dataclasses import dataclass
from fractions import Fraction

LANES = 16
WEIGHTS = [i + 1 for i in range(LANES)]
WEIGHT_LOG = [(w - 1).bit_length() for w in WEIGHTS]

NAN = 0x7FC0
NEGATIVE_ZERO = 0x8000
INF_SIGNIFICAND = 0xBF
GUARD_BITS = 8
EXT_GUARD_BITS = 2
TOLERANCE_GRID = 11

EXT_ZERO = (0, 0, 0)
TOL_ZERO = (0, 0)


# BF16 fields

def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, x & 0x7F


def bf16_is_nan(x):
    _, e, f = bf16_fields(x)
    return e == 255 and f != 0


def bf16_is_inf(x):
    _, e, f = bf16_fields(x)
    return e == 255 and f == 0


def bf16_value(x):
    """Exact value of a finite BF16 pattern as a Fraction."""
    s, e, f = bf16_fields(x)
    if e == 255:
        raise ValueError("not finite: %04x" % x)
    if e == 0:
        magnitude = Fraction(f) * Fraction(2) ** -133
    else:
        magnitude = Fraction(128 + f) * Fraction(2) ** (e - 134)
    return -magnitude if s else magnitude


def bf16_round(value):
    """Round an exact Fraction to BF16, nearest even, with overflow to Inf."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # find the quantum of the result
    top_exponent = (magnitude.numerator.bit_length()
                    - magnitude.denominator.bit_length())
    if Fraction(2) ** top_exponent > magnitude:
        top_exponent -= 1
    quantum = max(top_exponent - 7, -133)

    # round to a multiple of the quantum
    scaled = magnitude / Fraction(2) ** quantum
    m = scaled.numerator // scaled.denominator
    remainder = scaled - m
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and m & 1):
        m += 1
    if m == 256:
        m = 128
        quantum += 1

    # encode
    if m < 128:
        return (sign << 15) | m
    e = quantum + 134
    if e >= 255:
        return (sign << 15) | 0x7F80
    return (sign << 15) | (e << 7) | (m - 128)


def bf16_add(a, b):
    """Lane adder: exact sum, one rounding to nearest even."""
    if bf16_is_nan(a) or bf16_is_nan(b):
        return NAN
    if bf16_is_inf(a) and bf16_is_inf(b):
        return a if a == b else NAN
    if bf16_is_inf(a):
        return a
    if bf16_is_inf(b):
        return b

    total = bf16_value(a) + bf16_value(b)
    if total == 0:
        return NEGATIVE_ZERO if a == NEGATIVE_ZERO and b == NEGATIVE_ZERO else 0
    return bf16_round(total)


# Checksum tree

@dataclass(frozen=True)
class BeatChecksum:
    total: int
    exponent: int
    special: bool


def tree_decode(x, output_tree):
    """Return (sign, significand, exponent, special) of one element."""
    s, e, f = bf16_fields(x)
    if e == 0:
        return s, f, 1, False
    if e < 255:
        return s, 128 + f, e, False
    if not output_tree:
        return s, 128 + f, 255, True
    if f == 0:
        return s, INF_SIGNIFICAND, 255, False
    return s, 0, 1, True


def beat_checksum(elements, output_tree=False):
    """Tree sum of one beat. special is the unchecked flag of an input tree
    and the out_nan flag of the output tree."""
    decoded = [tree_decode(x, output_tree) for x in elements]
    exponent = max(d[2] for d in decoded)
    special = any(d[3] for d in decoded)

    # align weighted products and add
    total = 0
    for (s, m, ee, _), w in zip(decoded, WEIGHTS):
        shift = exponent - ee
        aligned = ((w * m) << GUARD_BITS) >> shift if shift < 21 else 0
        total += -aligned if s else aligned
    return BeatChecksum(total, exponent, special)


def beat_value(checksum):
    return Fraction(checksum.total) * Fraction(2) ** (checksum.exponent - 142)


# Extended format (sign, X, M)

def ext_from_beat(checksum):
    t = checksum.total
    if t == 0:
        return EXT_ZERO
    n = abs(t).bit_length() - 1
    return (1 if t < 0 else 0, checksum.exponent + 369 + n, abs(t) << (31 - n))


def ext_value(a):
    sign, x, m = a
    magnitude = Fraction(m) * Fraction(2) ** (x - 542)
    return -magnitude if sign else magnitude


def ext_negate(a):
    sign, x, m = a
    return a if m == 0 else (1 - sign, x, m)


def ext_add(a, b):
    """Ext adder: align with 2 guard bits, exact add, truncate to 32 bits."""
    if (b[1], b[2]) > (a[1], a[2]):
        a, b = b, a
    sign_a, x_a, m_a = a
    sign_b, x_b, m_b = b

    # align smaller operand
    shift = x_a - x_b
    aligned = (m_b << EXT_GUARD_BITS) >> shift if shift < 34 else 0

    # add magnitudes
    if sign_a == sign_b:
        r = (m_a << EXT_GUARD_BITS) + aligned
    else:
        r = (m_a << EXT_GUARD_BITS) - aligned
    if r == 0:
        return EXT_ZERO

    # normalize and truncate
    if r >> 34:
        return sign_a, x_a + 1, r >> 3
    k = 33 - (r.bit_length() - 1)
    return sign_a, x_a - k, (r << k) >> EXT_GUARD_BITS


def ext_subtract(a, b):
    return ext_add(a, ext_negate(b))


def ext_signature(a):
    sign, x, m = a
    if m == 0:
        return 0
    return (sign << 31) | (x << 21) | ((m >> 10) & 0x1FFFFF)


# Tolerance format (X, S)

def tol_value(a):
    x, s = a
    return Fraction(s) * Fraction(2) ** (x - 526)


def tol_from_terms(exponents):
    """Sum powers of two on an 11-bit grid below the largest, rounding up."""
    if not exponents:
        return TOL_ZERO
    top = max(exponents)
    q = 0
    for k in exponents:
        gap = top - k
        q += 1 << (TOLERANCE_GRID - gap) if gap <= TOLERANCE_GRID else 1
    n = q.bit_length() - 1
    return top + 500 + n, q << (15 - n)


def tol_add(a, b):
    """Round-up adder: smallest tol value at or above the exact sum."""
    if (b[0], b[1]) > (a[0], a[1]):
        a, b = b, a
    x_a, s_a = a
    x_b, s_b = b
    if s_b == 0:
        return a

    # align with sticky
    shift = x_a - x_b
    if shift >= 16:
        aligned, sticky = 0, 1
    else:
        aligned = s_b >> shift
        sticky = 1 if s_b & ((1 << shift) - 1) else 0

    # add and normalize
    n = s_a + aligned
    x = x_a
    if n >> 16:
        sticky |= n & 1
        n >>= 1
        x += 1

    # round up
    n += sticky
    if n >> 16:
        return x + 1, 0x8000
    return x, n


def tol_signature(a):
    x, s = a
    fraction = (s >> 9) & 0x3F
    if s & 0x1FF:
        fraction += 1
    if fraction >> 6:
        fraction = 0
        x += 1
    return ((x & 0x3FF) << 6) | fraction


def input_tolerance_term(checksum):
    return checksum.exponent + 375, 0x8000


def output_tolerance_terms(elements, checksum):
    """Exponents of the powers of two of one output beat."""
    terms = [checksum.exponent - 136]
    for x, c in zip(elements, WEIGHT_LOG):
        _, e, f = bf16_fields(x)
        if e == 255:
            if f == 0:
                terms.append(127 + c)
        else:
            terms.append(max(e, 1) + c - 135)
    return terms


def magnitude_exceeds(d, tolerance):
    """True when |D| > TOL, compared on the shared exponent scale."""
    _, x_d, m_d = d
    x_t, s_t = tolerance
    if m_d == 0:
        return False
    return (x_d, m_d) > (x_t, s_t << 16)


# Chunk accumulation

class Accumulator:
    """Even and odd partials of one tree, combined at the chunk end."""

    def __init__(self, add, zero):
        self.add = add
        self.partials = [zero, zero]
        self.count = 0

    def push(self, value):
        parity = self.count & 1
        self.partials[parity] = self.add(self.partials[parity], value)
        self.count += 1

    def result(self):
        return self.add(self.partials[0], self.partials[1])


@dataclass
class InputResult:
    """First-pass input results kept per slot."""
    checksum_up: tuple
    checksum_local: tuple
    tolerance_in: tuple
    unchecked: bool


@dataclass
class ChunkResult:
    sums: list
    checksum_up: tuple
    checksum_local: tuple
    checksum_out: tuple
    difference: tuple
    tolerance: tuple
    out_nan: bool
    unchecked: bool
    flagged: bool
    inputs: InputResult

    def signature_words(self):
        return (ext_signature(self.checksum_up),
                ext_signature(self.checksum_local),
                ext_signature(self.checksum_out),
                tol_signature(self.tolerance))


def lane_sums(up_beats, local_beats, step0=False):
    if step0:
        up_beats = [[NEGATIVE_ZERO] * LANES for _ in local_beats]
    return [[bf16_add(u, l) for u, l in zip(up, local)]
            for up, local in zip(up_beats, local_beats)]


def check_inputs(up_beats, local_beats, step0=False):
    """Upstream and local trees of a first pass."""
    if step0:
        up_beats = [[NEGATIVE_ZERO] * LANES for _ in local_beats]
    up_sum = Accumulator(ext_add, EXT_ZERO)
    up_tol = Accumulator(tol_add, TOL_ZERO)
    local_sum = Accumulator(ext_add, EXT_ZERO)
    local_tol = Accumulator(tol_add, TOL_ZERO)
    unchecked = False

    for beat in up_beats:
        checksum = beat_checksum(beat)
        unchecked |= checksum.special
        up_sum.push(ext_from_beat(checksum))
        up_tol.push(input_tolerance_term(checksum))

    for beat in local_beats:
        checksum = beat_checksum(beat)
        unchecked |= checksum.special
        local_sum.push(ext_from_beat(checksum))
        local_tol.push(input_tolerance_term(checksum))

    tolerance_in = tol_add(up_tol.result(), local_tol.result())
    return InputResult(up_sum.result(), local_sum.result(), tolerance_in,
                       unchecked)


def check_outputs(out_beats, inputs):
    """Output tree of one pass and the verdict against stored inputs."""
    out_sum = Accumulator(ext_add, EXT_ZERO)
    out_tol = Accumulator(tol_add, TOL_ZERO)
    out_nan = False

    for beat in out_beats:
        checksum = beat_checksum(beat, output_tree=True)
        out_nan |= checksum.special
        out_sum.push(ext_from_beat(checksum))
        out_tol.push(tol_from_terms(output_tolerance_terms(beat, checksum)))

    checksum_out = out_sum.result()
    total_in = ext_add(inputs.checksum_up, inputs.checksum_local)
    difference = ext_subtract(checksum_out, total_in)
    tolerance = tol_add(out_tol.result(), inputs.tolerance_in)
    flagged = out_nan or magnitude_exceeds(difference, tolerance)
    return ChunkResult(list(out_beats), inputs.checksum_up,
                       inputs.checksum_local, checksum_out, difference,
                       tolerance, out_nan, inputs.unchecked, flagged, inputs)


def check_chunk(up_beats, local_beats, step0=False, out_beats=None):
    """Whole first pass. out_beats replaces the lane sums to model a fault."""
    if out_beats is None:
        out_beats = lane_sums(up_beats, local_beats, step0)
    inputs = check_inputs(up_beats, local_beats, step0)
    return check_outputs(out_beats, inputs)


def signature_word3(chunk_id, code, replay_count, framing, order, tol16):
    return ((chunk_id & 0xFF) << 24) | ((code & 0xF) << 20) | \
        ((replay_count & 3) << 18) | (framing << 17) | (order << 16) | tol16


# Beat packing

def pack_beat(elements):
    word = 0
    for i, x in enumerate(elements):
        word |= (x & 0xFFFF) << (16 * i)
    return word


def unpack_beat(word):
    return [(word >> (16 * i)) & 0xFFFF for i in range(LANES)]
