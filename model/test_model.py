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
    assert pilots[:8] == [44, 112, 178, 246, 292, 360, 426, 494]
    assert block.readback()[:6] == [0, 0, 0, 0, 4096, 0]


def test_reset_pilots_are_the_eht_pilots():
    # data-field pilots of a 996-tone RU around each 80 MHz subblock's centre (IEEE
    # 802.11be-2024, pilot subcarrier indices for a 996-tone RU)
    offsets = (18, 86, 152, 220, 266, 334, 400, 468)
    block = pm.Pnt()
    pilots = [block.read(pm.PILOT_BASE + 4 * i) for i in range(64)]
    assert pilots == sorted(c + sign * k for c in (512, 1536, 2560, 3584) for k in offsets for sign in (-1, 1))
    plan = pm.Plan(block.config_from_registers())
    assert [plan.bins[p] for p in range(plan.n) if plan.pilot[p]] == pilots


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
    assert block.read(0x038) == 0 and not block.listed(0x038)
    assert block.write(pm.STATUS, 0) and block.write(pm.PLAN_INFO, 0)
    assert block.write(pm.READBACK_BASE + 4, 5) and block.read(pm.READBACK_BASE + 4) == 0
    assert not block.write(pm.READBACK_BASE + 0x1C, 5) and not block.listed(pm.READBACK_BASE + 0x1C)
    assert block.listed(pm.DROPS) and block.listed(pm.READBACK_BASE + 0x14)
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


def test_empty_and_reversed_ranges():
    ranges = [(0, 1999), (2100, 2099), (2200, 2299)]
    block = pm.Pnt()
    for address, data in pm.Config(ranges, []).writes():
        block.write(address, data)
    assert block.read(pm.PLAN_INFO) & 0xFFF == 2100
    assert block.write(pm.CTRL, 1) and block.plan.n == 2100
    block = pm.Pnt()
    for address, data in pm.Config([(0, 2999), (3100, 3050)], []).writes():
        block.write(address, data)
    assert not block.write(pm.CTRL, 1)


def test_errors_clear_on_write_one():
    block = make_block()
    block.push(0, 5, 15, 0, 0)
    block.push(0, 101, 15, 0, 0)
    assert block.read(pm.ERRORS) == pm.OUTSIDE | pm.UNFRAMED
    block.write(pm.ERRORS, pm.OUTSIDE)
    assert block.read(pm.ERRORS) == pm.UNFRAMED
    assert block.read(pm.DROPS) == 2


def test_apb_reset_keeps_only_raised_writes():
    block = make_block()
    block.push(0, 5, 15, 0, 0)
    block.push(0, 101, 15, 0, 0)
    flags = pm.OUTSIDE | pm.UNFRAMED

    # setup phase, and the cycle that waits behind the access before
    assert not block.apb_reset(0, write=(pm.ERRORS, pm.OUTSIDE))
    assert not block.apb_reset(0, follows=True, write=(pm.ERRORS, pm.OUTSIDE))
    assert not block.apb_reset(1, follows=True, write=(pm.ERRORS, pm.OUTSIDE))
    assert block.read(pm.ERRORS) == flags

    # raised, and raised a cycle later behind another access
    assert block.apb_reset(1, write=(pm.ERRORS, pm.OUTSIDE))
    assert block.read(pm.ERRORS) == pm.UNFRAMED
    assert block.apb_reset(2, follows=True, write=(pm.ERRORS, pm.UNFRAMED))
    assert block.read(pm.ERRORS) == 0

    # a raised write that the core refuses changes nothing, and a read nothing
    assert block.apb_reset(3, write=(pm.PILOT_AMP, 7))
    assert block.read(pm.PILOT_AMP) == 52
    assert not block.apb_reset(3)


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


def test_repeated_first_tone_is_dropped():
    rng = random.Random(15)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, [0, 0, 0] + list(range(1, plan.n)), rng)
    assert len(block.outputs(0)) == 1 and 0 not in output_weights(block, 0, 0)
    assert block.read(pm.ERRORS) == pm.REPEAT and block.read(pm.DROPS) == 2
    assert block.read(pm.FILLS) == 0


