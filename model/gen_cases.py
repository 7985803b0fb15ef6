#!/usr/bin/env python3
"""Write the testbench's cases into tests/cases/ from the Python model."""

import cmath
import math
import os
import random
import sys
import zlib

import pnt_model as pm

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

WRITE = 1
READ = 2
HOLD = 3

SYMBOL_CYCLES = 19584

# mean |d|^2 of the 4096-QAM constellation, about 3344^2
CONSTELLATION_POWER = 2 * 4096 * 4095 / 3

# plans other than the EHT plan
SHORT_RANGES = [(0, 1023), (3072, 4095)]
SHORT_PILOTS = [0, 137, 300, 1023, 3072, 3791, 3960, 4095]

ERRORS_RANGES = [(256 * r, 127 + 256 * r) for r in range(16)]
ERRORS_PILOTS = sorted([256 * r + 31 for r in (0, 3, 6, 9, 12, 15)] + [2048])
ERRORS_BOUNDARY_GAPS = {p for r in range(1, 16) for p in range(128 * r - 2, 128 * r + 2)}

RESTART_RANGES = [(400, 1211), (1212, 1723), (1800, 2535)]

# A full table: bins outside the plan, a repeat, and PILOT[45] at 2060, where bit 9 is clear
# and bin 2572 is outside the plan.
RESTART_PILOTS = sorted([100, 399, 400, 1211, 1212, 1400, 1400, 2060, 2535, 2536, 4095]
                        + list(range(430, 1200, 40)) + list(range(1250, 1700, 50))
                        + list(range(1810, 2060, 28)) + list(range(2090, 2530, 30)))

PACKET_PILOTS = [b + 16 + 64 * k for b in (0, 3072) for k in range(16)]

GAPS_RANGES = [(40, 2039), (2056, 4045)]
GAPS_PILOTS = [b + 60 + 125 * k for b in (40, 2056) for k in range(16)]
GAPS_SKIPPED = range(600, 1400)

INTERLOCK_RANGES = [(512, 1535), (2560, 3583)]
INTERLOCK_PILOTS = [b + 64 + 128 * k for b in (512, 2560) for k in range(8)]


# signal generator

def db_amplitude(db):
    return 10 ** (db / 20)


class Channel:
    """Impairments of one stream: phase, ICI taps, noise and weights."""

    def __init__(self, rng, snr_db=None, taps=None, phase=None, offset=None,
                 walk=0.1, drift=0.03, punctured=0.01, lowered=0.10):
        self.rng = rng
        if snr_db is None:
            snr_db = rng.uniform(42, 46)
        if taps is None:
            taps = [cmath.rect(db_amplitude(rng.uniform(-44, -40)), rng.uniform(-math.pi, math.pi))
                    for _ in range(2)]
        if phase is None:
            phase = rng.uniform(-0.5, 0.5)
        if offset is None:
            offset = rng.choice((-1, 1)) * rng.uniform(0.1, 0.4)

        # phases in degrees, taps as complex factors
        self.phase = phase
        self.offset = offset
        self.walk = walk
        self.taps = list(taps)
        self.drift = drift
        self.sigma = math.sqrt(CONSTELLATION_POWER / 10 ** (snr_db / 10) / 2)
        self.punctured = punctured
        self.lowered = lowered

    def weight(self):
        draw = self.rng.random()
        if draw < self.punctured:
            return 0
        if draw < self.punctured + self.lowered:
            return self.rng.randint(4, 14)
        return 15

    def level(self):
        return 64 * (2 * self.rng.randrange(64) - 63)

    def symbol(self, plan, pilot_amp):
        """One symbol: tones in position order and the sent points."""
        rng = self.rng
        sent = {}
        for p, b in enumerate(plan.bins):
            if plan.pilot[p]:
                sent[b] = complex(rng.choice((-1, 1)) * 64 * pilot_amp, 0)
            else:
                sent[b] = complex(self.level(), self.level())

        rotation = cmath.exp(1j * math.radians(self.phase))
        minus, plus = self.taps
        tones = []
        for b in plan.bins:
            value = sent[b] + minus * sent.get(b - 1, 0) + plus * sent.get(b + 1, 0)
            value = value * rotation + complex(rng.gauss(0, self.sigma), rng.gauss(0, self.sigma))
            i = pm.sat(math.floor(value.real + 0.5), 14)
            q = pm.sat(math.floor(value.imag + 0.5), 14)
            tones.append((b, self.weight(), i, q))

        self.advance()
        return tones, [sent[b] for b in plan.bins]

    def advance(self):
        self.phase += self.offset + self.rng.gauss(0, self.walk)
        for k, tap in enumerate(self.taps):
            step = complex(self.rng.gauss(0, 1), self.rng.gauss(0, 1))
            self.taps[k] = tap + self.drift * abs(tap) * step


