#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import brc_model as model  # noqa: E402
from brc_model import (BLOCK, CTRL, CORR, ERROR, GAIN, LIMIT_COUNT, LIMIT_MAG, STATUS, TARGET,  # noqa: E402
                       UPDATE_COUNT, UPDATE_CYCLE_REG, nco_freq, nco_phase, tone_lower, tone_upper)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

SAMPLE_RATE = model.SAMPLE_RATE_HZ
BIN_HZ = SAMPLE_RATE / model.WINDOW
SPACING_HZ = model.band_centre(1) - model.band_centre(0)
PASSBAND_HZ = model.coefficient_design.PASSBAND_HZ
CROSSOVER_HZ = SPACING_HZ - PASSBAND_HZ     # inner end of each overlap, seen from either band
MAIN_RESET_CYCLES = 128
AXI_RESET_CYCLES = 32
AXI_SPACING = 6
STEP0 = MAIN_RESET_CYCLES + 1 + model.LOAD_TO_STEP0     # stimulus line of step 0 after the first reset


def band_centre(band):
    return model.band_centre(band)


def bin_word(bins):
    return (bins << 24) & model.MASK32


def degrees_to_phase(degrees):
    return int(round(degrees / 360.0 * 65536)) & model.MASK16


def reference_frequency(overlap):
    """Overlap centre plus overlap + 1 window bins, a whole number of bins from both band centres."""
    return (2 * overlap + 3) * model.OUTPUT_RATE_HZ / 32 + (overlap + 1) * BIN_HZ


def reference_bins(overlap, band):
    bins = (reference_frequency(overlap) - band_centre(band)) / BIN_HZ
    assert bins == round(bins), "reference tone off the window's bins"
    return int(bins)


def tone_words():
    lower = [0] + [bin_word(reference_bins(band - 1, band)) for band in range(1, 4)]
    upper = [bin_word(reference_bins(band, band)) for band in range(3)] + [0]
    return lower, upper


# ANALOG FRONT END

def analog_gain(band, offset_hz):
    """Band filter and I/Q low-pass of one band at a baseband offset."""
    # Neighbours cross over with complementary raised-cosine edges across their overlap, so a tone
    # there reaches the output at full amplitude once the loop has aligned the bands. Where the span
    # ends the band keeps its whole passband. Nothing passes beyond the passband, far inside the
    # input mask.
    distance = abs(offset_hz)
    neighbour = 0 <= band + (1 if offset_hz > 0 else -1) < 4
    if distance > PASSBAND_HZ:
        return 0.0
    if distance <= CROSSOVER_HZ or not neighbour:
        return 1.0
    return 0.5 * (1 + math.cos(math.pi * (distance - CROSSOVER_HZ) / (PASSBAND_HZ - CROSSOVER_HZ)))


class FrontEnd:
    def __init__(self, tones, lo_phase_deg=(0, 0, 0, 0), lo_offset_words=(0, 0, 0, 0), noise=1.5, seed=1):
        self.tones = tones                    # (frequency Hz, amplitude LSB, phase rad)
        self.lo_phase = [math.radians(d) for d in lo_phase_deg]
        self.lo_offset_words = lo_offset_words
        self.noise = noise
        self.seed = seed

    def samples(self, cycles):
        rng = np.random.default_rng(self.seed)
        n = np.arange(cycles)
        out = np.zeros((cycles, 4, 3), np.int64)
        for band in range(4):
            lo_hz = band_centre(band) + self.lo_offset_words[band] * SAMPLE_RATE / 2 ** 32
            signal = np.zeros(cycles, complex)
            for frequency, amplitude, phase in self.tones:
                for sign in (1, -1):
                    offset = sign * frequency - lo_hz
                    gain = analog_gain(band, offset)
                    if gain > 0:
                        cycles_per_sample = offset / SAMPLE_RATE
                        angle = 2 * np.pi * np.mod(cycles_per_sample * n, 1.0) + sign * phase - self.lo_phase[band]
                        signal += gain * amplitude * np.exp(1j * angle)
            signal += self.noise * (rng.standard_normal(cycles) + 1j * rng.standard_normal(cycles))
            out[:, band, 0] = 1
            out[:, band, 1] = np.clip(np.floor(signal.real + 0.5), -2048, 2047)
            out[:, band, 2] = np.clip(np.floor(signal.imag + 0.5), -2048, 2047)
        return out


