#!/usr/bin/env python3
# Reference model self-test

import argparse
import filecmp
import math
import os
import subprocess
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnm_model as m  # noqa: E402
from tables import centre_response, kernel_table, twiddle_table  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))

SEED_PRINTED = [
    64528, 62602, 60787, 59075, 57456, 55924, 54471, 53092,
    51782, 50534, 49345, 48210, 47127, 46091, 45100, 44151,
    43240, 42367, 41528, 40721, 39946, 39199, 38480, 37787,
    37118, 36472, 35849, 35246, 34664, 34100, 33554, 33026,
]

# tolerances of the analytic echo check
AMPLITUDE_TOLERANCE = 0.001
PHASE_TOLERANCE = 24
failures = []


def check(name, ok, detail=""):
    print(f"check {name}: {'PASS' if ok else 'FAIL'}{'  ' + detail if detail else ''}", flush=True)
    if not ok:
        failures.append(name)


def tables(bad=None):
    coef = twiddle_table() + kernel_table()
    if bad == "kernel":
        for p in range(8):
            word = coef[256 + 32 * p + 16]
            coef[256 + 32 * p + 16] = ((-(word >> 16) % 65536) << 16) | (word & 0xFFFF)
    return coef


def single_echo(coef, delay, amplitude=0.5, phase=0.3):
    b = np.arange(m.BINS)
    spectrum = amplitude * 16384 * np.exp(1j * phase) * np.exp(-2j * np.pi * b * delay / m.BINS)
    snapshot = [(int(round(z.real)), int(round(z.imag))) for z in spectrum]
    return m.run_job(snapshot, coef, 1 << 22)


def constants():
    check("seed table", m.SEED == SEED_PRINTED)
    atan = [round(65536 / (2 * math.pi) * math.atan(2.0 ** -i)) for i in range(16)]
    check("arctangent table", m.ATAN == atan, f"{atan}")
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    check("cordic scale", m.CORDIC_SCALE == round(65536 / gain), f"gain {gain:.5f}")
    check("45 degree twiddle", m.TWIDDLE_45 == round(32768 * math.sqrt(0.5)))


def twiddles(coef):
    worst = 0
    for index in range(1024):
        wc, ws = m.twiddle(coef, index)
        exact = 32768 * np.exp(2j * math.pi * index / m.BINS)
        worst = max(worst, abs(wc - exact.real), abs(ws - exact.imag))
    check("twiddle fold", worst <= 1.0, f"largest error {worst:.3f} LSB over m = 0 to 1023")


def reciprocal():
    # one Newton-Raphson step squares the seed error, which is at most 1/65
    bound = 1.05 / 65 ** 2
    worst = 0.0
    for power in range(1, 8193):
        shift, x1 = m.reciprocal(power)
        exact = 2 ** 29 / (power << shift)
        worst = max(worst, abs(x1 - min(65535, exact)) / exact)
    check("reciprocal", worst < bound, f"largest relative error {worst:.2e} over E = 1 to 8192, "
          f"bound {bound:.2e}")

    worst = 0
    for ri in range(-63, 64, 2):
        for rq in range(-63, 64, 2):
            _, h = m.response(256 * ri, 256 * rq, ri, rq)
            worst = max(worst, abs(h[0] - 16384), abs(h[1]))
    check("ideal channel response", worst <= 4, f"largest error {worst} LSB of 16384")


def transform(rng, coef):
    # rounding in 11 passes leaves a floor of a few LSB; a wrong twiddle or order gives about 0 dB
    worst_rms = 0.0
    worst_ratio = 1e9
    shifts = []
    for scale in (100, 3000, 8000, 30000):
        spectrum = rng.uniform(-scale, scale, m.BINS) + 1j * rng.uniform(-scale, scale, m.BINS)
        snapshot = [(int(re), int(im)) for re, im in zip(spectrum.real, spectrum.imag)]
        exact = np.fft.ifft([complex(re, im) for re, im in snapshot]) * m.BINS
        taps = m.copy_snapshot(snapshot)
        exponent = m.transform(taps, coef)
        shifts.append(exponent)
        error = np.array([complex(re, im) for re, im in taps]) * 2 ** exponent - exact
        rms = np.sqrt(np.mean(np.abs(error) ** 2)) / 2 ** exponent
        ratio = 10 * np.log10(np.mean(np.abs(exact) ** 2) / np.mean(np.abs(error) ** 2))
        worst_rms = max(worst_rms, rms)
        worst_ratio = min(worst_ratio, ratio)
    check("transform against ifft", worst_rms < 10 and worst_ratio > 40,
          f"rms error up to {worst_rms:.2f} LSB of the stored taps, signal to error at least "
          f"{worst_ratio:.1f} dB, exponents {shifts}")


