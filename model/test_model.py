#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import brc_model as model  # noqa: E402
import coefficients as design  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = []


def record(name, passed, detail):
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# SINE TABLE AND NCO

def test_sine_table():
    table = model.QUARTER_WAVE
    symmetric = np.array_equal(model.SINE[:512], -model.SINE[512:])
    record("sine table", table.max() == 4095 and table.min() > 0 and symmetric and np.all(np.diff(table) >= 0),
           f"entries {table.min()} to {table.max()}, half-turn symmetric {symmetric}")


def test_nco_rotation():
    rng = np.random.default_rng(1)
    count = 200000
    i = rng.integers(-2048, 2048, count)
    q = rng.integers(-2048, 2048, count)
    phase = rng.integers(0, 1 << 32, count, dtype=np.int64)
    u_re, u_im = model.nco_rotate(i, q, phase)
    exact = (i + 1j * q) * np.exp(2j * np.pi * phase / 2 ** 32)
    error = np.abs((u_re + 1j * u_im) - exact)
    bound = 2048 * math.sqrt(2) * (math.pi / 1024 + 1 / 4096) + 1
    in_range = max(np.abs(u_re).max(), np.abs(u_im).max()) <= 4095
    record("NCO rotation", error.max() <= bound and in_range,
           f"worst error {error.max():.2f} LSB (bound {bound:.2f}), rms {np.sqrt(np.mean(error ** 2)):.2f} LSB")


# HALFBANDS

def float_outer(length, beta):
    half = (length - 1) // 2
    k = np.arange(-half, half + 1, 2)
    return np.sinc(k / 2.0) * np.kaiser(length, beta)[k + half]


def test_halfband_impulse(coeffs):
    worst = 0.0
    for stage, length in enumerate(design.stage_lengths(coeffs.hb1_taps), start=1):
        beta, _, _ = design.design_stage(length, stage)
        reference = float_outer(length, beta)
        impulse = np.zeros(3 * length, np.int64)
        impulse[0] = 4096
        re, im = model.halfband(impulse, np.zeros_like(impulse), coeffs.stages[stage - 1], 14, 1)
        # undo the quarter-rate shift of +j to compare with the filter alone
        n = np.arange(len(re))
        output = (re + 1j * im) * (1j) ** (-(n % 4))
        even = output[0::2].real[:len(reference)]
        odd = output[1::2].real
        worst = max(worst, np.abs(even - 4096 * reference).max())
        centre = (len(reference) - 2) // 2
        odd_ok = odd[centre] == 4096 and np.count_nonzero(odd) == 1
        if not odd_ok:
            worst = max(worst, 4096.0)
    record(f"halfband impulse, HB1_TAPS={coeffs.hb1_taps}", worst <= 1.0,
           f"worst deviation from the floating-point Kaiser design {worst:.3f} LSB for a 4096 impulse")


def test_halfband_tones(coeffs):
    steps = 2048
    worst_gain = 0.0
    worst_place = 0.0
    for band in range(4):
        for offset_mhz in (-250.0, 0.0, 250.0):
            n = np.arange(steps)
            tone = 1500 * np.exp(2j * np.pi * offset_mhz / 1125.0 * n)
            i = np.floor(tone.real + 0.5).astype(np.int64)
            q = np.floor(tone.imag + 0.5).astype(np.int64)
            lanes = model.band_interpolate(i, q, band, coeffs)[256:].reshape(-1).astype(float)
            window = np.hanning(len(lanes))
            spectrum = np.abs(np.fft.rfft(lanes * window)) / (window.sum() / 2)
            frequency = np.fft.rfftfreq(len(lanes), 1 / 9000.0)
            peak = np.argmax(spectrum)
            expected = model.band_centre(band) / 1e6 + offset_mhz
            worst_place = max(worst_place, abs(frequency[peak] - expected))
            worst_gain = max(worst_gain, abs(20 * math.log10(spectrum[peak] / 1500)))
    record(f"halfband cascade placement, HB1_TAPS={coeffs.hb1_taps}", worst_place < 5 and worst_gain < 0.5,
           f"tone placed within {worst_place:.2f} MHz of its band position, gain within {worst_gain:.2f} dB")


