import math
from dataclasses import dataclass, field

import numpy as np

from model import fixed

OVERRUN_DISTANCE = 240
LIVE_LIMIT = 254
MARGIN_SAMPLES = 16
STEPPINGS = ("A", "B", "C1")
CLAMP_COUNT_MAX = 127


# The clk_core frequency and the times that follow from its period, 137.5 MHz unless set. Speed grade E runs
# clk_core at 150 MHz.
def set_core_clock(mhz):
    global CORE_MHZ, CORE_PERIOD_NS, SLOT_NS, COUNT_LATENCY_NS, LOOP_LATENCY_NS, BOOT_LATENCY_NS
    CORE_MHZ = mhz
    CORE_PERIOD_NS = 1e3 / mhz
    SLOT_NS = 4 * CORE_PERIOD_NS
    COUNT_LATENCY_NS = 6 * CORE_PERIOD_NS
    LOOP_LATENCY_NS = 12 * CORE_PERIOD_NS
    BOOT_LATENCY_NS = 12 * CORE_PERIOD_NS


set_core_clock(137.5)

_ROTATED = None


def rotated(theta):
    global _ROTATED
    if _ROTATED is None:
        _ROTATED = [fixed.cordic_rotate(z << 4) for z in range(1 << 16)]
    return _ROTATED[theta >> 4]


# CONFIGURATION

REGISTER_DEFAULTS = {0x00: 0, 0x01: 0, 0x02: 0x1FF, 0x03: 70 << 8 | 10, 0x04: 8 << 8 | 64}
REGISTER_MASKS = {0x00: 0xFFFFFF, 0x01: 0x3FFF, 0x02: 0x1FFF, 0x03: 0xFFFF, 0x04: 0xFFFF}
for _k in range(4):
    REGISTER_DEFAULTS[0x08 + _k] = 0
    REGISTER_DEFAULTS[0x0C + _k] = 0
    REGISTER_DEFAULTS[0x10 + _k] = 0
    REGISTER_MASKS[0x08 + _k] = 0xFFFFF
    REGISTER_MASKS[0x0C + _k] = 0xFFFF
    REGISTER_MASKS[0x10 + _k] = 0xFF


@dataclass
class Config:
    regs: dict = field(default_factory=lambda: dict(REGISTER_DEFAULTS))

    def write(self, address, value):
        if address in REGISTER_MASKS:
            self.regs[address] = value & REGISTER_MASKS[address]

    def copy(self):
        return Config(dict(self.regs))

    @property
    def boot_codes(self):
        return fixed.boot_codes(self.regs[0x00], self.regs[0x01], 19)

    @property
    def boot_thresh(self):
        return self.regs[0x02] & 0x1FF

    @property
    def boot_sub(self):
        return (self.regs[0x02] >> 9) & 3

    @property
    def boot_adv(self):
        return (self.regs[0x02] >> 11) & 3

    @property
    def gap_short(self):
        return self.regs[0x03] & 0xFF

    @property
    def gap_long(self):
        return (self.regs[0x03] >> 8) & 0xFF

    @property
    def loop_gain(self):
        return self.regs[0x04] & 0xFF

    @property
    def acq_timeout(self):
        return (self.regs[0x04] >> 8) & 0xFF

    @property
    def freqs(self):
        return [fixed.wrap(self.regs[0x08 + k], 20) for k in range(4)]

    @property
    def rates(self):
        return [fixed.wrap(self.regs[0x0C + k], 16) for k in range(4)]

    @property
    def biases(self):
        return [fixed.wrap(self.regs[0x10 + k], 8) for k in range(4)]


def config_beats(values):
    beats = [(0x01 << 24 | len(values) << 16, False)]
    for n, (address, value) in enumerate(values):
        beats.append((address << 24 | (value & 0xFFFFFF), n == len(values) - 1))
    return beats


def frame_beats(seq, nsym, mask):
    return [(0x02 << 24 | 1 << 16, False), ((mask & 0xF) << 16 | (nsym & 0xFF) << 8 | (seq & 0xFF), True)]