# tone orders

def interleave(lists):
    """Position-major merge: element k of every list, then k+1."""
    merged = []
    for k in range(max(len(tones) for tones in lists)):
        for stream, tones in enumerate(lists):
            if k < len(tones):
                merged.append((stream,) + tones[k])
    return merged


def sequential(stream, tones):
    return [(stream,) + tone for tone in tones]


# APB lines

PARAMETERS = (pm.PILOT_AMP, pm.QUALIFY, pm.NOISE_SHIFT, pm.Q_PHI, pm.Q_OMEGA, pm.Q_TAP)

def write(block, address, data):
    if not block.write(address, data):
        raise RuntimeError(f"write of {address:#05x} refused")
    return (WRITE, address, data)


def read(block, address):
    return (READ, address, block.read(address))


def readback_addresses():
    return [pm.READBACK_BASE + pm.READBACK_STRIDE * s + 4 * field
            for s in range(pm.STREAMS) for field in range(pm.READBACK_FIELDS)]


def setup(block, config=None, plan=True):
    lines = [read(block, pm.STATUS)]
    if config is not None:
        writes = [(address, data) for address, data in config.writes() if plan or address in PARAMETERS]
        lines += [write(block, address, data) for address, data in writes]
        lines += [read(block, address) for address, _ in writes]
    lines.append(read(block, pm.PLAN_INFO))
    lines.append(write(block, pm.CTRL, 1))
    return lines


# files

def pack_tone(stream, bin_index, weight, i, q, first=False):
    return ((int(first) << 47) | (stream << 44) | (bin_index << 32) | (weight << 28)
            | ((q & 0x3FFF) << 14) | (i & 0x3FFF))


def pack_line(line):
    operation, address, data = line
    return (operation << 44) | (address << 32) | data


def write_hex(path, words, digits):
    with open(path, "w") as out:
        for word in words:
            out.write(f"{word:0{digits}x}\n")
    return os.path.getsize(path)


class Case:
    def __init__(self, name, block, summary, pace=0):
        self.name = name
        self.block = block
        self.summary = summary
        self.pace = pace
        self.setup = []
        self.tones = []
        self.post = []
        self.holds = []
        self.clip_flags = False

    def run(self, tones):
        for tone in tones:
            self.block.push(*tone)
        self.tones += tones

    def hold(self):
        """Hold the detector here and check the readback of every stream."""
        self.holds.append((HOLD, 0, len(self.tones)))
        self.holds += [read(self.block, address) for address in readback_addresses()]

    def save(self, root, streams):
        block = self.block
        counts = {len(block.outputs(s)) for s in range(streams)}
        if len(counts) != 1:
            raise RuntimeError(f"{self.name}: streams complete {sorted(counts)} symbols")
        expected = [pack_tone(s, *tone)
                    for s in range(streams)
                    for symbol in block.outputs(s)
                    for tone in symbol]
        info = [len(self.tones), len(expected), len(self.setup), counts.pop(),
                block.config.n, streams, self.pace]

        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        size = write_hex(os.path.join(folder, "info.hex"), info, 8)
        size += write_hex(os.path.join(folder, "setup.hex"), map(pack_line, self.setup), 12)
        size += write_hex(os.path.join(folder, "tones.hex"), (pack_tone(*t) for t in self.tones), 12)
        size += write_hex(os.path.join(folder, "expect.hex"), expected, 12)
        size += write_hex(os.path.join(folder, "readback.hex"), block.readback(), 8)
        if self.clip_flags:
            self.flags = [int(flag) for s in range(streams) for symbol in block.streams[s].clipped for flag in symbol]
            size += write_hex(os.path.join(folder, "clipped.hex"), self.flags, 1)
        for name, lines in (("post.hex", self.post), ("hold.hex", self.holds)):
            path = os.path.join(folder, name)
            if lines:
                size += write_hex(path, map(pack_line, lines), 12)
            elif os.path.exists(path):
                os.remove(path)
        self.info = info
        self.size = size
        return self


# traffic

def channels(name, streams):
    rng = random.Random(zlib.crc32(name.encode()))
    return [Channel(rng) for _ in range(streams)]


def symbol_times(block, links, count, record=None):
    """Bin-major traffic of every stream for `count` symbol times."""
    tones = []
    for _ in range(count):
        symbols = [link.symbol(block.plan, block.config.pilot_amp) for link in links]
        if record is not None:
            record.append(symbols)
        tones += interleave([symbol for symbol, _ in symbols])
    return tones