def test_missing_last_tone_is_filled_by_the_next_symbol():
    rng = random.Random(16)
    block = make_block()
    plan = block.plan
    send(block, 0, plan, range(plan.n - 1), rng)
    send(block, 0, plan, range(plan.n), rng)
    assert len(block.outputs(0)) == 2
    assert output_weights(block, 0, 0)[-1] == 0 and 0 not in output_weights(block, 0, 0)[:-1]
    assert 0 not in output_weights(block, 0, 1)
    assert block.read(pm.ERRORS) == pm.MISSING and block.read(pm.FILLS) == 1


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


# packet start

def station_symbols(block, seed, phase, count):
    link = gen_cases.Channel(random.Random(seed), phase=phase, offset=0.3, walk=0.05)
    return [link.symbol(block.plan, block.config.pilot_amp)[0] for _ in range(count)]


def pilots_alone(**options):
    return make_block(gen_cases.SHORT_RANGES, gen_cases.PACKET_PILOTS, dmax=0, **options)


def push_symbols(block, stream, symbols, marks=()):
    for n, tones in enumerate(symbols):
        for p, tone in enumerate(tones):
            block.push(stream, *tone, first=(n, p) in marks)


def test_packet_start_restarts_the_stream():
    # After a packet at 30 degrees, a packet from a station at 0 degrees gives what the
    # same packet gives straight after the enable, for either parity.
    for earlier in (3, 4):
        block = pilots_alone()
        push_symbols(block, 0, station_symbols(block, 20, 30, earlier))
        settled = block.streams[0].readback()
        assert 25 < degrees(settled[0] << 8) < 35, settled
        second = station_symbols(block, 21, 0, 3)
        push_symbols(block, 0, second, marks={(0, 0)})

        fresh = pilots_alone()
        push_symbols(fresh, 0, second)
        assert block.outputs(0)[earlier:] == fresh.outputs(0)
        assert block.streams[0].readback() == fresh.streams[0].readback()
        assert block.streams[0].readback()[5] == 3


def test_first_symbol_readback_shows_the_restart():
    block = pilots_alone()
    push_symbols(block, 0, station_symbols(block, 22, 30, 4))
    push_symbols(block, 0, station_symbols(block, 23, 0, 1), marks={(0, 0)})
    phase, _, _, _, noise, symbols = block.streams[0].readback()
    assert abs(degrees(phase << 8)) < 1 and symbols == 1
    fresh = pilots_alone()
    push_symbols(fresh, 0, station_symbols(fresh, 23, 0, 1))
    assert noise == fresh.streams[0].sigma2


def test_one_symbol_packet():
    block = pilots_alone()
    push_symbols(block, 0, station_symbols(block, 24, 30, 3))
    push_symbols(block, 0, station_symbols(block, 25, -10, 1), marks={(0, 0)})
    after = station_symbols(block, 26, 5, 2)
    push_symbols(block, 0, after, marks={(0, 0)})
    fresh = pilots_alone()
    push_symbols(fresh, 0, after)
    assert block.outputs(0)[4:] == fresh.outputs(0)
    assert block.streams[0].readback() == fresh.streams[0].readback()


def test_marks_off_position_zero_are_ignored():
    symbols = station_symbols(pilots_alone(), 27, 20, 4)
    marks = {(2, p) for p in range(1, 9)} | {(2, 2047), (3, 1)}
    plain = pilots_alone()
    push_symbols(plain, 0, symbols)
    marked = pilots_alone()
    push_symbols(marked, 0, symbols, marks)
    assert marked.outputs(0) == plain.outputs(0)
    assert marked.streams[0].readback() == plain.streams[0].readback()


