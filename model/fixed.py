import math

SUBCHIRP_LEN = 38
SYMBOL_LEN = 192
INDEX_BITS = 18
FRACTION_BITS = 10
CORDIC_STEPS = 15
CORDIC_GAIN_START = 1180
VECTOR_FRACTION = 3                  # guard bits below the vectoring input
CORRECTION_CLAMP = 256               # stepping B, a quarter sample either way

ATAN_TABLE = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 65536 + 0.5) for i in range(CORDIC_STEPS)]


# WORD HELPERS

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def index_diff(a, b):
    return wrap(a - b, INDEX_BITS)


# SAMPLE WORD

def unpack_sample(word):
    return wrap(word & 0xFFF, 12), wrap((word >> 12) & 0xFFF, 12), (word >> 28) & 1


def pack_sample(i, q, gain=0, flags=0):
    return (flags & 0xF) << 28 | (gain & 0xF) << 24 | (q & 0xFFF) << 12 | (i & 0xFFF)


# BOOTSTRAP CORRELATOR

def boot_sample(i, q):
    return i >> 8, q >> 8


def boot_codes(code0, code1, taps):
    word = (code1 & 0x3FFF) << 24 | (code0 & 0xFFFFFF)
    return [(word >> (2 * m)) & 3 for m in range(taps)]


def boot_rotate(i, q, code):
    if code == 0:
        return i, q
    if code == 1:
        return q, -i
    if code == 2:
        return -i, -q
    return -q, i


def boot_correlate(line, codes):
    yi = 0
    yq = 0
    for m, code in enumerate(codes):
        ri, rq = boot_rotate(line[2 * m][0], line[2 * m][1], code)
        yi += ri
        yq += rq
    return yi, yq


def boot_magnitude(yi, yq):
    return abs(yi) + abs(yq)


def boot_lock(peak, short_won, boot_sub, boot_adv, gap_short, gap_long):
    if boot_sub < 3:
        return peak + 1 + boot_adv, boot_sub + 1, 1 if short_won else 0
    gap_after = gap_long if short_won else gap_short
    return peak + 1 + boot_adv + gap_after, 0, 0 if short_won else 1


class BootSearch:
    def __init__(self, thresh, gap_short, gap_long):
        self.thresh = thresh
        self.gap_short = gap_short
        self.gap_long = gap_long
        self.restart(None)

    def restart(self, first_index):
        self.state = "search"
        self.first_index = first_index
        self.window_end = None
        self.peak1 = None
        self.peak1_mag = -1
        self.short_best = (-1, None)
        self.long_best = (-1, None)

    def feed(self, index, mag):
        if self.state == "search":
            if self.first_index is not None and index < self.first_index:
                return None
            if mag < self.thresh:
                return None
            self.state = "window"
            self.window_end = index + SUBCHIRP_LEN - 1
            self.peak1 = index
            self.peak1_mag = mag
            return None

        if self.state == "window":
            if mag > self.peak1_mag:
                self.peak1 = index
                self.peak1_mag = mag
            if index == self.window_end:
                self.state = "second"
            return None

        short_centre = self.peak1 + 4 * SUBCHIRP_LEN + self.gap_short
        long_centre = self.peak1 + 4 * SUBCHIRP_LEN + self.gap_long
        if abs(index - short_centre) <= 2 and mag > self.short_best[0]:
            self.short_best = (mag, index)
        if abs(index - long_centre) <= 2 and mag > self.long_best[0]:
            self.long_best = (mag, index)
        if index < long_centre + 2:
            return None

        short_mag, short_index = self.short_best
        long_mag, long_index = self.long_best
        if max(short_mag, long_mag) < self.thresh:
            self.restart(index + 1)
            return None
        self.state = "done"
        if short_mag >= long_mag:
            return short_index, True
        return long_index, False


# TEMPLATE GENERATOR

def arm_taus(eps):
    return -eps + 512, -eps - 512


def template_offsets(w, mu, tau):
    theta = ((w * tau) >> 10) + ((mu * tau * (tau - 1024)) >> 21)
    freq, flag = sat(w + ((mu * tau) >> 10), 20)
    return wrap_unsigned(theta, 20), freq, flag


def template_step(theta, freq, mu):
    theta = wrap_unsigned(theta + freq, 20)
    freq, flag = sat(freq + mu, 20)
    return theta, freq, flag