def evm(block, record):
    """EVM of the input and of the corrected output over the data tones of nonzero weight."""
    reference = error_in = error_out = 0.0
    for n, symbols in enumerate(record):
        for s, (tones, sent) in enumerate(symbols):
            corrected = block.outputs(s)[n]
            for p, ((_, weight, i, q), d) in enumerate(zip(tones, sent)):
                if weight == 0 or block.plan.pilot[p]:
                    continue
                reference += abs(d) ** 2
                error_in += abs(complex(i, q) - d) ** 2
                _, _, zi, zq = corrected[p]
                error_out += abs(complex(zi, zq) - d) ** 2
    return 10 * math.log10(error_in / reference), 10 * math.log10(error_out / reference)


def workload(root):
    block = pm.Pnt()
    case = Case("workload", block, "EHT plan, 8 streams, bin-major, real symbol rate", SYMBOL_CYCLES)
    case.setup = setup(block)
    links = channels(case.name, 8)
    record = []
    case.run(symbol_times(block, links, 4, record))
    case.save(root, 8)
    case.evm = evm(block, record)
    return case


def alone(root):
    block = pm.Pnt()
    case = Case("alone", block, "EHT plan, one symbol of each stream in turn")
    case.setup = setup(block)
    links = channels(case.name, 8)
    for s, link in enumerate(links):
        tones, _ = link.symbol(block.plan, block.config.pilot_amp)
        case.run(sequential(s, tones))
    case.save(root, 8)

    # follows in the same run, after the enable is cleared and the block is idle
    block.write(pm.CTRL, 0)
    held = Case("interlock", block, "2,048-tone plan, two symbols of one stream, then the next")
    held.setup = setup(block, pm.Config(INTERLOCK_RANGES, INTERLOCK_PILOTS))
    links = channels(held.name, 8)
    for s, link in enumerate(links):
        for _ in range(2):
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            held.run(sequential(s, tones))
    return case, held.save(root, 8)


def backpressure(root):
    block = pm.Pnt()
    full = Case("backpressure", block, "EHT plan, 8 streams, bin-major")
    full.setup = setup(block)
    links = channels(full.name, 8)
    full.run(symbol_times(block, links, 2))
    full.save(root, 8)

    # a run of its own, from power-up
    block = pm.Pnt()
    short = Case("backpressure_short", block, "2,048-tone plan of two ranges, 8 streams, bin-major")
    short.setup = setup(block, pm.Config(SHORT_RANGES, SHORT_PILOTS))
    links = channels(short.name, 8)
    short.run(symbol_times(block, links, 4))
    return full, short.save(root, 8)


def stream_major(root):
    block = pm.Pnt()
    case = Case("stream_major", block, "EHT plan, both symbols of one stream, then the next")
    case.setup = setup(block)
    links = channels(case.name, 8)
    for s, link in enumerate(links):
        for _ in range(2):
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            case.run(sequential(s, tones))
    return case.save(root, 8)


def errors(root):
    block = pm.Pnt()
    case = Case("errors", block, "16-range plan with framing faults on 4 streams")
    case.setup = setup(block, pm.Config(ERRORS_RANGES, ERRORS_PILOTS))
    links = channels(case.name, 4)
    clean = [[link.symbol(block.plan, block.config.pilot_amp)[0] for _ in range(4)] for link in links]

    # stream 0: tail of an earlier symbol, missing bins, a repeated and an out-of-order bin
    extra, a, b, c = clean[0]
    b = b[:60] + b[71:500] + b[501:1023]
    c = c[:301] + [c[300]] + c[301:401] + [c[399]] + c[401:]
    stream0 = extra[900:] + a + b + c

    # stream 1: bins outside the plan, one before the first bin and one after the last
    a, b, c, _ = clean[1]
    a = [(200, 15, 11, -7)] + a[:40] + [(700, 15, 1, 2)] + a[40:700] + [(4000, 9, -5, 5), (4095, 15, 0, 0)] + a[700:]
    c = c[:64] + [(2200, 15, 3, 3)] + c[64:] + [(3500, 15, 4, 4)]
    stream1 = a + b + c

    # stream 2: a symbol whose first bin is missing, and one that loses the two tones on each
    # side of every range boundary
    a, b, c, d = clean[2]
    c = [tone for p, tone in enumerate(c) if p not in ERRORS_BOUNDARY_GAPS]
    stream2 = a + b[1:] + c + d

    # stream 3: the first bin repeated, and a symbol without its last bin
    a, b, c, _ = clean[3]
    stream3 = [a[0], a[0]] + a[1:] + b[:-1] + c

    case.run(interleave([stream0, stream1, stream2, stream3]))
    case.post = [read(block, pm.DROPS), read(block, pm.FILLS), read(block, pm.ERRORS),
                 write(block, pm.ERRORS, 0x05), read(block, pm.ERRORS),
                 write(block, pm.ERRORS, 0x1F), read(block, pm.ERRORS)]
    return case.save(root, 4)


