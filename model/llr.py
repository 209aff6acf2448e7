"""Bit-accurate model of the LLR unit.

llr_block(passes, gains, order, bcoef, mode, mod, llr_shift) returns the
packet's 4 * 32 * Q LLRs (Q = 2, 4, 6, 8) in stream-major order, each an
int from -127 to 127. passes, gains, order and bcoef are as returned by
model.array.detect_block. pack(llrs) turns them into 64-bit beats.

The arithmetic follows the specification, section "LLR computation".
"""

# grid step d of each modulation: decision thresholds round(2 t d * 2^14)
THRESHOLD = (
    (0, 23170),
    (0, 10362, 20724),
    (0, 5056, 10112, 15169, 20225),
    (0, 2513, 5026, 7540, 10053, 12566, 15079, 17592, 20106),
)
D12 = (2896, 2591, 2528, 2513)       # round(d * 2^(12 + mod))
DSQ = (4096, 3277, 3121, 3084)       # round(d^2 * 2^(13 + 2 mod))

ETA_MAX = 8192
G_MAX = 4096
X_MIN = -(1 << 18)
X_MAX = (1 << 18) - 1

# b'(m, l) slots in the bcoef bus
BCOEF_SLOT = {(1, 0): 0, (2, 0): 1, (2, 1): 2, (3, 0): 3, (3, 1): 4, (3, 2): 5}


def gain_scale(gain, mod, llr_shift):
    exponent = (gain >> 10) & 0xF
    mantissa = gain & 0x3FF
    k_mant = (mantissa * D12[mod]) >> 9
    shift = 24 + mod - exponent - llr_shift
    g_shift = 22 + 2 * mod - exponent - llr_shift
    g_clamped = min(G_MAX, ((mantissa * DSQ[mod]) << 2) >> g_shift)
    return k_mant, shift, g_clamped


def slice_dim(x, mod):
    levels = 1 << (mod + 1)
    negative = 1 if x < 0 else 0
    magnitude = -x if negative else x
    threshold = THRESHOLD[mod]
    index = 0
    for i in range(1, levels // 2):
        if magnitude >= threshold[i]:
            index += 1
    r_down = magnitude - threshold[index]
    r_up = max(0, threshold[index + 1] - magnitude)
    return negative, index, r_down, r_up


def bit_table(negative, index, bit, mod):
    """(hard bit, side is down, n) for one bit of one dimension."""
    k = mod + 1
    if bit == 0:
        return negative, True, index + 1
    half = 1 << (k - 1 - bit)
    low = index % half
    down = bool((index >> (k - 1 - bit)) & 1)
    n = low + 1 if down else half - low
    if bit == 1:
        hard = (index >> (k - 2)) & 1
    else:
        hard = 1 - (((index >> (k - 1 - bit)) ^ (index >> (k - bit))) & 1)
    return hard, down, n


def dim_llrs(x, mod, k_mant, shift, g_clamped):
    negative, index, r_down, r_up = slice_dim(x, mod)
    eta_down = min(ETA_MAX, (k_mant * r_down) >> shift)
    eta_up = min(ETA_MAX, (k_mant * r_up) >> shift)
    out = []
    for bit in range(mod + 1):
        hard, down, n = bit_table(negative, index, bit, mod)
        eta = eta_down if down else eta_up
        magnitude = min(127, (n * (eta + (n - 1) * g_clamped) + 32) >> 6)
        out.append(-magnitude if hard else magnitude)
    return out


def symbol_llrs(x_i, x_q, gain, mod, llr_shift):
    """LLRs b0 .. b(Q-1) of one symbol, x_i and x_q in units of 2^-14."""
    scale = gain_scale(gain, mod, llr_shift)
    llr_i = dim_llrs(x_i, mod, *scale)
    llr_q = dim_llrs(x_q, mod, *scale)
    out = []
    for bit in range(mod + 1):
        out += [llr_i[bit], llr_q[bit]]
    return out


def decision(x_i, x_q, mod):
    """Nearest point as odd grid integers (p_i, p_q)."""
    point = []
    for x in (x_i, x_q):
        negative, index, _, _ = slice_dim(x, mod)
        point.append(-(2 * index + 1) if negative else 2 * index + 1)
    return tuple(point)


def cancel(r, stage, decisions, bcoef, mod):
    """z'_m in units of 2^-14 from r'_m and the decisions of stages l < m."""
    acc_i = 0
    acc_q = 0
    for l in range(stage):
        b_i, b_q = _coef(bcoef, stage, l)
        p_i, p_q = decisions[l]
        acc_i += b_i * p_i - b_q * p_q
        acc_q += b_i * p_q + b_q * p_i
    out = []
    for value, acc in ((r[0], acc_i), (r[1], acc_q)):
        c = (acc * D12[mod] + (1 << (8 + mod))) >> (9 + mod)
        out.append(max(X_MIN, min(X_MAX, 8 * value - c)))
    return tuple(out)


def _coef(bcoef, m, l):
    if isinstance(bcoef, int):
        word = (bcoef >> (32 * BCOEF_SLOT[(m, l)])) & 0xFFFFFFFF
        return _s16(word & 0xFFFF), _s16(word >> 16)
    if isinstance(bcoef, dict):
        return bcoef[(m, l)]
    return bcoef[BCOEF_SLOT[(m, l)]]


def _s16(value):
    return value - 0x10000 if value & 0x8000 else value


def _order(order):
    if isinstance(order, int):
        return [(order >> (2 * m)) & 3 for m in range(4)]
    return list(order)


def llr_block(passes, gains, order, bcoef, mode, mod, llr_shift):
    q = 2 * (mod + 1)
    order = _order(order)
    streams = [[None] * 32 for _ in range(4)]
    if mode == 2:
        decisions = [[None] * 32 for _ in range(4)]
        for m in range(4):
            for v in range(32):
                r = passes[m][v][m]
                past = [decisions[l][v] for l in range(m)]
                z = cancel(r, m, past, bcoef, mod)
                decisions[m][v] = decision(z[0], z[1], mod)
                streams[order[m]][v] = symbol_llrs(z[0], z[1], gains[m], mod, llr_shift)
    else:
        for v in range(32):
            for row in range(4):
                r = passes[0][v][row]
                streams[order[row]][v] = symbol_llrs(8 * r[0], 8 * r[1], gains[row], mod, llr_shift)
    out = []
    for s in range(4):
        for v in range(32):
            assert len(streams[s][v]) == q
            out += streams[s][v]
    return out


def pack(llrs):
    beats = []
    for w in range(len(llrs) // 8):
        beat = 0
        for b in range(8):
            beat |= (llrs[8 * w + b] & 0xFF) << (8 * b)
        beats.append(beat)
    return beats
