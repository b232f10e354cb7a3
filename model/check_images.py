#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import brc_model as model  # noqa: E402
import coefficients as design  # noqa: E402
import make_cases  # noqa: E402

IMAGE_LIMIT_DB = design.IMAGE_LIMIT_DB
SAMPLE_RATE_MHZ = model.SAMPLE_RATE_HZ / 1e6
OUTPUT_RATE_MHZ = model.OUTPUT_RATE_HZ / 1e6
PASSBAND_MHZ = design.PASSBAND_HZ / 1e6
NYQUIST_MHZ = SAMPLE_RATE_MHZ / 2
STEPS = 4096
SETTLE_STEPS = 256
FFT_BIN_MHZ = OUTPUT_RATE_MHZ / (8 * (STEPS - SETTLE_STEPS))
AMPLITUDE = 1500
MAIN_LOBE_MHZ = 2.5
SWEEP_STEP_MHZ = 12.5
MASK_OFFSETS_MHZ = (300.0, 337.5, 400.0, 450.0, 500.0, 562.5)
# Content beyond a band's Nyquist frequency aliases onto the frequencies of the HB1 images that the
# mask allows at the limit, so the front end must hold it far below the limit.
ALIAS_DB = 80.0
MASK_MARGIN_DB = 0.0
PREDICTION_TOLERANCE_DB = 0.5
OUTSIDE_MASK_DB = 6.0         # least attenuation that the input left at full level misses
OUTSIDE_SPAN_MHZ = 3000.0
NOT_REPRODUCED_DB = -20.0     # a band that delivered the tone would give 0 dB


def db(ratio):
    return 20 * math.log10(max(ratio, 1e-12))


def snap(frequency_mhz):
    """Nearest frequency that repeats exactly in the analysed record."""
    return round(frequency_mhz / FFT_BIN_MHZ) * FFT_BIN_MHZ


def centre_mhz(band):
    return model.band_centre(band) / 1e6


def span_mhz():
    return centre_mhz(0) - PASSBAND_MHZ, centre_mhz(3) + PASSBAND_MHZ


# INPUT MASK

def hb1_gain(hb1_taps, offset_mhz):
    """HB1's gain at an offset from the band centre, 1 at the centre."""
    taps = design.full_taps(design.design_stage(hb1_taps, 1)[2])
    return float(design.response(taps, abs(offset_mhz) * 1e6, 2 * model.SAMPLE_RATE_HZ)[0]) / 2


def hb1_rejection_db(hb1_taps, offset_mhz):
    """Level of HB1's image of content at an offset, relative to that content after HB1."""
    offset = abs(offset_mhz)
    return db(hb1_gain(hb1_taps, SAMPLE_RATE_MHZ - offset) / hb1_gain(hb1_taps, offset))


def mask_db(hb1_taps, offset_mhz):
    """Attenuation that the front end must apply at an offset from the band centre, relative to the tone."""
    offset = abs(offset_mhz)
    if offset <= PASSBAND_MHZ:
        return 0.0
    if offset <= NYQUIST_MHZ:
        attenuation = hb1_rejection_db(hb1_taps, offset) - IMAGE_LIMIT_DB
        return attenuation + MASK_MARGIN_DB if attenuation > 0 else 0.0
    return ALIAS_DB


def mask_gain(hb1_taps):
    return lambda band, offset_mhz: 10 ** (-mask_db(hb1_taps, offset_mhz) / 20)


def print_mask(hb1_taps):
    print(f"Input mask, HB1_TAPS={hb1_taps}: front-end attenuation by offset from the band centre")
    for offset in MASK_OFFSETS_MHZ:
        print(f"  {offset:6.1f} MHz: HB1 rejection {hb1_rejection_db(hb1_taps, offset):6.1f} dB, "
              f"attenuation at least {mask_db(hb1_taps, offset):5.1f} dB")
    print(f"  beyond {NYQUIST_MHZ:.1f} MHz: {ALIAS_DB:.1f} dB (the content aliases in the band's sampling)")


