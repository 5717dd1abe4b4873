import math
from dataclasses import dataclass, field

import numpy as np

# REGISTER MAP
ID = 0x000
APPLY = 0x004
STATUS = 0x008
DROP_COUNT = 0x00C
NCO_FREQ = 0x010
CLUTTER = 0x014
FRAME = 0x018
APPLY_FRAME = 0x01C
SAMPLE_COUNT = 0x020
CHANNEL_BASE = 0x100

ID_VALUE = 0x4357_4246
CLUTTER_RESET = 0x0000_FF00
CLUTTER_BYPASS = 1 << 16
READ_ONLY = (ID, DROP_COUNT, FRAME, APPLY_FRAME, SAMPLE_COUNT)

# DATAPATH CONSTANTS
CHANNELS = 64
FRAME_CYCLES = 1024
SETTLING_SAMPLES = 8
IDLE_WORD = 0xAAAA_AAAA
LO_AMPLITUDE = 511
CIC1_BITS = 26
CIC2_BITS = 50
OUT_BITS = 24
HALFBAND_TAPS = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3], dtype=np.int64)
HALFBAND_SHIFT = 9
CLUTTER_SHIFT = 16


def channel_address(channel):
    return CHANNEL_BASE + 4 * channel


def channel_word(coarse, fine, weight):
    return (weight & 3) << 11 | (fine & 31) << 6 | (coarse & 63)


def round_half_away(value):
    magnitude = abs(value)
    fraction = magnitude - math.floor(magnitude)
    # A value this close to a half would make the table depend on the libm.
    assert abs(fraction - 0.5) > 1e-9, value
    return int(math.copysign(math.floor(magnitude + 0.5), value))