def enable(root):
    block = pm.Pnt()
    first = Case("enable_a", block, "EHT plan, one symbol and a partial one, then the enable cleared")
    first.setup = setup(block)
    links = channels(first.name, 8)
    partial = (0, 1, 500, 1992, 2000, 3000, 3983, 100)
    tones = []
    for link, length in zip(links, partial):
        symbol0, _ = link.symbol(block.plan, block.config.pilot_amp)
        symbol1, _ = link.symbol(block.plan, block.config.pilot_amp)
        tones.append(symbol0 + symbol1[:length])
    first.run(interleave(tones))
    block.write(pm.CTRL, 0)
    first.post = [read(block, pm.ERRORS), read(block, pm.STATUS), read(block, pm.CTRL)]
    first.save(root, 8)

    second = Case("enable_b", block, "new 3-range plan and parameters after a restart")
    config = pm.Config(RESTART_RANGES, RESTART_PILOTS, pilot_amp=47, wmin=6, dmax=40,
                       noise_shift=2, q_phi=2048, q_omega=32, q_tap=512)
    second.setup = setup(block, config)
    links = channels(second.name, 8)
    second.run(symbol_times(block, links, 2))
    return first, second.save(root, 8)


def reset(root):
    block = pm.Pnt()
    before = Case("reset_a", block, "EHT plan, own tracker parameters, traffic before the reset")
    config = pm.Config(wmin=6, dmax=24, noise_shift=4, q_phi=512, q_omega=8, q_tap=128)
    before.setup = setup(block, config, plan=False)
    links = channels(before.name, 8)
    before.run(symbol_times(block, links, 2))
    before.save(root, 8)

    block.reset()
    after = Case("reset_b", block, "traffic on the power-up configuration")
    after.setup = setup(block)
    links = channels(after.name, 8)
    after.run(symbol_times(block, links, 1))
    return before, after.save(root, 8)


# The apb_reset run makes these writes to ERRORS, in this order, with apb_rst_n falling in the
# given cycle of each (0 is the setup phase); with follows set, the write comes at once after a
# read.
APB_RESET_WRITES = [(0, False, pm.OUTSIDE), (1, False, pm.OUTSIDE), (0, True, pm.UNFRAMED),
                    (1, True, pm.UNFRAMED), (2, True, pm.UNFRAMED), (3, False, pm.MISSING)]


def apb_reset(root):
    block = pm.Pnt()
    case = Case("apb_reset", block, "EHT plan, one symbol of each stream in turn, four framing faults")
    config = pm.Config(wmin=6, dmax=24, noise_shift=4, q_phi=512, q_omega=8, q_tap=128)
    case.setup = setup(block, config, plan=False)
    links = channels(case.name, 8)
    symbols = [link.symbol(block.plan, block.config.pilot_amp)[0] for link in links]

    # an unframed tone, a bin outside the plan, a repeat and a gap, all within position 34
    faulty = list(symbols)
    faulty[0] = [symbols[0][5]] + symbols[0]
    faulty[1] = symbols[1][:10] + [(2, 15, 7, -7)] + symbols[1][10:]
    faulty[2] = symbols[2][:21] + [symbols[2][20]] + symbols[2][21:]
    faulty[3] = symbols[3][:30] + symbols[3][34:]
    for s, tones in enumerate(faulty):
        case.run(sequential(s, tones))

    for cycle, follows, flag in APB_RESET_WRITES:
        block.apb_reset(cycle, follows, (pm.ERRORS, flag))
    case.post = [read(block, pm.ERRORS), read(block, pm.DROPS), read(block, pm.FILLS)]
    return case.save(root, 8)


def packet_stations(rng):
    """Each stream's packets: the symbol time at which each starts, its station, and where
    the packet start is marked (None: not marked)."""
    def station(phase, offset):
        return Channel(rng, phase=phase, offset=offset, walk=0.05)

    return [
        [(0, station(30, 0.3), "first"), (4, station(0, 0.1), "every")],
        [(0, station(-25, -0.3), "first"), (3, station(10, 0.2), "first"), (4, station(-5, 0.1), "first")],
        [(0, station(5, 0.2), None)],
        [(0, station(40, 0.2), None), (4, station(-8, -0.1), "first")],
        [(0, station(12, 0.2), "first")],
        [(0, station(20, 0.3), "first"), (1, station(-15, 0.1), "first")],
        [(0, station(-12, -0.2), None)],
        [(0, station(-35, -0.3), None), (5, station(0, 0.1), "first")],
    ]


def marked(tones, positions):
    return [tone + (p in positions,) for p, tone in enumerate(tones)]