# BANDS

def band_input(band, tones, gain, steps=STEPS):
    """Quantized samples of one band for real tones (MHz, amplitude, phase), each side scaled by gain(band, offset)."""
    n = np.arange(steps)
    signal = np.zeros(steps, complex)
    for frequency, amplitude, phase in tones:
        for sign in (1, -1):
            offset = sign * frequency - centre_mhz(band)
            level = gain(band, offset)
            if level > 0:
                angle = 2 * np.pi * np.mod(offset / SAMPLE_RATE_MHZ * n, 1.0) + sign * phase
                signal += level * amplitude * np.exp(1j * angle)
    i = np.clip(np.floor(signal.real + 0.5), -2048, 2047).astype(np.int64)
    q = np.clip(np.floor(signal.imag + 0.5), -2048, 2047).astype(np.int64)
    return i, q


def aligned_corrections(hb1_taps):
    """NCO corrections of the converged loop for bands that see a tone at one phase."""
    targets = model.overlap_targets(hb1_taps)
    corrections = [0]
    for target in targets:
        corrections.append((corrections[-1] - target) & model.MASK16)
    return corrections


def run_bands(coeffs, tones, gain, bands=range(4)):
    corrections = aligned_corrections(coeffs.hb1_taps)
    lanes = 0
    for band in bands:
        i, q = band_input(band, tones, gain)
        u_re, u_im = model.nco_rotate(i, q, np.full(len(i), corrections[band] << 16, np.int64))
        lanes = lanes + model.band_interpolate(u_re, u_im, band, coeffs)
    return model.saturate(lanes, 14)


# SPECTRUM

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
    near = np.abs(frequency - abs(at_mhz)) <= MAIN_LOBE_MHZ
    return magnitude[near].max()


def worst_spur(frequency, magnitude, wanted_mhz):
    keep = (frequency > MAIN_LOBE_MHZ) & (np.abs(frequency - wanted_mhz) > MAIN_LOBE_MHZ)
    index = np.argmax(np.where(keep, magnitude, 0))
    return frequency[index], magnitude[index]


def tone_result(coeffs, frequency_mhz, gain, bands=range(4)):
    """Output level relative to the input, and the worst spur relative to the output tone."""
    lanes = run_bands(coeffs, [(frequency_mhz, AMPLITUDE, 0.3)], gain, bands)
    frequency, magnitude = spectrum(lanes)
    carrier = level(frequency, magnitude, frequency_mhz)
    spur_at, spur = worst_spur(frequency, magnitude, frequency_mhz)
    return {"gain": db(carrier / AMPLITUDE), "spur_at": spur_at, "spur": db(spur / max(carrier, 1e-9)),
            "frequency": frequency, "magnitude": magnitude, "carrier": carrier}


def verdict(passed):
    return "ok" if passed else "FAIL"


# CHECKS

def check_cascade(coeffs):
    """Each band alone with a flat input, tones across its passband."""
    offsets = np.arange(-PASSBAND_MHZ, PASSBAND_MHZ + 0.1, SWEEP_STEP_MHZ)
    worst = None
    for band in range(4):
        only = (lambda chosen: lambda b, offset: 1.0 if b == chosen and abs(offset) < NYQUIST_MHZ else 0.0)(band)
        for offset in offsets:
            tone = snap(centre_mhz(band) + offset)
            result = tone_result(coeffs, tone, only, bands=[band])
            if worst is None or result["spur"] > worst[0]:
                worst = (result["spur"], band, tone, result["spur_at"])
    spur, band, tone, spur_at = worst
    passed = spur <= IMAGE_LIMIT_DB
    print(f"Cascade alone: one band fed, tones every {SWEEP_STEP_MHZ} MHz within +/-{PASSBAND_MHZ:.0f} MHz of its centre")
    print(f"  worst spur {spur:6.1f} dBc at {spur_at:7.1f} MHz (band {band}, tone {tone:7.1f} MHz) {verdict(passed)}")
    return 0 if passed else 1


