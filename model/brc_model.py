#!/usr/bin/env python3
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import coefficients as coefficient_design  # noqa: E402

HB1_TAPS = 11                # the RTL's default, chosen at the first synthesis
BLOCK = 4096
WINDOW = 256
PHASE_LOAD_CYCLE = 806
UPDATE_CYCLE = 808
LOAD_TO_STEP0 = 4            # E0 to the edge that starts step 0
OUTPUT_MARGIN = 200          # cycles allowed for the output pipeline in the case files
AXI_HANDSHAKE = 4            # idle slave: valid driven after axi_clk edge t, handshake at edge t + 4
MASK32 = (1 << 32) - 1
MASK24 = (1 << 24) - 1
MASK16 = (1 << 16) - 1

# HB1 d, HB2 d, HB3 d per band_id, +1 for +j, -1 for -j and 0 for no shift
SHIFT_SIGNS = {0: (-1, -1, 1), 1: (0, -1, 1), 2: (1, -1, 1), 3: (0, 0, 1)}
SAMPLE_RATE_HZ = 1.125e9
OUTPUT_RATE_HZ = 8 * SAMPLE_RATE_HZ

# REGISTER MAP
CTRL, STATUS, UPDATE_COUNT, UPDATE_CYCLE_REG = 0x00, 0x04, 0x08, 0x0C
GAIN, LIMIT_COUNT, LIMIT_MAG = 0x10, 0x14, 0x18
TARGET = (0x20, 0x24, 0x28)
ERROR = (0x30, 0x34, 0x38)
CORR = (0x44, 0x48, 0x4C)


def band_centre(band):
    """Output frequency of a band's 0 Hz, which is also the band's LO."""
    rate = 2 * SAMPLE_RATE_HZ
    centre = 0.0
    for sign in SHIFT_SIGNS[band]:
        centre += sign * rate / 4
        rate *= 2
    return centre


def nco_freq(band):
    return 0x80 + 16 * band


def nco_phase(band):
    return 0x84 + 16 * band


def tone_lower(band):
    return 0x88 + 16 * band


def tone_upper(band):
    return 0x8C + 16 * band


CONFIG_MASKS = {GAIN: MASK32, LIMIT_COUNT: 0x1FF, LIMIT_MAG: MASK24}
for _address in TARGET:
    CONFIG_MASKS[_address] = MASK16
for _band in range(4):
    CONFIG_MASKS[nco_freq(_band)] = MASK32
    CONFIG_MASKS[nco_phase(_band)] = MASK16
    CONFIG_MASKS[tone_lower(_band)] = MASK32
    CONFIG_MASKS[tone_upper(_band)] = MASK32
STATUS_ADDRESSES = {STATUS, UPDATE_COUNT, UPDATE_CYCLE_REG, *ERROR, *CORR}

OP_WRITE, OP_MAIN_RESET, OP_AXI_RESET, OP_READ_CHECK, OP_READ = 1, 2, 3, 4, 5


# NUMBERS

def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, width):
    limit = (1 << (width - 1)) - 1
    return np.clip(value, -limit, limit)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_up(value):
    return int(math.floor(value + 0.5))


# SINE TABLE

QUARTER_WAVE = np.array([round_half_up(4095 * math.sin(2 * math.pi * (r + 0.5) / 1024))
                         for r in range(256)], dtype=np.int64)


def _full_sine():
    r = np.arange(256)
    return np.concatenate([QUARTER_WAVE[r], QUARTER_WAVE[255 - r],
                           -QUARTER_WAVE[r], -QUARTER_WAVE[255 - r]])


SINE = _full_sine()
COSINE = np.roll(SINE, -256)


def sine_cosine(phase):
    index = (np.asarray(phase, dtype=np.int64) >> 22) & 1023
    return SINE[index], COSINE[index]


# NCO

def nco_rotate(i, q, phase):
    s, c = sine_cosine(phase)
    return round_shift(i * c - q * s, 12), round_shift(i * s + q * c, 12)


# HALFBAND

def quarter_shift(re, im, sign, start=0):
    if sign == 0:
        return re, im
    n = (np.arange(len(re)) + start) & 3
    if sign < 0:
        n = (-n) & 3
    out_re = np.where(n == 0, re, np.where(n == 1, -im, np.where(n == 2, -re, im)))
    out_im = np.where(n == 0, im, np.where(n == 1, re, np.where(n == 2, -im, -re)))
    return out_re, out_im