# COMMAND SLAVE

class CommandSlave:
    def __init__(self):
        self.config = Config()
        self.reset()

    def reset(self):
        self.state = "flush"
        self.config = Config()

    def beat(self, data, last):
        if self.state == "flush":
            if last:
                self.state = "header"
            return None
        if self.state == "discard":
            if last:
                self.state = "header"
            return None
        if self.state == "header":
            self.code = data >> 24
            self.length = (data >> 16) & 0xFF
            self.payload = []
            if last:
                if self.length == 0 and self.code in (0x00, 0x03):
                    return "null" if self.code == 0 else "abort"
                return self.drop()
            if self.length == 0:
                self.state = "discard"
                return self.drop()
            self.state = "body"
            return None
        self.payload.append(data)
        at_end = len(self.payload) == self.length
        if self.code == 0x01:
            if at_end and not last:
                self.state = "discard"
                return self.drop()
            if last and not at_end:
                self.state = "header"
                return self.drop()
            self.config.write(data >> 24, data & 0xFFFFFF)
            if at_end:
                self.state = "header"
                return "config"
            return None
        if last and not at_end:
            self.state = "header"
            return self.drop()
        if at_end and not last:
            self.state = "discard"
            return self.drop()
        if not at_end:
            return None
        self.state = "header"
        if self.code == 0x02 and self.length == 1 and (data >> 8) & 0xFF:
            return ("frame", data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xF)
        return self.drop()

    def drop(self):
        return "drop"


# FRONT END AND TIMING

class FrontEnd:
    def __init__(self, i, q, overload, period_ns=31.25, origin_ns=0.0, words=None):
        self.i = i
        self.q = q
        self.overload = overload
        self.period = period_ns
        self.origin = origin_ns
        self.length = i.shape[1]
        self.words = np.arange(self.length) if words is None else np.asarray(words)
        self.times = self.origin + (self.words + 1) * self.period

    def write_time(self, index):
        if index < 0:
            return self.origin
        if index >= self.length:
            return math.inf
        return self.times[index]

    def count_at(self, time):
        return int(np.searchsorted(self.times, time - COUNT_LATENCY_NS, side="right"))

    def count_time(self, count):
        return self.write_time(count - 1) + COUNT_LATENCY_NS

    def ready_time(self, index):
        return self.count_time(index + 2)


def next_slot(time, antenna):
    slot = math.ceil((time / CORE_PERIOD_NS - antenna) / 4)
    return (4 * slot + antenna) * CORE_PERIOD_NS


# BOOTSTRAP

def boot_magnitudes(fe, antenna, first, last, codes):
    length = last - first
    i4 = np.zeros(length + 36, dtype=int)
    q4 = np.zeros(length + 36, dtype=int)
    i4[36:] = fe.i[antenna, first:last] >> 8
    q4[36:] = fe.q[antenna, first:last] >> 8
    yi = np.zeros(length, dtype=int)
    yq = np.zeros(length, dtype=int)
    for m, code in enumerate(codes):
        si = i4[36 - 2 * m:36 - 2 * m + length]
        sq = q4[36 - 2 * m:36 - 2 * m + length]
        ri, rq = [(si, sq), (sq, -si), (-si, -sq), (-sq, si)][code]
        yi += ri
        yq += rq
    return np.abs(yi) + np.abs(yq)


def detect(fe, antenna, cfg, first, taps):
    mags = boot_magnitudes(fe, antenna, first, fe.length, cfg.boot_codes[:taps])
    search = fixed.BootSearch(cfg.boot_thresh, cfg.gap_short, cfg.gap_long)
    for offset, mag in enumerate(mags):
        result = search.feed(first + offset, int(mag))
        if result:
            peak, short_won = result
            start, sub, parity = fixed.boot_lock(peak, short_won, cfg.boot_sub, cfg.boot_adv,
                                                 cfg.gap_short, cfg.gap_long)
            return {"decision": first + offset, "peak": peak, "start": start, "sub": sub, "parity": parity,
                    "symbol_start": start - fixed.SUBCHIRP_LEN * sub}
    return None


