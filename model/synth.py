# Synthetic L1 and L2 samples

import random

import numpy as np

import channel as ch
import pcode

SAMPLE_RATE = 40.92e6
CHIP_RATE = 10.23e6
L1_HZ = 1575.42e6
SCALE = 1 << 32
MASK32 = SCALE - 1
L1_IF_HZ = 4.1e6
L2_IF_HZ = 3.3e6
QUANTIZER_THRESHOLD = 1.0


def rate_units(hz):
    return int(round(hz / SAMPLE_RATE * SCALE)) & MASK32


def code_rate_units(doppler_hz):
    return int(round(CHIP_RATE * (1.0 + doppler_hz / L1_HZ) / SAMPLE_RATE * SCALE))


class Signal:
    # One satellite seen on both bands; code positions are chips times 2^32
    def __init__(self, prn, doppler_hz, week_chip, amplitude, seed,
                 l2_amplitude=None, l2_sign=1, iono_chips=0.3, iono_rate=2,
                 phases=(0.1, 0.6)):
        self.prn = prn
        self.amplitude = (amplitude, amplitude if l2_amplitude is None else l2_amplitude)
        self.l2_sign = l2_sign
        self.carrier_rate = (rate_units(L1_IF_HZ + doppler_hz),
                             rate_units(L2_IF_HZ + doppler_hz * 60.0 / 77.0))
        code_rate = code_rate_units(doppler_hz)
        self.code_rate = (code_rate, code_rate + iono_rate)
        self.code_origin = (week_chip * SCALE, week_chip * SCALE - int(iono_chips * SCALE))
        self.phase_origin = (int(phases[0] * SCALE) & MASK32, int(phases[1] * SCALE) & MASK32)
        self.seed = seed

    def chip_index(self, band, line):
        return (self.code_origin[band] + line * self.code_rate[band]) >> 32

    def phase(self, band, line):
        return (self.phase_origin[band] + line * self.carrier_rate[band]) & MASK32

    def chip_table(self, first_line, last_line):
        # Generate the P-code chips that cover both bands over the lines
        first = min(self.chip_index(b, first_line - 8) for b in (0, 1)) - 8
        last = max(self.chip_index(b, last_line + 8) for b in (0, 1)) + 8
        values, _ = pcode.chips(pcode.state_at(first, self.prn), last - first + 1)
        return first, values

    def chip(self, index):
        values, _ = pcode.chips(pcode.state_at(index, self.prn), 1)
        return values[0]

    def baseband(self, lines):
        # Complex signal of each band before noise and quantization
        first, table = self.chip_table(0, lines)
        table = np.array(table, dtype=np.int64)
        rng = random.Random(self.seed)
        block_first = first // ch.WINDOW_CHIPS
        blocks = np.array([rng.getrandbits(1) for _ in range(len(table) // ch.WINDOW_CHIPS + 4)],
                          dtype=np.int64)
        n = np.arange(lines, dtype=np.int64)
        out = []
        for band in (0, 1):
            origin = self.code_origin[band]
            base = origin >> 32
            fraction = origin & MASK32
            index = base + ((fraction + n * self.code_rate[band]) >> 32)
            chip = table[index - first]
            w = blocks[index // ch.WINDOW_CHIPS - block_first]
            sign = (1 - 2 * chip) * (1 - 2 * w)
            phase = ((self.phase_origin[band] + n * self.carrier_rate[band]) & MASK32) / SCALE
            amplitude = self.amplitude[band] * (self.l2_sign if band else 1)
            out.append(amplitude * sign * np.exp(2j * np.pi * phase))
        return out

    def context(self, line, weight_mode=0, carrier_error=(0, 0), code_error=(0, 0),
                rate_error=(0, 0)):
        # Context words that put a channel on this signal at `line`
        state = ch.ChannelState()
        state.prn = self.prn
        for band in (0, 1):
            state.carrier[band] = (self.phase(band, line) + carrier_error[band]) & MASK32
            position = self.code_origin[band] + (line + 2) * self.code_rate[band] + code_error[band]
            state.code[band] = position & MASK32
            early = position >> 32
            state.generator[band] = pcode.state_at(early, self.prn)
            history = 0
            for j in range(4):
                earlier = (position - (j + 1) * self.code_rate[band]) >> 32
                history |= self.chip(earlier) << j
            state.history[band] = history
            if band == 1:
                state.window_count = early % ch.WINDOW_CHIPS
                for s in (line - 2, line - 1):
                    before = (position - (line - s) * self.code_rate[band]) >> 32
                    after = (position - (line - s - 1) * self.code_rate[band]) >> 32
                    if after != before and after % ch.WINDOW_CHIPS == 0:
                        state.close_due = 1
        rates = ch.Rates((self.carrier_rate[0] + rate_error[0], self.carrier_rate[1] + rate_error[1]),
                         self.code_rate, weight_mode)
        return ch.state_to_words(state) + ch.rates_to_words(rates)


def idle_context(prn, week_chip, doppler_hz, weight_mode, seed):
    # Context of a channel that tracks nothing in particular
    rng = random.Random(seed)
    state = ch.ChannelState()
    state.prn = prn
    code_rate = code_rate_units(doppler_hz)
    for band in (0, 1):
        state.carrier[band] = rng.getrandbits(32)
        state.code[band] = rng.getrandbits(32)
        state.generator[band] = pcode.state_at(week_chip + band, prn)
        state.history[band] = rng.getrandbits(4)
    state.window_count = week_chip % ch.WINDOW_CHIPS
    rates = ch.Rates((rate_units(L1_IF_HZ + doppler_hz), rate_units(L2_IF_HZ + doppler_hz * 60.0 / 77.0)),
                     (code_rate, code_rate), weight_mode)
    return ch.state_to_words(state) + ch.rates_to_words(rates)


def quantize(values):
    sign = (values < 0).astype(np.uint8)
    magnitude = (np.abs(values) >= QUANTIZER_THRESHOLD).astype(np.uint8)
    return sign << 1 | magnitude


def synthesize(signals, lines, seed):
    # Sum the signals with unit noise and quantize to the sample byte
    rng = random.Random(seed)
    bands = []
    for _ in (0, 1):
        noise = np.array([rng.gauss(0.0, 1.0) for _ in range(2 * lines)])
        bands.append(noise[0::2] + 1j * noise[1::2])
    for signal in signals:
        for band, values in enumerate(signal.baseband(lines)):
            bands[band] = bands[band] + values
    l1_i, l1_q = quantize(bands[0].real), quantize(bands[0].imag)
    l2_i, l2_q = quantize(bands[1].real), quantize(bands[1].imag)
    data = (l1_i << 6) | (l1_q << 4) | (l2_i << 2) | l2_q
    return bytes(data.astype(np.uint8))