def package_coefficients():
    table = {}
    taps = stage = None
    with open(os.path.join(ROOT, "rtl", "brc_coeff_pkg.sv")) as handle:
        for line in handle:
            depth = len(line) - len(line.lstrip())
            match = re.match(r"\s*(\d+): begin$", line.rstrip())
            if match and depth == 12:
                taps = int(match.group(1))
                table[taps] = []
            elif match and depth == 20:
                stage = int(match.group(1))
                table[taps].append([])
            match = re.match(r"\s*(\d+): value = (-?)16'sd(\d+);$", line.rstrip())
            if match:
                assert int(match.group(1)) == len(table[taps][stage - 1])
                table[taps][stage - 1].append(int(match.group(2) + match.group(3)))
    return table


def test_package_matches(coeffs):
    package = package_coefficients().get(coeffs.hb1_taps)
    same = package == coeffs.stages
    record(f"coefficient package, HB1_TAPS={coeffs.hb1_taps}", same,
           "rtl/brc_coeff_pkg.sv equals the model's coefficients" if same
           else "rtl/brc_coeff_pkg.sv differs from the model's coefficients")


def test_overlap_targets(hb1_taps):
    """A tone seen by both bands of an overlap: correlator angles against the phases at the output."""
    steps = 2048
    settle = 512
    s = np.arange(steps)
    n = np.arange(8 * settle, 8 * steps)
    coeffs = model.coefficient_set(hb1_taps)
    worst = 0.0
    for overlap, target in enumerate(model.overlap_targets(hb1_taps)):
        frequency = (2 * overlap + 3) * model.OUTPUT_RATE_HZ / 32 + (overlap + 1) * model.SAMPLE_RATE_HZ / 256
        angles = []
        outputs = []
        for band in (overlap, overlap + 1):
            offset = (frequency - model.band_centre(band)) / model.SAMPLE_RATE_HZ
            tone = 1500 * np.exp(1j * (2 * np.pi * np.mod(offset * s, 1.0) + 0.7))
            i = np.floor(tone.real + 0.5).astype(np.int64)
            q = np.floor(tone.imag + 0.5).astype(np.int64)
            word = int(round(offset * 2 ** 32)) & model.MASK32
            re, im, _ = model.correlate(i[:256], q[:256], np.ones(256, bool), 0, 0, word)
            angles.append(model.cordic(re, im)[0])
            lanes = model.band_interpolate(i, q, band, coeffs).reshape(-1)[8 * settle:]
            reference = np.exp(-2j * np.pi * np.mod(frequency / model.OUTPUT_RATE_HZ * n, 1.0))
            outputs.append(np.angle(np.sum(lanes * reference)) * 65536 / (2 * math.pi))
        # The target that leaves both bands in phase at the output once the loop has met it
        measured = (angles[0] - angles[1]) - (outputs[0] - outputs[1])
        worst = max(worst, abs((measured - target + 32768) % 65536 - 32768) * 360 / 65536)
    targets = ", ".join(f"0x{target:04X}" for target in model.overlap_targets(hb1_taps))
    record(f"overlap targets, HB1_TAPS={hb1_taps}", worst < 0.1,
           f"targets {targets} within {worst:.3f} degrees of the phase steps measured at the output")


# CORRELATOR AND CORDIC