def halfband(re, im, outer, width, sign):
    outer = np.asarray(outer, dtype=np.int64)
    delay = (len(outer) - 2) // 2
    count = len(re)
    filtered_re = saturate(round_shift(np.convolve(re, outer)[:count], 15), width)
    filtered_im = saturate(round_shift(np.convolve(im, outer)[:count], 15), width)
    centre_re = saturate(np.concatenate([np.zeros(delay, np.int64), re[:count - delay]]), width)
    centre_im = saturate(np.concatenate([np.zeros(delay, np.int64), im[:count - delay]]), width)
    out_re = np.empty(2 * count, np.int64)
    out_im = np.empty(2 * count, np.int64)
    out_re[0::2], out_re[1::2] = filtered_re, centre_re
    out_im[0::2], out_im[1::2] = filtered_im, centre_im
    return quarter_shift(out_re, out_im, sign)


class CoefficientSet:
    def __init__(self, hb1_taps=15):
        self.hb1_taps = hb1_taps
        self.stages = []
        for stage, length in enumerate(coefficient_design.stage_lengths(hb1_taps), start=1):
            _, _, outer = coefficient_design.design_stage(length, stage)
            self.stages.append(list(outer))


_COEFFICIENT_CACHE = {}


def coefficient_set(hb1_taps):
    if hb1_taps not in _COEFFICIENT_CACHE:
        _COEFFICIENT_CACHE[hb1_taps] = CoefficientSet(hb1_taps)
    return _COEFFICIENT_CACHE[hb1_taps]


def cascade_delays(hb1_taps):
    """Delay up to the output of each stage, in that stage's output samples."""
    hb1, hb2, hb3 = ((length - 1) // 2 for length in coefficient_design.stage_lengths(hb1_taps))
    return hb1, 2 * hb1 + hb2, 4 * hb1 + 2 * hb2 + hb3


def cascade_phase(band_id, hb1_taps):
    """Fixed phase in quarter turns that the shifts leave on a band's output."""
    delays = cascade_delays(hb1_taps)
    return sum(sign * delay for sign, delay in zip(SHIFT_SIGNS[band_id], delays)) % 4


def overlap_targets(hb1_taps):
    """TARGET_k values that cancel the cascade's phase step between bands k and k+1."""
    return tuple(((cascade_phase(k + 1, hb1_taps) - cascade_phase(k, hb1_taps)) % 4) << 14 for k in range(3))


def band_interpolate(u_re, u_im, band_id, coeffs):
    hb1, hb2, hb3 = SHIFT_SIGNS[band_id]
    re, im = halfband(u_re, u_im, coeffs.stages[0], 14, hb1)
    re, im = halfband(re, im, coeffs.stages[1], 14, hb2)
    re, _ = halfband(re, im, coeffs.stages[2], 13, hb3)
    return re.reshape(-1, 8)


# CORRELATOR

def correlate(bank_i, bank_q, bank_valid, start_phase, frequency, tone_frequency):
    c = np.arange(WINDOW, dtype=np.int64)
    step = (frequency - tone_frequency) & MASK32
    theta = (start_phase + c * step) & MASK32
    s, co = sine_cosine(theta)
    valid = np.asarray(bank_valid, dtype=bool)
    acc_re = int(np.sum((bank_i * co - bank_q * s)[valid]))
    acc_im = int(np.sum((bank_i * s + bank_q * co)[valid]))
    return round_shift(acc_re, 13), round_shift(acc_im, 13), int(valid.sum())


# CORDIC

CORDIC_ANGLES = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]


def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 19
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z &= (1 << 20) - 1
    return round_shift(z, 4) & MASK16, x


# LOOP

class LoopState:
    def __init__(self):
        self.integrator = [0, 0, 0]
        self.output = [0, 0, 0]

    def corrections(self):
        u0, u1, u2 = self.output
        return [0, u0 & MASK16, (u0 + u1) & MASK16, (u0 + u1 + u2) & MASK16]


def loop_update(state, results, shadow):
    gain = shadow[GAIN]
    kp, ki = gain & MASK16, gain >> 16
    errors, skipped = [], []
    for k in range(3):
        upper_angle, upper_mag, upper_count = results[k]["upper"]
        lower_angle, lower_mag, lower_count = results[k + 1]["lower"]
        error = to_signed(upper_angle - lower_angle - shadow[TARGET[k]], 16)
        qualified = (min(upper_count, lower_count) >= shadow[LIMIT_COUNT]
                     and min(upper_mag, lower_mag) >= shadow[LIMIT_MAG])
        if qualified:
            state.integrator[k] = (state.integrator[k] + round_shift(error * ki, 7)) & MASK24
            state.output[k] = (round_shift(error * kp, 15) + (state.integrator[k] >> 8)) & MASK16
        errors.append(error)
        skipped.append(not qualified)
    return errors, skipped


