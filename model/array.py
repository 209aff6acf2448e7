"""Bit-accurate model of the detector's array side: Gram matrix, in-place
Gauss-Jordan inversion, filter, gains and equalization.

detect_block(h, e, y, mode, n0, stored=None) returns a dict:

passes       list of passes, each a list of 32 vectors of 4 (I, Q) symbol
             ints in the 16-bit symbol format (value = int / 2048); one pass
             for MRC and linear MMSE, four for ordered MMSE-SIC
gains        4 ints in the 14-bit gain format, by row (linear) or stage (SIC)
order        4 ints, the stream detected at each SIC stage, else [0, 1, 2, 3]
bcoef        dict (m, l) -> (I, Q) of the SIC cancellation coefficients
             b'(m, l) for m > l, in the symbol format; empty otherwise
filter       for a linear MMSE block built from H, the record written back:
             {'w': 4x4 of 12-bit (I, Q), 'gains': 4 ints, 'exponent': int};
             else None
pivot_sat    True when a pivot fell below the reciprocal's input range
pivot_cycles list with the length of every pivot step, as the hardware
             counts it

h is a 4x4 list of 12-bit (I, Q) ints with h[r][c] = H(r, c), e the block
exponent, y a list of 32 vectors of 4 (I, Q) 12-bit ints, mode 0 MRC, 1
linear MMSE, 2 ordered MMSE-SIC, n0 the 32-bit N0 register value. stored is
None, or, for a linear MMSE block on an index in the filter state, the
record returned as 'filter' by the block that built it; the build is then
skipped and h is not used.

The matrix under inversion is held in complex floating point: an 18-bit
mantissa pair and one exponent per element, value = (re, im) * 2**x.
"""

from model.fixed import (EXP_MIN, UNIT_SCALE, align, cmul, cmul_conj, csrs,
                         gain_format, magnitude_bits, noise_operand, normalize,
                         recip, srs, unbias_scale)

MRC, MMSE, SIC = 0, 1, 2
PIVOT_CYCLES = 17
SYMBOL_BITS = 16
FILTER_BITS = 12
H_EXPONENT = -11


def gram(h, noise, mode):
    v, j = noise
    g = [[None] * 4 for _ in range(4)]
    for row in range(4):
        for col in range(4):
            acc = (0, 0)
            if mode == MRC and row != col:
                g[row][col] = ((0, 0), EXP_MIN)
                continue
            for r in range(4):
                term = cmul_conj(h[r][col], h[r][row])
                acc = (acc[0] + term[0], acc[1] + term[1])
            if mode != MRC and row == col:
                acc = (acc[0] + (v << j), acc[1])
            g[row][col] = normalize(acc, 2 * H_EXPONENT)
    return g


def subtract(a, u, exponent_u):
    """a - u for a float a and a product u * 2**exponent_u."""
    (am, ax) = a
    target = max(ax - 16, exponent_u)
    acc = (align(am[0] << 16, target - ax + 16) - align(u[0], target - exponent_u),
           align(am[1] << 16, target - ax + 16) - align(u[1], target - exponent_u))
    return normalize(acc, target)


class Sweep:
    def __init__(self, a):
        self.a = [row[:] for row in a]
        self.saturated = False

    def step(self, k):
        a = self.a
        (dm, dx) = a[k][k]
        mant, delta, saturated = recip(dm[0], dx)
        self.saturated |= saturated
        scale = 2 * delta - 15
        new = [row[:] for row in a]
        for i in range(4):
            for j in range(4):
                if i == k or j == k:
                    continue
                (lm, lx), (rm, rx) = a[i][k], a[k][j]
                tm, tx = normalize(cmul(lm, rm), lx + rx)
                u = (tm[0] * mant, tm[1] * mant)
                new[i][j] = subtract(a[i][j], u, tx + scale)
        for j in range(4):
            if j != k:
                (m, x) = a[k][j]
                new[k][j] = normalize((m[0] * mant, m[1] * mant), x + scale)
        for i in range(4):
            if i != k:
                (m, x) = a[i][k]
                new[i][k] = normalize((-m[0] * mant, -m[1] * mant), x + scale)
        new[k][k] = normalize((mant, 0), scale)
        self.a = new