def test_mark_on_a_repeated_first_tone_is_ignored():
    block = pilots_alone()
    symbols = station_symbols(block, 28, 20, 3)
    for n, tones in enumerate(symbols):
        for p, tone in enumerate(tones):
            block.push(0, *tone)
            if n == 2 and p == 0:
                block.push(0, *tone, first=True)
    plain = pilots_alone()
    push_symbols(plain, 0, symbols)
    assert block.outputs(0) == plain.outputs(0)
    assert block.read(pm.ERRORS) == pm.REPEAT


def test_mark_after_a_fill_starts_the_packet():
    block = pilots_alone()
    first = station_symbols(block, 29, 30, 3)
    first[-1] = first[-1][:-50]
    push_symbols(block, 0, first)
    second = station_symbols(block, 30, 0, 2)
    push_symbols(block, 0, second, marks={(0, 0)})
    assert [tone[1] for tone in block.outputs(0)[2][-50:]] == [0] * 50
    fresh = pilots_alone()
    push_symbols(fresh, 0, second)
    assert block.outputs(0)[3:] == fresh.outputs(0)
    assert block.streams[0].readback() == fresh.streams[0].readback()


def test_symbol_after_the_first_is_not_derotated():
    block = pilots_alone()
    push_symbols(block, 0, station_symbols(block, 31, 30, 3))
    stream = block.streams[0]
    assert stream.upcoming_rotation() != pm.rot(0)
    push_symbols(block, 0, station_symbols(block, 32, 0, 1), marks={(0, 0)})
    assert stream.number == 4 and stream.angles[0] == 0
    assert stream.upcoming_rotation() == pm.rot(0)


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


def test_lane_clip_flags():
    plan = pm.Plan(pm.Config([(10, 12)], []))
    unit = (16384, 0)

    def flags(stored, cm):
        clipped = []
        pm.correct(plan, stored, unit, cm, (0, 0), clipped)
        return clipped

    # the left neighbour's share moves the middle tone across the rounding edge of each end
    assert flags([(15, 8191, 0), (15, 8191, 0), (15, 0, 0)], (1, 0)) == [False, False, False]
    assert flags([(15, 4096, 0), (15, 8191, 0), (15, 0, 0)], (2, 0)) == [False, True, False]
    assert flags([(15, -8191, 0), (15, -8192, 0), (15, 0, 0)], (1, 0)) == [False, False, False]
    assert flags([(15, -8192, 0), (15, -8192, 0), (15, 0, 0)], (1, 0)) == [False, True, False]

    # Q alone, and a punctured tone whose stored value would clip
    assert flags([(15, 0, 8191), (15, 0, 8191), (0, 8191, 8191)], (4, 0)) == [False, True, False]
    turned = pm.rot(64)
    clipped = []
    out = pm.correct(plan, [(15, 8191, 8191), (0, 8191, 8191), (15, 100, -100)], turned, (0, 0), (0, 0), clipped)
    assert clipped == [True, False, False]
    assert out[0][2] == 8191 and out[1] == (11, 0, 0, 0)


# saturation counts

def saturations(stream):
    return pm.READBACK_BASE + pm.READBACK_STRIDE * stream + 4 * pm.SATURATIONS_FIELD


def hot_block(stream=3):
    """A block whose stream has one corrected symbol, about half of it clipped."""
    block = make_block(dmax=0)
    rng = random.Random(12)
    tones = gen_cases.saturating_symbol(rng, block.plan, block.config.pilot_amp, 30)
    tones = tones[:50] + tones[60:]
    for tone in tones:
        block.push(stream, *tone)
    return block


def transfer_all(block, stream, symbol=0):
    return sum(block.transfer(stream, symbol, p) for p in range(block.plan.n))