def template_phases(w, mu, tau, count=SUBCHIRP_LEN):
    theta, freq, flag = template_offsets(w, mu, tau)
    phases = [theta]
    for _ in range(count - 1):
        theta, freq, step_flag = template_step(theta, freq, mu)
        flag |= step_flag
        phases.append(theta)
    return phases, flag


def cordic_rotate(theta):
    z = theta >> 4
    quadrant = ((z + 8192) >> 14) & 3
    r = wrap(z - (quadrant << 14), 16)
    x, y = [(CORDIC_GAIN_START, 0), (0, CORDIC_GAIN_START), (-CORDIC_GAIN_START, 0), (0, -CORDIC_GAIN_START)][quadrant]
    for i in range(CORDIC_STEPS):
        if r >= 0:
            x, y, r = x - (y >> i), y + (x >> i), r - ATAN_TABLE[i]
        else:
            x, y, r = x + (y >> i), y - (x >> i), r + ATAN_TABLE[i]
        x = wrap(x, 13)
        y = wrap(y, 13)
        r = wrap(r, 16)
    return x >> 2, y >> 2


# CORRELATORS

def correlate_product(si, sq, ti, tq):
    return (si * ti + sq * tq) >> 6, (sq * ti - si * tq) >> 6


def dump_accumulate(acc_i, acc_q, p_i, p_q):
    acc_i, flag_i = sat(acc_i + p_i, 20)
    acc_q, flag_q = sat(acc_q + p_q, 20)
    return acc_i, acc_q, flag_i or flag_q


def integrate(samples, template):
    acc_i = 0
    acc_q = 0
    flag = False
    for (si, sq), (ti, tq) in zip(samples, template):
        p_i, p_q = correlate_product(si, sq, ti, tq)
        acc_i, acc_q, step_flag = dump_accumulate(acc_i, acc_q, p_i, p_q)
        flag |= step_flag
    return acc_i, acc_q, flag


# LOOP UNIT

def magnitude(acc_i, acc_q):
    return (acc_i >> 8) ** 2 + (acc_q >> 8) ** 2


def loop_error(early, late):
    me = magnitude(*early)
    ml = magnitude(*late)
    total = me + ml
    diff = me - ml
    if total == 0:
        return 0, False
    quotient = abs(diff) * 512 // total
    flag = quotient > 511
    quotient = min(quotient, 511)
    return (quotient if diff >= 0 else -quotient), flag


def clamp_correction(corr):
    return max(-CORRECTION_CLAMP, min(CORRECTION_CLAMP, corr))


# Stepping B integrates the clamped correction, while loop_corr and its flag stay as in stepping A
def loop_update(early, late, eps, b, gain, clamp=False):
    e, flag = loop_error(early, late)
    corr, corr_flag = sat(b - ((e * gain) >> 6), 12)
    u = eps + (clamp_correction(corr) if clamp else corr)
    step = (u + 512) >> 10
    return corr, step, u - 1024 * step, flag or corr_flag


def delay_integral(total, step):
    return sat(total + step, 16)


def cordic_vector(vi, vq):
    if vi < 0:
        x, y, z = -vi << VECTOR_FRACTION, -vq << VECTOR_FRACTION, 32768
    else:
        x, y, z = vi << VECTOR_FRACTION, vq << VECTOR_FRACTION, 0
    for i in range(CORDIC_STEPS):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
    return wrap_unsigned(z, 16)


def vector_input(early, late):
    return (early[0] >> 8) + (late[0] >> 8), (early[1] >> 8) + (late[1] >> 8)


def cfo_estimate(psi_previous, psi):
    return ((psi - psi_previous + 8192) & 0x3FFF) - 8192


def bias(c, bias_gain):
    return (c * bias_gain) >> 8


# AVERAGING AND LOG

def timestamp_average(starts, us):
    total = 0
    for k in range(4):
        total += index_diff(starts[k] - SUBCHIRP_LEN * k, starts[0]) * 1024 + us[k]
    total, flag = sat(total, 30)
    return wrap_unsigned(wrap_unsigned(starts[0], INDEX_BITS) * 1024 + (total >> 2), 28), flag


def symbol_number(start, ref):
    return (index_diff(start, ref) + SYMBOL_LEN // 2) // SYMBOL_LEN


def log_entry(sat_flag, timestamp):
    return 1 << 31 | (1 << 30 if sat_flag else 0) | wrap_unsigned(timestamp, 28)