def filter_rows(a, h, e, rows, columns):
    """U(i, j) = sum over m in columns of A(i, m) conj(H(j, m)) with row i
    aligned to its largest exponent, then rounded to 12 bits with one
    exponent for the given rows. Returns the entries and the exponent."""
    u, row_exponent = {}, {}
    for i in rows:
        top = max(a[i][m][1] for m in columns)
        row_exponent[i] = top
        aligned = {m: csrs(a[i][m][0], min(top - a[i][m][1], 31)) for m in columns}
        for j in range(4):
            acc = (0, 0)
            for m in columns:
                term = cmul_conj(aligned[m], h[j][m])
                acc = (acc[0] + term[0], acc[1] + term[1])
            u[i, j] = acc
    tops = []
    for i in rows:
        lead = max(magnitude_bits(v) for j in range(4) for v in u[i, j])
        if lead:
            tops.append(lead + row_exponent[i] + H_EXPONENT)
    if not tops:
        return {key: (0, 0) for key in u}, -128
    top = max(tops)
    f = {(i, j): csrs(u[i, j], top - row_exponent[i], FILTER_BITS)
         for (i, j) in u}
    return f, max(-128, min(127, top - e))


def gain_of(noise, diagonal, bias):
    v, j = noise
    (m, x) = diagonal
    (q, _), qx = normalize((v * m[0], 0), j - 22 + x)
    mant, delta, _ = recip(q, qx)
    return gain_format(mant, delta, bias)


def row_output(f_row, vector, scale, exponent, extra=0):
    z = (0, 0)
    for j in range(4):
        term = cmul(f_row[j], vector[j])
        z = (z[0] + term[0], z[1] + term[1])
    z18 = csrs(z, 8)
    mant, delta = scale
    shift = max(-16, min(47, 18 - exponent - 2 * delta - extra))
    return csrs((z18[0] * mant, z18[1] * mant), shift, SYMBOL_BITS)


def equalize(f, scales, exponents, y):
    return [[row_output(f[i], v, scales[i], exponents[i]) for i in range(4)]
            for v in y]


def detect_block(h, e, y, mode, n0, stored=None):
    result = {"order": [0, 1, 2, 3], "bcoef": {}, "filter": None,
              "pivot_sat": False, "pivot_cycles": []}

    if mode == MMSE and stored is not None:
        f = [list(row) for row in stored["w"]]
        gains = list(stored["gains"])
        scales = [unbias_scale(x) for x in gains]
        exponents = [stored["exponent"]] * 4
        result["passes"] = [equalize(f, scales, exponents, y)]
        result["gains"] = gains
        return result

    noise = noise_operand(n0, e)
    sweep = Sweep(gram(h, noise, mode))
    for k in range(4):
        sweep.step(k)
        result["pivot_cycles"].append(PIVOT_CYCLES)
    a = sweep.a

    if mode in (MRC, MMSE):
        rows = range(4)
        fmap, exponent = filter_rows(a, h, e, rows, range(4))
        f = [[fmap[i, j] for j in range(4)] for i in rows]
        bias = 0 if mode == MRC else 1
        gains = [gain_of(noise, a[i][i], bias) for i in rows]
        if mode == MRC:
            scales = [UNIT_SCALE] * 4
        else:
            scales = [unbias_scale(x) for x in gains]
        exponents = [exponent] * 4
        result["passes"] = [equalize(f, scales, exponents, y)]
        result["gains"] = gains
        if mode == MMSE:
            result["filter"] = {"w": [row[:] for row in f],
                                "gains": gains[:], "exponent": exponent}
        result["pivot_sat"] = sweep.saturated
        return result

    remaining = [0, 1, 2, 3]
    order, gains, f, exponents = [], [], [], []
    for stage in range(4):
        o = min(remaining, key=lambda k: (diagonal_key(a[k][k]), k))
        order.append(o)
        gains.append(gain_of(noise, a[o][o], 1))
        fmap, exponent = filter_rows(a, h, e, [o], remaining)
        f.append([fmap[o, j] for j in range(4)])
        exponents.append(exponent)
        if stage < 3:
            sweep.step(o)
            result["pivot_cycles"].append(PIVOT_CYCLES)
            a = sweep.a
            remaining.remove(o)
    scales = [unbias_scale(x) for x in gains]
    for m in range(1, 4):
        for l in range(m):
            column = [h[j][order[l]] for j in range(4)]
            result["bcoef"][m, l] = row_output(f[m], column, scales[m],
                                               exponents[m], e)
    symbols = equalize(f, scales, exponents, y)
    result["passes"] = [symbols] * 4
    result["order"] = order
    result["gains"] = gains
    result["pivot_sat"] = sweep.saturated
    return result


def diagonal_key(entry):
    """Ordering key of a diagonal element: exponent first, then mantissa.
    Normalized positive mantissas compare correctly this way."""
    (m, x) = entry
    return (x, m[0])
