"""Bit-exact reference of the dead-time linearizer.

Every integer below holds exactly the bits of the register or wire of the
same name in rtl/dtl_linearizer.sv and its submodules.  The formats and the
error bound are derived in doc/linearizer.rst.
"""

from decimal import Decimal, getcontext

# input formats
SUM_W = 21
A_FRAC = 38
INV_A_W = 24
INV_A_FRAC = 4
DARK_W = 11
TEMP_FRAC = 12

# internal formats
X_FRAC = 24
Y_W = 23
E_FRAC = 22
COUNT_FRAC = 4
RESULT_MAX = 65535

# clamp threshold, y in units of 2^-24
CLAMP_MARGIN_FRAC = 16

# seed segments
SEED_COARSE = 46
SEED_FINE = 18
SEED_FRAC_W = 8

# newton steps: (exp index bits, exp fraction bits, reciprocal index bits, reciprocal fraction bits)
STEPS = ((6, 12, 6, 12), (8, 16, 8, 15))

MASK24 = (1 << 24) - 1

getcontext().prec = 50
_ONE = Decimal(1)
_E = _ONE.exp()


def _floor(value):
    return int(value.to_integral_value(rounding="ROUND_FLOOR"))


def _nearest(value):
    return int(value.to_integral_value(rounding="ROUND_HALF_EVEN"))


def root(y):
    """Principal root of x e^-x = y for 0 <= y < 1/e, as a Decimal."""
    y = Decimal(y)
    if y == 0:
        return Decimal(0)
    if y < Decimal("0.3"):
        x = y
    else:
        x = _ONE - (2 * _E * (_ONE / _E - y)).sqrt()
    for _ in range(200):
        ex = x.exp()
        step = (x - y * ex) / (1 - y * ex)
        x -= step
        if abs(step) < Decimal("1e-40"):
            break
    return x


def clamp_threshold():
    return _floor((_ONE / _E - Decimal(2) ** -CLAMP_MARGIN_FRAC) * 2 ** X_FRAC)


Y_MAX = clamp_threshold()


def seed_segments():
    """Start and width of every seed segment, y in units of 2^-24."""
    coarse = [(index << 17, 1 << 17) for index in range(SEED_COARSE)]
    fine = [((SEED_COARSE << 17) + (index << 13), 1 << 13) for index in range(SEED_FINE)]
    return coarse + fine


def seed_table():
    """(c0, d) per segment: x0 = c0 + d * f, at or below the root on the whole segment."""
    scale = Decimal(2) ** X_FRAC
    table = []
    for index, (start, width) in enumerate(seed_segments()):
        end = min(start + width, Y_MAX)
        y0 = Decimal(start) / scale
        y1 = Decimal(end) / scale
        x0 = root(y0)
        x1 = root(y1)
        if index == 0:
            # tangent at the origin, since x >= y everywhere
            c0 = Decimal(0)
            slope = _ONE
        else:
            # chord slope, moved down to the tangent of the convex root
            slope = (x1 - x0) / (y1 - y0)
            low = x0
            high = x1
            for _ in range(160):
                middle = (low + high) / 2
                if middle.exp() / (1 - middle) < slope:
                    low = middle
                else:
                    high = middle
            touch = low * (-low).exp()
            gap = x0 + slope * (touch - y0) - low
            c0 = x0 - gap
        rise = slope * Decimal(width) / scale
        table.append((_floor(c0 * scale), _floor(rise * 2 ** (X_FRAC - SEED_FRAC_W))))
    return table


def exp_table(index_w):
    """(T, D) per segment of e^x on [0, 1), chord lowered by half its largest gap."""
    count = 1 << index_w
    scale = Decimal(2) ** E_FRAC
    table = []
    for index in range(count):
        xa = Decimal(index) / count
        xb = Decimal(index + 1) / count
        ea = xa.exp()
        eb = xb.exp()
        slope = (eb - ea) * count
        touch = slope.ln()
        gap = ea + slope * (touch - xa) - touch.exp()
        table.append((_nearest((ea - gap / 2) * scale), _nearest((eb - ea) * scale)))
    return table


def reciprocal_table(index_w):
    """(R, RD) per segment of 1/m on [0.5, 1), chord lowered by half its largest gap."""
    count = 1 << index_w
    scale = Decimal(2) ** E_FRAC
    half = Decimal(1) / 2
    table = []
    for index in range(count):
        ma = half + Decimal(index) / (2 * count)
        mb = half + Decimal(index + 1) / (2 * count)
        ra = 1 / ma
        rb = 1 / mb
        slope = (ra - rb) / (mb - ma)
        touch = (1 / slope).sqrt()
        gap = ra - slope * (touch - ma) - 1 / touch
        table.append((_nearest((ra - gap / 2) * scale), _nearest((ra - rb) * scale)))
    return table