def test_saturation_counts_clipped_transfers():
    block = hot_block()
    flags = block.streams[3].clipped[0]
    tones = block.outputs(3)[0]
    assert 0.3 * len(flags) < sum(flags) < 0.7 * len(flags)
    assert not any(flag for flag, tone in zip(flags, tones) if tone[1] == 0)
    assert not any(flags[50:60])
    assert all(tone[2] in (-8192, 8191) or tone[3] in (-8192, 8191)
               for flag, tone in zip(flags, tones) if flag)

    # counted when transferred, returned once, and kept per stream
    assert block.read(saturations(3)) == 0
    count = transfer_all(block, 3)
    assert count == sum(flags)
    assert [block.read(saturations(s)) for s in range(pm.STREAMS)] == [0, 0, 0, count, 0, 0, 0, 0]
    assert block.read(saturations(3)) == 0
    assert block.listed(saturations(7)) and not block.listed(saturations(7) + 4)


def test_saturation_count_ceiling():
    block = hot_block()
    clipped = block.streams[3].clipped[0].index(True)
    for _ in range(pm.COUNTER_MAX + 5):
        block.transfer(3, 0, clipped)
    assert block.read(saturations(3)) == pm.COUNTER_MAX
    block.transfer(3, 0, clipped)
    assert block.read(saturations(3)) == 1


def test_saturation_count_clears():
    block = hot_block()
    count = transfer_all(block, 3)

    # a write is ignored, and so is setting an enable that is already set
    assert block.write(saturations(3), 0xFFFF) and block.write(saturations(3), 0)
    assert block.write(pm.CTRL, 1)
    assert block.read(saturations(3)) == count

    # clearing the enable keeps the count, setting it clears it
    transfer_all(block, 3)
    block.write(pm.CTRL, 0)
    assert block.saturations[3] == count
    assert block.write(pm.CTRL, 1)
    assert block.read(saturations(3)) == 0

    # core reset
    block = hot_block()
    transfer_all(block, 3)
    block.reset()
    assert block.read(saturations(3)) == 0


def test_saturation_read_cut_short_by_apb_reset():
    block = hot_block()
    count = transfer_all(block, 3)

    # dropped whole in the setup phase or behind another access, served once raised
    assert not block.apb_reset(0, read=saturations(3))
    assert not block.apb_reset(1, follows=True, read=saturations(3))
    assert block.saturations[3] == count
    assert block.apb_reset(1, read=saturations(3))
    assert block.read(saturations(3)) == 0

    # a reset with no access clears nothing, even with SATURATIONS[3] as the held word
    transfer_all(block, 3)
    assert not block.apb_reset(0)
    assert block.read(saturations(3)) == count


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
    assert stream.gains == (65535, (1 << 32) // ((1 << 24) + (1 << 16) + 1024))
    assert (stream.qm, stream.qp, stream.hm, stream.hp) == (1 << 15, 1 << 15, 1 << 17, 1 << 17)
    assert stream.readback() == [0, 0, 0, 0, 4096, 0]


def exact_symbols(block, count, disturbed, stream=4, seed=23, noise=0.0):
    """Exact 4096-QAM symbols with data at weight 7 and pilots at 15, the pilots with Gaussian
    noise of the given deviation if any. In symbol `disturbed` the first pilot with a right
    neighbour in its range is received as (3388, 60), and that neighbour is (64, -64) at
    weight 15, which qualifies at WMIN 8 and DMAX 0. Returns the EVM of every symbol's
    corrected data tones."""
    plan = block.plan
    rng = random.Random(seed)
    first = next(p for p in range(plan.n) if plan.pilot[p] and plan.adjacent_next(p))
    results = []
    for n in range(count):
        tones = []
        for p, b in enumerate(plan.bins):
            if plan.pilot[p]:
                i, q = (round(rng.gauss(0, noise)) if noise else 0 for _ in range(2))
                tones.append((b, 15, rng.choice((-3328, 3328)) + i, q))
            else:
                tones.append(grid_tone(rng, b)[:1] + (7,) + grid_tone(rng, b)[2:])
        sent = [complex(*tone[2:]) for tone in tones]
        if n == disturbed:
            tones[first] = (plan.bins[first], 15, 3388, 60)
            tones[first + 1] = (plan.bins[first + 1], 15, 64, -64)
            sent[first + 1] = complex(64, -64)
        for tone in tones:
            block.push(stream, *tone)
        reference = error = 0.0
        for p, tone in enumerate(block.outputs(stream)[-1]):
            if not plan.pilot[p]:
                reference += abs(sent[p]) ** 2
                error += abs(complex(*tone[2:]) - sent[p]) ** 2
        results.append(10 * math.log10(max(error, 1e-9) / reference))
    return results


def tap_plus(block, stream=4):
    word = block.read(pm.READBACK_BASE + pm.READBACK_STRIDE * stream + 12)
    return complex(pm.wrap_signed(word & 0xFFFF, 16), pm.wrap_signed(word >> 16, 16))


def test_one_small_pair_does_not_replace_the_tap():
    # A measurement that one pair of small neighbour energy supports, in the first symbol
    # after the enable or in a symbol that follows symbols without pairs, moves the tap far
    # less than the -40 dB of the largest tap that 4096-QAM carries, and the exact symbols
    # after it leave as they came.
    for disturbed in (0, 2):
        block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=0)
        evms = exact_symbols(block, 4, disturbed)
        assert abs(tap_plus(block)) < 16, tap_plus(block)
        assert max(evms[disturbed + 1:]) < -40, evms
        assert block.streams[4].tm == (0, 0)


