import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cwbf_model as model  # noqa: E402
import gen_cases  # noqa: E402

TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)
FULL_MIX = 192 * 511                   # 98,112


def caught(check, *arguments):
    """The message of the assertion that a check raises, or None when it passes."""
    try:
        check(*arguments)
    except AssertionError as error:
        return str(error) or "assertion failed"
    return None


# LO TABLE

def check_lo_table(cos_table, msin_table):
    assert cos_table[0] == 511 and msin_table[0] == -2, "table start"
    assert np.abs(cos_table).max() == 511 and np.abs(msin_table).max() == 511, "amplitude"
    index = np.arange(1024)
    assert np.all(cos_table[1023 - index] == cos_table), "cosine not even about the half step"
    assert np.all(cos_table[511 - index] == -cos_table), "quarter-wave symmetry lost"
    assert np.all(msin_table == -cos_table[(index - 256) % 1024]), "sine is not the shifted cosine"


def test_lo_table():
    check_lo_table(*model.lo_tables())
    assert caught(check_lo_table, *model.lo_tables(half_step=0.0))


# LATENCY

def check_latency(latency):
    bit_line = 100
    cases = [(0, 0, 0), (7, 63, 31), (8, 0, 31), (15, 63, 0), (23, 17, 9), (39, 5, 16), (63, 63, 31)]
    for channel, coarse, fine in cases:
        stimulus = np.zeros((2048, model.CHANNELS), dtype=np.int8)
        stimulus[bit_line, channel] = 1
        writes = [(2, model.channel_address(channel), model.channel_word(coarse, fine, 1))]
        total = model.simulate(stimulus, writes, 8).trace["total"]

        # s(n) is one register after beam_sum
        edge = np.arange(len(total))
        hit = (edge - (bit_line + 1) - latency - 1 - 32 * coarse - fine) % 2048 == 0
        settled = edge > 2048 + 64 * 32
        assert np.array_equal(total[settled], hit[settled].astype(total.dtype)), \
            f"channel {channel} coarse {coarse} fine {fine}: latency is not {latency}"


def test_latency():
    check_latency(42)
    assert caught(check_latency, 43)


# GROUP REGISTERS, EDGE BY EDGE