def test_cordic():
    rng = np.random.default_rng(2)
    worst_angle = 0.0
    worst_gain = 0.0
    for _ in range(20000):
        magnitude = math.exp(rng.uniform(math.log(1000), math.log(500000)))
        angle = rng.uniform(-math.pi, math.pi)
        x = int(round(magnitude * math.cos(angle)))
        y = int(round(magnitude * math.sin(angle)))
        measured, gain = model.cordic(x, y)
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        # truncation in the shifts leaves a residual of a few LSB in y, so the bound grows as 1/magnitude
        residual = 16 / math.hypot(x, y)
        angle_error = abs((measured - exact + 32768) % 65536 - 32768)
        worst_angle = max(worst_angle, angle_error / (1.5 + residual * 65536 / (2 * math.pi)))
        worst_gain = max(worst_gain, abs(gain / math.hypot(x, y) - 1.6467602581) / (1e-4 + residual))
    record("CORDIC", worst_angle <= 1.0 and worst_gain <= 1.0,
           f"worst angle error {worst_angle:.2f} and gain error {worst_gain:.2f} of their bounds "
           "(1.5 LSB of 2^-16 turn and 1e-4, each plus 16 LSB over the magnitude)")


def test_correlator():
    worst = 0.0
    c = np.arange(model.WINDOW)
    for bins, phase_deg, start in ((65, 40.0, 0), (-63, -150.0, 0x40000000), (67, 170.0, 0x9ABCDEF0)):
        frequency = 0x01234567
        tone = 1500 * np.exp(1j * (2 * np.pi * bins * c / 256 - 2 * np.pi * frequency * c / 2 ** 32
                                   + math.radians(phase_deg)))
        i = np.floor(tone.real + 0.5).astype(np.int64)
        q = np.floor(tone.imag + 0.5).astype(np.int64)
        tone_word = (bins << 24) & model.MASK32
        re, im, count = model.correlate(i, q, np.ones(256, bool), start, frequency, tone_word)
        measured = math.degrees(math.atan2(im, re))
        expected = phase_deg + start / 2 ** 32 * 360
        worst = max(worst, abs((measured - expected + 180) % 360 - 180))
    record("correlator", worst < 0.5, f"worst angle error {worst:.3f} degrees for bin-centred tones")


# LOOP

def test_loop():
    state = model.LoopState()
    shadow = model.default_config()
    shadow[model.GAIN] = (28672 << 16) | 1024
    applied = 0
    step = 27307                          # 150 degrees
    history = []
    for _ in range(5):
        measured = (step - applied) & model.MASK16
        results = [{"lower": (0, 99999, 256), "upper": (0, 99999, 256)} for _ in range(4)]
        results[0]["upper"] = (measured, 99999, 256)
        model.loop_update(state, results, shadow)
        applied = state.corrections()[1]
        history.append(model.to_signed(measured, 16) * 360 / 65536)
    record("loop filter", abs(history[-1]) < 2 and abs(history[0]) > 149,
           "error per block " + ", ".join(f"{e:.1f}" for e in history) + " degrees")


# CASE FILES

def test_case_files():
    folder = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    mismatches = []
    for name in names:
        stim, actions, cycles, expect = model.load_case(os.path.join(folder, name))
        top = model.TopModel(model.HB1_TAPS)
        top.run(stim, [a for a in actions if a[1] not in (model.OP_READ, model.OP_READ_CHECK)], cycles)
        lines = [(e, c, v, [int(x) for x in lanes]) for e, c, v, lanes in top.expect_lines()]
        reads = [a for a in actions if a[1] == model.OP_READ_CHECK]
        if lines != expect or any(top.stable_read(c, a, span=48) != d for c, _, a, d in reads):
            mismatches.append(name)
    record("case files", bool(names) and not mismatches,
           f"{len(names)} cases replayed from their files" + (f", mismatches in {mismatches}" if mismatches else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt-coefficient", action="store_true",
                        help="change HB1's G[1] by +100 in the model to see the checks fail")
    args = parser.parse_args()

    test_sine_table()
    test_nco_rotation()
    test_cordic()
    test_correlator()
    test_loop()
    for hb1_taps in design.HB1_LENGTHS:
        coeffs = model.coefficient_set(hb1_taps)
        if args.corrupt_coefficient:
            coeffs.stages[0][1] += 100
        test_halfband_impulse(coeffs)
        test_package_matches(coeffs)
        test_overlap_targets(hb1_taps)
    test_halfband_tones(model.coefficient_set(model.HB1_TAPS))
    test_case_files()
    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