def packet(root):
    block = pm.Pnt()
    case = Case("packet", block, "two-range plan, pilots alone, packets of other stations on 8 streams")
    case.setup = setup(block, pm.Config(SHORT_RANGES, PACKET_PILOTS, dmax=0))
    rng = random.Random(zlib.crc32(case.name.encode()))
    packets = packet_stations(rng)
    n = block.plan.n

    for time in range(6):
        lists = []
        for s, stream_packets in enumerate(packets):
            start, link, mark = max((p for p in stream_packets if p[0] <= time), key=lambda p: p[0])
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            if time != start or mark is None:
                marks = set()
            elif mark == "every":
                marks = set(range(n))
            else:
                marks = {0}

            # marks on other positions are ignored
            if s == 2 and time == 2:
                marks = set(range(1, 9)) | {n - 1}
            if s == 2 and time == 4:
                marks = {1}
            tones = marked(tones, marks)

            # a symbol without a used tone, then one whose first pilot alone is used
            if s == 6 and time in (2, 3):
                kept = block.plan.pilot.index(True) if time == 3 else -1
                tones = [(tone[0], tone[1] if p == kept else 0 if block.plan.pilot[p] else min(tone[1], 7))
                         + tone[2:] for p, tone in enumerate(tones)]

            # a symbol without its last 50 tones, then the next packet's first tone repeated
            if s == 3 and time == 3:
                tones = tones[:-50]
            if s == 3 and time == 4:
                tones = tones[:1] + tones[:1] + tones[1:]
            lists.append(tones)

        case.run(interleave(lists))
        if time in (3, 4):
            case.hold()

    case.post = [read(block, pm.ERRORS), read(block, pm.DROPS), read(block, pm.FILLS)]
    return case.save(root, 8)


# values around the slicer's level edges, the clamp at +-4032 and the error clamp
EDGE_VALUES = sorted({v for edge in range(-4096, 4097, 128) for v in (edge - 1, edge, edge + 1)}
                     | {-8192, -8191, -6000, -4161, -4160, -4159, -4033, -4032, -4031,
                        4031, 4032, 4033, 4159, 4160, 4161, 6000, 8190, 8191}
                     | {level + offset for level in (-4032, -64, 64, 4032) for offset in (-65, -64, 63, 64, 65)})


def edge_symbol(rng, plan, tones):
    """Place the edge values on a third of the tones, at weights around WMIN."""
    tones = list(tones)
    values = list(EDGE_VALUES)
    for p in range(0, plan.n, 3):
        b, weight, _, _ = tones[p]
        if plan.pilot[p]:
            i = rng.choice((-1, 0, 1, -8192, 8191, 3328, -3328))
            q = rng.choice((-128, -127, 0, 127, 128, 4000))
        else:
            i = rng.choice(values)
            q = rng.choice(values)
            weight = rng.choice((15, 15, 15, 8, 7, 1))
        tones[p] = (b, weight, i, q)
    return tones


