import math
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

from .params import P

GUARD = P["GUARD"]
EQ_TAPS = P["EQ_TAPS"]
EST_WINDOW = P["EST_WINDOW"]
TRAIL_SEARCH = P["TRAIL_SEARCH"]
TRAIL_RUN = P["TRAIL_RUN"]
MAX_WIDTH = P["MAX_WIDTH"]
EV_PULSE_AT = P["EV_PULSE_AT"]
HOPS = P["HOPS"]
TARGETS = P["TARGETS"]

# roundings that can be made exact one at a time for the error budget
SOURCES = ("rx", "eq", "store", "phase", "table", "rotate", "gain", "tx", "dac")
EXACT_NONE = frozenset()
EXACT_ALL = frozenset(SOURCES)

# ADC code 0 is assumed before sample 0, so the equalizer and the estimator have a history
PAD = 64

CONFIG_DEFAULTS = {
    "RX_OFFSET_I": 0, "RX_OFFSET_Q": 0, "RX_C_QI": 0, "RX_C_QQ": 32768,
    "TX_OFFSET_I": 0, "TX_OFFSET_Q": 0, "TX_C_QI": 0, "TX_C_QQ": 16384,
}


def round_shift(value, k, exact=False):
    if exact:
        return value / float(1 << k)
    if k == 0:
        return value
    if isinstance(value, np.ndarray) and value.dtype.kind == "f" or isinstance(value, float):
        return np.floor((value + (1 << (k - 1))) / float(1 << k))
    return (value + (1 << (k - 1))) >> k


def floor_shift(value, k):
    if isinstance(value, np.ndarray) and value.dtype.kind == "f" or isinstance(value, float):
        return np.floor(value / float(1 << k))
    return value >> k


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def shift_left(value, amount):
    if isinstance(value, np.ndarray) and value.dtype.kind == "f":
        return value * np.exp2(amount)
    return value << amount


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# receive correction

def rx_correct(adc_i, adc_q, cfg, exact=EXACT_NONE):
    a = (np.asarray(adc_i, np.int64) << 4) - cfg["RX_OFFSET_I"]
    b = (np.asarray(adc_q, np.int64) << 4) - cfg["RX_OFFSET_Q"]
    rx_i = sat(a << 1, 18)
    rx_q = sat(round_shift(a * cfg["RX_C_QI"] + b * cfg["RX_C_QQ"], 14, "rx" in exact), 18)
    return rx_i, rx_q


# detector

def phase_table():
    return np.array([[math.floor(math.atan((j + 0.5) / (i + 32.5)) / (2 * math.pi) * 4096 + 0.5)
                      for j in range(64)] for i in range(32)], np.int64)


def step_weights(length):
    """k (length - k) scaled to a sum of 4096 and rounded, the excess taken off the middle ones."""
    raw = [k * (length - k) for k in range(1, length)]
    weights = [math.floor(w * 4096 / sum(raw) + 0.5) for w in raw]
    excess = sum(weights) - 4096
    middle = sorted(range(len(weights)), key=lambda k: abs(2 * k + 1 - len(weights)))
    for k in middle[:abs(excess)]:
        weights[k] -= 1 if excess > 0 else -1
    return np.array(weights, np.int64)


PHASE_TABLE = phase_table()
STEP_WEIGHTS = step_weights(EST_WINDOW)
LEVEL_SPAN = 27


def magnitude(rx_i, rx_q):
    return np.abs(rx_i) + np.abs(rx_q)


@dataclass
class Pulse:
    le: int
    te: int          # -1 while open at the end of the stream
    long: bool
    s: int           # weighted sum of the phase steps, cycles per sample * 2**24
    theta: int       # s16
    hop: int
    level: int
    exp: int
    bank: int = 0


def bit_length(values):
    values = np.asarray(values, np.int64)
    z = np.floor(np.log2(np.maximum(values, 1))).astype(np.int64)
    for _ in range(2):
        z = np.where((values >> np.minimum(z + 1, 62)) > 0, z + 1, z)
        z = np.where((z > 0) & ((values >> z) == 0), z - 1, z)
    return z