def test_trust_follows_the_pairs_of_the_symbol():
    # After many symbols without pairs the tap covariance stays at its ceiling, so a single
    # small pair gets little trust there too. With pilots at 40 dB SNR the noise estimate
    # settles near 1,100.
    block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=0)
    exact_symbols(block, 30, None, noise=23.7)
    stream = block.streams[4]
    assert stream.qm == stream.qp == 1 << 15 and 800 < stream.sigma2 < 1400, stream.sigma2
    exact_symbols(block, 1, 0, noise=23.7)
    assert abs(tap_plus(block)) < 32, tap_plus(block)

    # A symbol whose pairs have the energy of a full symbol of data tones gets nearly full
    # weight at once, with or without pairs in the symbols before it.
    for earlier in (0, 3):
        tap = complex(0.010, 0.004)
        block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=64)
        link = gen_cases.Channel(random.Random(33), snr_db=60, taps=[0, tap], phase=0, offset=0,
                                 walk=0, drift=0)
        for _ in range(earlier):
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            for tone in tones:
                block.push(0, tone[0], 0, 0, 0)
        tones, _ = link.symbol(block.plan, block.config.pilot_amp)
        for tone in tones:
            block.push(0, *tone)
        assert relative_error(block.streams[0].tp, tap) < 0.05, block.streams[0].tp


def chance_pair_run(seed, pair):
    """The model notes' pilots-alone case at 37 dB over ten symbols, where the data tone
    right of the first pilot with a neighbour is, in the first symbol only, received exactly
    on a level and so qualifies at DMAX 0. Returns the EVM of the input and of the output."""
    block = make_block(pm.EHT_RANGES, pm.EHT_PILOTS, dmax=0)
    plan = block.plan
    first = next(p for p in range(plan.n) if plan.pilot[p] and plan.adjacent_next(p))
    link = gen_cases.Channel(random.Random(seed), snr_db=37, phase=0.3, offset=0.3, walk=0.1)
    reference = error_in = error_out = 0.0
    for n in range(10):
        tones, sent = link.symbol(plan, block.config.pilot_amp)
        if pair and n == 0:
            b, _, i, q = tones[first + 1]
            tones[first + 1] = (b, 15, pm.slice_level(i), pm.slice_level(q))
        for tone in tones:
            block.push(0, *tone)
        for p, (tone, out, d) in enumerate(zip(tones, block.outputs(0)[n], sent)):
            if tone[1] == 0 or plan.pilot[p]:
                continue
            reference += abs(d) ** 2
            error_in += abs(complex(*tone[2:]) - d) ** 2
            error_out += abs(complex(*out[2:]) - d) ** 2
    return 10 * math.log10(error_in / reference), 10 * math.log10(error_out / reference)


