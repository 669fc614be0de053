#!/usr/bin/env python3
# Unit test vectors

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aru_model as m

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(
    __file__))), "tests", "cases")

FIELDS = {
    "bf16_add.hex": "A B SUM",
    "beat_checksum.hex": "TREE BEAT T E FLAG",
    "ext_add.hex": "OP A B RESULT",
    "tol_beat.hex": "BEAT TOL_OUT",
    "tol_add.hex": "A B RESULT",
    "chunk_beats.hex": "CHUNK BEAT LAST STEP0 UP LOCAL OUT",
    "chunk_results.hex": "CHUNK FLAG UNCHECKED OUT_NAN WORD0 WORD1 WORD2 "
                         "TOL16 D TOL",
}

SPECIAL = [0x0000, 0x8000, 0x0001, 0x8001, 0x007F, 0x807F, 0x0080, 0x8080,
           0x00FF, 0x3F80, 0xBF80, 0x3FFF, 0x4000, 0x7F00, 0x7F7F, 0xFF7F,
           0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0x7B00, 0x0100, 0x3400]


# Field formats

def hex_beat(elements):
    return "%064x" % m.pack_beat(elements)


def hex_ext(a):
    sign, x, mantissa = a
    return "%011x" % ((sign << 42) | (x << 32) | mantissa)


def hex_tol(a):
    x, s = a
    return "%07x" % ((x << 16) | s)


def hex_total(t):
    return "%07x" % (t & 0x3FFFFFF)


# Random data

def random_element(rng):
    """BF16 pattern with every exponent equally likely."""
    return rng.getrandbits(16)


def random_finite(rng, low=0, high=254):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | \
        rng.getrandbits(7)


def random_ext(rng):
    if rng.random() < 0.05:
        return m.EXT_ZERO
    return (rng.getrandbits(1), rng.randint(370, 660),
            (1 << 31) | rng.getrandbits(31))


def near_ext(rng, a):
    """Operand close to a in exponent, to reach carries and cancellation."""
    sign, x, mantissa = a
    if mantissa == 0:
        return random_ext(rng)
    choice = rng.random()
    if choice < 0.3:
        return (1 - sign, x, mantissa ^ rng.getrandbits(rng.randint(1, 8)))
    x = max(370, x - rng.randint(0, 40))
    return (rng.getrandbits(1), x, (1 << 31) | rng.getrandbits(31))


def random_tol(rng):
    if rng.random() < 0.05:
        return m.TOL_ZERO
    return rng.randint(376, 660), (1 << 15) | rng.getrandbits(15)


# Vector sets

def bf16_vectors(rng):
    lines = []
    for a in SPECIAL:
        for b in SPECIAL:
            lines.append("%04x %04x %04x" % (a, b, m.bf16_add(a, b)))
    for _ in range(3000):
        a = random_element(rng)
        if rng.random() < 0.5:
            b = random_finite(rng, max(0, ((a >> 7) & 0xFF) - 9),
                              min(254, ((a >> 7) & 0xFF) + 9))
        else:
            b = random_element(rng)
        lines.append("%04x %04x %04x" % (a, b, m.bf16_add(a, b)))
    return lines


def checksum_vectors(rng):
    lines = []
    for n in range(600):
        if n % 3 == 0:
            beat = [random_element(rng) for _ in range(m.LANES)]
        elif n % 3 == 1:
            base = rng.randint(1, 254)
            beat = [random_finite(rng, max(0, base - 12), base)
                    for _ in range(m.LANES)]
        else:
            beat = [rng.choice(SPECIAL) for _ in range(m.LANES)]
        for tree in (0, 1):
            checksum = m.beat_checksum(beat, output_tree=bool(tree))
            lines.append("%d %s %s %02x %d" % (
                tree, hex_beat(beat), hex_total(checksum.total),
                checksum.exponent, checksum.special))
    return lines


def ext_vectors(rng):
    lines = []
    for _ in range(2000):
        a = random_ext(rng)
        b = near_ext(rng, a) if rng.random() < 0.7 else random_ext(rng)
        op = rng.getrandbits(1)
        result = m.ext_subtract(a, b) if op else m.ext_add(a, b)
        lines.append("%d %s %s %s" % (op, hex_ext(a), hex_ext(b),
                                      hex_ext(result)))
    return lines


def tol_beat_vectors(rng):
    lines = []
    for n in range(600):
        if n % 2:
            beat = [random_element(rng) for _ in range(m.LANES)]
        else:
            base = rng.randint(1, 254)
            beat = [random_finite(rng, max(0, base - 14), base)
                    for _ in range(m.LANES)]
        checksum = m.beat_checksum(beat, output_tree=True)
        tol = m.tol_from_terms(m.output_tolerance_terms(beat, checksum))
        lines.append("%s %s" % (hex_beat(beat), hex_tol(tol)))
    return lines