def octant_fold(re, im, bits):
    """|re|, |im| swapped so the first is larger and normalized to bits + 1 bits, with the fold."""
    a = np.abs(re)
    b = np.abs(im)
    swap = b > a
    a, b = np.where(swap, b, a), np.where(swap, a, b)
    z = bit_length(a)
    down = np.maximum(z - bits, 0)
    up = np.maximum(bits - z, 0)
    an = np.where(z >= bits, a >> down, a << up)
    bn = np.where(z >= bits, b >> down, b << up)
    return an, bn, swap, a == 0


def unfold(alpha, swap, re, im, turn):
    """Angle of (re, im) from its octant angle alpha, with turn codes to one cycle."""
    alpha = np.where(swap, turn // 4 - alpha, alpha)
    angle = np.where(im >= 0,
                     np.where(re >= 0, alpha, turn // 2 - alpha),
                     np.where(re >= 0, turn - alpha, turn // 2 + alpha))
    return angle % turn


def sample_phase(rx_i, rx_q):
    rx_i = np.asarray(rx_i, np.int64)
    rx_q = np.asarray(rx_q, np.int64)
    an, bn, swap, zero = octant_fold(rx_i, rx_q, 5)
    alpha = PHASE_TABLE[np.where(zero, 32, an) - 32, np.where(zero, 0, bn)]
    return np.where(zero, 0, unfold(alpha, swap, rx_i, rx_q, 4096))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, np.int64) + half) & ((1 << bits) - 1)) - half


def estimate(rx_i, rx_q, les):
    """Weighted sum S of the phase steps over le .. le + EST_WINDOW - 1."""
    les = np.asarray(les, np.int64)
    index = les[:, None] + np.arange(EST_WINDOW)[None, :]
    phi = sample_phase(rx_i[index], rx_q[index])
    step = wrap(phi[:, 1:] - phi[:, :-1], 12)
    unwrapped = step[:, :1] + wrap(step - step[:, :1], 12)
    return unwrapped @ STEP_WEIGHTS


def theta_of(s):
    return wrap((np.asarray(s, np.int64) + (1 << 7)) >> 8, 16)


def hop_of(s):
    return np.clip((np.asarray(s, np.int64) * 320 + (128 << 24)) >> 24, 0, HOPS - 1)


def level_and_exponent(rx_i, rx_q, les, limit=P["EXP_LIMIT"]):
    les = np.asarray(les, np.int64)
    index = les[:, None] + np.arange(LEVEL_SPAN)[None, :]
    peak = np.maximum(np.abs(rx_i[index]), np.abs(rx_q[index])).max(axis=1)
    level = np.minimum(peak >> 5, 4095)
    exp = np.zeros_like(level)
    for e in range(1, 8):
        exp = np.where((level << e) <= limit, e, exp)
    exp = np.where(level == 0, 7, exp)
    return level, exp


def find_edges(m, thr_on, thr_off, first=0):
    """Leading and trailing edges of the detector state machine over one stream."""
    n = len(m)
    above = m >= thr_on
    candidates = np.flatnonzero(above[:-1] & above[1:])
    below = (m < thr_off).astype(np.int64)
    runs = np.concatenate(([0], np.cumsum(below)))
    quiet = np.flatnonzero(runs[TRAIL_RUN:] - runs[:-TRAIL_RUN] == TRAIL_RUN)

    edges = []
    idle_from = first
    while True:
        i = np.searchsorted(candidates, idle_from)
        if i == len(candidates):
            break
        le = int(candidates[i])
        j = np.searchsorted(quiet, le + TRAIL_SEARCH)
        if j < len(quiet) and quiet[j] <= le + MAX_WIDTH:
            te, long = int(quiet[j]), False
        elif le + MAX_WIDTH + TRAIL_RUN - 1 < n:
            te, long = le + MAX_WIDTH, True
        else:
            edges.append((le, -1, False))
            break
        edges.append((le, te, long))
        idle_from = te + TRAIL_RUN
    return edges


@dataclass(frozen=True)
class Variant:
    """Changes to the detector that the statistics compare with the specification."""
    estimator: str = "spec"
    exponent_limit: int = P["EXP_LIMIT"]


SPEC = Variant()


def detect(rx_i, rx_q, thr_on, thr_off, first=0, variant=SPEC):
    m = magnitude(rx_i, rx_q)
    edges = find_edges(m, thr_on, thr_off, first)
    usable = [e for e in edges if e[0] + LEVEL_SPAN <= len(m)]
    if not usable:
        return []
    les = np.array([e[0] for e in usable], np.int64)
    if variant.estimator == "spec":
        s = estimate(rx_i, rx_q, les)
    else:
        s = np.asarray(EARLIER_ESTIMATORS[variant.estimator](rx_i, rx_q, les), np.int64) << 8
    theta = theta_of(s)
    hop = hop_of(s)
    level, exp = level_and_exponent(rx_i, rx_q, les, variant.exponent_limit)
    return [Pulse(int(le), te, long, int(sv), int(th), int(h), int(lv), int(ex))
            for (le, te, long), sv, th, h, lv, ex in zip(usable, s, theta, hop, level, exp)]


# hold-off, equalizer and storage scaling

def equalize(x_i, x_q, tap_set, taps_re, taps_im, exact=EXACT_NONE):
    """Transposed FIR: sample n - k is weighted by tap k of the set in force when it entered."""
    n = len(x_i)
    acc_re = np.zeros(n, np.result_type(x_i, x_q, np.int64))
    acc_im = acc_re.copy()
    for k in range(EQ_TAPS):
        xi = np.zeros_like(acc_re)
        xq = np.zeros_like(acc_re)
        xi[k:] = x_i[:n - k]
        xq[k:] = x_q[:n - k]
        sets = np.zeros(n, np.int64)
        sets[k:] = tap_set[:n - k]
        hr = taps_re[sets, k]
        hi = taps_im[sets, k]
        acc_re += hr * xi - hi * xq
        acc_im += hr * xq + hi * xi
    y_i = sat(round_shift(acc_re, 14, "eq" in exact), 18)
    y_q = sat(round_shift(acc_im, 14, "eq" in exact), 18)
    return y_i, y_q


def store(y_i, y_q, exp, exact=EXACT_NONE):
    keep = "store" in exact
    st_i = sat(round_shift(shift_left(y_i, exp), 5, keep), 12)
    st_q = sat(round_shift(shift_left(y_q, exp), 5, keep), 12)
    return st_i, st_q


# target channel

@dataclass
class HopRow:
    """A row as configuration leaves it: unity taps, unity gain calibration and every other field 0."""
    taps: list = field(default_factory=lambda: [[16384, 0]] + [[0, 0]] * (EQ_TAPS - 1))
    f_rf: int = 0
    f_if: int = 0
    phase_cal: int = 0
    gain_cal: int = P["GAIN_CAL_UNITY"]


@dataclass
class TargetSet:
    """Parameters a target holds after taking a pending set at timestamp take."""
    take: int
    tau0: int        # u20.40
    ts0: int
    rho: int         # s32, 2**-40 sample per sample
    gain: int
    phase: int
    enable: bool


def running_delay(target, ts):
    # the difference is read as signed, so a set taken after a leading edge still gives tau(le)
    dts = (ts - target.ts0) % (1 << 48)
    if dts >= 1 << 47:
        dts -= 1 << 48
    return (target.tau0 + target.rho * dts) % (1 << 60)


@dataclass
class Echo:
    target: int
    pulse: int
    d: int
    theta_p: object
    delta: object
    amp: object
    exp: int
    first: int       # first DAC sample of the window
    last: int        # last DAC sample of the window


def echo_parameters(row, tau_p, rho, gain, phase, exact=EXACT_NONE):
    d = (tau_p + (1 << 23)) >> 24
    if "phase" in exact:
        turns = (Fraction(row.f_if * d, 1 << 32) - Fraction(row.f_rf * tau_p, 1 << 55)
                 + Fraction(row.phase_cal + phase, 1 << 16))
        theta_p = float(turns % 1)
        delta = float(-Fraction(row.f_rf * rho, 1 << 71))
    else:
        p1 = ((row.f_rf * tau_p) >> 23) % (1 << 32)
        p2 = (row.f_if * d) % (1 << 32)
        theta_p = (p2 - p1 + (row.phase_cal << 16) + (phase << 16)) % (1 << 32)
        delta = (-((row.f_rf * rho) >> 39)) % (1 << 32)
    if "gain" in exact:
        amp = min(gain * row.gain_cal / 16384.0, 131071.0)
    else:
        amp = min(round_shift(gain * row.gain_cal, 14), 131071)
    return d, theta_p, delta, amp


def sine_table():
    """Quarter-wave sine at the centre of each of 1024 steps, 2**17 = 1.0."""
    return np.array([math.floor(math.sin(2 * math.pi * (j + 0.5) / 4096) * (1 << 17) + 0.5)
                     for j in range(1024)], np.int64)


SINE_TABLE = sine_table()
TAYLOR_SCALE = 201      # 2 pi * 2**5, so that 201 r is the residual in 2**-23 rad


def unit_vector(theta, exact=EXACT_NONE):
    """cos and sin of the echo phase, 65536 = 1.0; theta is u32 cycles or float cycles."""
    if "phase" in exact:
        ph = np.asarray(theta, np.float64) * float(1 << 18)
    else:
        ph = np.asarray(theta, np.int64) >> 14
    if "table" in exact:
        turns = ph / float(1 << 18)
        return np.cos(2 * np.pi * turns) * 65536.0, np.sin(2 * np.pi * turns) * 65536.0

    # quadrant, table step and residual; a fractional phase keeps its fraction in r
    if ph.dtype.kind == "f":
        step = np.floor(ph / 64.0)
        r = ph - 64.0 * step - 32.0
        step = step.astype(np.int64)
    else:
        step = ph >> 6
        r = (ph & 63) - 32
    q = (step >> 10) & 3
    k = step & 1023
    odd = (q & 1) == 1

    # cosine and sine of the step centre, swapped in odd quadrants
    u = np.where(odd, SINE_TABLE[k], SINE_TABLE[1023 - k])
    v = np.where(odd, SINE_TABLE[1023 - k], SINE_TABLE[k])

    # first-order correction on two products
    dr = TAYLOR_SCALE * r
    pc = floor_shift((v >> 1) * dr, 18)
    ps = floor_shift((u >> 1) * dr, 18)
    wc = np.where(odd, (u << 4) + pc, (u << 4) - pc)
    ws = np.where(odd, (v << 4) - ps, (v << 4) + ps)

    c = round_shift(np.where((q == 1) | (q == 2), -wc, wc), 5)
    s = round_shift(np.where(q >= 2, -ws, ws), 5)
    return c, s


def echo_samples(st_i, st_q, echo, k, exact=EXACT_NONE):
    """Target output, s18.4 DAC LSB, for window samples k (0 at the window start)."""
    if "phase" in exact:
        theta = np.mod(echo.theta_p + k * echo.delta, 1.0)
    else:
        theta = (echo.theta_p + k * echo.delta) % (1 << 32)
    c, s = unit_vector(theta, exact)
    xr = round_shift(st_i * c - st_q * s, 12, "rotate" in exact)
    yr = round_shift(st_i * s + st_q * c, 12, "rotate" in exact)
    out_i = sat(round_shift(xr * echo.amp, 14 + echo.exp, "gain" in exact), 18)
    out_q = sat(round_shift(yr * echo.amp, 14 + echo.exp, "gain" in exact), 18)
    return out_i, out_q


# summer, transmit correction and DAC codes

def transmit(z_i, z_q, cfg, exact=EXACT_NONE):
    tx_i = z_i + cfg["TX_OFFSET_I"]
    tx_q = round_shift(z_i * cfg["TX_C_QI"] + z_q * cfg["TX_C_QQ"], 14, "tx" in exact) + cfg["TX_OFFSET_Q"]
    dac_i = sat(round_shift(tx_i, 4, "dac" in exact), 12)
    dac_q = sat(round_shift(tx_q, 4, "dac" in exact), 12)
    return dac_i, dac_q


# whole signal path

@dataclass
class Result:
    pulses: list
    echoes: list
    st_i: np.ndarray
    st_q: np.ndarray
    dac_i: np.ndarray
    dac_q: np.ndarray


def simulate(adc_i, adc_q, timeline, exact=EXACT_NONE, pulses=None, variant=SPEC):
    """DAC codes for DAC samples 0 .. len(adc_i) - 1; pulses from a bit-exact run may be passed in."""
    count = len(adc_i)
    padded = count + PAD
    adc_i = np.concatenate((np.zeros(PAD, np.int64), np.asarray(adc_i, np.int64)))
    adc_q = np.concatenate((np.zeros(PAD, np.int64), np.asarray(adc_q, np.int64)))
    rx_config = timeline.config_series(("RX_OFFSET_I", "RX_OFFSET_Q", "RX_C_QI", "RX_C_QQ"), padded, PAD)
    rx_i, rx_q = rx_correct(adc_i, adc_q, rx_config)

    if pulses is None:
        thresholds = timeline.config_series(("DET_THR_ON", "DET_THR_OFF"), padded, PAD)
        pulses = detect(rx_i, rx_q, thresholds["DET_THR_ON"], thresholds["DET_THR_OFF"], PAD, variant)
        for pulse in pulses:
            pulse.le -= PAD
            pulse.te = pulse.te - PAD if pulse.te >= 0 else -1
            pulse.bank, _ = timeline.bank_state(pulse.le + EV_PULSE_AT)
    if "rx" in exact:
        rx_i, rx_q = rx_correct(adc_i, adc_q, rx_config, exact)

    # taps and exponent switch when sample le - GUARD enters the equalizer
    rows = []
    tap_set = np.zeros(padded, np.int64)
    exponent = np.zeros(padded, np.int64)
    taps_re = [[16384] + [0] * (EQ_TAPS - 1)]
    taps_im = [[0] * EQ_TAPS]
    changes = []
    for index, pulse in enumerate(pulses):
        _, banks = timeline.bank_state(pulse.le + EV_PULSE_AT)
        row = banks[pulse.bank].get(pulse.hop, HopRow())
        rows.append(row)
        taps_re.append([tap[0] for tap in row.taps])
        taps_im.append([tap[1] for tap in row.taps])
        changes.append((max(pulse.le - GUARD + PAD, 0), index + 1, pulse.exp))
    # a reset of both sys_clk and adc_clk returns the equalizer to unity taps and exponent 0
    # until the next pulse; a timeline without timed events has none
    for at in getattr(timeline, "equalizer_resets", list)():
        changes.append((max(at + PAD, 0), 0, 0))
    for switch, tap_index, exp in sorted(changes, key=lambda change: change[0]):
        tap_set[switch:] = tap_index
        exponent[switch:] = exp
    y_i, y_q = equalize(rx_i, rx_q, tap_set, np.array(taps_re, np.int64), np.array(taps_im, np.int64), exact)
    st_i, st_q = store(y_i, y_q, exponent, exact)

    # target channels
    floating = bool(exact - {"rx", "tx", "dac"}) or st_i.dtype.kind == "f"
    z_i = np.zeros(count, np.float64 if floating else np.int64)
    z_q = np.zeros_like(z_i)
    echoes = []
    for target in range(TARGETS):
        busy_until = -1
        for index, pulse in enumerate(pulses):
            parameters = timeline.target_set(target, pulse.le)
            if parameters is None or not parameters.enable:
                continue
            tau_p = running_delay(parameters, pulse.le) >> 16
            d, theta_p, delta, amp = echo_parameters(rows[index], tau_p, parameters.rho,
                                                     parameters.gain, parameters.phase, exact)
            end = pulse.te + GUARD - 1 if pulse.te >= 0 else count
            echo = Echo(target, index, d, theta_p, delta, amp, pulse.exp,
                        pulse.le - GUARD + d, end + d)
            echoes.append(echo)

            # a window that would overlap the previous one starts after it
            first = max(echo.first, busy_until + 1, 0)
            last = min(echo.last, count - 1)
            busy_until = max(busy_until, echo.last)
            if first > last:
                continue
            dac = np.arange(first, last + 1)
            source = dac - d + PAD
            out_i, out_q = echo_samples(st_i[source], st_q[source], echo, dac - echo.first, exact)
            z_i[first:last + 1] += out_i
            z_q[first:last + 1] += out_q
    z_i = sat(z_i, 18)
    z_q = sat(z_q, 18)

    tx_config = timeline.config_series(("TX_OFFSET_I", "TX_OFFSET_Q", "TX_C_QI", "TX_C_QQ"), count)
    dac_i, dac_q = transmit(z_i, z_q, tx_config, exact)
    return Result(pulses, echoes, st_i[PAD:], st_q[PAD:], dac_i, dac_q)


# estimators of the earlier specification, kept for the statistics

def reciprocal_table():
    return np.array([min((1 << 27) // (1024 + i), 131071) for i in range(1024)], np.int64)


def arctangent_table():
    return np.array([math.floor(math.atan((t + 0.5) / 1024) / (2 * math.pi) * 65536 + 0.5)
                     for t in range(1024)], np.int64)


RECIPROCAL = reciprocal_table()
ARCTANGENT = arctangent_table()


def fine_angle(re, im):
    """Angle in cycles * 65536 by a 1,024-entry reciprocal, a product and a 1,024-entry arctangent."""
    re = np.asarray(re, np.int64)
    im = np.asarray(im, np.int64)
    an, bn, swap, zero = octant_fold(re, im, 10)
    an = np.where(zero, 1024, an)
    t = np.minimum((bn * RECIPROCAL[an - 1024]) >> 17, 1023)
    return wrap(np.where(zero, 0, unfold(ARCTANGENT[t], swap, re, im, 65536)), 16)


def lag_one_angle(rx_i, rx_q, les, shift):
    """Angle of the parabolically weighted lag-one sum over le - 2 .. le + 26."""
    les = np.asarray(les, np.int64)
    index = les[:, None] + np.arange(-2, 27)[None, :]
    xi = rx_i[index]
    xq = rx_q[index]
    p_re = (xi[:, 1:] * xi[:, :-1] + xq[:, 1:] * xq[:, :-1]) >> shift
    p_im = (xq[:, 1:] * xi[:, :-1] - xi[:, 1:] * xq[:, :-1]) >> shift
    weights = np.array([k * (29 - k) for k in range(1, 29)], np.int64)
    return fine_angle(p_re @ weights, p_im @ weights)


def fine_steps_angle(rx_i, rx_q, les, first, length):
    """Weighted mean of the phase steps over le + first .. le + first + length - 1, fine angles."""
    les = np.asarray(les, np.int64)
    weights = np.array([k * (length - k) for k in range(1, length)], np.int64)
    scale = round((1 << 30) / int(weights.sum()))
    index = les[:, None] + first + np.arange(length)[None, :]
    phase = fine_angle(rx_i[index], rx_q[index])
    step = wrap(phase[:, 1:] - phase[:, :-1], 16)
    ref = step[:, 0]
    total = wrap(step - ref[:, None], 16) @ weights
    return wrap(ref + ((total * scale + (1 << 29)) >> 30), 16)


EARLIER_ESTIMATORS = {
    "lag1": lambda rx_i, rx_q, les: lag_one_angle(rx_i, rx_q, les, 18),
    "lag1 unshifted": lambda rx_i, rx_q, les: lag_one_angle(rx_i, rx_q, les, 0),
    "steps29 fine": lambda rx_i, rx_q, les: fine_steps_angle(rx_i, rx_q, les, -2, 29),
    "steps27 fine": lambda rx_i, rx_q, les: fine_steps_angle(rx_i, rx_q, les, 0, 27),
}