# REGISTER FILE AND SHADOWS

def default_config():
    return {address: 0 for address in CONFIG_MASKS}


def default_status():
    return {"skipped": [False] * 3, "count": 0, "cycle": 0, "errors": [0] * 3, "corr": [0] * 3}


class Timeline:
    """Values that change at clock edges; value(edge) is the value after that edge."""

    def __init__(self, initial):
        self.edges = [-1]
        self.values = [initial]

    def set(self, edge, value):
        if edge == self.edges[-1]:
            self.values[-1] = value
        else:
            assert edge > self.edges[-1], "timeline events out of order"
            self.edges.append(edge)
            self.values.append(value)

    def after(self, edge):
        return self.values[np.searchsorted(self.edges, edge, side="right") - 1]

    def before(self, edge):
        return self.after(edge - 1)

    def indices(self, cycles):
        return np.searchsorted(self.edges, cycles, side="right") - 1


class Epoch:
    def __init__(self, number, release_edge, end_cycle, reset_ends):
        self.number = number
        self.e0 = release_edge
        self.step0 = release_edge + LOAD_TO_STEP0
        self.end = end_cycle          # cycle at which rst_n next goes low, or the end of stimulus
        self.reset_ends = reset_ends

    def load_edges(self):
        edges = []
        m = 0
        while True:
            edge = self.step0 + BLOCK * (m + 1)
            if edge >= self.end:
                return edges
            edges.append(edge)
            m += 1


def axi_edge_at_or_after(edge):
    return edge if edge % 2 == 1 else edge + 1