def sweep_tones():
    """Tones of the sweep, each with its group and name."""
    low, high = span_mhz()
    tones = {}
    for band in range(4):
        for offset in np.arange(-PASSBAND_MHZ, PASSBAND_MHZ + 0.1, SWEEP_STEP_MHZ):
            tones[snap(centre_mhz(band) + offset)] = (f"band {band}", f"{offset:+.1f} MHz")
    for overlap in range(3):
        middle = (centre_mhz(overlap) + centre_mhz(overlap + 1)) / 2
        tones[snap(middle)] = (f"overlap {overlap}", "centre")
        tones[snap(centre_mhz(overlap + 1) - PASSBAND_MHZ)] = (f"overlap {overlap}", "lower end")
        tones[snap(centre_mhz(overlap) + PASSBAND_MHZ)] = (f"overlap {overlap}", "upper end")
    tones[snap(low)] = ("span ends", "low end")
    tones[snap(high)] = ("span ends", "high end")
    return dict(sorted(tones.items()))


def check_sweep(coeffs):
    """Every band fed through the input mask, phases as the converged loop leaves them."""
    gain = mask_gain(coeffs.hb1_taps)
    failures = 0
    worst = None
    by_group = {}
    tones = sweep_tones()
    for tone, (group, name) in tones.items():
        result = tone_result(coeffs, tone, gain)
        if group not in by_group or result["spur"] > by_group[group][0]:
            by_group[group] = (result["spur"], tone, result["spur_at"], result["gain"])
        if worst is None or result["spur"] > worst[0]:
            worst = (result["spur"], tone, result["spur_at"], f"{group} {name}")
        failures += result["spur"] > IMAGE_LIMIT_DB
    print(f"Sweep: every band through the input mask, aligned phases, {len(tones)} tones from "
          f"{min(tones):.1f} to {max(tones):.1f} MHz")
    for group, (spur, tone, spur_at, gain_db) in by_group.items():
        print(f"  {group:10s} worst spur {spur:6.1f} dBc at {spur_at:7.1f} MHz (tone {tone:7.1f} MHz, "
              f"output {gain_db:+5.1f} dB) {verdict(spur <= IMAGE_LIMIT_DB)}")
    spur, tone, spur_at, label = worst
    print(f"  worst of all {spur:6.1f} dBc at {spur_at:.1f} MHz for {tone:.1f} MHz ({label}), "
          f"{failures} tone(s) above {IMAGE_LIMIT_DB:.0f} dBc {verdict(failures == 0)}")
    return failures


def check_overlaps(coeffs):
    """Both bands of each overlap deliver its tones, at its centre, both ends and its reference tone."""
    gain = mask_gain(coeffs.hb1_taps)
    failures = 0
    print("Overlaps: both bands deliver the tone, added in phase by the targets "
          + ", ".join(f"0x{t:04X}" for t in model.overlap_targets(coeffs.hb1_taps)))
    for overlap in range(3):
        points = (("lower end", centre_mhz(overlap + 1) - PASSBAND_MHZ),
                  ("centre", (centre_mhz(overlap) + centre_mhz(overlap + 1)) / 2),
                  ("reference", reference_tone_mhz(overlap)),
                  ("upper end", centre_mhz(overlap) + PASSBAND_MHZ))
        for name, tone in points:
            tone = snap(tone)
            pair = tone_result(coeffs, tone, gain, bands=(overlap, overlap + 1))
            result = tone_result(coeffs, tone, gain)
            passed = result["spur"] <= IMAGE_LIMIT_DB and pair["gain"] > 5.0
            failures += not passed
            print(f"  overlap {overlap} {name:9s} {tone:9.3f} MHz: bands {overlap} and {overlap + 1} give "
                  f"{pair['gain']:+5.2f} dB, all bands worst spur {result['spur']:6.1f} dBc at "
                  f"{result['spur_at']:7.1f} MHz {verdict(passed)}")
    return failures


