#!/usr/bin/env python3
"""Tests of the reference model and of the committed cases."""

import cmath
import filecmp
import math
import os
import random
import sys
import tempfile

import gen_cases
import pnt_model as pm

SHORT_RANGES = [(100, 1123), (1200, 2223)]
SHORT_PILOTS = [150, 400, 1300, 1700]


def make_block(ranges=SHORT_RANGES, pilots=SHORT_PILOTS, **options):
    block = pm.Pnt()
    for address, data in pm.Config(list(ranges), list(pilots), **options).writes():
        assert block.write(address, data)
    assert block.write(pm.CTRL, 1)
    return block


def grid_tone(rng, bin_index):
    return (bin_index, 15, 64 * (2 * rng.randrange(64) - 63), 64 * (2 * rng.randrange(64) - 63))


def degrees(phi):
    return (phi / 2 ** 24 * 360 + 180) % 360 - 180


# helpers

def test_rnd_ties_away_from_zero():
    assert [pm.rnd(v, 2) for v in (-6, -5, -3, -2, -1, 1, 2, 3, 5, 6)] == [-2, -1, -1, -1, 0, 0, 1, 1, 1, 2]
    assert pm.rnd(8192, 14) == 1
    assert pm.rnd(-8192, 14) == -1
    assert pm.rnd(-8191, 14) == 0


def test_saturation():
    assert pm.sat(8191, 14) == 8191
    assert pm.sat(8192, 14) == 8191
    assert pm.sat(-8193, 14) == -8192
    assert pm.sat(1 << 40, 18) == (1 << 17) - 1


def test_rotation_table():
    assert pm.rot(0) == (16384, 0)
    assert pm.rot(256) == (0, -16384)
    assert pm.rot(512) == (-16384, 0)
    assert pm.rot(768) == (0, 16384)
    for angle in range(1024):
        exact = 16384 * cmath.exp(-2j * math.pi * angle / 1024)
        cos, minus_sin = pm.rot(angle)
        assert abs(cos - exact.real) <= 0.5 and abs(minus_sin - exact.imag) <= 0.5, angle


def test_phase_to_angle():
    assert pm.ang(0) == 0
    assert pm.ang((1 << 13) - 1) == 0
    assert pm.ang(1 << 13) == 1
    assert pm.ang((1 << 24) - (1 << 13)) == 0
    assert pm.ang((1 << 24) - (1 << 13) - 1) == 1023


def test_reciprocal():
    for value in (1, 3, 32767, 32768, 65535, 123456789, (1 << 41) - 1):
        lead, inverse = pm.reciprocal(value)
        mantissa = pm.norm(value, lead)
        assert 1 << 15 <= mantissa < 1 << 16
        assert 1 << 15 <= inverse <= 1 << 16
        assert (1 << 31) - mantissa < inverse * mantissa <= 1 << 31


# plan and registers

def test_power_up_registers():
    block = pm.Pnt()
    assert block.read(pm.CTRL) == 0
    assert block.read(pm.STATUS) == 1
    assert block.read(pm.PLAN_INFO) == 3984 | (498 << 16)
    assert block.read(pm.PILOT_AMP) == 52
    assert block.read(pm.QUALIFY) == 8 | (64 << 8)
    assert block.read(pm.NOISE_SHIFT) == 3
    assert [block.read(a) for a in (pm.Q_PHI, pm.Q_OMEGA, pm.Q_TAP)] == [1024, 16, 256]
    assert block.read(pm.PLAN_NR) == 8
    ranges = [(12, 509), (515, 1012), (1036, 1533), (1539, 2036),
              (2060, 2557), (2563, 3060), (3084, 3581), (3587, 4084)] + [(0, 0)] * 8
    assert [block.read(pm.RANGE_BASE + 4 * r) for r in range(16)] == [a | (b << 16) for a, b in ranges]
    pilots = [block.read(pm.PILOT_BASE + 4 * i) for i in range(64)]
    assert block.read(pm.PILOT_NP) == 64 and pilots == sorted(set(pilots))
    assert pilots[:8] == [44, 76, 142, 210, 286, 354, 420, 488]
    assert block.readback()[:6] == [0, 0, 0, 0, 4096, 0]


def test_eht_plan():
    plan = pm.Plan(pm.Config())
    assert plan.n == 3984 and plan.wps == 498
    assert sum(plan.pilot) == 64
    assert plan.bins[0] == 12 and plan.bins[-1] == 4084
    assert not plan.adjacent_prev[498] and plan.adjacent_prev[497]