class TopModel:
    """Bit-exact model of brc_top driven by the case format's stimulus and actions."""

    def __init__(self, hb1_taps=15, keep_bands=False):
        self.coeffs = coefficient_set(hb1_taps)
        self.keep_bands = keep_bands

    # SCHEDULE

    def _epochs(self, actions, cycles):
        resets = sorted((a[0], a[3]) for a in actions if a[1] == OP_MAIN_RESET)
        assert resets and resets[0][0] == 0, "the first action must be a main reset at cycle 0"
        epochs = []
        for number, (start, length) in enumerate(resets):
            end = resets[number + 1][0] if number + 1 < len(resets) else cycles
            assert end > start + length, "main resets overlap"
            epochs.append(Epoch(number, start + length + 1, end, number + 1 < len(resets)))
        self.main_resets = resets
        return epochs

    def _schedule(self, actions, epochs):
        loads = []
        for epoch in epochs:
            for edge in epoch.load_edges():
                if epoch.reset_ends:
                    self._keep_clear(edge, epoch.end, "load point and main reset")
                if edge < epoch.end - 16:
                    loads.append(edge)
        events = []
        for edge in loads:
            events.append((edge, 0, "load", None, None))
        self.axi_resets = []
        for cycle, op, address, data in actions:
            if op == OP_WRITE:
                assert cycle % 2 == 1, f"AXI operation at even cycle {cycle}"
                events.append((cycle + AXI_HANDSHAKE, 1, "write", address & 0xFC, data))
            elif op == OP_AXI_RESET:
                assert 0 < data, "empty AXI reset"
                first = axi_edge_at_or_after(cycle + 1)
                last = axi_edge_at_or_after(cycle + data + 1) + 4
                self.axi_resets.append((cycle, first + 5, last, first + 8))
                events.append((first + 5, 0, "axi_reset_clk", None, None))
                events.append((first + 8, 2, "axi_reset_regs", None, None))
            elif op in (OP_READ, OP_READ_CHECK):
                assert cycle % 2 == 1, f"AXI operation at even cycle {cycle}"
        events.sort(key=lambda event: (event[0], event[1]))

        software = default_config()
        req = ack = 0
        self.software = Timeline(dict(software))
        self.shadow = Timeline(default_config())
        self.req = Timeline(0)
        self.ack = Timeline(0)
        self.loads = []
        for edge, _, kind, address, data in events:
            if kind == "load":
                if self._in_axi_reset(edge):
                    raise AssertionError(f"load point at edge {edge} inside an AXI reset")
                if req != ack:
                    self.shadow.set(edge, dict(software))
                    ack = req
                    self.ack.set(edge, ack)
                    self.loads.append(edge)
            elif kind == "write":
                # A write in flight when the AXI reset falls is applied, because the register
                # file reset that follows clears it whether or not it completes.
                assert not self._near_axi_reset(edge), f"AXI write at edge {edge} during an AXI reset"
                if address == CTRL:
                    if data & 1:
                        req ^= 1
                        self.req.set(edge, req)
                elif address in CONFIG_MASKS:
                    software[address] = data & CONFIG_MASKS[address]
                    self.software.set(edge, dict(software))
            elif kind == "axi_reset_clk":
                self.shadow.set(edge, default_config())
                ack = 0
                self.ack.set(edge, 0)
            elif kind == "axi_reset_regs":
                software = default_config()
                self.software.set(edge, dict(software))
                req = 0
                self.req.set(edge, 0)

    def _in_axi_reset(self, edge):
        return any(begin <= edge <= end for _, begin, end, _ in self.axi_resets)

    def _near_axi_reset(self, edge):
        return any(regs_cleared <= edge <= end + 8 for _, _, end, regs_cleared in self.axi_resets)

    @staticmethod
    def _keep_clear(edge, reset_cycle, what, margin=16):
        if abs(edge - reset_cycle) <= margin:
            raise AssertionError(f"{what} within {margin} cycles (edge {edge}, reset at {reset_cycle})")

    # DATAPATH

    def _config_arrays(self, first_cycle, count):
        cycles = np.arange(first_cycle, first_cycle + count)
        index = self.shadow.indices(cycles)
        values = self.shadow.values
        arrays = {}
        for band in range(4):
            table_f = np.array([v[nco_freq(band)] for v in values], dtype=np.int64)
            table_p = np.array([v[nco_phase(band)] for v in values], dtype=np.int64)
            arrays[band] = (table_f[index], table_p[index])
        return arrays

    def _block_shadow(self, cycle):
        shadow = self.shadow.after(cycle)
        for edge in self.shadow.edges:
            if cycle < edge <= cycle + UPDATE_CYCLE + 2:
                raise AssertionError(f"shadow change at edge {edge} inside window, passes or update")
        return shadow

    def run(self, stim, actions, cycles=None):
        """stim: int array (cycles, 4, 3) of (valid, i, q); actions: (cycle, op, addr, data)."""
        stim = np.asarray(stim, dtype=np.int64)
        cycles = len(stim) if cycles is None else cycles
        epochs = self._epochs(actions, cycles)
        self._schedule(actions, epochs)
        self.status = Timeline(default_status())
        self.epoch_results = []
        status = default_status()
        for epoch in epochs:
            status = self._run_epoch(epoch, stim, status)
        return self.epoch_results

    def _run_epoch(self, epoch, stim, status):
        steps = max(0, epoch.end - epoch.step0)
        clear_edge = epoch.e0 - 1 - self.main_resets[epoch.number][1] + 4
        cleared = default_status()
        self.status.set(max(clear_edge, self.status.edges[-1] + 1), dict(cleared))
        status = cleared

        sample = stim[epoch.step0:epoch.step0 + steps]
        valid = sample[:, :, 0].astype(bool)
        x_i = np.where(valid, sample[:, :, 1], 0)
        x_q = np.where(valid, sample[:, :, 2], 0)
        config = self._config_arrays(epoch.step0, steps)

        loop = LoopState()
        correction = [np.zeros(steps, np.int64) for _ in range(4)]
        accumulator = [np.zeros(steps, np.int64) for _ in range(4)]
        for band in range(4):
            frequency = config[band][0]
            accumulator[band] = np.concatenate([[0], np.cumsum(frequency)[:-1]]) & MASK32 if steps else frequency

        blocks = []
        for m in range((steps + BLOCK - 1) // BLOCK):
            base = m * BLOCK
            update_edge = epoch.step0 + base + PHASE_LOAD_CYCLE
            if update_edge >= epoch.end - 16:
                if epoch.reset_ends:
                    self._keep_clear(update_edge, epoch.end, "update and main reset")
                break
            shadow = self._block_shadow(epoch.step0 + base)
            results = []
            for band in range(4):
                start_phase = int(accumulator[band][base]
                                  + ((int(config[band][1][base]) + int(correction[band][base])) << 16)) & MASK32
                bank = slice(base, base + WINDOW)
                entry = {}
                for name, tone in (("lower", tone_lower(band)), ("upper", tone_upper(band))):
                    re, im, count = correlate(x_i[bank, band], x_q[bank, band], valid[bank, band],
                                              start_phase, shadow[nco_freq(band)], shadow[tone])
                    angle, magnitude = cordic(re, im)
                    entry[name] = (angle, magnitude, count)
                    entry[name + "_raw"] = (re, im)
                results.append(entry)
            errors, skipped = loop_update(loop, results, shadow)
            new_correction = loop.corrections()
            for band in range(4):
                correction[band][base + PHASE_LOAD_CYCLE:] = new_correction[band]
            status = {"skipped": skipped, "count": (status["count"] + 1) & MASK32, "cycle": UPDATE_CYCLE,
                      "errors": errors, "corr": new_correction[1:]}
            self.status.set(update_edge, dict(status))
            blocks.append({"block": m, "results": results, "errors": errors, "skipped": skipped,
                           "corrections": new_correction, "integrator": list(loop.integrator),
                           "update_edge": update_edge})

        lanes = np.zeros((steps, 8), np.int64)
        band_lanes = []
        for band in range(4):
            phase = (accumulator[band] + ((config[band][1] + correction[band]) << 16)) & MASK32
            u_re, u_im = nco_rotate(x_i[:, band], x_q[:, band], phase)
            contribution = band_interpolate(u_re, u_im, band, self.coeffs)
            lanes += contribution
            if self.keep_bands:
                band_lanes.append(contribution)
        sum_data = saturate(lanes, 14)
        sum_valid = valid.all(axis=1) if steps else np.zeros(0, bool)
        self.epoch_results.append({"epoch": epoch, "steps": steps, "sum_data": sum_data,
                                   "sum_valid": sum_valid, "blocks": blocks, "loop": loop,
                                   "band_lanes": band_lanes})
        return status

    # REGISTER READS

    def read(self, cycle, address):
        edge = cycle + AXI_HANDSHAKE
        address &= 0xFC
        if address == CTRL:
            return 0
        if address in CONFIG_MASKS:
            return self.software.before(edge)[address]
        if address in STATUS_ADDRESSES:
            status = self.status.before(edge)
            if address == STATUS:
                pending = self.req.before(edge) ^ self.ack.before(edge)
                skipped = sum(1 << (k + 1) for k in range(3) if status["skipped"][k])
                return pending | skipped
            if address == UPDATE_COUNT:
                return status["count"]
            if address == UPDATE_CYCLE_REG:
                return status["cycle"]
            if address in ERROR:
                return status["errors"][ERROR.index(address)] & MASK16
            return status["corr"][CORR.index(address)]
        return 0

    def stable_read(self, cycle, address, span=32):
        values = {self.read(cycle + 2 * k, address) for k in range(-1, span // 2 + 1)}
        if len(values) != 1:
            raise AssertionError(f"read of 0x{address:02x} at cycle {cycle} is not stable: {values}")
        return values.pop()

    # EXPECTED OUTPUT

    def expect_lines(self):
        lines = []
        for result in self.epoch_results:
            epoch = result["epoch"]
            last = epoch.end - OUTPUT_MARGIN - epoch.step0
            valid = result["sum_valid"]
            first = np.flatnonzero(valid[:max(last, 0)])
            if len(first) == 0:
                continue
            for s in range(first[0], last):
                lines.append((epoch.number, 1, bool(valid[s]), result["sum_data"][s]))
        return lines


# CASE FILES

def _hex_words(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(folder):
    """Stimulus, actions, cycles and expect lines of a case folder."""
    cycles, lines = _hex_words(os.path.join(folder, "info.hex"))[:2]
    stim = np.zeros((cycles, 4, 3), np.int64)
    for t, word in enumerate(_hex_words(os.path.join(folder, "stim.hex"))):
        for band in range(4):
            field = word >> (25 * band)
            stim[t, band] = (field >> 24 & 1, to_signed(field, 12), to_signed(field >> 12, 12))
    actions = [(word >> 48, word >> 40 & 0xFF, word >> 32 & 0xFF, word & MASK32)
               for word in _hex_words(os.path.join(folder, "actions.hex"))]
    expect = []
    for word in _hex_words(os.path.join(folder, "expect.hex")):
        lanes = [to_signed(word >> (14 * lane), 14) for lane in range(8)]
        expect.append((word >> 114 & 3, bool(word >> 113 & 1), bool(word >> 112 & 1), lanes))
    assert len(expect) == lines and len(stim) == cycles
    return stim, actions, cycles, expect

