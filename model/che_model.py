# che reference model

import math

import numpy as np

CEF_WORDS = 1536
CEF_CHIPS = 4608
BLOCK = 1152
EDGE = 64
BINS = 64
KEPT_TAPS = 8

P = ((+1, -1, +1, +1),
     (+1, +1, -1, +1),
     (+1, +1, +1, -1),
     (-1, +1, +1, +1))

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = ((-1, -1, -1, -1, +1, -1, -1),
                 (+1, -1, -1, -1, +1, -1, -1),
                 (-1, +1, -1, -1, +1, -1, -1),
                 (-1, -1, +1, -1, +1, -1, -1))
SEGMENTS = ((-1, 0), (-1, 1), (-1, 0), (+1, 1), (-1, 0), (-1, 1), (+1, 0), (-1, 1), (-1, 0))

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
GAIN = 39797
CORDIC_IN_BITS = 18
CORDIC_PATH_BITS = 21

ROUNDS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))
SWEEPS = 3


def words_captured(taps):
    return CEF_WORDS + (taps + 1) // 3 + 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat16(value):
    return max(-32768, min(32767, value))


# Reference sequences

def golay_pair(weights):
    a = [1]
    b = [1]
    for delay, weight in zip(GOLAY_DELAYS, weights):
        length = max(len(a), len(b) + delay)
        shifted = [0] * delay + b + [0] * (length - delay - len(b))
        padded = a + [0] * (length - len(a))
        a, b = ([weight * u + v for u, v in zip(padded, shifted)],
                [weight * u - v for u, v in zip(padded, shifted)])
    assert len(a) == 128 and all(abs(v) == 1 for v in a + b)
    # Sent in reverse order, Ga128(n) = a_7(128 - n) for n = 1 to 128, as in IEEE 802.11ad
    return a[::-1], b[::-1]


def block_sequence(stream):
    pair = golay_pair(GOLAY_WEIGHTS[stream])
    chips = []
    for sign, which in SEGMENTS:
        chips += [sign * v for v in pair[which]]
    return chips


def cef_chips(stream):
    block = block_sequence(stream)
    return np.array([P[b][stream] * v for b in range(4) for v in block], dtype=np.int64)


def reference(stream):
    ref = cef_chips(stream)
    pos = np.arange(CEF_CHIPS) % BLOCK
    ref[(pos < EDGE) | (pos >= BLOCK - EDGE)] = 0
    return ref


REFERENCES = [reference(t) for t in range(4)]


def window_correlation(stream, other, lag):
    """Reference of one stream against the CEF chips of another, shifted by lag."""
    chips = np.concatenate([cef_chips(other), np.zeros(lag, dtype=np.int64)])
    return int(np.dot(REFERENCES[stream], chips[lag:lag + CEF_CHIPS]))


# Capture and replay

def chip_word(i_value, q_value, parity_invert=0):
    data = ((q_value & 63) << 6) | (i_value & 63)
    parity = (bin(data).count("1") & 1) ^ parity_invert
    return (parity << 12) | data


def replay(chips_i, chips_q, taps, parity_invert=0):
    """Derotated chips of each chain over the captured words, and the stream-0 parity count."""
    count = 3 * words_captured(taps)
    x_i = np.zeros((4, count), dtype=np.int64)
    x_q = np.zeros((4, count), dtype=np.int64)
    parity_errors = 0
    for chain in range(4):
        for m in range(count):
            i_value = int(chips_i[chain][m])
            q_value = int(chips_q[chain][m])
            stored = chip_word(i_value, q_value, parity_invert)
            if bin(stored).count("1") & 1:
                parity_errors += 1
            i_value = signed(stored, 6)
            q_value = signed(stored >> 6, 6)
            x_i[chain, m], x_q[chain, m] = derotate(i_value, q_value, m)
    return x_i, x_q, parity_errors


def derotate(i_value, q_value, m):
    return ((i_value, q_value), (q_value, -i_value), (-i_value, -q_value), (-q_value, i_value))[m % 4]


# Correlator and drain

def correlate(x, stream, taps):
    padded = np.zeros(CEF_CHIPS + taps, dtype=np.int64)
    used = min(len(x), len(padded))
    padded[:used] = x[:used]
    windows = np.lib.stride_tricks.sliding_window_view(padded, CEF_CHIPS)[:taps]
    return windows @ REFERENCES[stream]


def drain(acc_i, acc_q, delay):
    i_value, q_value = ((acc_i, acc_q), (-acc_q, acc_i), (-acc_i, -acc_q), (acc_q, -acc_i))[delay % 4]
    return (i_value + 4) >> 3, (q_value + 4) >> 3


def impulse_responses(x_i, x_q, taps):
    """Accumulators of each pass, and cir[t][c][d] = (I, Q) of the true tap in 16 bits."""
    passes = []
    cir = [[None] * 4 for _ in range(4)]
    for p in range(16):
        chain, stream = p // 4, p % 4
        acc_i = [int(v) for v in correlate(x_i[chain], stream, taps)]
        acc_q = [int(v) for v in correlate(x_q[chain], stream, taps)]
        assert all(fits(v, 19) for v in acc_i + acc_q)
        passes.append(list(zip(acc_i, acc_q)))
        cir[stream][chain] = [drain(acc_i[d], acc_q[d], d) for d in range(taps)]
    return passes, cir