def test_chance_pair_at_37_db_does_not_spoil_the_output():
    # Seed 4 is one where the pair's measurement is far off: with full trust in it the
    # output EVM goes from -35 dB to -23 dB.
    for seed in (1, 4):
        _, alone = chance_pair_run(seed, pair=False)
        evm_in, with_pair = chance_pair_run(seed, pair=True)
        assert with_pair < alone + 1 and with_pair < evm_in - 4, (seed, evm_in, alone, with_pair)


def test_symbol_without_used_tones_gives_the_next_no_phase_trust():
    # No pilots, and data at weight 15 on exact points at a phase of 0.3 degree. Symbol 3
    # has every tone at weight 7, below WMIN, so it has no used tone and keeps the phase
    # predicted. In symbol 4 a single tone at weight 15 qualifies, received as (100, 28)
    # for the point (64, 64), which alone measures about -32 degrees.
    block = make_block(pilots=[])
    plan = block.plan
    rng = random.Random(24)
    rotation = cmath.exp(1j * math.radians(0.3))
    phases = []
    for n in range(6):
        for p, b in enumerate(plan.bins):
            _, _, i, q = grid_tone(rng, b)
            value = complex(i, q) * rotation
            weight = 7 if n in (3, 4) else 15
            if n == 4 and p == 10:
                value, weight = complex(100, 28), 15
            block.push(0, b, weight, round(value.real), round(value.imag))
        phases.append(degrees(block.streams[0].phi))
    assert all(abs(phase - 0.3) < 0.02 for phase in phases[:4]), phases
    assert abs(phases[4] - phases[3]) < 0.02 and abs(phases[5] - 0.3) < 0.02, phases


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


GENERATED = {}


def generated():
    """Every case, written once into a temporary folder."""
    if not GENERATED:
        folder = tempfile.mkdtemp()
        GENERATED["folder"] = folder
        GENERATED["cases"] = {case.name: case for case in gen_cases.generate(folder)}
    return GENERATED["folder"], GENERATED["cases"]


def test_committed_cases_match_generator():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    assert os.path.isdir(committed), committed
    folder, cases = generated()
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
    assert set(cases) == {name for name in names if not name.endswith(".rst")}


def test_case_files_are_consistent():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    names = [name for name in sorted(os.listdir(committed)) if not name.endswith(".rst")]
    assert len(names) == 17
    for name in names:
        folder = os.path.join(committed, name)
        info = read_hex(os.path.join(folder, "info.hex"))
        tones, outputs, lines, symbols, n, streams, _ = info
        sent = read_hex(os.path.join(folder, "tones.hex"))
        assert len(sent) == tones, name
        assert any(word >> 47 for word in sent) == (name == "packet"), name
        assert len(read_hex(os.path.join(folder, "setup.hex"))) == lines, name
        assert len(read_hex(os.path.join(folder, "readback.hex"))) == 48, name
        expect = read_hex(os.path.join(folder, "expect.hex"))
        assert len(expect) == outputs == streams * symbols * n, name
        setup = read_hex(os.path.join(folder, "setup.hex"))
        assert setup[-1] == (1 << 44) | 1, name
        assert all(word >> 44 in (1, 2) for word in setup), name
        order = [word >> 44 for word in expect]
        assert order == sorted(order), name
        hold_path = os.path.join(folder, "hold.hex")
        if os.path.exists(hold_path):
            holds = read_hex(hold_path)
            points = [word & 0xFFFFFFFF for word in holds if word >> 44 == 3]
            assert holds[0] >> 44 == 3 and points == sorted(points) and points[-1] < tones, name
            assert all(word >> 44 in (2, 3) for word in holds), name