def reference_tones(amplitude=1200, phases=(0.4, 1.9, -2.2)):
    return [(reference_frequency(k), amplitude, phases[k]) for k in range(3)]


def traffic_tones():
    return [(310e6, 250, 0.1), (1.1e9, 300, 2.0), (1.62e9, 220, -1.0), (2.13e9, 260, 0.7), (2.45e9, 180, 2.9)]


# CASE

class Case:
    def __init__(self, name, cycles, hb1_taps):
        self.name = name
        self.cycles = cycles
        self.hb1_taps = hb1_taps
        self.actions = []
        self.reads = []
        self.stim = None
        self.model = None
        self.last_write = -100
        self.last_read = -100
        self.alignment = []

    # AXI and resets

    def write(self, cycle, address, data):
        cycle = cycle | 1
        cycle = max(cycle, self.last_write + AXI_SPACING)
        self.actions.append((cycle, model.OP_WRITE, address, data & model.MASK32))
        self.last_write = cycle
        return cycle

    def commit(self, cycle):
        return self.write(cycle, CTRL, 1)

    def read(self, cycle, address, check=True):
        cycle = cycle | 1
        cycle = max(cycle, self.last_read + AXI_SPACING)
        self.reads.append((cycle, address, check))
        self.last_read = cycle
        return cycle

    def read_status(self, cycle):
        for address in (STATUS, UPDATE_COUNT, UPDATE_CYCLE_REG, *ERROR, *CORR):
            cycle = self.read(cycle, address) + AXI_SPACING
        return cycle

    def main_reset(self, cycle, length=MAIN_RESET_CYCLES):
        self.actions.append((cycle, model.OP_MAIN_RESET, 0, length))

    def axi_reset(self, cycle, length=AXI_RESET_CYCLES):
        self.actions.append((cycle, model.OP_AXI_RESET, 0, length))

    def configure(self, cycle, config, commit=True):
        for address, value in config.items():
            cycle = self.write(cycle, address, value) + AXI_SPACING
        if commit:
            cycle = self.commit(cycle) + AXI_SPACING
        return cycle

    # Model

    def run(self, keep_bands=False):
        self.model = model.TopModel(self.hb1_taps, keep_bands)
        self.model.run(self.stim, self.actions, self.cycles)
        for cycle, address, check in self.reads:
            value = self.model.stable_read(cycle, address, span=48) if check else 0
            op = model.OP_READ_CHECK if check else model.OP_READ
            self.actions.append((cycle, op, address, value))
        self.actions.sort(key=lambda action: (action[0], action[1]))
        return self.model

    def read_value(self, cycle, address):
        return self.model.stable_read(cycle | 1, address, span=48)

    def blocks(self, epoch=0):
        return self.model.epoch_results[epoch]["blocks"]

    # Files

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = f"// Generated by model/make_cases.py (case {self.name}, HB1_TAPS={self.hb1_taps}); do not edit."
        with open(os.path.join(folder, "stim.hex"), "w") as handle:
            handle.write(header + "\n")
            valid = self.stim[:, :, 0] & 1
            i = self.stim[:, :, 1] & 0xFFF
            q = self.stim[:, :, 2] & 0xFFF
            words = (valid << 24) | (q << 12) | i
            for row in words:
                value = int(row[0]) | int(row[1]) << 25 | int(row[2]) << 50 | int(row[3]) << 75
                handle.write(f"{value:025x}\n")
        with open(os.path.join(folder, "actions.hex"), "w") as handle:
            handle.write(header + "\n")
            for cycle, op, address, data in self.actions:
                handle.write(f"{cycle:08x}{op:02x}{address:02x}{data:08x}\n")
        lines = self.model.expect_lines()
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(header + "\n")
            for epoch, check, valid, lanes in lines:
                value = 0
                for lane in range(8):
                    value |= (int(lanes[lane]) & 0x3FFF) << (14 * lane)
                value |= int(valid) << 112 | int(check) << 113 | (epoch & 3) << 114
                handle.write(f"{value:029x}\n")
        with open(os.path.join(folder, "info.hex"), "w") as handle:
            handle.write(header + "\n")
            handle.write(f"{self.cycles:08x}\n{len(lines):08x}\n")
        return len(lines)