def live_times(fe, antenna, first, last, start_time):
    times = {}
    worst_lag = 0
    slot_time = next_slot(start_time, (antenna + 2) % 4)
    for index in range(first, last + 1):
        slot_time = max(slot_time, next_slot(fe.ready_time(index), (antenna + 2) % 4))
        worst_lag = max(worst_lag, fe.count_at(slot_time) - index)
        times[index] = slot_time
        slot_time += SLOT_NS
    return times[last], worst_lag


# TRACKING

@dataclass
class AntennaTrack:
    logs: dict = field(default_factory=dict)
    overrun_time: float = None
    consumed: int = 0
    last_time: float = 0.0
    subchirps: list = field(default_factory=list)
    worst_lag: int = 0
    log_times: dict = field(default_factory=dict)
    late: list = field(default_factory=list)


def track(fe, antenna, cfg, lock, ref, nsym, start_time, end_time, stepping="A", lookahead_ns=0.0):
    if stepping not in STEPPINGS:
        raise ValueError(f"unknown stepping {stepping}")
    out = AntennaTrack()
    horizon = end_time + lookahead_ns
    freqs, rates, biases = cfg.freqs, cfg.rates, cfg.biases
    start = lock["start"]
    k = lock["sub"]
    parity = lock["parity"]
    eps = 0
    integral = 0
    c = 0
    psi_previous = None
    symbol = {"starts": [None] * 4, "us": [None] * 4, "sat": False, "complete": k == 0}
    slot_time = next_slot(start_time, antenna)
    while start + fixed.SUBCHIRP_LEN + 2 <= fe.length:
        read_times = []
        for n in range(fixed.SUBCHIRP_LEN):
            slot_time = max(slot_time, next_slot(fe.ready_time(start + n), antenna))
            if slot_time > horizon:
                break
            if slot_time <= end_time:
                lag = fe.count_at(slot_time) - (start + n)
                out.worst_lag = max(out.worst_lag, lag)
                if lag > OVERRUN_DISTANCE and out.overrun_time is None:
                    out.overrun_time = slot_time
            read_times.append(slot_time)
            slot_time += SLOT_NS
        if out.overrun_time is not None or len(read_times) < fixed.SUBCHIRP_LEN:
            break
        update_time = read_times[-1] + LOOP_LATENCY_NS
        if update_time > horizon:
            break

        tau_early, tau_late = fixed.arm_taus(eps)
        phases_early, flag_early = fixed.template_phases(freqs[k], rates[k], tau_early)
        phases_late, flag_late = fixed.template_phases(freqs[k], rates[k], tau_late)
        span = slice(start, start + fixed.SUBCHIRP_LEN)
        samples = list(zip(fe.i[antenna, span].tolist(), fe.q[antenna, span].tolist()))
        overload = bool(fe.overload[antenna, span].any())
        early_i, early_q, dump_early = fixed.integrate(samples, [rotated(p) for p in phases_early])
        late_i, late_q, dump_late = fixed.integrate(samples, [rotated(p) for p in phases_late])
        early = (early_i, early_q)
        late = (late_i, late_q)

        b = fixed.bias(c, biases[k])
        corr, step, eps_new, loop_flag = fixed.loop_update(early, late, eps, b, cfg.loop_gain,
                                                           clamp=stepping != "A")
        u = eps_new + 1024 * step
        integral, integral_flag = fixed.delay_integral(integral, step)
        psi = fixed.cordic_vector(*fixed.vector_input(early, late))
        if psi_previous is not None and k != 0:
            c = fixed.cfo_estimate(psi_previous, psi)
        psi_previous = psi

        # Past the frame's end a subchirp keeps only its correction, for the clamp count's margin. The margin
        # is shorter than a subchirp, so no later one can fall within it.
        if update_time > end_time:
            out.late.append({"k": k, "corr": corr, "b": b, "c": c, "time": update_time})
            break

        symbol["starts"][k] = start
        symbol["us"][k] = u
        symbol["sat"] |= flag_early or flag_late or dump_early or dump_late or loop_flag or integral_flag or overload
        out.subchirps.append({"k": k, "start": start, "eps": eps, "u": u, "corr": corr, "step": step, "b": b, "c": c,
                              "early": early, "late": late, "time": update_time})
        out.consumed += fixed.SUBCHIRP_LEN + max(step, 0)
        out.last_time = update_time

        if k == 3:
            if symbol["complete"]:
                timestamp, average_flag = fixed.timestamp_average(symbol["starts"], symbol["us"])
                number = fixed.symbol_number(symbol["starts"][0], ref)
                if 0 <= number < nsym:
                    out.logs[number] = fixed.log_entry(symbol["sat"] or average_flag, timestamp)
                    out.log_times[number] = update_time
            symbol = {"starts": [None] * 4, "us": [None] * 4, "sat": False, "complete": True}

        start += fixed.SUBCHIRP_LEN + step
        slot_time += 4 * SLOT_NS
        if k == 3:
            gap = cfg.gap_long if parity else cfg.gap_short
            start += gap
            out.consumed += gap
            parity ^= 1
        k = (k + 1) % 4
        eps = eps_new
    return out