def reference_tone_mhz(overlap):
    return make_cases.reference_frequency(overlap) / 1e6


def hb1_image_mhz(band, offset_mhz):
    """Output frequency of HB1's image of content at an offset, wrapped at each later stage's input."""
    image = offset_mhz - math.copysign(SAMPLE_RATE_MHZ, offset_mhz)
    rate = SAMPLE_RATE_MHZ
    for sign in model.SHIFT_SIGNS[band]:
        rate *= 2
        image = (image + sign * rate / 4 + rate / 2) % rate - rate / 2
    return abs(image)


def check_outside_mask(coeffs):
    """One band's input left at full level where the mask asks for attenuation."""
    hb1_taps = coeffs.hb1_taps
    band, owner = 2, 3
    offset = next(offset for offset in MASK_OFFSETS_MHZ if mask_db(hb1_taps, offset) >= OUTSIDE_MASK_DB)
    tone = centre_mhz(band) + offset
    mask = mask_gain(hb1_taps)
    gain = lambda b, o: 1.0 if b == band and abs(o - offset) < 1 else mask(b, o)
    result = tone_result(coeffs, tone, gain)
    image_at = hb1_image_mhz(band, offset)
    image = db(level(result["frequency"], result["magnitude"], image_at) / result["carrier"])
    delivered = hb1_gain(hb1_taps, tone - centre_mhz(owner)) + hb1_gain(hb1_taps, offset)
    predicted = db(hb1_gain(hb1_taps, SAMPLE_RATE_MHZ - offset) / delivered)
    on_image = abs(result["spur_at"] - image_at) <= MAIN_LOBE_MHZ
    passed = on_image and abs(image - predicted) <= PREDICTION_TOLERANCE_DB and image > IMAGE_LIMIT_DB
    print(f"Outside the mask: {tone:.1f} MHz, band {band} at full level at {offset:+.1f} MHz, where the mask "
          f"asks for {mask_db(hb1_taps, offset):.1f} dB")
    print(f"  HB1 image at {image_at:.1f} MHz {image:6.1f} dBc, predicted {predicted:6.1f} dBc, worst spur at "
          f"{result['spur_at']:.1f} MHz, above {IMAGE_LIMIT_DB:.0f} dBc as expected {verdict(passed)}")
    inside = tone_result(coeffs, tone, mask)
    inside_image = db(level(inside["frequency"], inside["magnitude"], image_at) / inside["carrier"])
    print(f"  band {band} on the mask: image {inside_image:6.1f} dBc {verdict(inside_image <= IMAGE_LIMIT_DB)}")
    return (not passed) + (inside_image > IMAGE_LIMIT_DB)


def check_span(coeffs):
    """Band LOs of the plan, tones at both span ends and one beyond it."""
    gain = mask_gain(coeffs.hb1_taps)
    low, high = span_mhz()
    failures = 0
    print("Span: band LOs " + ", ".join(f"{centre_mhz(band):.1f}" for band in range(4))
          + f" MHz, covered span {low:.1f} to {high:.1f} MHz")
    for tone in (low, high):
        result = tone_result(coeffs, snap(tone), gain)
        passed = abs(result["gain"]) < 1.0 and result["spur"] <= IMAGE_LIMIT_DB
        failures += not passed
        print(f"  {tone:7.1f} MHz: output {result['gain']:+5.2f} dB, worst spur {result['spur']:6.1f} dBc "
              f"at {result['spur_at']:7.1f} MHz {verdict(passed)}")

    # Beyond the span, with the mask and with no front-end filter at all
    tone = OUTSIDE_SPAN_MHZ
    amplitude = AMPLITUDE * 2 // 3
    offsets = ", ".join(f"{tone - centre_mhz(band):+.1f}" for band in range(4))
    print(f"  {tone:7.1f} MHz, band offsets {offsets} MHz, all beyond {PASSBAND_MHZ:.0f} MHz:")
    for name, shape in (("mask", gain), ("no filter", lambda b, o: 1.0)):
        peak = max(np.abs(np.concatenate(band_input(band, [(tone, amplitude, 0.3)], shape))).max() for band in range(4))
        lanes = run_bands(coeffs, [(tone, amplitude, 0.3)], shape)
        frequency, magnitude = spectrum(lanes)
        at_tone = db(level(frequency, magnitude, tone) / amplitude)
        usable = frequency > MAIN_LOBE_MHZ
        strongest_at = frequency[usable][np.argmax(magnitude[usable])]
        strongest = db(magnitude[usable].max() / amplitude)
        if peak == 0:
            passed = not lanes.any()
            failures += not passed
            print(f"    {name:9s}: band inputs all zero after the mask, no output {verdict(passed)}")
            continue
        if name == "mask":
            passed = strongest <= IMAGE_LIMIT_DB
        else:
            passed = abs(strongest_at - tone) > MAIN_LOBE_MHZ and at_tone <= NOT_REPRODUCED_DB
        failures += not passed
        print(f"    {name:9s}: band inputs up to {peak} LSB, output at {tone:.1f} MHz {at_tone:6.1f} dB, "
              f"strongest output {strongest:6.1f} dB at {strongest_at:7.1f} MHz, not reproduced {verdict(passed)}")
    return failures