SEED = seed_table()
EXP = [exp_table(step[0]) for step in STEPS]
RECIPROCAL = [reciprocal_table(step[2]) for step in STEPS]


def leading_zeros(v):
    """Leading zeros of v[23:17], 7 when all are zero."""
    count = 0
    while count < 7 and not (v >> (23 - count)) & 1:
        count += 1
    return count


def newton(step, x, y, trace=None):
    exp_index_w, exp_frac_w, rec_index_w, rec_frac_w = STEPS[step]

    # e^x by interpolation
    exp_low_w = X_FRAC - exp_index_w
    exp_index = x >> exp_low_w
    exp_frac = (x & ((1 << exp_low_w) - 1)) >> (exp_low_w - exp_frac_w)
    base, delta = EXP[step][exp_index]
    e = base + ((delta * exp_frac + (1 << (exp_frac_w - 1))) >> exp_frac_w)
    e &= MASK24

    # u = y e^x
    u = ((y * e + (1 << (E_FRAC - 1))) >> E_FRAC) & MASK24

    # 1 - u, normalized
    v = MASK24 & ~u
    shift = leading_zeros(v)
    m = (v << shift) & MASK24

    # 1/m by interpolation
    rec_low_w = 23 - rec_index_w
    rec_index = (m >> rec_low_w) & ((1 << rec_index_w) - 1)
    rec_frac = (m & ((1 << rec_low_w) - 1)) >> (rec_low_w - rec_frac_w)
    base, delta = RECIPROCAL[step][rec_index]
    r = base - ((delta * rec_frac + (1 << (rec_frac_w - 1))) >> rec_frac_w)
    r &= MASK24

    # x' = u (1 - x) 2^shift / m
    w = MASK24 & ~x
    p = u * w
    ps = (((p << shift) + (1 << 23)) >> 24) & MASK24
    x_next = ((ps * r + (1 << (E_FRAC - 1))) >> E_FRAC) & MASK24

    if trace is not None:
        trace.append({"e": e, "u": u, "shift": shift, "m": m, "r": r, "ps": ps, "x": x_next})
    return x_next


def seed(y):
    fine = (y >> 18) == 0b10111
    if fine:
        index = (SEED_COARSE + ((y >> 13) & 31)) & 63
        frac = (y >> 5) & 0xFF
    else:
        index = (y >> 17) & 63
        frac = (y >> 9) & 0xFF
    c0, d = SEED[index]
    return (c0 + d * frac) & MASK24


def linearize_trace(S, a, inv_a, dark_rate, temp_scale, trace=None):
    # y = S a and the clamp
    product = S * a
    y_full = (product + (1 << 13)) >> 14
    clamp = int(y_full >= Y_MAX)
    y = y_full & ((1 << Y_W) - 1)

    # dark count
    dark = (dark_rate * temp_scale + (1 << 7)) >> 8

    # seed and two newton steps
    x = seed(y)
    if trace is not None:
        trace.append({"y": y, "clamp": clamp, "dark": dark, "x0": x})
    for step in range(len(STEPS)):
        x = newton(step, x, y, trace)

    # count, dark subtraction, rounding and saturation
    count = (x * (inv_a & ((1 << INV_A_W) - 1)) + (1 << 23)) >> 24
    difference = count - dark
    result = (difference + (1 << (COUNT_FRAC - 1))) >> COUNT_FRAC
    if clamp or result > RESULT_MAX:
        result = RESULT_MAX
    elif result < 0:
        result = 0
    if trace is not None:
        trace.append({"count": count, "result": result})
    return result, clamp


def linearize(S, a, inv_a, dark_rate, temp_scale):
    """Result (0..65535) and clamp bit of one pixel.

    S is the closed sum, a and inv_a are the two words of the trim entry,
    dark_rate the pixel's 11-bit dark rate and temp_scale the partition's
    temperature scale, all as unsigned integers in their register formats.
    """
    return linearize_trace(S, a, inv_a, dark_rate, temp_scale)


def encode_trim(a):
    """Trim entry (a word, 1/a word) for a dead time a per count."""
    a_word = max(1, min((1 << 32) - 1, round(a * 2 ** A_FRAC)))
    inv_a_word = min((1 << INV_A_W) - 1, round(2 ** (A_FRAC + INV_A_FRAC) / a_word))
    return a_word, inv_a_word