# FRAME

@dataclass
class Frame:
    seq: int
    nsym: int
    mask: int
    config: Config
    first: int
    start_time: float
    external_end: tuple = None


@dataclass
class FrameResult:
    records: list
    trailer: list
    cause: int
    locked: int
    end_time: float
    locks: dict
    ref: int
    tracks: dict
    warnings: list
    closes: dict
    limited: int = 0


def run_frame(fe, frame, taps=19, drops=0, margin_samples=MARGIN_SAMPLES, stepping="A"):
    if stepping not in STEPPINGS:
        raise ValueError(f"unknown stepping {stepping}")
    cfg = frame.config
    warnings = []
    locks = {}
    for antenna in range(4):
        if not (frame.mask >> antenna) & 1:
            continue
        lock = detect(fe, antenna, cfg, frame.first, taps)
        if lock is None:
            continue
        decision_time, live_lag = live_times(fe, antenna, frame.first, lock["decision"], frame.start_time)
        if live_lag > LIVE_LIMIT:
            warnings.append(f"antenna {antenna}: live reader {live_lag} behind the writer")
        lock["time"] = decision_time + BOOT_LATENCY_NS
        locks[antenna] = lock

    events = []
    if frame.external_end is not None:
        events.append((frame.external_end[0], frame.external_end[1], "external"))
    timeout_time = None
    if cfg.acq_timeout:
        timeout_time = fe.count_time(frame.first + 192 * cfg.acq_timeout)
    valid_locks = {a: l for a, l in locks.items() if timeout_time is None or l["time"] < timeout_time}
    if timeout_time is not None:
        for a, l in locks.items():
            if abs(l["time"] - timeout_time) < margin_samples * fe.period:
                warnings.append(f"antenna {a}: lock within {margin_samples} samples of the time-out")
    if not valid_locks:
        if timeout_time is not None:
            events.append((timeout_time, 1, "timeout"))
        end_time, cause, _ = min(events) if events else (math.inf, None, None)
        locked_mask = sum(1 << a for a, l in locks.items() if l["time"] < end_time)
        trailer = trailer_words(frame.seq, 0, 0, locked_mask, cause, drops, 0, 0)
        return FrameResult([], trailer, cause, locked_mask, end_time, locks, None, {}, warnings, {})

    first_antenna = min(valid_locks, key=lambda a: (valid_locks[a]["time"], a))
    ref = valid_locks[first_antenna]["symbol_start"]
    first_lock_time = valid_locks[first_antenna]["time"]
    closes = {n: fe.count_time(ref + 192 * (n + 3)) for n in range(frame.nsym)}
    events.append((closes[frame.nsym - 1], 0, "complete"))
    end_time, cause, _ = min(events)

    tracks = {}
    margin = margin_samples * fe.period
    lookahead = margin if stepping == "C1" else 0.0
    for antenna, lock in valid_locks.items():
        if lock["time"] >= end_time:
            continue
        tracks[antenna] = track(fe, antenna, cfg, lock, ref, frame.nsym, lock["time"], end_time, stepping,
                                lookahead)
    overruns = [t.overrun_time for t in tracks.values() if t.overrun_time is not None]
    if overruns and min(overruns) < end_time:
        end_time = min(overruns)
        cause = 3
        for t in tracks.values():
            t.logs = {n: e for n, e in t.logs.items() if t.log_times[n] < end_time}

    for a, t in tracks.items():
        for n, log_time in t.log_times.items():
            if n in closes and closes[n] - log_time < margin_samples * fe.period:
                warnings.append(f"antenna {a}: symbol {n} logged {closes[n] - log_time:.0f} ns before its close")
    for n, close_time in closes.items():
        if abs(close_time - end_time) < margin_samples * fe.period and cause != 0:
            warnings.append(f"symbol {n} closes within {margin_samples} samples of the frame end")

    limited_times = [s["time"] for t in tracks.values() for s in t.subchirps + t.late
                     if abs(s["corr"]) > fixed.CORRECTION_CLAMP]
    limited, undecided = clamp_count(limited_times, end_time, margin)
    if stepping == "C1" and undecided:
        warnings.append(f"a limited correction within {margin_samples} samples of the frame end leaves the clamp "
                        "count undecided")

    records = []
    saturated = False
    for n in range(frame.nsym):
        if closes[n] > end_time or (cause != 0 and closes[n] == end_time):
            break
        entries = [tracks[a].logs.get(n, 0) if a in tracks else 0 for a in range(4)]
        mask = sum(1 << a for a in range(4) if entries[a])
        if not mask:
            continue
        sat_mask = sum(1 << a for a in range(4) if (entries[a] >> 30) & 1)
        saturated |= sat_mask != 0
        records.append(record_words(frame.seq, n, mask, sat_mask, entries))
    locked_mask = sum(1 << a for a, l in valid_locks.items() if l["time"] < end_time)
    consumed = sum(t.consumed for t in tracks.values())
    cycles = round((end_time - first_lock_time) / CORE_PERIOD_NS) if math.isfinite(end_time) else 0
    trailer = trailer_words(frame.seq, len(records), 0, locked_mask, cause, drops, consumed, cycles,
                            sticky=stepping != "A" and saturated,
                            clamp_count=min(limited, CLAMP_COUNT_MAX) if stepping == "C1" else 0)
    return FrameResult(records, trailer, cause, locked_mask, end_time, locks, ref, tracks, warnings, closes, limited)