# CONFIGURATION

KP_TEST = 1024           # 1/32
KI_TEST = 28672          # 7/8
LIMIT_COUNT_TEST = 200
LIMIT_MAG_TEST = 8192


def loop_config(hb1_taps, kp=KP_TEST, ki=KI_TEST, lo_offset_words=(0, 0, 0, 0), nco_phases=(0, 0, 0, 0)):
    targets = model.overlap_targets(hb1_taps)
    lower, upper = tone_words()
    config = {GAIN: (ki << 16) | kp, LIMIT_COUNT: LIMIT_COUNT_TEST, LIMIT_MAG: LIMIT_MAG_TEST}
    for k in range(3):
        config[TARGET[k]] = targets[k]
    for band in range(4):
        config[nco_freq(band)] = lo_offset_words[band] & model.MASK32
        config[nco_phase(band)] = nco_phases[band]
        config[tone_lower(band)] = lower[band]
        config[tone_upper(band)] = upper[band]
    return config


def start(case):
    case.main_reset(0)
    case.axi_reset(0)


def block_cycle(block, cycle, step0=STEP0):
    return step0 + BLOCK * block + cycle


def load_edge(block, step0=STEP0):
    return step0 + BLOCK * (block + 1)


def phase_degrees(value):
    return model.to_signed(value, 16) * 360.0 / 65536


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# CASES