# Tap selection

def select_taps(cir, taps):
    power = [sum(cir[t][c][d][0] ** 2 + cir[t][c][d][1] ** 2 for t in range(4) for c in range(4))
             for d in range(taps)]
    order = sorted(range(taps), key=lambda d: (-power[d], d))
    return order[:KEPT_TAPS], power


# Bin transform

TABLE = [int(math.floor(2047 * math.sin(2 * math.pi * q / 512) + 0.5)) for q in range(129)]


def sine(p):
    quadrant, r = p >> 7, p & 127
    return (TABLE[r], TABLE[128 - r], -TABLE[r], -TABLE[128 - r])[quadrant]


def cosine(p):
    return sine((p + 128) % 512)


def bin_transform(cir, delays):
    """H[k][r][c] = (re, im), and whether any entry saturated."""
    saturated = False
    matrices = []
    for k in range(BINS):
        subcarrier = 8 * k - 252
        phases = [(subcarrier * d) % 512 for d in delays]
        matrix = []
        for r in range(4):
            row = []
            for c in range(4):
                sum_re = 0
                sum_im = 0
                for d, p in zip(delays, phases):
                    h_re, h_im = cir[c][r][d]
                    w_re, w_im = cosine(p), -sine(p)
                    sum_re += h_re * w_re - h_im * w_im
                    sum_im += h_re * w_im + h_im * w_re
                re = (sum_re + 2048) >> 12
                im = (sum_im + 2048) >> 12
                saturated |= sat16(re) != re or sat16(im) != im
                row.append((sat16(re), sat16(im)))
            matrix.append(row)
        matrices.append(matrix)
    return matrices, saturated


# CORDIC

class RangeError(Exception):
    pass


def _check(values, bits, where):
    for v in values:
        if not fits(v, bits):
            raise RangeError(f"{where}: {v} exceeds {bits} bits")


def _gain(v):
    return (v * GAIN + 32768) >> 16


def vectoring(x0, y0, x1=0, y1=0):
    _check((x0, y0, x1, y1), CORDIC_IN_BITS, "vectoring input")
    # start in the right half plane
    z = 0
    if x0 < 0:
        x0, y0, x1, y1 = -x0, -y0, -x1, -y1
        z = 0x8000
    for i, step in enumerate(ATAN):
        if y0 >= 0:
            x0, y0, x1, y1 = x0 + (y0 >> i), y0 - (x0 >> i), x1 + (y1 >> i), y1 - (x1 >> i)
            z += step
        else:
            x0, y0, x1, y1 = x0 - (y0 >> i), y0 + (x0 >> i), x1 - (y1 >> i), y1 + (x1 >> i)
            z -= step
        _check((x0, y0, x1, y1), CORDIC_PATH_BITS, "vectoring path")
    return _gain(x0), _gain(y0), _gain(x1), _gain(y1), z & 0xFFFF


def rotation(x0, y0, x1, y1, z):
    _check((x0, y0, x1, y1), CORDIC_IN_BITS, "rotation input")
    # bring z into the right half plane
    z &= 0xFFFF
    if z >> 14 in (1, 2):
        x0, y0, x1, y1 = -x0, -y0, -x1, -y1
        z = (z - 0x8000) & 0xFFFF
    z = signed(z, 16)
    for i, step in enumerate(ATAN):
        if z >= 0:
            x0, y0, x1, y1 = x0 - (y0 >> i), y0 + (x0 >> i), x1 - (y1 >> i), y1 + (x1 >> i)
            z -= step
        else:
            x0, y0, x1, y1 = x0 + (y0 >> i), y0 - (x0 >> i), x1 + (y1 >> i), y1 - (x1 >> i)
            z += step
        _check((x0, y0, x1, y1), CORDIC_PATH_BITS, "rotation path")
    return _gain(x0), _gain(y0), _gain(x1), _gain(y1)


# Jacobi sweeps

