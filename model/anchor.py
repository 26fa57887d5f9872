ROWS = 4
COLUMNS = 8
WORD_BITS = 24
ITERATIONS = 16
GAIN = 39797
UNIT = 1 << 17
IDENTITY_ORDER = (0, 1, 2, 3)

ANCHORS = 273
ANCHORS_PER_ENGINE = 34
ENGINES = 8
WORDS_PER_ANCHOR = 7


def wrap(value, bits=WORD_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(value, bits):
    return value & ((1 << bits) - 1)


# COLUMN ORDER

def column_norms(H):
    return [sum(H[r][c][0] ** 2 + H[r][c][1] ** 2 for r in range(ROWS))
            for c in range(4)]


def column_order(H):
    """Columns by ascending norm, lower index first on equal norms."""
    norms = column_norms(H)
    return tuple(sorted(range(4), key=lambda c: (norms[c], c)))


class OrderRegister:
    """Order of the current group of four anchors.

    Only anchors that are factored update it. An anchor that is discarded
    by the slot tracking is never passed here.
    """

    def __init__(self):
        self.perm = IDENTITY_ORDER

    def reset(self):
        self.perm = IDENTITY_ORDER

    def update(self, rb, H):
        if rb % 4 == 0:
            self.perm = column_order(H)
        return self.perm


# CORDIC

def vectoring(x, y):
    """Return (x, flip, directions) of a vectoring, x before the gain."""
    flip = x < 0
    if flip:
        x, y = wrap(-x), wrap(-y)
    directions = []
    for i in range(ITERATIONS):
        d = y >= 0
        directions.append(d)
        if d:
            x, y = wrap(x + (y >> i)), wrap(y - (x >> i))
        else:
            x, y = wrap(x - (y >> i)), wrap(y + (x >> i))
    return x, flip, directions


def rotation(x, y, flip, directions):
    """Return (x, y) of a rotation, before the gain."""
    if flip:
        x, y = wrap(-x), wrap(-y)
    for i, d in enumerate(directions):
        if d:
            x, y = wrap(x + (y >> i)), wrap(y - (x >> i))
        else:
            x, y = wrap(x - (y >> i)), wrap(y + (x >> i))
    return x, y


def gain(value):
    return wrap((value * GAIN + (1 << 15)) >> 16)


# FACTORIZATION

def operations():
    """Sequence of CORDIC operations on M, as nested tuples.

    Each entry is (kind, x_word, y_word) with kind 'vec' or 'rot' and a
    word given as (row, column, part), part 0 for re and 1 for im.
    """
    sequence = []
    for j in range(4):
        for i in range(j, 4):
            sequence.append(('vec', (i, j, 0), (i, j, 1)))
            for k in range(j + 1, COLUMNS):
                sequence.append(('rot', (i, k, 0), (i, k, 1)))
        for i in range(j + 1, 4):
            sequence.append(('vec', (j, j, 0), (i, j, 0)))
            for k in range(j + 1, COLUMNS):
                for part in (0, 1):
                    sequence.append(('rot', (j, k, part), (i, k, part)))
    return sequence


def initial_matrix(H, perm):
    M = [[[0, 0] for _ in range(COLUMNS)] for _ in range(ROWS)]
    for r in range(ROWS):
        for i in range(4):
            M[r][i] = [H[r][perm[i]][0] * 8, H[r][perm[i]][1] * 8]
        M[r][4 + r][0] = UNIT
    return M


def factorize(H, perm, trace=None):
    """Return M after the sequence: R in columns 0 to 3, Q^H in 4 to 7.

    With a list as trace, (column, value) of every value written to M is
    appended to it.
    """
    M = initial_matrix(H, perm)
    flip = False
    directions = []
    for kind, (xr, xc, xp), (yr, yc, yp) in operations():
        x = M[xr][xc][xp]
        y = M[yr][yc][yp]
        if kind == 'vec':
            x, flip, directions = vectoring(x, y)
            M[xr][xc][xp] = gain(x)
            M[yr][yc][yp] = 0
            written = [M[xr][xc][xp]]
        else:
            x, y = rotation(x, y, flip, directions)
            M[xr][xc][xp] = gain(x)
            M[yr][yc][yp] = gain(y)
            written = [M[xr][xc][xp], M[yr][yc][yp]]
        if trace is not None:
            trace.extend((xc, v) for v in written)
    return M


# POWER SCALING AND PACKING

def r_values(M):
    """The 16 real values of R: diagonal, then off-diagonal (re, im)."""
    diagonal = [M[c][c][0] for c in range(4)]
    upper = []
    for a, b in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        upper.extend(M[a][b])
    return diagonal, upper


def exponent(M):
    diagonal, upper = r_values(M)
    largest = max(abs(v) for v in diagonal + upper)
    return max(0, largest.bit_length() - 15)


def scale_r(value, e):
    half = (1 << (e - 1)) if e > 0 else 0
    return sat((value + half) >> e, 16)


def scale_q(value):
    return sat((value + 4) >> 3, 16)


def pack(values, bits):
    word = 0
    for n, v in enumerate(values):
        word |= field(v, bits) << (bits * n)
    return word


def anchor_words(H, perm):
    """Seven 128-bit words of one anchor, word 0 first."""
    M = factorize(H, perm)
    words = []
    for c in range(4):
        values = []
        for k in range(4):
            values.extend(scale_q(v) for v in M[c][4 + k])
        words.append(pack(values, 16))
    e = exponent(M)
    diagonal, upper = r_values(M)
    diagonal = [scale_r(v, e) for v in diagonal]
    upper = [scale_r(v, e) for v in upper]
    words.append(pack(diagonal + upper[0:4], 16))
    words.append(pack(upper[4:12], 16))
    order = sum(p << (2 * i) for i, p in enumerate(perm))
    words.append(order | (e << 8))
    return words


# PORTS AND DISPATCH

def beats(H):
    """est_data of beat 0 (rows 0 and 1) and beat 1 (rows 2 and 3)."""
    result = []
    for half in (0, 1):
        data = 0
        for r in range(2):
            for c in range(4):
                re, im = H[2 * half + r][c]
                sample = field(re, 16) | (field(im, 16) << 16)
                data |= sample << (32 * (4 * r + c))
        result.append(data)
    return tuple(result)


def targets(k):
    """(engine, local anchor) pairs for anchor k, in dispatch order.

    A shared anchor goes to the lower engine first, as its last local
    anchor, and then to the upper engine as its local anchor 0.
    """
    if k == ANCHORS - 1:
        return [(ENGINES - 1, ANCHORS_PER_ENGINE)]
    engine, local = divmod(k, ANCHORS_PER_ENGINE)
    if local == 0 and engine > 0:
        return [(engine - 1, ANCHORS_PER_ENGINE), (engine, 0)]
    return [(engine, local)]


def address(local, word):
    return WORDS_PER_ANCHOR * local + word


def transfers(k, slot, words):
    """Bus transfers of anchor k: (engine, start, slot, address, data)."""
    result = []
    for a, data in enumerate(words):
        for engine, local in targets(k):
            start = local == 0 and a == 0
            result.append((engine, int(start), slot, address(local, a), data))
    return result