def case_workload(hb1_taps):
    blocks = 7
    case = Case("workload", block_cycle(blocks - 1, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    offsets = (0, 6000, -4000, 9000)
    front = FrontEnd(reference_tones() + traffic_tones(), lo_phase_deg=(0, 40, 15, 75),
                     lo_offset_words=offsets, noise=1.5, seed=11)
    case.stim = front.samples(case.cycles)
    start(case)
    case.configure(49, loop_config(hb1_taps, lo_offset_words=offsets, nco_phases=(0, 0, 0, 0x1000)))
    for block in range(1, blocks):
        case.read_status(block_cycle(block, 900))
    case.read(block_cycle(blocks - 1, 1000), GAIN)
    case.run()
    errors = [abs(phase_degrees(e & 0xFFFF)) for e in case.blocks()[-1]["errors"]]
    check(max(errors) < 3.0, f"workload loop has not settled: {errors}")
    return case


def case_reset_main(hb1_taps):
    reset_at = block_cycle(1, 2000) | 1
    release = reset_at + MAIN_RESET_CYCLES
    step0 = release + 1 + model.LOAD_TO_STEP0
    case = Case("reset_main", step0 + BLOCK + 1100 + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones()[:3], lo_phase_deg=(0, 50, -20, 30),
                     noise=1.5, seed=12)
    case.stim = front.samples(case.cycles)
    start(case)
    case.configure(49, loop_config(hb1_taps))
    case.read_status(block_cycle(1, 900))
    # A commit left pending over the main reset loads at the first load point after it
    case.write(block_cycle(1, 1500), nco_phase(1), degrees_to_phase(10))
    case.commit(block_cycle(1, 1520))
    case.main_reset(reset_at)
    case.read(release, GAIN)
    case.read(release + AXI_SPACING, STATUS)
    case.read(release + 2 * AXI_SPACING, UPDATE_COUNT)
    case.read(release + 3 * AXI_SPACING, CORR[0])
    case.read_status(block_cycle(0, 900, step0))
    case.read_status(block_cycle(1, 900, step0))
    case.run()
    integrator = case.blocks(0)[-1]["integrator"]
    check(any(integrator), "integrator is zero at the main reset")
    check(case.read_value(release, GAIN) == (KI_TEST << 16) | KP_TEST, "configuration not kept")
    check(case.read_value(release + AXI_SPACING, STATUS) & 1 == 1, "commit not pending after the reset")
    return case


def case_reset_axi(hb1_taps):
    offsets = (0, 6000, -4000, 9000)
    reset_at = block_cycle(1, 2000) | 1
    case = Case("reset_axi", block_cycle(2, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones()[2:], lo_phase_deg=(0, -35, 20, 60),
                     lo_offset_words=offsets, noise=1.5, seed=13)
    case.stim = front.samples(case.cycles)
    start(case)
    case.configure(49, loop_config(hb1_taps, lo_offset_words=offsets, nco_phases=(0x0800, 0, 0x2000, 0)))
    case.read_status(block_cycle(1, 900))
    case.write(block_cycle(1, 1900), TARGET[1], 0x1234)
    case.write(reset_at - 2, GAIN, 0x12345678)
    case.axi_reset(reset_at)
    after = reset_at + AXI_RESET_CYCLES
    case.read(after, GAIN)
    case.read(after + AXI_SPACING, UPDATE_COUNT)
    case.read(after + 2 * AXI_SPACING, STATUS)
    case.read(after + 3 * AXI_SPACING, TARGET[1])
    case.read(after + 4 * AXI_SPACING, CORR[2])
    case.read_status(block_cycle(2, 900))
    case.run()
    check(case.read_value(after, GAIN) == 0, "configuration not cleared by the AXI reset")
    check(case.read_value(after + AXI_SPACING, UPDATE_COUNT) == 2, "AXI reset changed UPDATE_COUNT")
    return case


def case_reset_both(hb1_taps):
    case = Case("reset_both", 0, hb1_taps)
    start(case)
    case.configure(49, loop_config(hb1_taps))
    case.read_status(block_cycle(1, 900))

    # Odd start, so rst_n rises after an axi_clk edge
    first = block_cycle(1, 1501) | 1
    case.main_reset(first)
    case.axi_reset(first)
    step0_first = first + MAIN_RESET_CYCLES + 1 + model.LOAD_TO_STEP0
    case.read(first + AXI_RESET_CYCLES, GAIN)
    case.read(first + MAIN_RESET_CYCLES, UPDATE_COUNT)
    case.configure(first + MAIN_RESET_CYCLES + 20, loop_config(hb1_taps, kp=8192, ki=16384))

    # Even start, so rst_n rises on the other parity
    second = block_cycle(0, 2500, step0_first) & ~1
    case.main_reset(second)
    case.axi_reset(second)
    step0_second = second + MAIN_RESET_CYCLES + 1 + model.LOAD_TO_STEP0
    case.read(second + AXI_RESET_CYCLES + 1, GAIN)
    case.read(second + MAIN_RESET_CYCLES + 1, STATUS)
    case.read_status(block_cycle(0, 900, step0_second))

    case.cycles = block_cycle(0, 1400, step0_second) + model.OUTPUT_MARGIN
    front = FrontEnd(reference_tones() + traffic_tones()[1:4], lo_phase_deg=(0, 20, 40, -30),
                     noise=1.5, seed=14)
    case.stim = front.samples(case.cycles)
    case.run()
    check((first + MAIN_RESET_CYCLES) % 2 != (second + MAIN_RESET_CYCLES) % 2, "release parities")
    return case


# HALFBAND SATURATION
# Only HB3's 13-bit output can leave its range. At NCO phase 0, lanes 3, 4, 6 and 7 can pass
# 4095, while lane 1 is the NCO output itself and lanes 0, 2 and 5 stay below 4095.
SATURATION_SPAN = 32          # steps of one pattern
SATURATION_GAP = 32           # quiet steps after it, longer than the cascade's response
SATURATION_PHASES = (0x0000, 0x2000)  # NCO phase offsets of the two pattern blocks: 0 and 45 degrees
SATURATION_REACH = 4120       # least linear peak of a lane that the patterns drive to its limit


def float_halfband(re, im, outer, sign):
    outer = np.asarray(outer, float) / 2 ** 15
    delay = (len(outer) - 2) // 2
    count = len(re)
    out_re = np.empty(2 * count)
    out_im = np.empty(2 * count)
    out_re[0::2] = np.convolve(re, outer)[:count]
    out_im[0::2] = np.convolve(im, outer)[:count]
    out_re[1::2] = np.concatenate([np.zeros(delay), re[:count - delay]])
    out_im[1::2] = np.concatenate([np.zeros(delay), im[:count - delay]])
    return model.quarter_shift(out_re, out_im, sign)


def lane_response(band, hb1_taps, phase, steps=SATURATION_SPAN):
    """Response of each HB3 lane in the last step to a unit i or q sample in each step, at a 16-bit NCO phase."""
    stages = model.coefficient_set(hb1_taps).stages
    sine, cosine = (value / 4096 for value in model.sine_cosine(phase << 16))
    response = np.zeros((8, steps, 2))
    for t in range(steps):
        for part in range(2):
            x = np.zeros((2, steps))
            x[part, t] = 1
            re, im = x[0] * cosine - x[1] * sine, x[0] * sine + x[1] * cosine
            for outer, sign in zip(stages, model.SHIFT_SIGNS[band]):
                re, im = float_halfband(re, im, outer, sign)
            response[:, t, part] = re[-8:]
    return response


def hb3_unsaturated(x_i, x_q, phase, band, hb1_taps):
    stages = model.coefficient_set(hb1_taps).stages
    hb1, hb2, hb3 = model.SHIFT_SIGNS[band]
    re, im = model.nco_rotate(x_i, x_q, phase)
    re, im = model.halfband(re, im, stages[0], 14, hb1)
    re, im = model.halfband(re, im, stages[1], 14, hb2)
    re, _ = model.halfband(re, im, stages[2], 24, hb3)
    return re.reshape(-1, 8)


def saturation_patterns(stim, first, hb1_taps, phase):
    """Full-scale patterns that drive HB3 lanes past both limits, one at a time, for every lane that can reach them."""
    events = []
    start_cycle = first
    for band in range(4):
        response = lane_response(band, hb1_taps, phase)
        for lane in range(8):
            if np.abs(response[lane]).sum() * 2047 < SATURATION_REACH:
                continue
            for sign in (1, -1):
                window = slice(start_cycle, start_cycle + SATURATION_SPAN)
                for part in range(2):
                    stim[window, band, part + 1] = np.where(sign * response[lane, :, part] > 0, 2047, -2048)
                events.append((band, lane, sign, start_cycle + SATURATION_SPAN - 1))
                start_cycle += SATURATION_SPAN + SATURATION_GAP
    return events, start_cycle


def case_tones(hb1_taps):
    saturation = block_cycle(1, 0)
    quiet = FrontEnd([], noise=1.0, seed=15)
    stim = quiet.samples(block_cycle(3, 0))
    half = STEP0 + BLOCK // 2
    for band, first, last in ((1, 0, half), (3, half, saturation)):
        n = np.arange(first, last)
        tone = 1500 * np.exp(1j * (2 * np.pi * np.mod(300e6 / SAMPLE_RATE * n, 1.0) + 0.3))
        stim[first:last, band, 1] = np.clip(np.floor(stim[first:last, band, 1] + tone.real + 0.5), -2048, 2047)
        stim[first:last, band, 2] = np.clip(np.floor(stim[first:last, band, 2] + tone.imag + 0.5), -2048, 2047)

    # Quiet bands after the tones, so that the band sum shows each HB3 limit unchanged
    # Block 1 drives the lanes that reach a limit at NCO phase 0, block 2 those that reach it at 45 degrees.
    stim[saturation:, :, 1:] = 0
    events = []
    phase = np.zeros(len(stim), np.int64)
    for block, offset in zip((1, 2), SATURATION_PHASES):
        found, end = saturation_patterns(stim, block_cycle(block, 0), hb1_taps, offset)
        events += found
        phase[block_cycle(block, 0):] = offset << 16
    cycles = end + model.OUTPUT_MARGIN
    case = Case("tones", cycles, hb1_taps)
    case.stim = stim[:cycles]
    start(case)
    case.configure(block_cycle(1, 100), {model.nco_phase(band): SATURATION_PHASES[1] for band in range(4)})
    case.run()

    check(len(events) >= 8, f"only {len(events)} saturation patterns")
    for band in range(4):
        x = case.stim[STEP0:, band]
        lanes = hb3_unsaturated(np.where(x[:, 0] == 1, x[:, 1], 0), np.where(x[:, 0] == 1, x[:, 2], 0),
                                phase[STEP0:cycles], band, hb1_taps)
        for event_band, lane, sign, cycle in events:
            if event_band == band:
                value = lanes[cycle - STEP0, lane]
                check(sign * value > 4095, f"band {band} HB3 lane {lane} reaches only {value}")
                check(case.model.epoch_results[0]["sum_data"][cycle - STEP0, lane] == sign * 4095,
                      f"band {band} HB3 lane {lane} not at its limit in the band sum")
    return case


def case_drops(hb1_taps):
    case = Case("drops", block_cycle(2, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones(), lo_phase_deg=(0, 30, 50, 10), noise=1.5, seed=16)
    case.stim = front.samples(case.cycles)
    for first, count in ((1000, 1), (2000, 2), (3000, 3)):
        begin = block_cycle(1, first)
        case.stim[begin:begin + count, 1, 0] = 0
    start(case)
    case.configure(49, loop_config(hb1_taps))
    case.read_status(block_cycle(1, 900))
    case.read_status(block_cycle(2, 900))
    case.run()
    before = case.blocks()[1]["errors"]
    after = case.blocks()[2]["errors"]
    check(all(abs(a) <= abs(b) + 200 for a, b in zip(after, before)), "drops disturbed the loop")
    return case


def case_commit(hb1_taps):
    offsets = (0, 0, 3000, 0)
    case = Case("commit", block_cycle(3, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones(), lo_phase_deg=(0, 25, -40, 70),
                     lo_offset_words=offsets, noise=1.5, seed=17)
    case.stim = front.samples(case.cycles)
    start(case)
    case.configure(49, loop_config(hb1_taps, lo_offset_words=offsets), commit=False)

    # Gain written back to back from the first CORDIC result to phase_load, not yet committed
    cycle = block_cycle(0, 538)
    value = 0
    while cycle < block_cycle(0, 806):
        gains = ((0xFFFF - value) << 16) | (value * 0x0123 & 0xFFFF)
        cycle = case.write(cycle, GAIN, gains) + AXI_SPACING
        value += 1
    case.write(cycle, GAIN, (KI_TEST << 16) | KP_TEST)
    case.read_status(block_cycle(0, 900))

    # Commit completing two cycles before the load edge loads at that edge
    before = load_edge(0) - 2 - model.AXI_HANDSHAKE
    case.commit(before)
    case.read_status(block_cycle(1, 900))

    # Two commits in one block cancel, and nothing loads
    case.write(block_cycle(1, 1400), nco_phase(1), degrees_to_phase(45))
    pending_on = case.commit(block_cycle(1, 1500))
    case.read(pending_on + 20, STATUS)
    pending_off = case.commit(block_cycle(1, 1600))
    case.read(pending_off + 20, STATUS)

    # LO word written before blk_sync, commit completing at the load edge itself, tone words after it:
    # all three load together one block later
    shift = 3817749                       # 1 MHz
    case.write(block_cycle(1, 4050), nco_freq(2), offsets[2] + shift)
    at_edge = load_edge(1) - model.AXI_HANDSHAKE
    case.commit(at_edge)
    lower, upper = tone_words()
    case.write(block_cycle(2, 20), tone_lower(2), lower[2] + shift)
    case.write(block_cycle(2, 30), tone_upper(2), upper[2] + shift)
    case.read(block_cycle(2, 60), STATUS)
    case.read_status(block_cycle(2, 900))
    case.read_status(block_cycle(3, 900))
    case.read(block_cycle(3, 1000), nco_freq(2))
    case.run()

    loads = case.model.loads
    check(loads == [load_edge(0), load_edge(2)], f"unexpected load edges {loads}")
    check(before % 2 == 1 and at_edge % 2 == 1, "commits must start on an axi_clk edge")
    check(case.read_value(pending_on + 20, STATUS) & 1 == 1, "first commit not pending")
    check(case.read_value(pending_off + 20, STATUS) & 1 == 0, "second commit did not cancel")
    check(case.read_value(block_cycle(2, 60), STATUS) & 1 == 1, "commit at the load edge not pending")
    return case


def case_missing(hb1_taps):
    case = Case("missing", block_cycle(4, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones(), lo_phase_deg=(0, -60, 20, 45), noise=1.5, seed=18)
    case.stim = front.samples(case.cycles)
    window = block_cycle(1, 0)
    case.stim[window:window + 256, 2, 0] = 0
    window = block_cycle(2, 0)
    case.stim[window + 100:window + 164, 1, 0] = 0

    # Tone counts at the count limit and one below it, so one count bit decides the overlap
    limit = LIMIT_COUNT_TEST
    boundary = {3: (256, limit - 1, limit, 256), 4: (limit, 256, limit - 1, limit)}
    for block, counts in boundary.items():
        window = block_cycle(block, 0)
        for band, count in enumerate(counts):
            case.stim[window + 40:window + 40 + 256 - count, band, 0] = 0

    start(case)
    case.configure(49, loop_config(hb1_taps))
    for block in range(1, 5):
        case.read_status(block_cycle(block, 900))
    case.run()
    check(case.blocks()[1]["skipped"] == [False, True, True], "whole-window gap not skipped")
    check(case.blocks()[2]["skipped"] == [True, True, False], "partial gap not skipped")
    for block, counts in boundary.items():
        results = case.blocks()[block]["results"]
        check([results[band]["lower"][2] for band in range(4)] == list(counts), f"block {block} tone counts")
    check(case.blocks()[3]["skipped"] == [True, True, False], "count one below the limit not skipped")
    check(case.blocks()[4]["skipped"] == [False, True, True], "count at the limit skipped")
    return case


# Output phase of each band against band 0 before any correction, in degrees. The overlaps start
# from errors of 150, 70 and -125 degrees, and band 0's own LO phase is far off too.
MISALIGNMENT = (0, -150, 140, -95)
BAND0_LO_PHASE = 130


def converge_lo_phases(hb1_taps):
    # Neighbouring LOs are half the sample rate apart, so their phases at step 0 also differ by
    # half a turn for every stimulus line before it.
    return tuple((BAND0_LO_PHASE + 90 * (model.cascade_phase(band, hb1_taps) - model.cascade_phase(0, hb1_taps))
                  - 180 * band * STEP0 - MISALIGNMENT[band]) % 360 for band in range(4))


def output_phases(case, first, last, frequency):
    """Phase of each band's own output at a frequency over steps first to last of epoch 0."""
    n = np.arange(8 * first, 8 * last)
    window = np.hanning(len(n))
    reference = np.exp(-2j * np.pi * np.mod(frequency / model.OUTPUT_RATE_HZ * n, 1.0)) * window
    return [math.degrees(np.angle(np.sum(lanes[first:last].reshape(-1) * reference)))
            for lanes in case.model.epoch_results[0]["band_lanes"]]


def case_converge(hb1_taps):
    blocks = 5
    case = Case("converge", block_cycle(blocks - 1, 1100) + model.OUTPUT_MARGIN, hb1_taps)
    front = FrontEnd(reference_tones() + traffic_tones()[:2], lo_phase_deg=converge_lo_phases(hb1_taps),
                     noise=1.5, seed=19)
    case.stim = front.samples(case.cycles)
    start(case)
    case.configure(49, loop_config(hb1_taps))
    for block in range(1, blocks):
        case.read_status(block_cycle(block, 900))
    case.run(keep_bands=True)
    first = [phase_degrees(e & 0xFFFF) for e in case.blocks()[1]["errors"]]
    last = [phase_degrees(e & 0xFFFF) for e in case.blocks()[-1]["errors"]]
    check(min(abs(e) for e in first) > 60 and max(abs(e) for e in first) > 140, f"initial errors too small: {first}")
    check(max(abs(e) for e in last) < 2.0, f"loop has not converged: {last}")

    # The bands' own outputs at each reference tone must agree once the targets are met
    settle = 64
    for name, block in (("before", 0), ("after", blocks - 2)):
        begin = BLOCK * block + (model.PHASE_LOAD_CYCLE + settle if block else settle)
        end = BLOCK * (block + 1) + model.PHASE_LOAD_CYCLE
        for overlap in range(3):
            phases = output_phases(case, begin, end, reference_frequency(overlap))
            step = (phases[overlap] - phases[overlap + 1] + 180) % 360 - 180
            case.alignment.append((name, overlap, step))
            if name == "after":
                check(abs(step) < 2.0, f"bands {overlap} and {overlap + 1} differ by {step:.2f} degrees at the output")
    return case


# Gains and errors of blocks 1 and 2, placed through the targets so that every integral step
# round_7(e * KI) lands where another rounding would move I_k[23:8]. KP = 0 leaves
# u_k = I_k[23:8] in the CORR reads. With KI = 96 a step is three quarters of e, and with KI = 1
# the low 7 bits of e * KI are those of e, which reaches 0x3F.
ROUNDING_PLAN = {
    1: (96, (682, -342, 1023)),   # +511.5, -256.5, +767.25 from zero
    2: (1, (-65, -64, 64)),       # -0.5078 onto 512, -0.5 onto -256, +0.5 onto 767
}


def case_rounding(hb1_taps):
    cycles = block_cycle(2, 1100) + model.OUTPUT_MARGIN
    front = FrontEnd(reference_tones() + traffic_tones()[1:3], lo_phase_deg=(0, 35, -25, 50), noise=1.5, seed=20)
    stim = front.samples(cycles)

    def build(targets):
        case = Case("rounding", cycles, hb1_taps)
        case.stim = stim
        start(case)
        config = loop_config(hb1_taps, kp=0, ki=ROUNDING_PLAN[1][0])
        config.update({TARGET[k]: targets[1][k] for k in range(3)})
        case.configure(49, config)
        case.read_status(block_cycle(1, 900))
        config = {GAIN: ROUNDING_PLAN[2][0] << 16}
        config.update({TARGET[k]: targets[2][k] for k in range(3)})
        case.configure(block_cycle(1, 1200), config)
        case.read_status(block_cycle(2, 900))
        case.run()
        return case

    # A block's phase differences do not depend on its own targets, so each pass fixes one more block
    targets = {block: list(model.overlap_targets(hb1_taps)) for block in ROUNDING_PLAN}
    case = build(targets)
    for block, (_, errors) in ROUNDING_PLAN.items():
        results = case.blocks()[block]["results"]
        for k in range(3):
            difference = results[k]["upper"][0] - results[k + 1]["lower"][0]
            targets[block][k] = (difference - errors[k]) & model.MASK16
        case = build(targets)

    for block, (_, errors) in ROUNDING_PLAN.items():
        check(case.blocks()[block]["errors"] == list(errors), f"block {block} errors {case.blocks()[block]['errors']}")
        check(not any(case.blocks()[block]["skipped"]), f"block {block} has a skipped overlap")
    return case


CASES = {
    "workload": case_workload,
    "reset_main": case_reset_main,
    "reset_axi": case_reset_axi,
    "reset_both": case_reset_both,
    "tones": case_tones,
    "drops": case_drops,
    "commit": case_commit,
    "missing": case_missing,
    "converge": case_converge,
    "rounding": case_rounding,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--hb1-taps", type=int, default=model.HB1_TAPS)
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()
    for name in args.names:
        case = CASES[name](args.hb1_taps)
        lines = case.write_files(os.path.join(args.out, name))
        errors = []
        for result in case.model.epoch_results:
            for block in result["blocks"]:
                errors.append("/".join(f"{phase_degrees(e & 0xFFFF):.1f}" for e in block["errors"]))
        print(f"{name:10s} cycles={case.cycles:6d} expect={lines:6d} actions={len(case.actions):4d} "
              f"errors(deg)={' '.join(errors)}")
        for when, overlap, step in case.alignment:
            print(f"{'':10s} output phase of band {overlap} less band {overlap + 1} at its reference tone, "
                  f"{when} the loop: {step:+.2f} deg")
    return 0


if __name__ == "__main__":
    sys.exit(main())