def rotate_pair(matrix, p, q, stats):
    a = matrix[p]
    b = matrix[q]

    # measure the pair
    alpha = sum(re * re + im * im for re, im in a)
    beta = sum(re * re + im * im for re, im in b)
    gamma_re = sum(ar * br + ai * bi for (ar, ai), (br, bi) in zip(a, b))
    gamma_im = sum(ai * br - ar * bi for (ar, ai), (br, bi) in zip(a, b))
    s = max(0, (alpha + beta).bit_length() - 16)

    # count sums less than 2^13 above a power of two, which set the shift by a narrow margin
    if s and (alpha + beta - (1 << 13)).bit_length() < (alpha + beta).bit_length():
        stats["edges"] += 1

    # find the phase of gamma and the rotation angle
    magnitude, _, _, _, phi = vectoring(gamma_re >> s, gamma_im >> s)
    # Normalize to 16 bits so that 2m, which can round a few LSB above |gamma|, stays in 18 bits.
    _, _, _, _, two_theta = vectoring((alpha - beta) >> s, 2 * magnitude)
    # read a vectoring that ends just below zero as zero
    theta = 0 if two_theta >= 0xC000 else two_theta >> 1

    # turn row q by phi, two entries an issue
    b_turned = []
    for c in (0, 2):
        r0, i0, r1, i1 = rotation(b[c][0], b[c][1], b[c + 1][0], b[c + 1][1], phi)
        b_turned += [(r0, i0), (r1, i1)]

    # rotate both rows by -theta and saturate
    new_a = []
    new_b = []
    for (ar, ai), (br, bi) in zip(a, b_turned):
        ar2, br2, ai2, bi2 = rotation(ar, br, ai, bi, -theta)
        stats["largest"] = max(stats["largest"], abs(ar2), abs(ai2), abs(br2), abs(bi2))
        for v in (ar2, ai2, br2, bi2):
            stats["saturated"] |= sat16(v) != v
        new_a.append((sat16(ar2), sat16(ai2)))
        new_b.append((sat16(br2), sat16(bi2)))
    matrix[p] = new_a
    matrix[q] = new_b


def sweep(matrix, stats):
    matrix = [list(row) for row in matrix]
    for _ in range(SWEEPS):
        for pairs in ROUNDS:
            for p, q in pairs:
                rotate_pair(matrix, p, q, stats)
    return matrix


# Compression

def compress(matrix):
    """Angles (16-bit binary) of the two strongest rows, conjugated."""
    x1 = [(re, -im) for re, im in matrix[0]]
    x2 = [(re, -im) for re, im in matrix[1]]
    angles = {}

    # take the phases of the first column
    m = [0] * 4
    a = [0] * 3
    m[3], _, _, _, t1 = vectoring(*x1[3])
    for k in range(3):
        m[k], _, _, _, a[k] = vectoring(*x1[k])
        angles[f"phi{k + 1}1"] = (a[k] - t1) & 0xFFFF

    # remove them from the second column
    for k in range(3):
        x2[k] = rotation(x2[k][0], x2[k][1], 0, 0, (t1 - a[k]) & 0xFFFF)[:2]

    # fold the first column into its first element
    n = m[0]
    for l in range(1, 4):
        n, _, _, _, psi = vectoring(n, m[l])
        angles[f"psi{l + 1}1"] = psi
        r0, rl, i0, il = rotation(x2[0][0], x2[l][0], x2[0][1], x2[l][1], -psi & 0xFFFF)
        x2[0] = (r0, i0)
        x2[l] = (rl, il)

    # take the phases and magnitudes of the second column
    n3, _, _, _, t2 = vectoring(*x2[3])
    n_k = [0] * 3
    for k in (1, 2):
        n_k[k], _, _, _, b = vectoring(*x2[k])
        angles[f"phi{k + 1}2"] = (b - t2) & 0xFFFF

    # fold the second column
    n, _, _, _, angles["psi32"] = vectoring(n_k[1], n_k[2])
    angles["psi42"] = vectoring(n, n3)[4]
    return angles


PHI_FIELDS = ("phi11", "phi21", "phi31", "phi22", "phi32")
PSI_FIELDS = ("psi21", "psi31", "psi41", "psi32", "psi42")


# Read a psi just below zero, from a zero element, as code 0.
def quantize(angles):
    codes = {name: angles[name] >> 10 for name in PHI_FIELDS}
    codes.update({name: 0 if angles[name] & 0x8000 else min(15, angles[name] >> 10) for name in PSI_FIELDS})
    return codes


def angle_word(codes, k):
    word = 0
    for i, name in enumerate(PHI_FIELDS):
        word |= codes[name] << (6 * i)
    for i, name in enumerate(PSI_FIELDS):
        word |= codes[name] << (30 + 4 * i)
    return word | (k << 50)


# Frame

class Frame:
    """Everything that the block computes for one frame, from the captured chips."""

    def __init__(self, chips_i, chips_q, taps, parity_invert=0):
        self.taps = taps
        x_i, x_q, self.parity_errors = replay(chips_i, chips_q, taps, parity_invert)
        self.passes, self.cir = impulse_responses(x_i, x_q, taps)
        self.delays, self.power = select_taps(self.cir, taps)
        self.h, bin_saturated = bin_transform(self.cir, self.delays)

        stats = {"largest": 0, "saturated": False, "edges": 0}
        self.h_sweep = [sweep(matrix, stats) for matrix in self.h]
        self.largest = stats["largest"]
        self.shift_edges = stats["edges"]
        self.saturated = bin_saturated or stats["saturated"]

        self.angles = [compress(matrix) for matrix in self.h_sweep]
        self.codes = [quantize(a) for a in self.angles]
        self.words = [angle_word(codes, k) for k, codes in enumerate(self.codes)]


def matrix_words(matrix):
    """The four 64-bit memory words of one bin, in address order {r, cp}."""
    words = []
    for r in range(4):
        for cp in range(2):
            word = 0
            for half in range(2):
                re, im = matrix[r][2 * cp + half]
                word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * half)
            words.append(word)
    return words