def test_clip_flags_of_the_saturation_cases():
    committed = os.path.join(gen_cases.ROOT, "tests", "cases")
    _, cases = generated()
    flags = {}
    for name in ("saturation", "saturation_hot"):
        folder = os.path.join(committed, name)
        flags[name] = read_hex(os.path.join(folder, "clipped.hex"))
        expect = read_hex(os.path.join(folder, "expect.hex"))
        assert len(flags[name]) == len(expect) and set(flags[name]) <= {0, 1}, name
        assert not any(flag for flag, word in zip(flags[name], expect) if (word >> 28) & 0xF == 0), name
        assert flags[name] == cases[name].flags, name

    # about half of each stream's tones are clipped, and every data tone of the hot stream,
    # so that its count passes 65,535
    n = cases["saturation"].info[4]
    assert all(0.25 * n < sum(flags["saturation"][s * n:(s + 1) * n]) < 0.75 * n for s in range(pm.STREAMS))
    hot = cases["saturation_hot"].block
    assert sum(flags["saturation_hot"]) > pm.COUNTER_MAX + 2000
    assert all(sum(symbol) == hot.plan.n - sum(hot.plan.pilot) for symbol in hot.streams[0].clipped)


# The cases must tell the model from variants that get a corner of the specification wrong.

class Patch:
    def __init__(self, owner, name, value):
        self.owner, self.name, self.value = owner, name, value

    def __enter__(self):
        self.saved = getattr(self.owner, self.name)
        setattr(self.owner, self.name, self.value)

    def __exit__(self, *args):
        setattr(self.owner, self.name, self.saved)


def replay(case, streams=range(8), stop=None, edit=None):
    """What the testbench checks of `streams` when the case runs on the model: set-up and
    post reads, the readback at each hold and at the end, and the outputs."""
    block = pm.Pnt()
    checked = []
    for operation, address, data in case.setup:
        if operation == gen_cases.WRITE:
            if edit:
                address, data = edit(address, data)
            block.write(address, data)
        else:
            checked.append(block.read(address))
    holds = {data for operation, _, data in case.holds if operation == gen_cases.HOLD}
    tones = case.tones[:stop]
    for index, tone in enumerate(tones + [None]):
        if index in holds:
            checked.append([block.streams[s].readback() for s in streams])
        if tone is not None and tone[0] in streams:
            block.push(*tone)
    checked.append([block.streams[s].readback() for s in streams])
    for operation, address, data in ([] if stop else case.post):
        if operation == gen_cases.WRITE:
            block.write(address, data)
        else:
            checked.append(block.read(address))
    checked.append([block.outputs(s) for s in streams])
    return checked


def push_variant(feature):
    original = pm.Stream.push

    def push(self, bin_index, weight, i, q, first=False):
        p = self.plan.position[bin_index]
        if feature == "marks":
            return original(self, bin_index, weight, i, q)
        if feature == "repeat" and p == 0 and self.expected == 1:
            for position in range(1, self.plan.n):
                self.take(position, 0, 0, 0)
            self.take(0, weight, i, q, first)
            return pm.MISSING, 0, self.plan.n - 1
        result = original(self, bin_index, weight, i, q, first)
        if feature == "position" and first and p > 0:
            self.packet_start = True
        return result
    return push


def restart_keeping(kept):
    original = pm.Stream.restart_tracker

    def restart(self):
        saved = {name: getattr(self, name) for name in kept if hasattr(self, name)}
        original(self)
        for name, value in saved.items():
            setattr(self, name, value)
    return restart


def hand_off_with_stale_next_angle():
    # The symbol after a packet's first one is derotated by the angle that the previous
    # packet predicted for it, as a front end would that reads its table before the restart.
    original = pm.Stream.hand_off

    def hand_off(self):
        stale = self.angles[(self.number + 1) & 1]
        start = self.packet_start
        original(self)
        if start:
            self.follows_start = False
            self.angles[self.number & 1] = stale
    return hand_off