def test_register_access():
    block = make_block()
    assert not block.write(pm.QUALIFY, 0)
    assert block.read(pm.QUALIFY) == 8 | (64 << 8)
    assert not block.write(0x038, 1)
    assert block.read(0x038) == 0
    block.write(pm.CTRL, 0)
    assert block.write(pm.QUALIFY, 0xFFFFFFFF)
    assert block.read(pm.QUALIFY) == 0x7F0F


def test_enable_checks_tone_count():
    for stop, accepted in ((2046, False), (2047, True), (3999, True), (4000, False)):
        block = pm.Pnt()
        for address, data in pm.Config([(0, stop)], []).writes():
            block.write(address, data)
        assert block.write(pm.CTRL, 1) == accepted, stop
        assert block.read(pm.STATUS) == (2 if accepted else 1)


def test_errors_clear_on_write_one():
    block = make_block()
    block.push(0, 5, 15, 0, 0)
    block.push(0, 101, 15, 0, 0)
    assert block.read(pm.ERRORS) == pm.OUTSIDE | pm.UNFRAMED
    block.write(pm.ERRORS, pm.OUTSIDE)
    assert block.read(pm.ERRORS) == pm.UNFRAMED
    assert block.read(pm.DROPS) == 2


# framing

def send(block, stream, plan, positions, rng):
    for p in positions:
        if plan.pilot[p]:
            block.push(stream, plan.bins[p], 15, rng.choice((-3344, 3344)), 0)
        else:
            block.push(stream, *grid_tone(rng, plan.bins[p]))


def output_weights(block, stream, symbol):
    return [tone[1] for tone in block.outputs(stream)[symbol]]


def test_clean_symbol():
    rng = random.Random(1)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, range(plan.n), rng)
    out = block.outputs(0)
    assert len(out) == 1 and [tone[0] for tone in out[0]] == plan.bins
    assert block.read(pm.ERRORS) == 0 and block.read(pm.DROPS) == 0 and block.read(pm.FILLS) == 0


def test_unframed_until_first_bin():
    rng = random.Random(2)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, range(1000, plan.n), rng)
    assert block.read(pm.ERRORS) == pm.UNFRAMED and block.read(pm.DROPS) == plan.n - 1000
    send(block, 0, plan, range(plan.n), rng)
    assert len(block.outputs(0)) == 1


def test_missing_bins_are_filled():
    rng = random.Random(3)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, [p for p in range(plan.n) if not 505 <= p < 520], rng)
    weights = output_weights(block, 0, 0)
    assert all(w == 0 for w in weights[505:520]) and weights[504] == 15 and weights[520] == 15
    assert block.read(pm.ERRORS) == pm.MISSING and block.read(pm.FILLS) == 15


def test_first_bin_ends_a_short_symbol():
    rng = random.Random(4)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, range(600), rng)
    send(block, 0, plan, range(plan.n), rng)
    assert len(block.outputs(0)) == 2
    assert all(w == 0 for w in output_weights(block, 0, 0)[600:])
    assert block.read(pm.FILLS) == plan.n - 600


def test_repeated_and_out_of_order_bins_are_dropped():
    rng = random.Random(5)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, list(range(301)) + [300, 299] + list(range(301, plan.n)), rng)
    assert len(block.outputs(0)) == 1 and 0 not in output_weights(block, 0, 0)
    assert block.read(pm.ERRORS) == pm.REPEAT and block.read(pm.DROPS) == 2


def test_outside_bins_are_dropped():
    rng = random.Random(6)
    block = make_block()
    plan = block.plan
    for b in (0, 99, 1124, 1199, 2224, 4095):
        block.push(0, *grid_tone(rng, b))
    send(block, 0, plan, range(plan.n), rng)
    assert block.read(pm.ERRORS) == pm.OUTSIDE and block.read(pm.DROPS) == 6
    assert len(block.outputs(0)) == 1


def test_partial_symbol_is_discarded():
    rng = random.Random(7)
    block = make_block()
    plan = block.plan
    send(block, 1, plan, range(plan.n), rng)
    send(block, 1, plan, range(700), rng)
    state = block.readback()
    block.write(pm.CTRL, 0)
    assert len(block.outputs(1)) == 1
    assert block.read(pm.ERRORS) == pm.PARTIAL
    assert block.readback() == state