def tol_add_vectors(rng):
    lines = []
    for _ in range(1500):
        a = random_tol(rng)
        if rng.random() < 0.6 and a[1]:
            b = (max(376, a[0] - rng.randint(0, 18)),
                 (1 << 15) | rng.getrandbits(15))
        else:
            b = random_tol(rng)
        lines.append("%s %s %s" % (hex_tol(a), hex_tol(b),
                                   hex_tol(m.tol_add(a, b))))
    return lines


# Whole chunks

def rounding_beat(rng):
    """Every lane sum exactly half an ulp above an odd significand."""
    up, local = [], []
    for _ in range(m.LANES):
        e = rng.randint(20, 240)
        up.append((e << 7) | (rng.getrandbits(6) << 1) | 1)
        local.append((e - 8) << 7)
    return up, local


def chunk_set(rng):
    """Chunks as (step0, up beats, local beats, out beats or None)."""
    chunks = []

    # random traffic, 128 beats
    up = [[random_finite(rng, 100, 140) for _ in range(16)] for _ in range(128)]
    local = [[random_finite(rng, 100, 140) for _ in range(16)]
             for _ in range(128)]
    chunks.append((False, up, local, None))

    # one beat
    chunks.append((False, [[random_finite(rng) for _ in range(16)]],
                   [[random_finite(rng) for _ in range(16)]], None))

    # step 0, 17 beats
    local = [[random_finite(rng) for _ in range(16)] for _ in range(17)]
    chunks.append((True, None, local, None))

    # maximum rounding, 32 beats
    pairs = [rounding_beat(rng) for _ in range(32)]
    chunks.append((False, [p[0] for p in pairs], [p[1] for p in pairs], None))

    # one output element with a small error, then a large one
    up = [[random_finite(rng, 110, 130) for _ in range(16)] for _ in range(32)]
    local = [[random_finite(rng, 110, 130) for _ in range(16)]
             for _ in range(32)]
    out = m.lane_sums(up, local)
    out[5][9] ^= 1 << 12
    chunks.append((False, up, local, out))
    out = m.lane_sums(up, local)
    out[20][14] = 0x4B00
    chunks.append((False, up, local, out))

    # NaN in an output
    out = m.lane_sums(up, local)
    out[31][0] = m.NAN
    chunks.append((False, up, local, out))

    # Inf in a local beat makes the chunk unchecked
    local_inf = [list(beat) for beat in local]
    local_inf[7][3] = 0x7F80
    chunks.append((False, up, local_inf, None))

    # overflow to Inf from finite inputs
    up = [[0x7F7F] * 16 for _ in range(4)]
    local = [[0x7F7F if i % 2 else 0x7F00 for i in range(16)]
             for _ in range(4)]
    chunks.append((False, up, local, None))

    # subnormals and cancellation
    up = [[rng.getrandbits(7) | (rng.getrandbits(1) << 15) for _ in range(16)]
          for _ in range(24)]
    local = [[x ^ 0x8000 if i % 3 else rng.getrandbits(7) for i, x in
              enumerate(beat)] for beat in up]
    chunks.append((False, up, local, None))
    return chunks


def chunk_vectors(rng):
    beat_lines = []
    result_lines = []
    for number, (step0, up, local, out) in enumerate(chunk_set(rng)):
        result = m.check_chunk(up, local, step0, out)
        if step0:
            up = [[m.NEGATIVE_ZERO] * m.LANES for _ in local]
        size = len(local)
        for k in range(size):
            beat_lines.append("%02x %02x %d %d %s %s %s" % (
                number, k, k == size - 1, step0, hex_beat(up[k]),
                hex_beat(local[k]), hex_beat(result.sums[k])))
        words = result.signature_words()
        result_lines.append("%02x %d %d %d %08x %08x %08x %04x %s %s" % (
            number, result.flagged, result.unchecked, result.out_nan,
            words[0], words[1], words[2], words[3],
            hex_ext(result.difference), hex_tol(result.tolerance)))
    return beat_lines, result_lines


def all_vectors(seed=2024):
    rng = random.Random(seed)
    files = {}
    files["bf16_add.hex"] = bf16_vectors(rng)
    files["beat_checksum.hex"] = checksum_vectors(rng)
    files["ext_add.hex"] = ext_vectors(rng)
    files["tol_beat.hex"] = tol_beat_vectors(rng)
    files["tol_add.hex"] = tol_add_vectors(rng)
    files["chunk_beats.hex"], files["chunk_results.hex"] = chunk_vectors(rng)
    return files


def file_text(name, lines):
    header = ["// Generated by model/make_vectors.py. Do not edit.",
              "// " + FIELDS[name]]
    return "\n".join(header + lines) + "\n"


def main():
    os.makedirs(CASES, exist_ok=True)
    for name, lines in all_vectors().items():
        path = os.path.join(CASES, name)
        with open(path, "w") as handle:
            handle.write(file_text(name, lines))
        print("wrote %-18s %5d vectors" % (name, len(lines)))


if __name__ == "__main__":
    main()
