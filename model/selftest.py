import math
import random
import sys

from model import fixed

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(f"{name} {detail}")


def turn_error(a, b, modulus):
    d = (a - b) % modulus
    return min(d, modulus - d)


# CORDIC ROTATOR
worst_error = 0.0
low, high = 10 ** 6, 0
for z in range(65536):
    x, y = fixed.cordic_rotate(z << 4)
    angle = 2 * math.pi * z / 65536
    worst_error = max(worst_error, abs(x - 486.0 * math.cos(angle)), abs(y - 486.0 * math.sin(angle)))
    m = math.hypot(x, y)
    low, high = min(low, m), max(high, m)
    check("rotate range", -512 <= x < 512 and -512 <= y < 512, f"z={z}")
check("rotate accuracy", worst_error < 3.0, f"{worst_error:.2f}")
print(f"rotate: worst error {worst_error:.2f} LSB, magnitude {low:.1f} to {high:.1f}")

# TEMPLATE OFFSETS
rng = random.Random(1)
for _ in range(20000):
    w = rng.randrange(-(1 << 19), 1 << 19)
    mu = rng.randrange(-(1 << 15), 1 << 15)
    tau = rng.randrange(-1024, 1025)
    theta, freq, flag = fixed.template_offsets(w, mu, tau)
    t = tau / 1024
    exact_theta = (w * t + mu * t * (t - 1) / 2) % (1 << 20)
    exact_freq = w + mu * t
    check("theta0", turn_error(theta, exact_theta, 1 << 20) <= 2, f"w={w} mu={mu} tau={tau}")
    if -(1 << 19) <= exact_freq < (1 << 19) - 1:
        check("f0", abs(freq - exact_freq) <= 1 and not flag, f"w={w} mu={mu} tau={tau}")
    else:
        check("f0 saturation", flag, f"w={w} mu={mu} tau={tau}")
phases, flag = fixed.template_phases(100000, -1500, 300)
for n, p in enumerate(phases):
    t = n + 300 / 1024
    check("phase recursion", turn_error(p, (100000 * t - 1500 * t * (t - 1) / 2) % (1 << 20), 1 << 20) <= n + 2, f"n={n}")
_, _, flag = fixed.template_offsets((1 << 19) - 10, 30000, 1024)
check("f0 flags", flag)

# DIVIDER AND LOOP UPDATE
for _ in range(20000):
    early = (rng.randrange(-(1 << 19), 1 << 19), rng.randrange(-(1 << 19), 1 << 19))
    late = (rng.randrange(-(1 << 19), 1 << 19), rng.randrange(-(1 << 19), 1 << 19))
    me, ml = fixed.magnitude(*early), fixed.magnitude(*late)
    e, flag = fixed.loop_error(early, late)
    if me + ml:
        check("divider", abs(e - (me - ml) * 512 / (me + ml)) < 1.0 or flag, f"{early} {late} {e}")
check("divider zero", fixed.loop_error((0, 0), (0, 0)) == (0, False))
check("divider saturation", fixed.loop_error((1 << 18, 0), (0, 0)) == (511, True))
for eps in range(-512, 512):
    for corr_target in range(-2048, 2048, 7):
        corr, step, eps_new, flag = fixed.loop_update((0, 0), (0, 0), eps, corr_target, 64)
        check("loop update", -2 <= step <= 2 and -512 <= eps_new <= 511 and eps_new + 1024 * step == eps + corr)
check("loop_corr saturation", fixed.loop_update((1 << 18, 0), (0, 0), 0, -4000, 255)[3])

# STEPPING B CLAMP
check("clamp bounds", [fixed.clamp_correction(c) for c in (-2048, -257, -256, 0, 256, 257, 2047)]
      == [-256, -256, -256, 0, 256, 256, 256])
for eps in range(-512, 512, 3):
    for corr_target in range(-2048, 2048, 11):
        plain = fixed.loop_update((0, 0), (0, 0), eps, corr_target, 64)
        corr, step, eps_new, flag = fixed.loop_update((0, 0), (0, 0), eps, corr_target, 64, clamp=True)
        moved = eps_new + 1024 * step - eps
        check("clamp keeps loop_corr", (corr, flag) == (plain[0], plain[3]))
        check("clamp moves a quarter sample", moved == max(-256, min(256, corr)) and -1 <= step <= 1,
              f"eps={eps} corr={corr}")
        if -256 <= corr <= 256:
            check("clamp idle", (corr, step, eps_new, flag) == plain, f"eps={eps} corr={corr}")
early, late = (1 << 18, 0), (0, 0)
check("clamp keeps the flag", fixed.loop_update(early, late, 0, -4000, 255, clamp=True)[3])

# STEPPING B TRAILER
import numpy as np  # noqa: E402

from model import tsr_model  # noqa: E402

plain = tsr_model.trailer_words(0x5A, 12, 3, 0xB, 2, 7, 12345, 67890)
sticky = tsr_model.trailer_words(0x5A, 12, 3, 0xB, 2, 7, 12345, 67890, sticky=True)
check("trailer bit 23", sticky[0][0] == plain[0][0] | 1 << 23 and not (plain[0][0] >> 23) & 1)
check("trailer beat 1", sticky[1] == plain[1])
for stepping in ("C", "b", "c1"):
    try:
        tsr_model.run_frame(None, None, stepping=stepping)
        check("stepping name", False, stepping)
    except ValueError:
        pass