def test_packet_case_catches_packet_faults():
    _, cases = generated()
    case = cases["packet"]
    reference = replay(case)
    variants = [
        ("marks ignored", Patch(pm.Stream, "push", push_variant("marks"))),
        ("marks read at any position", Patch(pm.Stream, "push", push_variant("position"))),
        ("a repeated first tone ends the symbol", Patch(pm.Stream, "push", push_variant("repeat"))),
        ("the next symbol derotated", Patch(pm.Stream, "hand_off", hand_off_with_stale_next_angle())),
        ("update count kept", Patch(pm.Stream, "restart_tracker", restart_keeping(["updates"]))),
        ("noise kept", Patch(pm.Stream, "restart_tracker", restart_keeping(["sigma2"]))),
        ("phase kept", Patch(pm.Stream, "restart_tracker", restart_keeping(["phi", "omega"]))),
        ("angles kept", Patch(pm.Stream, "restart_tracker", restart_keeping(["angles"]))),
    ]
    for name, patch in variants:
        with patch:
            assert replay(case) != reference, name


def error_bit(mode, bit):
    def mutated(y, d):
        e = (y[0] - d[0], y[1] - d[1])
        word = e[0] & 0x3FFF
        if mode == "invert":
            word ^= 1 << bit
        elif mode == "stuck0":
            word &= ~(1 << bit)
        else:
            word |= 1 << bit
        return (pm.wrap_signed(word, 14), e[1])
    return mutated


def test_edges_case_catches_slicer_faults():
    _, cases = generated()
    case = cases["edges"]
    stop = 2 * 4 * 2048
    reference = replay(case, streams=(0, 1), stop=stop)
    variants = [(f"error_i bit {bit} {mode}", Patch(pm, "decision_error", error_bit(mode, bit)))
                for bit in range(14) for mode in ("invert", "stuck0", "stuck1")]
    variants.append(("edge to the lower level", Patch(pm, "slice_level", lambda c: pm.clamp(
        (((c - 1) >> 7) << 7) + 64, -pm.LEVEL_MAX, pm.LEVEL_MAX))))
    variants.append(("clamp at 4096", Patch(pm, "slice_level", lambda c: pm.clamp(
        ((c >> 7) << 7) + 64, -4096, 4096))))
    for name, patch in variants:
        with patch:
            assert replay(case, streams=(0, 1), stop=stop) != reference, name


def test_edges_case_catches_a_lost_negative_tie():
    _, cases = generated()
    case = cases["edges"]
    ties = 0
    block = pm.Pnt()
    for operation, address, data in case.setup:
        if operation == gen_cases.WRITE:
            block.write(address, data)
    rotations = {}
    for tone in case.tones:
        stream = block.streams[tone[0]]
        if stream.expected == 0:
            rotations[tone[0]] = stream.upcoming_rotation()
        if stream.number >= 2 and tone[0] >= 2:
            full = pm.product(tone[3:5], rotations[tone[0]])
            ties += sum(v < 0 and v % 16384 == 8192 for v in full)
        block.push(*tone)
    assert ties >= 4 * 64, ties

    reference = replay(case, streams=(2, 3))
    for component in (0, 1):
        def derotate(tone, rotation, component=component):
            full = pm.product(tone, rotation)
            rounded = [pm.rnd(v, 14) for v in full]
            rounded[component] = (full[component] + 8192) >> 14
            return (pm.sat(rounded[0], 14), pm.sat(rounded[1], 14))
        with Patch(pm, "derotate", derotate):
            assert replay(case, streams=(2, 3)) != reference, component


def test_enable_case_uses_the_whole_pilot_table():
    _, cases = generated()
    case = cases["enable_b"]
    writes = [address for operation, address, _ in case.setup if operation == gen_cases.WRITE]
    assert all(pm.PILOT_BASE + 4 * i in writes for i in range(64))
    assert gen_cases.RESTART_PILOTS[45] & 512 == 0
    reference = replay(case)

    def stuck(address, data):
        return address, data | 512 if address == pm.PILOT_BASE + 4 * 45 else data
    changed = replay(case, edit=stuck)
    assert changed[-2:] != reference[-2:]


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