def group_by_edges(stimulus, writes, edges, valid_when=lambda period, coarse: period >= coarse):
    """Literal edge loop over packers, bank slots, SRAM, serializers, taps and sums; returns s(n)."""
    applies = dict(model.applies_from_writes(writes))
    active = model.Settings()
    mask = 0xFFFF_FFFF
    packer = [0] * model.CHANNELS
    serial = [0] * model.CHANNELS
    line = [0] * model.CHANNELS
    tap = [0] * model.CHANNELS
    banks = 8
    sram = [[0] * 512 for _ in range(banks)]
    holding = [0] * banks
    write_address = [0] * banks
    read_address = [0] * banks
    read_valid = [[False] * 8 for _ in range(banks)]
    dout = [0] * banks
    read_register = [0] * banks
    half = [[0, 0] for _ in range(4)]
    beam = [0] * 4
    total = [0] * (edges + 1)

    for n in range(1, edges + 1):
        phase = n % 32
        bits = stimulus[(n - 1) % len(stimulus)]
        next_total = sum(beam)
        next_beam = [half[g][0] + half[g][1] for g in range(4)]
        next_half = [[sum(int(active.weight[16 * g + 8 * b + j]) * tap[16 * g + 8 * b + j] for j in range(8))
                      for b in range(2)] for g in range(4)]
        next_tap = [(line[c] >> int(active.fine[c])) & 1 for c in range(model.CHANNELS)]
        next_line = [((line[c] << 1) | (serial[c] >> 31)) & mask for c in range(model.CHANNELS)]
        next_serial = [(serial[c] << 1) & mask for c in range(model.CHANNELS)]

        for bank in range(banks):
            base = 8 * bank
            if phase % 4 == 1:
                local = (phase - 1) // 4
                holding[bank] = packer[base + local]
                write_address[bank] = local << 6 | ((n - 4 * local - 1) // 32) % 64
            elif phase % 4 == 2:
                read_register[bank] = dout[bank]
                sram[bank][write_address[bank]] = holding[bank]
            elif phase % 4 == 3:
                local = (phase - 3) // 4
                period = (n - 4 * local - 3) // 32
                coarse = int(active.coarse[base + local])
                read_address[bank] = local << 6 | (period - coarse) % 64
                read_valid[bank][local] = valid_when(period, coarse)
                loading = (local - 1) % 8
                if n >= 4 * loading + 7:
                    word = read_register[bank] if read_valid[bank][loading] else model.IDLE_WORD
                    next_serial[base + loading] = word
            else:
                read_register[bank] = dout[bank]
                dout[bank] = sram[bank][read_address[bank]]

        packer = [((packer[c] << 1) | int(bits[c])) & mask for c in range(model.CHANNELS)]
        serial, line, tap, half, beam = next_serial, next_line, next_tap, next_half, next_beam
        total[n] = next_total
        if n % model.FRAME_CYCLES == 0 and n // model.FRAME_CYCLES in applies:
            active = applies[n // model.FRAME_CYCLES]
    return np.array(total)


def group_stimulus_and_writes():
    generator = np.random.default_rng(7)
    stimulus = generator.integers(0, 2, size=(2048, model.CHANNELS)).astype(np.int8)
    writes = []
    for frame in (1, 2):
        coarse = generator.integers(0, 64, model.CHANNELS)
        coarse[::5] = 63
        coarse[1::7] = 0
        fine = generator.integers(0, 32, model.CHANNELS)
        weight = generator.integers(0, 4, model.CHANNELS)
        writes += gen_cases.channel_writes(frame, coarse, fine, weight)
    return stimulus, writes


def check_group_registers(valid_when):
    stimulus, writes = group_stimulus_and_writes()
    literal = group_by_edges(stimulus, writes, 3 * model.FRAME_CYCLES, valid_when)
    vectorised = model.simulate(stimulus, writes, 3).trace["total"]
    differ = np.nonzero(literal != vectorised)[0]
    assert len(differ) == 0, f"beam sum differs from edge {differ[0] if len(differ) else 0}"


def test_group_registers():
    check_group_registers(lambda period, coarse: period >= coarse)
    assert caught(check_group_registers, lambda period, coarse: period > coarse)


# TOP CHAIN, EDGE BY EDGE

def top_by_edges(total, freq, table, cic1_comb_delay=1):
    """Literal NCO, mixer and CIC loop on Python integers; returns h(r) for r = 0..R."""
    edges = len(total) - 1
    wrap1 = (1 << model.CIC1_BITS) - 1
    wrap2 = (1 << model.CIC2_BITS) - 1
    theta = 0
    index = [0] * (edges + 1)
    mixed = [0] * (edges + 1)
    integrator = [0] * 4
    comb_input = [0] * 6
    second = [0] * 4
    y1 = 0
    d2 = [0] * 5
    h = [0]
    for n in range(1, edges + 1):
        if n >= 3:
            mixed[n] = int(total[n - 3]) * int(table[index[n - 3]])
        if n % 4 == 0:
            comb_input = [integrator[3]] + comb_input[:-1]
            d = cic1_comb_delay
            y1_next = (comb_input[d] - 4 * comb_input[d + 1] + 6 * comb_input[d + 2]
                       - 4 * comb_input[d + 3] + comb_input[d + 4]) & wrap1
            j4_before = second[3]
            signed_y1 = y1 - (1 << model.CIC1_BITS) if y1 >> (model.CIC1_BITS - 1) else y1
            second = [(second[0] + signed_y1) & wrap2, (second[1] + second[0]) & wrap2,
                      (second[2] + second[1]) & wrap2, (second[3] + second[2]) & wrap2]
            y1 = y1_next
            if n % 256 == 0:
                d2 = [j4_before] + d2[:-1]
                y2 = (d2[0] - 4 * d2[1] + 6 * d2[2] - 4 * d2[3] + d2[4]) & wrap2
                y2 -= (1 << model.CIC2_BITS) if y2 >> (model.CIC2_BITS - 1) else 0
                h.append(y2 >> (model.CIC2_BITS - model.OUT_BITS))
        integrator = [(integrator[0] + mixed[n - 1]) & wrap1, (integrator[1] + integrator[0]) & wrap1,
                      (integrator[2] + integrator[1]) & wrap1, (integrator[3] + integrator[2]) & wrap1]
        theta = (theta + int(freq[n - 1])) & 0xFFFF_FFFF
        index[n] = theta >> 22
    return np.array(h)


def check_top_registers(cic1_comb_delay):
    stimulus, writes, _ = gen_cases.workload()
    samples = 12
    result = model.simulate(stimulus, writes, samples)
    _, _, _, freq = model.settings_by_edge(model.applies_from_writes(writes), samples * model.FRAME_CYCLES)
    cos_table, _ = model.lo_tables()
    h = top_by_edges(result.trace["total"], freq, cos_table, cic1_comb_delay)
    assert np.array_equal(h, result.trace["h_i"]), "CIC output differs"
    assert np.abs(h).max() > 100_000


def test_top_registers():
    check_top_registers(1)
    assert caught(check_top_registers, 0)


# FULL SCALE (R1)

def fullscale_result(cic2_bits):
    stimulus, writes, samples = gen_cases.fullscale()
    return model.simulate(stimulus, writes, samples, cic2_bits=cic2_bits)


def check_fullscale(cic2_bits):
    result = fullscale_result(cic2_bits)
    steady = result.trace["y2_i"][-16:]
    assert np.all(steady == FULL_MIX << 32), f"{cic2_bits}-bit CIC2 gives {steady[-1]}, not {FULL_MIX << 32}"
    assert abs(int(steady[-1])) < 1 << (cic2_bits - 1)
    assert result.trace["h_i"][-1] == FULL_MIX << 6
    assert result.i[-1] == 6_279_168 and result.q[-1] == -24_576, "steady output"


def test_fullscale_no_wrap():
    check_fullscale(model.CIC2_BITS)
    assert caught(check_fullscale, 46)


# HALF-BAND STEP (R12)

def check_halfband_step(guard):
    step = np.array([0] + [BOTTOM] * 40 + [TOP] * 40, dtype=np.int64)
    u = model.halfband(step, guard)
    v = model.halfband(u, guard)
    for name, out in (("half-band 1", u), ("half-band 2", v)):
        assert out.max() == TOP and out.min() == BOTTOM, f"{name} does not saturate"
        low = int(np.argmax(out == BOTTOM))
        rise = low + int(np.argmax(out[low:] > 0))
        assert np.all(out[rise:] > 0), f"{name} output turns negative after the step"
        assert out[-1] == TOP, f"{name} does not settle at full scale"


def test_halfband_step_saturates():
    check_halfband_step(True)
    assert caught(check_halfband_step, False)


# CLUTTER SIGN FLIP (R12)

def check_clutter_flip(guard):
    count = 61
    values = np.array([0] + [BOTTOM] * 30 + [TOP] * 30, dtype=np.int64)
    coefficients = [0x8000] * 31 + [0xFF00] * 30
    w, y = model.clutter_filter(values, coefficients, [0] * count, guard)
    flip = 31
    expected = (TOP - BOTTOM) + ((0xFF00 * int(y[flip - 1])) >> 16)
    assert y[flip] == expected, f"state {y[flip]} is not {expected}"
    assert w[flip] == TOP, f"output {w[flip]} does not saturate"
    assert np.all(w[flip:flip + 10] == TOP), "output leaves full scale while the state is above it"


def test_clutter_flip_saturates():
    check_clutter_flip(True)
    assert caught(check_clutter_flip, False)


def check_steps_case(clutter_guard):
    stimulus, writes, samples = gen_cases.steps()
    result = model.simulate(stimulus, writes, samples, clutter_guard=clutter_guard)
    assert TOP in result.i, "I never reaches plus full scale"
    assert BOTTOM in result.q, "Q never reaches minus full scale"
    assert result.trace["y_i"].max() > TOP, "clutter state never passes full scale"


def test_steps_case_saturates():
    check_steps_case(True)
    assert caught(check_steps_case, False)


# SCRIPT RUN

def main():
    demonstrations = [
        ("LO table", check_lo_table, model.lo_tables(), model.lo_tables(half_step=0.0), "table without half step"),
        ("latency 42", check_latency, (42,), (43,), "latency 43"),
        ("group registers edge by edge", check_group_registers, (lambda period, coarse: period >= coarse,),
         (lambda period, coarse: period > coarse,), "valid only after period coarse"),
        ("top chain edge by edge", check_top_registers, (1,), (0,), "CIC1 comb without its register"),
        ("full-scale DC, no wrap", check_fullscale, (50,), (46,), "46-bit CIC2"),
        ("half-band step saturates", check_halfband_step, (True,), (False,), "no guard bit, wrap"),
        ("clutter flip saturates", check_clutter_flip, (True,), (False,), "24-bit state, wrap"),
        ("steps case saturates", check_steps_case, (True,), (False,), "24-bit clutter state"),
    ]
    failures = 0
    for name, check, good, bad, bad_name in demonstrations:
        good_message = caught(check, *good)
        bad_message = caught(check, *bad)
        ok = good_message is None and bad_message is not None
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {good_message or 'holds'}; "
              f"with {bad_name}: {bad_message or 'NOT CAUGHT'}")
    print("MODEL TESTS PASS" if failures == 0 else f"MODEL TESTS FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