# STEPPING C1 CLAMP COUNT
counted = tsr_model.trailer_words(0x5A, 12, 3, 0xB, 2, 7, 12345, 67890, sticky=True, clamp_count=0x55)
check("trailer bits 22:16", counted[0][0] == sticky[0][0] | 0x55 << 16 and counted[1] == sticky[1])
check("clamp count field", tsr_model.trailer_words(0, 0, 0, 0, 0, 0, 0, 0, clamp_count=200)[0][0] >> 16 & 0xFF
      == 200 & 0x7F)
times = [100.0 * n for n in range(1, 11)]
check("clamp count window", tsr_model.clamp_count(times, 550.0, 20.0) == (5, False))
check("clamp count at the end", tsr_model.clamp_count(times, 500.0, 20.0) == (4, True))
check("clamp count after the end", tsr_model.clamp_count(times, 490.0, 20.0) == (4, True))
many = [float(n) for n in range(200)]
check("clamp count saturated", tsr_model.clamp_count(many, 150.0, 10.0) == (150, False))
check("clamp count reaching 127", tsr_model.clamp_count(many, 130.0, 10.0) == (130, True))

# VECTORING CORDIC AND CARRIER OFFSET
worst_error = 0
for _ in range(20000):
    vi, vq = rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)
    if math.hypot(vi, vq) < 256:
        continue
    psi = fixed.cordic_vector(vi, vq)
    exact = (math.atan2(vq, vi) / (2 * math.pi) * 65536) % 65536
    worst_error = max(worst_error, turn_error(psi, exact, 65536))
check("vector accuracy", worst_error < 16, f"{worst_error:.1f}")
print(f"vector: worst error {worst_error:.1f} / 65536 turn at |V| >= 256")
for delta in range(-8192, 8192, 13):
    for quarter in range(4):
        previous = rng.randrange(65536)
        psi = (previous + delta + quarter * 16384) % 65536
        check("cfo estimate", fixed.cfo_estimate(previous, psi) == delta)
check("bias", fixed.bias(-8192, -128) == 4096 and fixed.bias(100, 37) == 14 and fixed.bias(-100, 37) == -15)

# AVERAGING AND SYMBOL NUMBERS
for start in [5, 262100, 262143, 0]:
    starts = [start, start + 39, start + 75, start + 114]
    us = [300, -200, 100, 411]
    ts, flag = fixed.timestamp_average([s % (1 << 18) for s in starts], us)
    literal = sum((s - 38 * k) * 1024 + u for k, (s, u) in enumerate(zip(starts, us))) >> 2
    check("average", ts == literal % (1 << 28) and not flag, f"start={start}")
numbers = [fixed.symbol_number((1000 + d) % (1 << 18), 1000) for d in (0, 95, 96, 162, 384, -30)]
check("symbol number", numbers == [0, 0, 1, 1, 2, 0])
check("symbol number wrap", fixed.symbol_number(100, 262000) == 1)
check("entry", fixed.log_entry(True, 0x1234567) == 0xC1234567)

# BOOTSTRAP
check("codes", fixed.boot_codes(0xE4, 0x3, 19)[:4] == [0, 1, 2, 3] and fixed.boot_codes(0, 0x3, 19)[12] == 3)
line = [(rng.randrange(-8, 8), rng.randrange(-8, 8)) for _ in range(37)]
codes = [rng.randrange(4) for _ in range(19)]
yi, yq = fixed.boot_correlate(line, codes)
exact = sum(complex(*line[2 * m]) * (-1j) ** c for m, c in enumerate(codes))
check("boot correlate", (yi, yq) == (exact.real, exact.imag))

lanes_i = np.array([[rng.randrange(-2048, 2048) for _ in range(300)]])
lanes_q = np.array([[rng.randrange(-2048, 2048) for _ in range(300)]])
front_end = tsr_model.FrontEnd(lanes_i, lanes_q, np.zeros_like(lanes_i))
vector_mags = tsr_model.boot_magnitudes(front_end, 0, 50, 300, codes)
history = [(0, 0)] * 36
for n in range(50, 300):
    history = [fixed.boot_sample(int(lanes_i[0, n]), int(lanes_q[0, n]))] + history[:36]
    expected = fixed.boot_magnitude(*fixed.boot_correlate(history, codes))
    check("boot magnitudes", vector_mags[n - 50] == expected, f"n={n}")
check("boot sample", fixed.boot_sample(-1, 2047) == (-1, 7) and fixed.boot_sample(-2048, 255) == (-8, 0))


def run_search(mags, thresh, gap_short, gap_long):
    search = fixed.BootSearch(thresh, gap_short, gap_long)
    for index, mag in enumerate(mags):
        result = search.feed(index, mag)
        if result:
            return result
    return None


mags = [0] * 1000
mags[100], mags[101], mags[120] = 50, 60, 60
mags[101 + 162] = 55
mags[101 + 222] = 54
check("search short", run_search(mags, 40, 10, 70) == (263, True))
mags[101 + 222] = 56
check("search long", run_search(mags, 40, 10, 70) == (323, False))
mags = [0] * 1000
mags[100] = 50
mags[400] = 45
mags[400 + 152 + 68] = 47
check("search restart", run_search(mags, 40, 10, 70) == (620, False))
check("lock sub3", fixed.boot_lock(263, True, 3, 1, 10, 70) == (263 + 2 + 70, 0, 0))
check("lock sub1", fixed.boot_lock(263, False, 1, 0, 10, 70) == (264, 2, 0))

for failure in failures[:20]:
    print("FAIL", failure)
print(f"selftest: {len(failures)} failures")
sys.exit(1 if failures else 0)
