"""Bit-accurate reference model of the engine arithmetic."""

from math import isqrt

WORDS_PER_ANCHOR = 7
RESULT_BITS = 416

# RECIPROCAL SQUARE ROOT TABLE
# T[i] = round(2^15 / sqrt((i + 0.5) / 32)) = round(2^18 / sqrt(2i + 1)),
# computed exactly: the largest t with (2t - 1)^2 (2i + 1) <= 2^38.
TABLE = {i: (isqrt((1 << 38) // (2 * i + 1)) + 1) // 2 for i in range(16, 64)}


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def sat18(value):
    return clamp(value, -131072, 131071)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# PACKING

def word_values(word):
    """The eight 16-bit values of an anchor word, bit 0 first."""
    return [signed16(word >> (16 * i)) for i in range(8)]


def pack_values(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * i)
    return word


def unpack_anchor(words):
    """Split seven anchor words into Q^H rows, R values, order and exponent.

    q[c] holds row c as re0, im0, re1, im1, .. (the layout of word c).
    r holds R00, R11, R22, R33, R01.re, R01.im, R02.re, R02.im, R03.re,
    R03.im, R12.re, R12.im, R13.re, R13.im, R23.re, R23.im (words 4 and 5).
    """
    q = [word_values(words[c]) for c in range(4)]
    r = word_values(words[4]) + word_values(words[5])
    order = words[6] & 0xFF
    exponent = (words[6] >> 8) & 0xFF
    return q, r, order, exponent


def pack_anchor(q, r, order, exponent):
    words = [pack_values(q[c]) for c in range(4)]
    words.append(pack_values(r[0:8]))
    words.append(pack_values(r[8:16]))
    words.append((order & 0xFF) | ((exponent & 0xFF) << 8))
    return words


def pack_vector(y):
    data = 0
    for k, (re, im) in enumerate(y):
        data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * k)
    return data


def unpack_vector(data):
    return [(signed16(data >> (32 * k)), signed16(data >> (32 * k + 16)))
            for k in range(4)]


def pack_result(r, z, order, tone, symbol, exponent):
    """r: 16 renormalized R values, z: four (re, im) pairs."""
    result = 0
    for i, value in enumerate(r):
        result |= (value & 0xFFFF) << (16 * i)
    for c, (re, im) in enumerate(z):
        result |= (re & 0xFFFF) << (256 + 32 * c)
        result |= (im & 0xFFFF) << (256 + 32 * c + 16)
    result |= (order & 0xFF) << 384
    result |= (tone & 0xFFF) << 392
    result |= (symbol & 0xF) << 404
    result |= (exponent & 0xFF) << 408
    return result


def unpack_result(result):
    r = [signed16(result >> (16 * i)) for i in range(16)]
    z = [(signed16(result >> (256 + 32 * c)), signed16(result >> (272 + 32 * c)))
         for c in range(4)]
    return {
        "r": r,
        "z": z,
        "order": (result >> 384) & 0xFF,
        "tone": (result >> 392) & 0xFFF,
        "symbol": (result >> 404) & 0xF,
        "exponent": (result >> 408) & 0xFF,
    }


# R VALUE ROWS
# Row c of each R value in the order of unpack_anchor.
R_ROW = [0, 1, 2, 3, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2]


# ARITHMETIC

def interpolate(a, b, weight):
    # The engine saturates, which matters only for weights above 2^16.
    return sat16(a + ((weight * (b - a) + (1 << 15)) >> 16))


def column_norm(row):
    total = sum(v * v for v in row)
    return clamp((total + (1 << 13)) >> 14, 1, 131071)


def qh_y(row, y):
    re = sum(row[2 * k] * y[k][0] - row[2 * k + 1] * y[k][1] for k in range(4))
    im = sum(row[2 * k] * y[k][1] + row[2 * k + 1] * y[k][0] for k in range(4))
    return sat18((re + (1 << 13)) >> 14), sat18((im + (1 << 13)) >> 14)


def rsqrt(d):
    """Return (s, r) for a column norm d in 1 to 131071."""
    n = 0
    while (d << (2 * n)) < (1 << 15):
        n += 1
    m = d << (2 * n)
    y0 = TABLE[m >> 11]
    t = (y0 * y0 + (1 << 14)) >> 15
    u = (m * t + (1 << 15)) >> 16
    v = 98304 - u
    y1 = (y0 * v + (1 << 15)) >> 16
    if n == 0:
        s = (y1 + 2) >> 2
    elif n == 1:
        s = (y1 + 1) >> 1
    else:
        s = y1 << (n - 2)
    s = clamp(s, 0, 131071)
    r = clamp((d * s + (1 << 13)) >> 14, 0, 131071)
    return s, r


def scale(value, factor):
    return sat16((value * factor + (1 << 13)) >> 14)


# ENGINE

def engine_details(words_a, words_b, weight, y):
    """Every intermediate value of one vector, as a dict."""
    q_a, r_a, order_a, exponent_a = unpack_anchor(words_a)
    if weight == 0:
        q_b, r_b, order_b, exponent_b = q_a, r_a, order_a, exponent_a
    else:
        q_b, r_b, order_b, exponent_b = unpack_anchor(words_b)

    # Anchor choice
    order = order_a
    choice = "both"
    if order_a != order_b:
        if weight < 32768:
            q_b, r_b, exponent_b = q_a, r_a, exponent_a
            choice = "a"
        else:
            q_a, r_a, exponent_a = q_b, r_b, exponent_b
            order = order_b
            choice = "b"

    # Exponent alignment
    exponent = max(exponent_a, exponent_b)
    r_a = [v >> (exponent - exponent_a) for v in r_a]
    r_b = [v >> (exponent - exponent_b) for v in r_b]

    # Interpolation
    q = [[interpolate(q_a[c][i], q_b[c][i], weight) for i in range(8)]
         for c in range(4)]
    r = [interpolate(r_a[i], r_b[i], weight) for i in range(16)]

    # Norms, Q^H y and the reciprocal square roots
    d = [column_norm(q[c]) for c in range(4)]
    z = [qh_y(q[c], y) for c in range(4)]
    roots = [rsqrt(d[c]) for c in range(4)]

    # Renormalization
    r_out = [scale(r[i], roots[R_ROW[i]][1]) for i in range(16)]
    z_out = [(scale(z[c][0], roots[c][0]), scale(z[c][1], roots[c][0]))
             for c in range(4)]

    return {
        "choice": choice,
        "order": order,
        "exponent": exponent,
        "shifts": (exponent - exponent_a, exponent - exponent_b),
        "q": q,
        "r": r,
        "d": d,
        "z": z,
        "roots": roots,
        "r_out": r_out,
        "z_out": z_out,
    }


def engine_result(words_a, words_b, weight, y, tone, symbol):
    """The 416-bit result of one vector.

    words_a, words_b: the seven anchor words of local anchors a and a + 1
    (words_b is not used with weight 0), weight: the router's 17-bit weight,
    y: four (re, im) pairs.
    """
    details = engine_details(words_a, words_b, weight, y)
    return pack_result(details["r_out"], details["z_out"], details["order"], tone, symbol,
                       details["exponent"])
