"""Bit-exact arithmetic of the term generator, the tone NCO and one chain."""

import math

N_WEIGHT = 8
N_SLICE = 2
N_TONE = 8


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def pack32(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack32(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def pack64(i, q):
    return ((i & 0xFFFFFFFF) << 32) | (q & 0xFFFFFFFF)


def unpack64(word):
    return wrap(word >> 32, 32), wrap(word, 32)


# term generator

def terms(sample):
    """Return ((t2i, t2q), (t3i, t3q)) for one 32-bit TX sample."""
    xi, xq = unpack32(sample)
    p = (xi * xi + xq * xq) >> 17
    t2 = (wrap(p, 16), 0)
    t3 = ((xi * p) >> 14, (xq * p) >> 14)
    return t2, t3


def history_word(sample):
    t2, t3 = terms(sample)
    return (pack32(*t3) << 32) | pack32(*t2)


def split_history_word(word):
    return unpack32(word & 0xFFFFFFFF), unpack32(word >> 32)


# tone table and NCO

QUARTER = [math.floor(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256)]


def sine(phase10):
    quadrant = (phase10 >> 8) & 3
    a = phase10 & 0xFF
    if quadrant == 0:
        return QUARTER[a]
    if quadrant == 1:
        return QUARTER[255 - a]
    if quadrant == 2:
        return -QUARTER[a]
    return -QUARTER[255 - a]


def tone(phase24):
    phase10 = (phase24 >> 14) & 0x3FF
    return sine((phase10 + 256) & 0x3FF), sine(phase10)


# MAC, residual and LMS

def references(taps, phases):
    """Sixteen complex references of one frame: slice 0 the TX taps, slice 1 the tones."""
    t2 = []
    t3 = []
    for word in taps:
        a, b = split_history_word(word)
        t2.append(a)
        t3.append(b)
    return [t2 + t3, [tone(p) for p in phases]]


def mac(weights, refs):
    """y summed over both slices, exact. weights[s][k] = (Wi, Wq) as 32-bit ints."""
    yi = 0
    yq = 0
    for slice_weights, slice_refs in zip(weights, refs):
        for (wi, wq), (xi, xq) in zip(slice_weights, slice_refs):
            hi = wi >> 14
            hq = wq >> 14
            yi += hi * xi - hq * xq
            yq += hi * xq + hq * xi
    return yi, yq


def residual(sample, y):
    ri, rq = unpack32(sample)
    yi, yq = y
    return sat(ri - ((yi + (1 << 15)) >> 16), 16), sat(rq - ((yq + (1 << 15)) >> 16), 16)


def lms_step(weight, error, ref, mu):
    wi, wq = weight
    ei, eq = error
    xi, xq = ref
    si = -1 if ei < 0 else 1
    sq = -1 if eq < 0 else 1
    di = si * xi + sq * xq
    dq = sq * xi - si * xq
    return sat(wi + ((di << 16) >> mu), 32), sat(wq + ((dq << 16) >> mu), 32)