# REFERENCE TONES

LEAKAGE_DB = -40.0
REFERENCE_AMPLITUDE = 900
REFERENCE_PHASES = (0.4, 1.9, -2.2)
# The front end's phase far outside a band's passband is arbitrary, so the leakage into each band
# gets its own phase, a quarter turn from its neighbour's.
LEAKAGE_PHASES = (0.0, math.pi / 2, math.pi, -math.pi / 2)


def reference_bins(frequency_mhz, band):
    return (frequency_mhz - centre_mhz(band)) / (SAMPLE_RATE_MHZ / model.WINDOW)


def reference_inputs(tones, present, leakage_db):
    """Window samples of every band: its own overlaps' tones at full level, the others leaking."""
    n = np.arange(model.WINDOW)
    inputs = []
    for band in range(4):
        signal = np.zeros(model.WINDOW, complex)
        for overlap in present:
            own = overlap in (band - 1, band)
            amplitude = REFERENCE_AMPLITUDE * (1.0 if own else 10 ** (leakage_db / 20))
            phase = REFERENCE_PHASES[overlap] + (0.0 if own else LEAKAGE_PHASES[band])
            cycles = reference_bins(tones[overlap], band) / model.WINDOW
            signal += amplitude * np.exp(1j * (2 * np.pi * np.mod(cycles * n, 1.0) + phase))
        inputs.append((np.floor(signal.real + 0.5).astype(np.int64), np.floor(signal.imag + 0.5).astype(np.int64)))
    return inputs


def measure_tones(tones, inputs_for, hb1_taps):
    """Phase errors of the three overlaps from the model's correlator, CORDIC and phase-error step."""
    shadow = model.default_config()
    for k, target in enumerate(model.overlap_targets(hb1_taps)):
        shadow[model.TARGET[k]] = target
    results = []
    magnitudes = []
    for band in range(4):
        entry = {"lower": (0, 0, 0), "upper": (0, 0, 0)}
        for side, overlap in (("lower", band - 1), ("upper", band)):
            if not 0 <= overlap < 3:
                continue
            i, q = inputs_for(band, overlap)
            word = int(round(reference_bins(tones[overlap], band))) << 24 & model.MASK32
            re, im, count = model.correlate(i, q, np.ones(model.WINDOW, bool), 0, 0, word)
            angle, magnitude = model.cordic(re, im)
            entry[side] = (angle, magnitude, count)
            magnitudes.append(math.hypot(re, im))
        results.append(entry)
    errors, _ = model.loop_update(model.LoopState(), results, shadow)
    return [error * 360 / 65536 for error in errors], min(magnitudes)