def test_counters_saturate():
    rng = random.Random(8)
    block = make_block()
    for _ in range(70000):
        block.push(2, *grid_tone(rng, 4000))
    assert block.read(pm.DROPS) == 65535


def test_streams_are_independent_of_interleaving():
    plan = make_block().plan
    rng = random.Random(9)
    links = [gen_cases.Channel(rng) for _ in range(3)]
    streams = [[tone for _ in range(2) for tone in link.symbol(plan, 3344)[0]] for link in links]

    orders = [
        gen_cases.interleave(streams),
        [(s,) + tone for s in range(3) for tone in streams[s]],
    ]
    shuffled = []
    cursors = [0, 0, 0]
    while any(c < len(streams[s]) for s, c in enumerate(cursors)):
        s = rng.choice([s for s in range(3) if cursors[s] < len(streams[s])])
        shuffled.append((s,) + streams[s][cursors[s]])
        cursors[s] += 1
    orders.append(shuffled)

    results = []
    for order in orders:
        block = make_block()
        for tone in order:
            block.push(*tone)
        results.append(([block.outputs(s) for s in range(3)], block.readback()))
    assert results[0] == results[1] == results[2]


# lanes

def test_lane_neighbours():
    plan = pm.Plan(pm.Config([(10, 13), (14, 17), (30, 30)], []))
    stored = [(15, 1000, 0)] * plan.n
    stored[6] = (0, 1000, 0)
    one_tenth = (1638, 0)
    out = pm.correct(plan, stored, (16384, 0), one_tenth, one_tenth)
    values = [tone[2] for tone in out]

    # touching ranges are not neighbours, and neither is a tone of weight 0
    assert values == [1100, 1200, 1200, 1100, 1100, 1100, 0, 1000, 1000]
    assert out[6] == (16, 0, 0, 0)
    assert [tone[0] for tone in out] == plan.bins


def test_lane_rounding_and_saturation():
    plan = pm.Plan(pm.Config([(10, 12)], []))
    out = pm.correct(plan, [(15, 8191, -8192)] * 3, (16384, 0), (16384, 0), (16384, 0))
    assert out[1][2:] == (8191, -8192)
    half = pm.correct(plan, [(15, 1, -1)] * 3, (8192, 0), (0, 0), (0, 0))
    assert [tone[2:] for tone in half] == [(1, -1)] * 3


def test_clean_signal_passes_unchanged():
    block = make_block()
    rng = random.Random(10)
    link = gen_cases.Channel(rng, snr_db=300, taps=[0, 0], phase=0, offset=0, walk=0,
                             drift=0, punctured=0.02, lowered=0)
    tones = []
    for _ in range(3):
        symbol, _ = link.symbol(block.plan, 52)
        tones.append(symbol)
        for tone in symbol:
            block.push(0, *tone)
    for sent, out in zip(tones, block.outputs(0)):
        assert out == [tone if tone[1] else (tone[0], 0, 0, 0) for tone in sent]
    assert block.streams[0].tm == (0, 0) and block.streams[0].phi == 0


# tracker

def test_initial_gains():
    block = make_block()
    stream = block.streams[0]
    assert stream.gains == (65535, (1 << 32) // ((1 << 24) + (1 << 16) + 1024), 65535, 65535)
    assert stream.readback() == [0, 0, 0, 0, 4096, 0]


def test_update_count_and_noise_readback():
    rng = random.Random(11)
    block = make_block()
    plan = block.plan
    for _ in range(3):
        send(block, 4, plan, range(plan.n), rng)
    assert block.readback()[24:30] == [0, 0, 0, 0, 2744, 3]


def run_stream(block, link, symbols):
    stream = block.streams[0]
    trace = []
    for _ in range(symbols):
        applied = link.phase
        tones, sent = link.symbol(block.plan, block.config.pilot_amp)
        for tone in tones:
            block.push(0, *tone)
        trace.append((applied, tones, sent, stream.symbols[-1], dict(stream.history[-1])))
    return trace


def relative_error(estimate, tap):
    return abs(complex(*estimate) / 16384 - tap) / abs(tap)


def check_tap_converges(side):
    # Hard qualification biases the tap toward zero wherever noise or a residual phase
    # moves tones across DMAX (about 12% at 50 dB), so the phase is held at 0 and the
    # noise is kept low to measure the pair normalization alone.
    tap = complex(0.010, 0.004)
    taps = [tap, 0] if side == "minus" else [0, tap]
    block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=32)
    link = gen_cases.Channel(random.Random(12), snr_db=60, taps=taps, phase=0, offset=0,
                             walk=0, drift=0)
    trace = run_stream(block, link, 6)
    stream = block.streams[0]
    estimate, other = (stream.tm, stream.tp) if side == "minus" else (stream.tp, stream.tm)
    for _, _, _, _, history in trace:
        assert 0.4 <= history["used_data"] / history["data_tones"] <= 0.6
    assert relative_error(estimate, tap) < 0.03, estimate
    assert abs(complex(*other)) < 0.05 * abs(tap) * 16384, other
    assert abs(degrees(stream.phi)) < 0.02