def cordic(rng):
    # the angle error grows as the vector shrinks, because the iterations truncate
    gain = 65536 / m.CORDIC_SCALE
    worst_magnitude = worst_angle = 0.0
    widest = 0
    points = [(32767, 32767), (-32768, -32768), (-32768, 0), (0, -32768), (1, 0), (0, 0)]
    points += [tuple(v) for v in rng.integers(-32768, 32768, (10000, 2))]
    for size in (16, 64, 256, 1024, 4096):
        radius = rng.uniform(size, 2 * size, 2000)
        angle = rng.uniform(-math.pi, math.pi, 2000)
        points += list(zip(np.rint(radius * np.cos(angle)), np.rint(radius * np.sin(angle))))
    for x, y in points:
        magnitude, angle = m.cordic(int(x), int(y))
        length = math.hypot(x, y)
        widest = max(widest, magnitude)
        worst_magnitude = max(worst_magnitude, abs(magnitude / gain - length))
        if length >= 16:
            exact = math.atan2(y, x) * 65536 / (2 * math.pi)
            error = abs((angle - exact + 32768) % 65536 - 32768)
            worst_angle = max(worst_angle, error / (45000 / length + 6))
    check("cordic magnitude", worst_magnitude < 12, f"largest error {worst_magnitude:.2f} LSB, "
          f"largest A {widest} (needs {widest.bit_length()} bits unsigned)")
    check("cordic angle", worst_angle < 1, f"largest error {worst_angle:.2f} of the bound "
          "45000 / |v| + 6 units of 2 pi / 65536")


