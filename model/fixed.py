"""Integer arithmetic shared by the array model: rounding shifts, the
reciprocal unit and the gain format."""


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def srs(value, shift, bits=18):
    """Round half up, shift right arithmetically, saturate to a signed width.
    A negative shift is a left shift."""
    if shift > 0:
        value = (value + (1 << (shift - 1))) >> shift
    elif shift < 0:
        value = value << -shift
    return sat(value, bits)


def csrs(z, shift, bits=18):
    return (srs(z[0], shift, bits), srs(z[1], shift, bits))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times the conjugate of b."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def magnitude_bits(value):
    """Length of a value without its sign bits, as the array's exponent tree
    sees it: v for v >= 0 and ~v for v < 0."""
    return (value if value >= 0 else ~value).bit_length()


# reciprocal unit

SEED_BITS = 7
MANT_MIN = 1 << 15
MANT_MAX = (1 << 17) - 1
DELTA_SAT = 7


def seed(index):
    divisor = 257 + 2 * index
    return ((1 << 26) + divisor) // (2 * divisor)


SEED_TABLE = [seed(i) for i in range(1 << SEED_BITS)]


def recip(x, exponent):
    """1 / (x * 2**exponent) as (M, delta, saturated), value M * 2**(2*delta - 15)
    with M in [2**15, 2**17). x is an unsigned integer below 2**17."""
    if x <= 0:
        return MANT_MAX, DELTA_SAT, True
    lead = x.bit_length() - 1
    d = x << (17 - lead)
    x0 = SEED_TABLE[(d >> 10) & ((1 << SEED_BITS) - 1)]
    error = (1 << 18) - ((d * x0) >> 17)
    x1 = min((x0 * error) >> 17, MANT_MAX)
    k = -lead - exponent - 2
    if k % 2 == 0:
        delta, mant = k // 2, x1
    else:
        delta, mant = (k + 1) // 2, x1 >> 1
    if delta > DELTA_SAT:
        return MANT_MAX, DELTA_SAT, True
    return mant, delta, False


def gain_format(mant, delta, bias):
    """(M, delta) minus bias (0 or 1) in the 14-bit gain format {x, m}."""
    # below 2^17 when the shift is negative, so the floor leaves the gain at 0 as any rounding would
    shift = 2 * delta + 16
    z = (mant << shift if shift >= 0 else mant >> -shift) - (bias << 31)
    if z <= 0:
        return 0
    x = z.bit_length() - 29
    if x <= 0:
        return z >> 19
    if x > 15:
        return (15 << 10) | 1023
    return (x << 10) | (z >> (19 + x))


def gain_value(gain):
    return (gain & 1023) * 2.0 ** ((gain >> 10) - 12)


def unbias_scale(gain):
    """1 + 1/gain as (M, delta) for the row adder."""
    m, x = gain & 1023, gain >> 10
    if m == 0:
        return MANT_MAX, DELTA_SAT
    mant, delta, _ = recip(m, x - 12)
    z = (mant << (2 * delta + 16)) + (1 << 31)
    delta_s = (z.bit_length() - 32) // 2
    return z >> (16 + 2 * delta_s), delta_s


UNIT_SCALE = (1 << 15, 0)


def round_shift(value, shift):
    """value * 2**-shift rounded half up, for unsigned value."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def noise_operand(n0, e):
    """N0' = N0 * 2**(-24 - 2e) as (v, j) with N0' = v * 2**(j - 22),
    v below 2**17 and j in 0..16."""
    if n0 == 0:
        return 0, 0
    shift = 2 + 2 * e
    j = max(0, n0.bit_length() - shift - 17)
    v = round_shift(n0, shift + j)
    if v > MANT_MAX:
        v >>= 1
        j += 1
    if j > 16:
        v, j = MANT_MAX, 16
    return v, j


# complex floating point of the matrix under inversion

EXP_MIN = -64
EXP_MAX = 63


def normalize(z, exponent):
    """A complex accumulator value z * 2**exponent as an 18-bit mantissa
    pair whose larger part has 17 magnitude bits, and its exponent."""
    lead = max(magnitude_bits(z[0]), magnitude_bits(z[1]))
    if lead == 0:
        return (0, 0), EXP_MIN
    shift = lead - 17
    exponent += shift
    if exponent < EXP_MIN:
        return (0, 0), EXP_MIN
    return csrs(z, shift), min(exponent, EXP_MAX)


def align(value, shift):
    """Arithmetic right shift by a non-negative amount, floor."""
    return value >> min(shift, 39)