def test_ici_minus_tap_converges():
    check_tap_converges("minus")


def test_ici_plus_tap_converges():
    check_tap_converges("plus")


def test_data_tones_measure_phase():
    block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS)
    link = gen_cases.Channel(random.Random(13), snr_db=60, taps=[0, 0], phase=0.12, offset=0,
                             walk=0, drift=0)
    run_stream(block, link, 1)
    assert abs(degrees(block.streams[0].phi) - 0.12) < 0.005


def test_phase_follows_with_pilots():
    # DMAX 0 leaves the pilots alone in the phase measurement.
    block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=0)
    link = gen_cases.Channel(random.Random(14), snr_db=37, phase=0.3, offset=0.3, walk=0.1)
    trace = run_stream(block, link, 12)
    errors = []
    for applied, tones, sent, out, history in trace:
        errors.append(abs(((history["phi"] / 2 ** 24 * 360 - applied) + 180) % 360 - 180))
    assert max(errors) < 0.5 and sum(errors) / len(errors) < 0.2, errors
    assert evm(trace, corrected=True) < evm(trace, corrected=False) - 1.0


def evm(trace, corrected):
    reference = error = 0.0
    for _, tones, sent, out, _ in trace:
        for tone, result, d in zip(tones, out, sent):
            if tone[1] == 0:
                continue
            value = complex(*result[2:]) if corrected else complex(*tone[2:])
            reference += abs(d) ** 2
            error += abs(value - d) ** 2
    return 10 * math.log10(error / reference)


def test_accumulators_fit_at_full_weight():
    plan = pm.Plan(pm.Config([(48, 4047)], []))
    stream = pm.Stream(pm.Config([(48, 4047)], [], dmax=127, wmin=0), plan)
    for p, b in enumerate(plan.bins):
        stream.push(b, 15, 4159 if p % 2 else -4159, 4159)
    assert len(stream.symbols) == 1


# committed cases

def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines]


def test_committed_cases_match_generator():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    assert os.path.isdir(committed), committed
    with tempfile.TemporaryDirectory() as folder:
        cases = gen_cases.generate(folder)
        names = sorted(os.listdir(folder))
        assert sorted(os.listdir(committed)) == names
        for name in names:
            if name.endswith(".rst"):
                assert filecmp.cmp(os.path.join(folder, name), os.path.join(committed, name), shallow=False)
                continue
            files = sorted(os.listdir(os.path.join(folder, name)))
            assert sorted(os.listdir(os.path.join(committed, name))) == files, name
            match, mismatch, failed = filecmp.cmpfiles(os.path.join(folder, name),
                                                       os.path.join(committed, name), files, shallow=False)
            assert not mismatch and not failed, (name, mismatch, failed)
    assert {case.name for case in cases} == {name for name in names if not name.endswith(".rst")}


def test_case_files_are_consistent():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    names = [name for name in sorted(os.listdir(committed)) if not name.endswith(".rst")]
    assert len(names) == 10
    for name in names:
        folder = os.path.join(committed, name)
        info = read_hex(os.path.join(folder, "info.hex"))
        tones, outputs, lines, symbols, n, streams, _ = info
        assert len(read_hex(os.path.join(folder, "tones.hex"))) == tones, name
        assert len(read_hex(os.path.join(folder, "setup.hex"))) == lines, name
        assert len(read_hex(os.path.join(folder, "readback.hex"))) == 48, name
        expect = read_hex(os.path.join(folder, "expect.hex"))
        assert len(expect) == outputs == streams * symbols * n, name
        setup = read_hex(os.path.join(folder, "setup.hex"))
        assert setup[-1] == (1 << 44) | 1, name
        assert all(word >> 44 in (1, 2) for word in setup), name
        order = [word >> 44 for word in expect]
        assert order == sorted(order), name


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