def extended_gcd(x, y):
    if y == 0:
        return x, 1, 0
    g, s, t = extended_gcd(y, x % y)
    return g, t, s - (x // y) * t


def tie_tone(rng, rotation, component):
    """A tone whose derotated component is the negative tie -(256 m + 1) / 2 for some m, so
    that it rounds to -128 m - 1 at a slicer edge rather than to -128 m. The other component
    stays within the levels."""
    c, s = rotation
    a, b = (c, -s) if component == 0 else (s, c)
    g, u1, v1 = extended_gcd(a, b)
    if g < 0:
        g, u1, v1 = -g, -u1, -v1
    step_u, step_v = b // g, -a // g
    norm = step_u * step_u + step_v * step_v
    for m in rng.sample(range(32), 32):
        target = -(256 * m + 1) * 8192
        if target % g:
            continue
        u0, v0 = u1 * (target // g), v1 * (target // g)
        nearest = (-u0 * step_u - v0 * step_v) // norm
        for k in range(nearest - 2, nearest + 3):
            tone = (u0 + k * step_u, v0 + k * step_v)
            if max(tone) > 8191 or min(tone) < -8192:
                continue
            y = pm.derotate(tone, rotation)
            if max(abs(v) for v in y) <= 4095:
                return tone
    return None


def tie_symbol(rng, plan, tones, rotation):
    """Replace 64 data tones by tones whose derotation rounds an exact negative tie."""
    tones = list(tones)
    placed = 0
    for p in range(5, plan.n, 13):
        if plan.pilot[p] or placed == 64:
            continue
        found = tie_tone(rng, rotation, placed % 2)
        if found is not None:
            tones[p] = (tones[p][0], 15) + found
            placed += 1
    if placed < 64:
        raise RuntimeError(f"only {placed} tie tones for rotation {rotation}")
    return tones


def edges(root):
    block = pm.Pnt()
    case = Case("edges", block, "two-range plan, slicer and qualification edges, derotation ties")
    case.setup = setup(block, pm.Config(SHORT_RANGES, PACKET_PILOTS))
    rng = random.Random(zlib.crc32(case.name.encode()))
    links = [Channel(rng, phase=phase, offset=0.2) for phase in (0.3, -0.2, 20, -15)]

    # Streams 0 and 1 carry the edge values while the rotation is 0. Streams 2 and 3 first
    # let the pilots alone measure a large phase, so that their later symbols are derotated
    # by a large angle, and then carry the ties.
    for time in range(4):
        lists = []
        for s, link in enumerate(links):
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            if s < 2 and time < 2:
                tones = edge_symbol(rng, block.plan, tones)
            elif s >= 2 and time < 2:
                tones = [tone if block.plan.pilot[p] else (tone[0], min(tone[1], 4)) + tone[2:]
                         for p, tone in enumerate(tones)]
            elif s >= 2:
                tones = tie_symbol(rng, block.plan, tones, block.streams[s].upcoming_rotation())
            lists.append(tones)
        case.run(interleave(lists))
        if time < 3:
            case.hold()
    return case.save(root, 4)


def gaps(root):
    block = pm.Pnt()
    case = Case("gaps", block, "two ranges of about 2,000 bins, 8 streams skip the same 800 bins")
    case.setup = setup(block, pm.Config(GAPS_RANGES, GAPS_PILOTS))
    links = channels(case.name, 8)
    for time in range(2):
        lists = []
        for link in links:
            tones, _ = link.symbol(block.plan, block.config.pilot_amp)
            if time > 0:
                tones = [tone for p, tone in enumerate(tones) if p not in GAPS_SKIPPED]
            lists.append(tones)
        case.run(interleave(lists))
    case.post = [read(block, pm.ERRORS), read(block, pm.DROPS), read(block, pm.FILLS)]
    return case.save(root, 8)


# Saturation counts. Each stream measures its phase with the pilots alone, and the lanes turn
# data tones back by that phase, so large tones leave the 14-bit range.
SATURATION_PHASES = (25, -30, 12, 40, -18, 33, 22, -27)
HOT_PHASE = 20
HOT_SYMBOLS = 34


def rotated_pilot(rng, pilot_amp, rotation, noise):
    value = rng.choice((-1, 1)) * 64 * pilot_amp * rotation
    return (pm.sat(math.floor(value.real + rng.gauss(0, noise) + 0.5), 14),
            pm.sat(math.floor(value.imag + rng.gauss(0, noise) + 0.5), 14))


def saturating_symbol(rng, plan, pilot_amp, phase):
    """Data tones anywhere in the 14-bit range, half of them near its corners, and some of
    them punctured."""
    rotation = cmath.exp(1j * math.radians(phase))
    tones = []
    for p, b in enumerate(plan.bins):
        if plan.pilot[p]:
            tones.append((b, 15) + rotated_pilot(rng, pilot_amp, rotation, 20))
            continue
        draw = rng.random()
        weight = 0 if draw < 0.03 else (rng.randint(1, 14) if draw < 0.13 else 15)
        if rng.random() < 0.5:
            i, q = (rng.choice((-1, 1)) * rng.randint(6000, 8191) for _ in range(2))
        else:
            i, q = (rng.randint(-8192, 8191) for _ in range(2))
        tones.append((b, weight, i, q))
    return tones


def hot_symbol(rng, plan, pilot_amp, phase):
    """Data tones at the corners of the range, so that every one of them is clipped."""
    rotation = cmath.exp(1j * math.radians(phase))
    tones = []
    for p, b in enumerate(plan.bins):
        if plan.pilot[p]:
            tones.append((b, 15) + rotated_pilot(rng, pilot_amp, rotation, 0))
        else:
            corner = [rng.choice((-1, 1)) * rng.randint(8000, 8191) for _ in range(2)]
            tones.append((b, 15, *corner))
    return tones


def saturation(root):
    block = pm.Pnt()
    spread = Case("saturation", block, "two-range plan, pilots alone, tones across the whole range on 8 streams")
    spread.setup = setup(block, pm.Config(SHORT_RANGES, PACKET_PILOTS, dmax=0))
    spread.clip_flags = True
    rng = random.Random(zlib.crc32(spread.name.encode()))
    symbols = [saturating_symbol(rng, block.plan, block.config.pilot_amp, phase) for phase in SATURATION_PHASES]

    # stream 3 loses ten bins, which the ingress fills with zero tones
    symbols[3] = symbols[3][:300] + symbols[3][310:]

    # streams 6 and 7 come first, so that they are quiet while the others still send
    early = [(tone[0] + 6,) + tone[1:] for tone in interleave(symbols[6:])]
    spread.run(early + interleave(symbols[:6]))
    spread.save(root, 8)

    # follows in the same run on the same plan, after the enable is cleared
    block.write(pm.CTRL, 0)
    hot = Case("saturation_hot", block, f"the same plan, {HOT_SYMBOLS} symbols of stream 0 with every data tone clipped")
    hot.setup = setup(block)
    hot.clip_flags = True
    rng = random.Random(zlib.crc32(hot.name.encode()))
    for _ in range(HOT_SYMBOLS):
        hot.run(sequential(0, hot_symbol(rng, block.plan, block.config.pilot_amp, HOT_PHASE)))
    return spread, hot.save(root, 1)


# index of the cases

README_HEAD = """\
Test cases
==========

Every file in this folder is written by ``model/gen_cases.py`` from the
Python model, ``model/pnt_model.py``. Do not edit them by hand: change the
generator and run ``python3 model/gen_cases.py``. The testbench runs its own
model, ``tb/pnt_model.sv``, and fails where that model and these files differ.

The file formats are those of the verification plan (section Case files).
The streams used (``info.hex`` word 5) are a count: a case uses streams 0 to
count - 1. Expected tones are listed stream by stream, each stream's symbols in
order. Bit 47 of a line of ``tones.hex`` is the tone's ``det_first``, which
only the ``packet`` case sets.

The cases ``errors``, ``enable_a``, ``apb_reset``, ``packet`` and ``gaps``
also have ``post.hex``, APB lines that the testbench runs after the traffic.
The cases ``packet`` and ``edges`` have ``hold.hex``, where the testbench
holds the detector and reads the tracker state in mid-case. The two
``saturation`` cases have ``clipped.hex``, which gives for each line of
``expect.hex`` whether the lane clipped that tone's I or Q (1) or not (0).

"""

README_NOTES = """
Runs that use two cases clear ``CTRL.ENABLE`` between them and wait for
``STATUS.IDLE`` before the second case's set-up lines: ``alone`` is followed
by ``interlock``, ``enable_a`` by ``enable_b`` and ``saturation`` by
``saturation_hot``. A case that writes its own
plan or parameters reads every written register back before the enable. The
cases ``reset_a`` and ``apb_reset`` keep the power-up plan and write only the
parameters.

``enable_a`` sends one complete symbol on every stream and then part of the
next (0, 1, 500, 1,992, 2,000, 3,000, 3,983 and 100 tones for streams 0 to 7).
The testbench clears the enable after the last tone, waits for idle and then
runs ``post.hex``, which expects the PARTIAL flag. Only the complete symbols
are in ``expect.hex``. ``enable_b`` writes all 64 pilot entries, with bins
outside the plan, a repeat and PILOT[45] at bin 2,060, whose bit 9 is clear.

``reset_a`` programs its own tracker parameters on the EHT plan. Under a core
reset the testbench checks only the tones that leave before the reset, and it
reads every register at its power-up value before ``reset_b`` enables the
block.

``apb_reset`` has the same parameters and sends one symbol of each stream in
turn, so that symbols drain while the next stream arrives. Streams 0 to 3 set
four ERRORS flags near their start: stream 0 sends position 5 before position
0 (UNFRAMED), stream 1 bin 2, outside the plan (OUTSIDE), stream 2 repeats
position 20 (REPEAT) and stream 3 skips positions 30 to 33 (MISSING). The
core keeps running under APB resets, so the whole case is checked, readback
included. The testbench clears flags with writes that APB resets cut short,
and ``post.hex`` reads the flags that the model leaves set.

``errors`` runs on streams 0 to 3. Stream 0 starts with 1,148 tones of an
earlier symbol. Its second symbol loses positions 60 to 70 (across the first
range boundary), position 500 and positions 1,023 to 2,047, which the third
symbol's first tone fills, and its third symbol repeats one bin and sends
another out of order. Stream 1 sends six bins outside the plan. Stream 2
loses the first bin of its second symbol, so that whole symbol is dropped, and
in its third symbol the last two positions of every range and the first two of
the next (126 to 129, 254 to 257 and so on up to 1,918 to 1,921), so that each
of the 15 fills ends on the first tone that a range keeps.
Stream 3 repeats the first bin of its first symbol, which is dropped, and its
second symbol lacks its last bin, which the third symbol's first tone fills.

``packet`` measures the phase with the pilots alone (``DMAX`` 0) over six
symbol times, and each packet comes from a station with its own phase:

====== ==================================================================
Stream Packets (symbol times) and marks
====== ==================================================================
0      0 to 3 at 30 degrees, 4 and 5 at 0 degrees with ``det_first`` on
       every tone of symbol 4
1      0 to 2, a packet of one symbol at 3, then 4 and 5, each marked on
       its first tone
2      One packet, marks on positions 1 to 8 and 2,047 of symbol 2 and
       on position 1 of symbol 4, which are ignored
3      Symbol 3 lacks its last 50 tones; the marked first tone of symbol 4
       fills them and starts a packet, and its repeat (also marked) is
       dropped
4      One packet, marked on symbol 0
5      Marked on symbol 0, then a new packet at symbol 1
6      One packet, never marked. Symbol 2 has no used tone (pilots
       punctured, data below ``WMIN``), and symbol 3 uses its first
       pilot alone, which gets no phase gain
7      0 to 4 at -35 degrees, then a packet at 0 degrees on symbol 5
====== ==================================================================

The holds follow symbol times 3 and 4, so the first shows stream 0 at its
settled phase and the second shows its restart (SYMBOLS 1).

``edges`` runs on four streams. In their first two symbols, which are not
derotated, streams 0 and 1 carry on every third tone values at and around
the slicer's level edges (multiples of 128), the clamp at 4,032, the ``DMAX``
edge and both ends of the I and Q range, with weights 15, 8, 7 and 1, and
pilots at the sign edge and beyond the error clamp. Streams 2 and 3 measure
a phase of 20 and -15 degrees with the pilots alone, and in symbols 2 and 3
carry 64 tones each whose derotated I or Q is an exact negative tie at a
slicer edge. The holds follow symbol times 0, 1 and 2.

``gaps`` uses a plan of two ranges of about 2,000 bins (N = 3,990), in which
the ring keeps 13 words free. In symbol 1 every stream skips positions 600 to
1,399, so each fill is 800 tones long.

``interlock`` uses a plan of 2,048 tones (256 words), so two symbols of a
stream fill the ring. Each stream in turn sends both of its symbols, two tones
per transfer. The testbench stops the demapper once half of the first symbol
has left, so the ring has room for the next symbol and only the rule that
symbol ``m`` waits for symbol ``m-2`` to drain holds the input. It holds the
detector before the last eight tones of the second symbol, requires that no
transfer is taken in the next 100 cycles, and then lets the first symbol
drain.

``saturation`` runs one symbol on each stream. Each stream measures its own
phase (from -30 to 40 degrees) with the pilots alone, and half of its data
tones lie near the corners of the 14-bit range and the rest anywhere in it, so
that about half of them are clipped once the lanes turn them back. Three
percent of the data tones are punctured, and stream 3 skips positions 300 to
309, so that zero tones of both kinds meet the clip test. Streams 6 and 7 send
first and are quiet while the others still send.

``saturation_hot`` follows ``saturation`` on the same plan, after the enable
is cleared, and sends 34 symbols of stream 0. Its pilots measure 20 degrees
and every data tone sits near a corner, so all 2,016 data tones of each symbol
are clipped, 68,544 in all, which takes the count past its ceiling of 65,535.

The expected readback includes the gain step that follows the last update,
which changes the noise estimate. The gain unit takes 101 cycles for each
stream, so it must be read at least 1,024 cycles after the last hand-off.
"""


def write_readme(root, cases):
    rows = [("Case", "Plan N", "Streams", "Symbols", "Tones", "Outputs", "Setup", "Bytes", "Traffic")]
    for case in cases:
        tones, outputs, lines, symbols, n, streams, _ = case.info
        rows.append((case.name, f"{n:,}", str(streams), str(symbols), f"{tones:,}", f"{outputs:,}",
                     str(lines), f"{case.size:,}", case.summary))
    widths = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    table = [rule]
    for index, row in enumerate(rows):
        table.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            table.append(rule)
    table.append(rule)
    with open(os.path.join(root, "README.rst"), "w") as out:
        out.write(README_HEAD)
        out.write("\n".join(table) + "\n")
        out.write(README_NOTES)


def generate(root):
    cases = [workload(root), *alone(root), *backpressure(root), stream_major(root), errors(root),
             *enable(root), *reset(root), apb_reset(root), packet(root), edges(root), gaps(root),
             *saturation(root)]
    write_readme(root, cases)
    return cases


def main(argv):
    cases = generate(argv[1] if len(argv) > 1 else CASES)
    for case in cases:
        tones, outputs = case.info[:2]
        print(f"{case.name:20s} tones {tones:7d}  outputs {outputs:7d}  bytes {case.size:9d}")
    total = sum(case.size for case in cases)
    print(f"{'total':20s} {'':31s} bytes {total:9d}")
    evm_in, evm_out = cases[0].evm
    print(f"workload EVM of data tones: input {evm_in:.1f} dB, corrected {evm_out:.1f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