def divider(rng):
    pairs = [(0, 0), (0, 5), (5, 5), (1, 2), (65535, 65536), (1, 65536)]
    pairs += [(int(a), int(a + b)) for a, b in rng.integers(0, 1 << 18, (20000, 2))]
    ok = all(m.divide(num, den) == (0 if den == 0 else min(31, 32 * num // den)) for num, den in pairs)
    check("non-restoring divider", ok, f"{len(pairs)} pairs against min(31, floor(32 num / den))")


def kernel(coef):
    word = coef[256 + 16]
    taps = [m.coef_pair(coef[256 + j]) for j in range(32) if j != 16]
    ok = word == 16384 and all(abs(re) <= 1 and abs(im) <= 1 for re, im in taps)
    check("kernel of phase 0", ok, f"centre word 0x{word:08X}")
    g = centre_response(-4, [0])[0]
    check("centre response of phase -4", abs(abs(g) - 2 / math.pi) < 1e-3, f"|g| = {abs(g):.5f}")


def echoes(coef):
    seen = set()
    for phase in range(-4, 4):
        centre = 700
        for echo_phase in (0.3, -2.5):
            exponent, found, _ = single_echo(coef, centre + phase / 8, 0.5, echo_phase)
            echo = found[0]
            amplitude = echo["amplitude"] * 2 ** exponent / (m.BINS * 0.5 * 16384)
            angle = echo["angle"] - echo_phase * 65536 / (2 * math.pi)
            angle = (angle + 32768) % 65536 - 32768
            ok = (echo["delay"] == 8 * centre + phase and abs(amplitude - 1) < AMPLITUDE_TOLERANCE
                  and abs(angle) < PHASE_TOLERANCE)
            check(f"echo at phase {phase:+d} ({echo_phase:+.1f} rad)", ok,
                  f"delay {echo['delay'] - 8 * centre:+d}/8, amplitude {amplitude:.5f}, "
                  f"phase error {angle:+.1f} units")

    # offsets over one tap
    for step in range(-40, 41):
        delay = 900 + step / 80
        _, found, _ = single_echo(coef, delay)
        echo = found[0]
        offset = 8 * (echo["centre"] - echo["peak"]) + echo["phase"]
        seen.add(offset)
        if abs(echo["delay"] - 8 * delay) > 0.5 + 1e-9:
            check(f"delay of an echo at {delay}", False, f"reported {echo['delay'] / 8}")
    check("offsets cover -4 to +4", seen == set(range(-4, 5)), f"{sorted(seen)}")

    _, found, _ = single_echo(coef, 1000.47)
    echo = found[0]
    ok = echo["peak"] == 1000 and echo["centre"] == 1001 and echo["phase"] == -4
    check("echo at k + 0.47", ok, f"peak {echo['peak']}, centre {echo['centre']}, phase {echo['phase']}")


def packets():
    block = m.Block()
    block.host(0x4000_0000, True)
    block.host(0x3000_0000, True)
    block.host(0x1002_0000, False)
    block.host(0, True)
    block.host(0x2000_0000, False)
    for i, word in enumerate(twiddle_table()):
        block.host(word, i == 255)
    block.host(0x4000_0000, True)
    words = [data for data, _ in block.out]
    expected = [0xA520_0000, 0xEE01_0030, 0xEE04_0010, 0xA524_0000]
    check("status and errors at reset", words == expected, " ".join(f"{w:08X}" for w in words))


def abort_word():
    # Reports whose second or third word comes nearest the abort word
    nearest = [
        {"amplitude": 0xEAFF, "delay": 0x3FFF, "angle": 0xEA00},
        {"amplitude": 0xFFFF, "delay": 0x3FFF, "angle": 0xEAFF},
        {"amplitude": 0xEA00, "delay": 0, "angle": 0xFFFF},
    ]
    words = [word for echo in nearest for word in m.report_words(0xEA, 22, 15, echo)[1:]]
    clash = [f"{w:08X}" for w in words if w == m.ABORT_WORD]
    check("abort word against report words", not clash and m.ABORT_WORD >> 24 == m.TYPE_ABORT,
          f"abort {m.ABORT_WORD:08X}" + (f", equal report words {' '.join(clash)}" if clash else ""))


def lost_flag():
    def bits(block):
        return [(data >> 21) & 1 for data, _ in block.out if data >> 24 == m.TYPE_STATUS_REPLY]

    # power-up, each error code, accepted packets
    block = m.Block()
    block.host(0x4000_0000, True)
    block.host(0x4000_0000, True)
    for words in ([0x3000_0000], [0x5500_0000], [0x4000_0000, 0], [0x1002_0000, 0]):
        for i, word in enumerate(words):
            block.host(word, i == len(words) - 1)
        block.host(0x4000_0000, True)
        block.host(0x4000_0000, True)
    block.host(0x1000_0000, False)
    block.host(0x10, True)
    block.host(0x1001_0000, False)
    block.host(2, True)
    block.host(0x4000_0000, True)
    codes = [(data >> 16) & 0xFF for data, _ in block.out if data >> 24 == m.TYPE_ERROR]
    ok = bits(block) == [1, 0] * 5 + [0] and codes == [1, 2, 3, 4]
    check("status bit 5 after errors", ok, f"bits {bits(block)}, codes {codes}")

    # host reset alone, and a block after a core reset
    block.host_reset()
    block.host(0x4000_0000, True)
    block.host(0x4000_0000, True)
    after_core = m.Block(lost=False)
    after_core.host(0x4000_0000, True)
    ok = bits(block)[-2:] == [1, 0] and bits(after_core) == [0]
    check("status bit 5 after resets", ok, f"host reset {bits(block)[-2:]}, core reset {bits(after_core)}")


def leak_average():
    # one kept subcarrier per symbol, with r = (32, 0) so that H = 2 x
    def symbol(block, value):
        block.dmd((1 << 47) | (32 << 32) | (value & 0xFFFF))
        block.dmd(0)

    def average(block, values):
        for value in values:
            symbol(block, value)
        return block.snapshot[0][0]

    h_a, h_b = 2 * 1000, 2 * -3000
    block = m.Block()
    found = [average(block, [1000]), average(block, [-3000])]
    block.now = 5000.0
    block.host(0x1001_0000, False)
    block.host(2, True)
    found += [average(block, [1000, -3000])]
    expected = [h_a, h_a + ((h_b - h_a) >> 3), h_a + ((h_b - h_a) >> 2)]
    ok = m.LEAK_RESET == 3 and found == expected
    check("leak reset and LEAK write", ok, f"LEAK_RESET {m.LEAK_RESET}, snapshot bin 0 {found}, "
          f"expected {expected}")


def cases():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        committed = os.path.join(HERE, "..", "tests", "cases")
        names = sorted(os.listdir(folder))
        differ = []
        for name in names:
            if os.path.isdir(os.path.join(folder, name)):
                compare = filecmp.dircmp(os.path.join(folder, name), os.path.join(committed, name))
                differ += [f"{name}/{f}" for f in compare.diff_files + compare.left_only]
            elif not filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name), shallow=False):
                differ.append(name)
        check("committed cases match the generator", not differ, ", ".join(differ))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", choices=["seed", "kernel", "abort"],
                        help="run on a corrupted seed table or kernel table, which must fail")
    parser.add_argument("--no-cases", action="store_true", help="skip the comparison of tests/cases")
    args = parser.parse_args()
    rng = np.random.default_rng(11)

    if args.bad == "seed":
        m.SEED[5] += 1
    if args.bad == "abort":
        m.ABORT_WORD = m.TYPE_ABORT << 24
    coef = tables(args.bad)

    constants()
    twiddles(coef)
    reciprocal()
    transform(rng, coef)
    cordic(rng)
    divider(rng)
    kernel(coef)
    echoes(coef)
    packets()
    abort_word()
    lost_flag()
    leak_average()
    if not args.no_cases and not args.bad:
        cases()

    if failures:
        print(f"selftest: FAIL ({len(failures)} checks: {', '.join(failures)})")
        sys.exit(1)
    print("selftest: PASS")


if __name__ == "__main__":
    main()