def lo_tables(half_step=0.5):
    cos_table = np.empty(1024, dtype=np.int64)
    msin_table = np.empty(1024, dtype=np.int64)
    for index in range(1024):
        angle = 2.0 * math.pi * (index + half_step) / 1024.0
        cos_table[index] = round_half_away(LO_AMPLITUDE * math.cos(angle))
        msin_table[index] = -round_half_away(LO_AMPLITUDE * math.sin(angle))
    return cos_table, msin_table


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def clamp(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# SETTINGS AND APPLY

@dataclass
class Settings:
    coarse: np.ndarray = field(default_factory=lambda: np.zeros(CHANNELS, dtype=np.int64))
    fine: np.ndarray = field(default_factory=lambda: np.zeros(CHANNELS, dtype=np.int64))
    weight: np.ndarray = field(default_factory=lambda: np.zeros(CHANNELS, dtype=np.int64))
    nco_freq: int = 0
    clutter: int = CLUTTER_RESET

    def copy(self):
        return Settings(self.coarse.copy(), self.fine.copy(), self.weight.copy(),
                        self.nco_freq, self.clutter)

    def write(self, address, data):
        data &= 0xFFFF_FFFF
        if CHANNEL_BASE <= address < CHANNEL_BASE + 4 * CHANNELS and address % 4 == 0:
            channel = (address - CHANNEL_BASE) // 4
            self.coarse[channel] = data & 63
            self.fine[channel] = (data >> 6) & 31
            self.weight[channel] = (data >> 11) & 3
        elif address == NCO_FREQ:
            self.nco_freq = data
        elif address == CLUTTER:
            self.clutter = data & 0x1_FFFF
        elif address in READ_ONLY:
            pass
        else:
            raise ValueError(f"write to 0x{address:03X} has no place in a configuration list")

    @property
    def clutter_coefficient(self):
        return self.clutter & 0xFFFF

    @property
    def clutter_bypass(self):
        return (self.clutter >> 16) & 1


def applies_from_writes(writes):
    """Active settings after each apply, as (frame, Settings), from (frame, address, data) writes."""
    shadow = Settings()
    applies = []
    for frame in sorted({write[0] for write in writes}):
        if frame < 1:
            raise ValueError("an apply happens at frame 1 or later")
        for write_frame, address, data in writes:
            if write_frame == frame:
                shadow.write(address, data)
        applies.append((frame, shadow.copy()))
    return applies


def settings_by_edge(applies, edges):
    """Per-edge arrays of the active settings: index n is the value held after edge n."""
    coarse = np.zeros((edges + 1, CHANNELS), dtype=np.int64)
    fine = np.zeros((edges + 1, CHANNELS), dtype=np.int64)
    weight = np.zeros((edges + 1, CHANNELS), dtype=np.int64)
    freq = np.zeros(edges + 1, dtype=np.uint64)
    for frame, active in applies:
        start = frame * FRAME_CYCLES
        if start > edges:
            break
        coarse[start:] = active.coarse
        fine[start:] = active.fine
        weight[start:] = active.weight
        freq[start:] = active.nco_freq
    return coarse, fine, weight, freq


def settings_at_edge(applies, edge):
    active = Settings()
    for frame, settings in applies:
        if frame * FRAME_CYCLES <= edge:
            active = settings
    return active


# GROUP FUNCTION

def serializer_bits(stimulus, coarse):
    """Bit 31 of every serializer after each edge, shape (edges + 1, 64)."""
    edges = coarse.shape[0] - 1
    period = stimulus.shape[0]
    edge = np.arange(edges + 1, dtype=np.int64)
    serial = np.zeros((edges + 1, CHANNELS), dtype=np.int8)
    for local in range(8):
        channels = np.arange(local, CHANNELS, 8)
        first_load = 4 * local + 7
        if first_load > edges:
            continue
        offset = edge[first_load:] - first_load
        word_period = offset // 32
        bit_in_word = offset % 32

        # Read address formed at edge 32m + 4j + 3 with the coarse of the cycle before.
        address_edge = 32 * word_period + 4 * local + 3
        read_coarse = coarse[address_edge - 1][:, channels]
        valid = word_period[:, None] >= read_coarse

        # Packer bits before edge 1 are its reset zeros.
        source = edge[first_load:, None] - 38 - 32 * read_coarse
        data = np.where(source >= 1, stimulus[(source - 1) % period, channels[None, :]], 0)
        idle = ((IDLE_WORD >> (31 - bit_in_word)) & 1).astype(np.int8)
        serial[first_load:, channels] = np.where(valid, data, idle[:, None])
    return serial


def tap_bits(serial, fine):
    edges = serial.shape[0] - 1
    edge = np.arange(1, edges + 1, dtype=np.int64)
    source = edge[:, None] - 2 - fine[:edges]
    taps = np.zeros_like(serial)
    picked = np.take_along_axis(serial, np.clip(source, 0, None), axis=0)
    taps[1:] = np.where(source >= 0, picked, 0)
    return taps


def beam_sum_total(taps, weight):
    """Top sum s(n): three register stages after the taps (half sums, beam_sum, sum)."""
    edges = taps.shape[0] - 1
    weighted = (weight * taps).sum(axis=1)
    total = np.zeros(edges + 1, dtype=np.int64)
    total[3:] = weighted[:edges - 2]
    return total


# TOP FUNCTION

def nco_index(freq):
    edges = freq.shape[0] - 1
    theta = np.zeros(edges + 1, dtype=np.uint64)
    theta[1:] = np.cumsum(freq[:edges], dtype=np.uint64) & np.uint64(0xFFFF_FFFF)
    return (theta >> np.uint64(22)).astype(np.int64)


def mixer(total, index, table):
    product = np.zeros_like(total)
    product[3:] = total[:-3] * table[index[:-3]]
    return product


def integrate(values, bits):
    """out[n] = sum of values[k] for k < n, modulo 2^bits, on unsigned words."""
    words = np.asarray(values, dtype=np.int64).view(np.uint64)
    out = np.zeros_like(words)
    out[1:] = np.cumsum(words[:-1], dtype=np.uint64)
    return out & np.uint64((1 << bits) - 1)


def comb4(values, bits):
    """x(k) - 4 x(k-1) + 6 x(k-2) - 4 x(k-3) + x(k-4) modulo 2^bits, x zero before index 0."""
    words = np.concatenate([np.zeros(4, dtype=np.uint64), values.astype(np.uint64)])
    count = len(values)
    four = np.uint64(4)
    six = np.uint64(6)
    out = (words[4:4 + count] - four * words[3:3 + count] + six * words[2:2 + count]
           - four * words[1:1 + count] + words[0:count])
    return out & np.uint64((1 << bits) - 1)


def cic(mixed, cic2_bits=CIC2_BITS):
    """Both CICs: returns (y1 by D4 edge, y2 by r, h by r), index 0 standing for edge or r = 0."""
    # CIC1 integrators on CLK
    stage = mixed
    for _ in range(4):
        stage = integrate(stage, CIC1_BITS)
    edges = mixed.shape[0] - 1

    # CIC1 combs at D4 edges: c0(k) = I4(4k - 1)
    d4_edges = edges // 4
    c0 = np.zeros(d4_edges + 1, dtype=np.uint64)
    c0[1:] = stage[4 * np.arange(1, d4_edges + 1) - 1]
    y1 = np.zeros(d4_edges + 1, dtype=np.uint64)
    y1[1:] = comb4(c0[:-1], CIC1_BITS)
    y1 = signed(y1.astype(np.int64), CIC1_BITS)

    # CIC2 integrators at D4 edges, sign-extended input
    stage = y1
    for _ in range(4):
        stage = integrate(stage, cic2_bits).astype(np.int64)

    # CIC2 decimation at D4 edge 64r and combs
    outputs = d4_edges // 64
    d2 = np.zeros(outputs + 1, dtype=np.uint64)
    d2[1:] = stage[64 * np.arange(1, outputs + 1) - 1].astype(np.uint64)
    y2 = comb4(d2, cic2_bits)
    y2 = signed(y2.astype(np.int64), cic2_bits)
    y2[0] = 0
    h = y2 >> (cic2_bits - OUT_BITS)
    return y1, y2, h


def halfband(values, guard=True):
    """Half-band decimator: values[r] for r >= 1 (values[0] is r = 0 and reads as zero)."""
    values = np.asarray(values, dtype=np.int64).copy()
    values[0] = 0
    outputs = (len(values) - 1) // 2
    accumulator = np.convolve(values, HALFBAND_TAPS)[:2 * outputs + 1:2]
    scaled = accumulator >> HALFBAND_SHIFT
    if guard:
        assert np.all(scaled == clamp(scaled, OUT_BITS + 1)), "half-band guard bit exceeded"
        out = clamp(scaled, OUT_BITS)
    else:
        # Without the guard bit the sum wraps in 24 bits; the self-checks use this to show the fault.
        out = signed(scaled, OUT_BITS)
    out[0] = 0
    return out


def clutter_filter(values, coefficients, bypasses, guard=True):
    """Clutter high-pass over v(q), q >= 1 (index 0 is q = 0); returns (w, y)."""
    count = len(values)
    w = np.zeros(count, dtype=np.int64)
    y = np.zeros(count, dtype=np.int64)
    for q in range(1, count):
        total = int(values[q]) - int(values[q - 1]) + ((int(coefficients[q]) * int(y[q - 1])) >> CLUTTER_SHIFT)
        if guard:
            y[q] = int(clamp(total, OUT_BITS + 1))
            filtered = int(clamp(y[q], OUT_BITS))
        else:
            # 24-bit state that wraps, for the self-checks only
            y[q] = int(signed(total, OUT_BITS))
            filtered = y[q]
        w[q] = values[q] if bypasses[q] else filtered
    return w, y


@dataclass
class Result:
    i: np.ndarray                      # w(q) for q = 1..Q
    q: np.ndarray
    trace: dict


def simulate(stimulus, writes, samples, cic2_bits=CIC2_BITS, halfband_guard=True, clutter_guard=True):
    """Run from edge 1 after reset to the CIC2 input of sample `samples`.

    stimulus: (L, 64) array of 0/1; mod_bit[c] at edge n is stimulus[(n - 1) % L, c].
    writes: (frame K, address, data); the writes of frame K are applied at edge 1024K.
    """
    stimulus = np.asarray(stimulus, dtype=np.int8)
    if stimulus.ndim != 2 or stimulus.shape[1] != CHANNELS:
        raise ValueError("stimulus must have 64 columns")
    edges = samples * FRAME_CYCLES
    applies = applies_from_writes(writes)
    coarse, fine, weight, freq = settings_by_edge(applies, edges)

    serial = serializer_bits(stimulus, coarse)
    taps = tap_bits(serial, fine)
    total = beam_sum_total(taps, weight)
    index = nco_index(freq)
    cos_table, msin_table = lo_tables()

    trace = {"total": total, "index": index}
    outputs = {}
    for name, table in (("i", cos_table), ("q", msin_table)):
        mixed = mixer(total, index, table)
        y1, y2, h = cic(mixed, cic2_bits)
        u = halfband(h, halfband_guard)
        v = halfband(u, halfband_guard)
        per_sample = [settings_at_edge(applies, q * FRAME_CYCLES) for q in range(samples + 1)]
        coefficients = [s.clutter_coefficient for s in per_sample]
        bypasses = [s.clutter_bypass for s in per_sample]
        w, y = clutter_filter(v, coefficients, bypasses, clutter_guard)
        outputs[name] = w[1:]
        trace.update({f"mix_{name}": mixed, f"y1_{name}": y1, f"y2_{name}": y2, f"h_{name}": h,
                      f"u_{name}": u, f"v_{name}": v, f"y_{name}": y})
    return Result(outputs["i"], outputs["q"], trace)