def leakage_bound_degrees(magnitude):
    """Bound on the change of one overlap's error between a run with leakage and single-tone runs."""
    # Leakage on other whole bins is orthogonal to the reference over the window, but for the sine
    # table's rounding, which is far smaller. What differs is the 12-bit rounding of the input, by at
    # most one LSB in i and q per sample, and the CORDIC's error of 1.5 LSB plus 16 LSB over the
    # magnitude in each run. Both angles of an overlap count.
    rounding = math.degrees(math.asin(math.sqrt(2) / REFERENCE_AMPLITUDE))
    cordic = 2 * (1.5 * 360 / 65536 + math.degrees(16 / magnitude))
    return 2 * (rounding + cordic)


def reference_errors(tones, hb1_taps, leakage_db):
    together = reference_inputs(tones, range(3), leakage_db)
    errors, magnitude = measure_tones(tones, lambda band, overlap: together[band], hb1_taps)
    single, _ = measure_tones(tones, lambda band, overlap: reference_inputs(tones, [overlap], 0)[band], hb1_taps)
    difference = [abs((a - b + 180) % 360 - 180) for a, b in zip(errors, single)]
    return errors, single, difference, magnitude


def check_reference_tones(coeffs):
    """All three reference tones with leakage, against each tone measured alone."""
    hb1_taps = coeffs.hb1_taps
    failures = 0
    planned = [reference_tone_mhz(k) for k in range(3)]
    centred = [(2 * k + 3) * OUTPUT_RATE_MHZ / 32 for k in range(3)]
    print(f"Reference tones: {REFERENCE_AMPLITUDE} LSB in the two bands of their overlap, {LEAKAGE_DB:.0f} dB "
          "in the other bands")
    for name, tones, expect_fold in (("planned", planned, False), ("overlap centres", centred, True)):
        errors, single, difference, magnitude = reference_errors(tones, hb1_taps, LEAKAGE_DB)
        bound = leakage_bound_degrees(magnitude)
        fold = math.degrees(math.asin(10 ** (LEAKAGE_DB / 20)))
        bins = "; ".join(f"band {band}: " + " ".join(f"{reference_bins(tone, band) % model.WINDOW:.0f}"
                                                     for tone in tones) for band in range(4))
        print(f"  {name} {', '.join(f'{tone:.8g}' for tone in tones)} MHz (window bins {bins})")
        print(f"    errors together {', '.join(f'{e:+.3f}' for e in errors)} deg, alone "
              f"{', '.join(f'{e:+.3f}' for e in single)} deg, difference up to {max(difference):.3f} deg")
        if expect_fold:
            passed = bound < max(difference) <= 2 * fold + bound
            print(f"    tones fold onto each other's measured bins: difference above the bound of {bound:.3f} deg "
                  f"and within twice the fold limit of {fold:.3f} deg {verdict(passed)}")
        else:
            passed = max(difference) <= bound
            print(f"    bound {bound:.3f} deg (input rounding and CORDIC, both angles) {verdict(passed)}")
        failures += not passed
    return failures


def main():
    global MASK_MARGIN_DB, ALIAS_DB
    parser = argparse.ArgumentParser()
    parser.add_argument("--hb1-taps", type=int, nargs="*", default=[model.HB1_TAPS])
    parser.add_argument("--mask-margin", type=float, default=MASK_MARGIN_DB,
                        help="dB added to the mask wherever it asks for attenuation")
    parser.add_argument("--beyond-nyquist", type=float, default=ALIAS_DB,
                        help="attenuation in dB of content beyond a band's Nyquist frequency")
    args = parser.parse_args()
    MASK_MARGIN_DB, ALIAS_DB = args.mask_margin, args.beyond_nyquist
    failures = 0
    for hb1_taps in args.hb1_taps:
        coeffs = model.coefficient_set(hb1_taps)
        print_mask(hb1_taps)
        failures += check_cascade(coeffs)
        failures += check_sweep(coeffs)
        failures += check_overlaps(coeffs)
        failures += check_outside_mask(coeffs)
        failures += check_span(coeffs)
        failures += check_reference_tones(coeffs)
    print(f"{failures} check(s) failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