# Stepping C1 counts the corrections that the clamp limits before the frame ends. The model's times are not
# exact to the cycle, so a limited correction within the margin of the end leaves the count undecided, unless
# the count saturates either way.
def clamp_count(times, end_time, margin):
    limited = sum(1 for t in times if t < end_time)
    low = min(sum(1 for t in times if t <= end_time - margin), CLAMP_COUNT_MAX)
    high = min(sum(1 for t in times if t < end_time + margin), CLAMP_COUNT_MAX)
    return limited, low != high


def record_words(seq, number, mask, sat_mask, entries):
    beat0 = 0x01 << 56 | (seq & 0xFF) << 48 | (number & 0xFF) << 40 | mask << 36 | sat_mask << 32
    return [(beat0, False), (entries[1] << 32 | entries[0], False), (entries[3] << 32 | entries[2], True)]


def trailer_words(seq, written, dropped, locked, cause, drops, consumed, cycles, sticky=False, clamp_count=0):
    beat0 = (0x02 << 56 | (seq & 0xFF) << 48 | (written & 0xFF) << 40 | (dropped & 0xFF) << 32 | locked << 28
             | (cause & 0xF) << 24 | int(sticky) << 23 | (clamp_count & 0x7F) << 16 | (drops & 0xFF) << 8)
    return [(beat0, False), ((consumed & 0xFFFFFFFF) << 32 | (cycles & 0xFFFFFFFF), True)]
