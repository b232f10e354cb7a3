#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import brc_model as model  # noqa: E402
import make_cases  # noqa: E402

IMAGE_LIMIT_DB = -44.0
OUTPUT_RATE_MHZ = 9000.0
STEPS = 4096
SETTLE_STEPS = 256
AMPLITUDE = 1500
MAIN_LOBE_MHZ = 2.5
OFFSETS_MHZ = (-300, -200, -100, 0, 100, 200, 300)


def blackman_harris(count):
    n = np.arange(count) / count
    return (0.35875 - 0.48829 * np.cos(2 * np.pi * n) + 0.14128 * np.cos(4 * np.pi * n)
            - 0.01168 * np.cos(6 * np.pi * n))


def spectrum(lanes):
    samples = lanes[SETTLE_STEPS:].reshape(-1).astype(float)
    window = blackman_harris(len(samples))
    magnitude = np.abs(np.fft.rfft((samples - samples.mean()) * window)) / (window.sum() / 2)
    frequency = np.fft.rfftfreq(len(samples), 1.0 / OUTPUT_RATE_MHZ)
    return frequency, magnitude


def level(frequency, magnitude, at_mhz):
    near = np.abs(frequency - at_mhz) <= MAIN_LOBE_MHZ
    return magnitude[near].max()


def worst_spur(frequency, magnitude, wanted_mhz):
    keep = np.ones(len(frequency), bool)
    for centre in wanted_mhz:
        keep &= np.abs(frequency - centre) > MAIN_LOBE_MHZ
    keep &= frequency > MAIN_LOBE_MHZ
    index = np.argmax(np.where(keep, magnitude, 0))
    return frequency[index], magnitude[index]


def db(ratio):
    return 20 * math.log10(max(ratio, 1e-12))


def run_bands(band_samples, coeffs):
    lanes = 0
    for band, samples in band_samples.items():
        i = np.floor(samples.real + 0.5).astype(np.int64)
        q = np.floor(samples.imag + 0.5).astype(np.int64)
        lanes = lanes + model.band_interpolate(i, q, band, coeffs)
    return model.saturate(lanes, 14)


def single_tone(band, offset_mhz, coeffs):
    n = np.arange(STEPS)
    tone = AMPLITUDE * np.exp(2j * np.pi * np.mod(offset_mhz / 1125.0 * n, 1.0))
    lanes = run_bands({band: tone}, coeffs)
    frequency, magnitude = spectrum(lanes)
    wanted = make_cases.band_centre(band) / 1e6 + offset_mhz
    carrier = level(frequency, magnitude, wanted)
    spur_at, spur = worst_spur(frequency, magnitude, [wanted])
    return wanted, carrier, spur_at, db(spur / carrier), frequency, magnitude


def check_image_limit(coeffs):
    failures = 0
    print(f"Image limit, HB1_TAPS={coeffs.hb1_taps}, single tones of {AMPLITUDE} LSB into one band")
    for band, offset, image_mhz in ((1, 300, 4237.5), (3, 300, 262.5)):
        wanted, carrier, _, _, frequency, magnitude = single_tone(band, offset, coeffs)
        image = db(level(frequency, magnitude, image_mhz) / carrier)
        verdict = "ok" if image <= IMAGE_LIMIT_DB else "FAIL"
        failures += verdict != "ok"
        print(f"  band {band} tone at {wanted:7.1f} MHz, image at {image_mhz:7.1f} MHz: {image:6.1f} dBc {verdict}")
    worst = (-999.0, None)
    for band in range(4):
        for offset in OFFSETS_MHZ:
            wanted, _, spur_at, spur, _, _ = single_tone(band, offset, coeffs)
            if spur > worst[0]:
                worst = (spur, (band, wanted, spur_at))
    spur, (band, wanted, spur_at) = worst
    verdict = "ok" if spur <= IMAGE_LIMIT_DB else "FAIL"
    failures += verdict != "ok"
    print(f"  worst over bands 0-3 and offsets {OFFSETS_MHZ[0]} to +{OFFSETS_MHZ[-1]} MHz: {spur:6.1f} dBc "
          f"(band {band} tone at {wanted:.1f} MHz, spur at {spur_at:.1f} MHz) {verdict}")
    return failures


def overlap_tone(coeffs, overlap, frequency_hz, flat):
    """A tone seen by both bands of an overlap, with the phases that the converged loop gives."""
    n = np.arange(STEPS)
    bands = {}
    target = math.pi * make_cases.TARGETS_ALIGNED[overlap] / 0x8000
    for band, extra in ((overlap, 0.0), (overlap + 1, target)):
        offset = frequency_hz - make_cases.band_centre(band)
        gain = 1.0 if flat else make_cases.analog_gain(offset)
        angle = 2 * np.pi * np.mod(offset / make_cases.SAMPLE_RATE * n, 1.0) + 0.3 - extra
        bands[band] = gain * AMPLITUDE * np.exp(1j * angle)
    lanes = run_bands(bands, coeffs)
    frequency, magnitude = spectrum(lanes)
    wanted = frequency_hz / 1e6
    carrier = level(frequency, magnitude, wanted)
    spur_at, worst = worst_spur(frequency, magnitude, [wanted])
    return carrier, frequency, magnitude, spur_at, db(worst / carrier)


def check_overlap(coeffs):
    failures = 0
    print("Overlaps, tone 25 MHz below each band edge, seen by both bands, phases aligned as after convergence")
    for flat, label in ((True, "full amplitude in both bands"), (False, "raised-cosine front end of the cases")):
        print(f"  {label}:")
        for overlap in range(3):
            frequency_hz = (overlap + 1) * 1.125e9 - 25e6
            carrier, frequency, magnitude, spur_at, worst = overlap_tone(coeffs, overlap, frequency_hz, flat)
            named = ""
            if overlap == 0:
                named = f", spur at 2225 MHz {db(level(frequency, magnitude, 2225.0) / carrier):6.1f} dBc"
            verdict = "ok" if worst <= IMAGE_LIMIT_DB else "FAIL"
            failures += verdict != "ok"
            print(f"    {frequency_hz / 1e6:6.0f} MHz: output {carrier:6.1f} LSB for {AMPLITUDE} in{named}, "
                  f"worst spur {worst:6.1f} dBc at {spur_at:.1f} MHz {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hb1-taps", type=int, nargs="*", default=[model.HB1_TAPS])
    args = parser.parse_args()
    failures = 0
    for hb1_taps in args.hb1_taps:
        coeffs = model.coefficient_set(hb1_taps)
        failures += check_image_limit(coeffs)
        failures += check_overlap(coeffs)
    print(f"{failures} check(s) above {IMAGE_LIMIT_DB:.0f} dBc" if failures else "all checks within the image limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
