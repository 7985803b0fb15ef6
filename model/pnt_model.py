"""Bit-exact reference model of the PNT block."""

from gen_tables import sintab

STREAMS = 8
BINS = 4096
RANGES = 16
PILOTS = 64
N_MIN = 2048
N_MAX = 4000
COUNTER_MAX = 65535

# error flags, in the bit order of ERRORS
OUTSIDE = 1 << 0
UNFRAMED = 1 << 1
MISSING = 1 << 2
REPEAT = 1 << 3
PARTIAL = 1 << 4

# register map
CTRL = 0x000
STATUS = 0x004
ERRORS = 0x008
DROPS = 0x00C
FILLS = 0x010
PLAN_INFO = 0x014
PILOT_AMP = 0x020
QUALIFY = 0x024
NOISE_SHIFT = 0x028
Q_PHI = 0x02C
Q_OMEGA = 0x030
Q_TAP = 0x034
PLAN_NR = 0x03C
RANGE_BASE = 0x080
PILOT_NP = 0x100
PILOT_BASE = 0x200
READBACK_BASE = 0x400
READBACK_STRIDE = 32
READBACK_FIELDS = 6
SATURATIONS_FIELD = 6

# EHT 320 MHz full-band plan
CENTRES = (512, 1536, 2560, 3584)
PILOT_OFFSETS = (18, 86, 152, 220, 266, 334, 400, 468)
EHT_RANGES = [r for c in CENTRES for r in ((c - 500, c - 3), (c + 3, c + 500))]
EHT_PILOTS = sorted(c + sign * k for c in CENTRES for k in PILOT_OFFSETS for sign in (-1, 1))

# 4096-QAM levels per axis
LEVEL_MAX = 4032

# tap filters: prior variance of a tap, which is also the ceiling of its covariance, and the
# half-weight pair energy at the initial noise estimate
TAP_VARIANCE = 1 << 15
HALF_INITIAL = (4096 << 20) // TAP_VARIANCE

SINTAB = sintab()


# arithmetic helpers

def rnd(value, shift):
    return (value + (1 << (shift - 1)) - (1 if value < 0 else 0)) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def product(u, v):
    return (u[0] * v[0] - u[1] * v[1], u[0] * v[1] + u[1] * v[0])


def product_conj(u, v):
    return (u[0] * v[0] + u[1] * v[1], u[1] * v[0] - u[0] * v[1])


def energy(u):
    return u[0] * u[0] + u[1] * u[1]


def rot(angle):
    quadrant = (angle >> 8) & 3
    index = angle & 255
    near = SINTAB[index]
    far = SINTAB[256 - index]
    if quadrant == 0:
        sin, cos = near, far
    elif quadrant == 1:
        sin, cos = far, -near
    elif quadrant == 2:
        sin, cos = -near, -far
    else:
        sin, cos = -far, near
    return (cos, -sin)


def ang(phi):
    return ((phi + (1 << 13)) >> 14) % 1024


def reciprocal(value):
    lead = value.bit_length() - 1
    if lead >= 15:
        mantissa = value >> (lead - 15)
    else:
        mantissa = value << (15 - lead)
    return lead, (1 << 31) // mantissa


def norm(value, lead):
    if lead >= 15:
        return sat(value >> (lead - 15), 18)
    return sat(value << (15 - lead), 18)


def slice_level(component):
    return clamp(((component >> 7) << 7) + 64, -LEVEL_MAX, LEVEL_MAX)


def derotate(tone, rotation):
    derotated = product(tone, rotation)
    return (sat(rnd(derotated[0], 14), 14), sat(rnd(derotated[1], 14), 14))


def decide(y, pilot, pilot_amp):
    if pilot:
        return (-64 * pilot_amp if y[0] < 0 else 64 * pilot_amp, 0)
    return (slice_level(y[0]), slice_level(y[1]))


def decision_error(y, d):
    return (y[0] - d[0], y[1] - d[1])


def sat32(value):
    return clamp(value, 0, (1 << 32) - 1)


def sat32s(value):
    return sat(value, 32)


def sign(value):
    return (value > 0) - (value < 0)


# configuration

class Config:
    def __init__(self, ranges=None, pilots=None, pilot_amp=52, wmin=8, dmax=64,
                 noise_shift=3, q_phi=1024, q_omega=16, q_tap=256):
        self.ranges = list(EHT_RANGES if ranges is None else ranges)
        self.pilots = list(EHT_PILOTS if pilots is None else pilots)
        self.pilot_amp = pilot_amp
        self.wmin = wmin
        self.dmax = dmax
        self.noise_shift = noise_shift
        self.q_phi = q_phi
        self.q_omega = q_omega
        self.q_tap = q_tap

    # Each range counts STOP - START + 1 in 13 bits, so an empty range counts 0 and a STOP
    # further below its START gives more than N_MAX.
    @property
    def n(self):
        return sum((stop - start + 1) & 0x1FFF for start, stop in self.ranges)

    @property
    def wps(self):
        return (self.n + 7) // 8

    def writes(self):
        lines = [
            (PILOT_AMP, self.pilot_amp),
            (QUALIFY, self.wmin | (self.dmax << 8)),
            (NOISE_SHIFT, self.noise_shift),
            (Q_PHI, self.q_phi),
            (Q_OMEGA, self.q_omega),
            (Q_TAP, self.q_tap),
            (PLAN_NR, len(self.ranges)),
        ]
        for r, (start, stop) in enumerate(self.ranges):
            lines.append((RANGE_BASE + 4 * r, start | (stop << 16)))
        lines.append((PILOT_NP, len(self.pilots)))
        for i, pilot in enumerate(self.pilots):
            lines.append((PILOT_BASE + 4 * i, pilot))
        return lines


class Plan:
    def __init__(self, config):
        ranges = config.ranges
        if not 1 <= len(ranges) <= RANGES:
            raise ValueError("plan needs 1 to 16 ranges")
        if len(config.pilots) > PILOTS:
            raise ValueError("at most 64 pilots")
        self.position = [-1] * BINS
        self.bins = []
        self.adjacent_prev = []
        previous_stop = -1
        for start, stop in ranges:
            if stop == start - 1:
                continue
            if not previous_stop < start <= stop < BINS:
                raise ValueError(f"range ({start}, {stop}) out of order")
            for b in range(start, stop + 1):
                self.position[b] = len(self.bins)
                self.adjacent_prev.append(b != start)
                self.bins.append(b)
            previous_stop = stop
        self.n = len(self.bins)
        self.wps = (self.n + 7) // 8
        self.pilot = [False] * self.n
        for b in config.pilots:
            p = self.position[b]
            if p >= 0:
                self.pilot[p] = True

    def adjacent_next(self, p):
        return p + 1 < self.n and self.adjacent_prev[p + 1]


# symbol statistics

class Sums:
    __slots__ = ("si", "sq", "p", "e", "w", "mmi", "mmq", "lm", "mpi", "mpq", "lp")

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)


ACCUMULATOR_BITS = {
    "si": 38, "sq": 38, "mmi": 31, "mmq": 31, "mpi": 31, "mpq": 31,
    "p": 29, "lm": 29, "lp": 29, "e": 31, "w": 16,
}
SIGNED_SUMS = ("si", "sq", "mmi", "mmq", "mpi", "mpq")


def check_widths(sums):
    for name, bits in ACCUMULATOR_BITS.items():
        value = getattr(sums, name)
        signed = name in SIGNED_SUMS
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        if not low <= value <= high:
            raise OverflowError(f"accumulator {name} = {value} exceeds {bits} bits")


# lane correction

def round_clip(value):
    """One corrected component in 14 bits, and whether the saturation changed it."""
    rounded = rnd(value, 14)
    result = sat(rounded, 14)
    return result, result != rounded


def correct(plan, stored, c0, cm, cp, clipped=None):
    """Corrected tones of one symbol. A list given as clipped gets, for each tone, whether
    its I or Q was clipped."""
    tones = []
    for p, (weight, i, q) in enumerate(stored):
        if weight == 0:
            tones.append((plan.bins[p], 0, 0, 0))
            if clipped is not None:
                clipped.append(False)
            continue
        zi, zq = product(c0, (i, q))
        if plan.adjacent_prev[p] and stored[p - 1][0] != 0:
            left = product(cm, stored[p - 1][1:])
            zi += left[0]
            zq += left[1]
        if plan.adjacent_next(p) and stored[p + 1][0] != 0:
            right = product(cp, stored[p + 1][1:])
            zi += right[0]
            zq += right[1]
        zi, clip_i = round_clip(zi)
        zq, clip_q = round_clip(zq)
        tones.append((plan.bins[p], weight, zi, zq))
        if clipped is not None:
            clipped.append(clip_i or clip_q)
    return tones


# one stream: framing, front end, accumulators and tracker

class Stream:
    def __init__(self, config, plan):
        self.config = config
        self.plan = plan
        self.symbols = []
        self.clipped = []
        self.history = []

        # tracker state
        self.coefs = [None, None]
        self.restart_tracker()

        # framing and packet marks
        self.expected = 0
        self.number = 0
        self.packet_start = False
        self.follows_start = False
        self.rotation = rot(0)
        self.start_symbol()

    def restart_tracker(self):
        """Initial tracker state and the gain step with all statistics zero."""
        self.phi = 0
        self.omega = 0
        self.tm = (0, 0)
        self.tp = (0, 0)
        self.sigma2 = 4096
        self.p00 = 1 << 24
        self.p01 = 0
        self.p11 = 1 << 16
        self.qm = TAP_VARIANCE
        self.qp = TAP_VARIANCE
        self.hm = HALF_INITIAL
        self.hp = HALF_INITIAL
        self.angles = [0, 0]
        self.updates = 0
        self.gains = self.gain_step(Sums(), measured=False)

    def start_symbol(self):
        self.sums = Sums()
        self.stored = []
        self.previous = None
        self.used_data = 0
        self.data_tones = 0

    # framing table

    def push(self, bin_index, weight, i, q, first=False):
        """Frame one arriving tone. Returns (flags, drops, fills)."""
        p = self.plan.position[bin_index]
        if p < 0:
            return OUTSIDE, 1, 0
        if self.expected == 0 and p > 0:
            return UNFRAMED, 1, 0
        if p == self.expected:
            self.take(p, weight, i, q, first)
            return 0, 0, 0
        if p > self.expected:
            fills = p - self.expected
            for position in range(self.expected, p):
                self.take(position, 0, 0, 0)
            self.take(p, weight, i, q)
            return MISSING, 0, fills
        if p == 0 and self.expected == 1:
            return REPEAT, 1, 0
        if p == 0:
            fills = self.plan.n - self.expected
            for position in range(self.expected, self.plan.n):
                self.take(position, 0, 0, 0)
            self.take(0, weight, i, q, first)
            return MISSING, 0, fills
        return REPEAT, 1, 0

    def abort(self):
        """Discard a partial symbol. Returns True when there was one."""
        partial = self.expected != 0
        self.expected = 0
        self.start_symbol()
        return partial

    def upcoming_rotation(self, first=False):
        """Rotation of the next symbol, when it starts with a tone marked `first` or not."""
        if first or self.follows_start:
            return rot(0)
        return rot(self.angles[self.number & 1])

    # front end and accumulators

    def take(self, p, weight, i, q, first=False):
        config = self.config
        sums = self.sums
        pilot = self.plan.pilot[p]

        # The mark is read only where a symbol starts. The first symbol of a packet and
        # the one after it are derotated by angle 0.
        if p == 0:
            self.packet_start = first
            self.rotation = self.upcoming_rotation(first)
        y = derotate((i, q), self.rotation)
        d = decide(y, pilot, config.pilot_amp)
        e = decision_error(y, d)
        k = (d[0] // 64, d[1] // 64)
        ec = (clamp(e[0], -127, 127), clamp(e[1], -127, 127))

        if pilot:
            used = weight != 0
        else:
            used = (weight != 0 and weight >= config.wmin
                    and abs(e[0]) <= config.dmax and abs(e[1]) <= config.dmax)
            self.data_tones += weight != 0
            self.used_data += used

        if used:
            correlation = product_conj(y, k)
            sums.si += weight * correlation[0]
            sums.sq += weight * correlation[1]
            sums.p += weight * energy(k)
            sums.e += weight * energy(ec)
            sums.w += weight

        # adjacent pairs
        previous = self.previous
        if used and previous is not None and self.plan.adjacent_prev[p]:
            previous_weight, previous_k, previous_ec = previous
            minus = product_conj(ec, previous_k)
            sums.mmi += weight * minus[0]
            sums.mmq += weight * minus[1]
            sums.lm += weight * energy(previous_k)
            plus = product_conj(previous_ec, k)
            sums.mpi += previous_weight * plus[0]
            sums.mpq += previous_weight * plus[1]
            sums.lp += previous_weight * energy(k)
        self.previous = (weight, k, ec) if used else None

        self.stored.append((weight, i, q))
        self.expected = p + 1
        if p == self.plan.n - 1:
            self.hand_off()

    def hand_off(self):
        sums = self.sums
        check_widths(sums)
        if self.packet_start:
            self.restart_tracker()
        coefs = self.update(sums)
        if self.packet_start:
            self.angles[(self.number + 1) & 1] = 0
        self.follows_start = self.packet_start
        clipped = []
        self.symbols.append(correct(self.plan, self.stored, *coefs, clipped))
        self.clipped.append(clipped)
        self.history.append({
            "used_data": self.used_data,
            "data_tones": self.data_tones,
            "phi": self.phi,
            "tm": self.tm,
            "tp": self.tp,
        })
        self.gains = self.gain_step(sums)
        self.expected = 0
        self.number += 1
        self.start_symbol()

    # gain step

    def gain_step(self, sums, measured=True):
        """Gains for the next symbol. `measured` is False only for the step at the enable,
        which follows no symbol."""
        config = self.config

        # noise
        if sums.w > 0:
            mean = min(sums.e // sums.w, COUNTER_MAX)
            self.sigma2 = self.sigma2 + ((mean - self.sigma2) >> config.noise_shift)

        # measurement variance of the phase
        limit = (1 << 32) - 1
        r_phi = min((self.sigma2 << 14) // sums.p, limit) if sums.p else 0

        # phase filter
        a00 = sat32(self.p00 + 2 * self.p01 + self.p11 + config.q_phi)
        a01 = sat32s(self.p01 + self.p11)
        a11 = sat32(self.p11 + config.q_omega)
        den = a00 + r_phi
        if (measured and sums.p == 0) or den == 0:
            k0 = 0
            k1 = 0
        else:
            k0 = min((a00 << 16) // den, 65535)
            k1 = sign(a01) * min((abs(a01) << 16) // den, 32767)
        self.p00 = a00 - ((k0 * a00) >> 16)
        self.p01 = a01 - ((k0 * a01) >> 16)
        self.p11 = max(0, a11 - ((k1 * a01) >> 16))

        # tap filters
        self.qm, self.hm = self.tap_step(self.qm, self.hm, sums.lm)
        self.qp, self.hp = self.tap_step(self.qp, self.hp, sums.lp)
        return k0, k1

    def tap_step(self, covariance, half, level):
        """Covariance and half-weight energy of a tap filter for the next symbol, from the
        pair energy of this one and the half-weight energy that its update used."""
        gain = min((level << 16) // (level + half), 65535) if level else 0
        covariance = min(covariance - ((gain * covariance) >> 16) + self.config.q_tap, TAP_VARIANCE)
        if covariance == 0:
            return covariance, (1 << 32) - 1
        return covariance, min((max(self.sigma2, 1) << 20) // covariance, (1 << 32) - 1)

    # update at the hand-off

    def update(self, sums):
        k0, k1 = self.gains
        parity = self.number & 1

        # phase
        pred = (self.phi + self.omega) % (1 << 24)
        if sums.p > 0:
            lead, inverse = reciprocal(sums.p)
            theta = clamp(rnd(norm(sums.sq, lead + 6) * inverse * 10430, 23), -(1 << 22), 1 << 22)
            meas = ((self.angles[parity] << 14) + theta) % (1 << 24)
            innov = wrap_signed(meas - pred, 24)
            self.phi = (pred + rnd(k0 * innov, 16)) % (1 << 24)
            self.omega = sat(self.omega + rnd(k1 * innov, 16), 24)
        else:
            self.phi = pred

        # taps
        self.tm = self.tap_update(self.tm, sums.mmi, sums.mmq, sums.lm, self.hm)
        self.tp = self.tap_update(self.tp, sums.mpi, sums.mpq, sums.lp, self.hp)

        # coefficients
        c0 = rot(ang(self.phi))
        cm = tuple(sat(-rnd(v, 14), 16) for v in product(c0, self.tm))
        cp = tuple(sat(-rnd(v, 14), 16) for v in product(c0, self.tp))
        self.coefs[parity] = (c0, cm, cp)

        # prediction for symbol n+2
        self.angles[parity] = ang((self.phi + 2 * self.omega) % (1 << 24))
        self.updates += 1
        return c0, cm, cp

    @staticmethod
    def tap_update(tap, real, imag, level, half):
        """The measurement's weight follows its own pair energy against the half-weight
        energy, so a symbol without pairs leaves the tap as it was."""
        if level == 0:
            return tap
        lead, inverse = reciprocal(level + half)
        measured = (sat(rnd(norm(real, lead + 6) * inverse, 17), 16),
                    sat(rnd(norm(imag, lead + 6) * inverse, 17), 16))
        gain = min((norm(level, lead) * inverse) >> 15, 65535)
        return tuple(sat(t + m - rnd(gain * t, 16), 16) for t, m in zip(tap, measured))

    def readback(self):
        return [
            self.phi >> 8,
            self.omega & 0xFFFFFFFF,
            (self.tm[0] & 0xFFFF) | ((self.tm[1] & 0xFFFF) << 16),
            (self.tp[0] & 0xFFFF) | ((self.tp[1] & 0xFFFF) << 16),
            self.sigma2,
            self.updates & 0xFFFF,
        ]


# the block with its registers

class Pnt:
    def __init__(self):
        self.reset()

    def reset(self):
        """Power-up state, as after a core reset."""
        self.registers = {}
        for address, value in Config().writes():
            self.registers[address] = value
        for r in range(len(EHT_RANGES), RANGES):
            self.registers[RANGE_BASE + 4 * r] = 0
        self.enabled = False
        self.errors = 0
        self.drops = 0
        self.fills = 0
        self.saturations = [0] * STREAMS
        self.config = self.config_from_registers()
        self.plan = None
        self.streams = [Stream(self.config, None) for _ in range(STREAMS)]

    def config_from_registers(self):
        regs = self.registers
        nr = regs[PLAN_NR]
        ranges = []
        for r in range(min(nr, RANGES)):
            value = regs[RANGE_BASE + 4 * r]
            ranges.append((value & 0xFFF, (value >> 16) & 0xFFF))
        np = regs[PILOT_NP]
        pilots = [regs[PILOT_BASE + 4 * i] for i in range(min(np, PILOTS))]
        qualify = regs[QUALIFY]
        return Config(ranges, pilots, regs[PILOT_AMP], qualify & 0xF, (qualify >> 8) & 0x7F,
                      regs[NOISE_SHIFT], regs[Q_PHI], regs[Q_OMEGA], regs[Q_TAP])

    # APB

    WRITE_MASKS = {
        PILOT_AMP: 0x3F, QUALIFY: 0x7F0F, NOISE_SHIFT: 0x7, Q_PHI: 0xFFFF,
        Q_OMEGA: 0xFFFF, Q_TAP: 0xFFFF, PLAN_NR: 0x1F, PILOT_NP: 0x7F,
    }

    def write_mask(self, address):
        if address in self.WRITE_MASKS:
            return self.WRITE_MASKS[address]
        if RANGE_BASE <= address < RANGE_BASE + 4 * RANGES:
            return 0x0FFF0FFF
        if PILOT_BASE <= address < PILOT_BASE + 4 * PILOTS:
            return 0xFFF
        return None

    def write(self, address, data):
        """APB write. Returns False where the access ends with pslverr."""
        if address == CTRL:
            if data & 1 and not self.enabled:
                return self.enable()
            if not data & 1 and self.enabled:
                self.disable()
            return True
        if address == ERRORS:
            self.errors &= ~data & 0x1F
            return True
        if (address in (STATUS, DROPS, FILLS, PLAN_INFO) or self.readback_field(address) is not None
                or self.saturations_stream(address) is not None):
            return True
        mask = self.write_mask(address)
        if mask is None or self.enabled:
            return False
        self.registers[address] = data & mask
        return True

    @staticmethod
    def request_raised(cycle, follows=False):
        """Whether an access's request to the core is up when apb_rst_n falls in the given
        cycle of the access (0 is its setup phase). The request is raised at the end of the
        setup phase, or one cycle later for an access that follows another at once."""
        return cycle >= (2 if follows else 1)

    def apb_reset(self, cycle, follows=False, write=None, read=None):
        """APB reset in the given cycle of an access, which is never answered. The core still
        serves an access whose request was raised before the reset: a write, given as
        (address, data), takes effect, and a read, given as its address, clears a saturation
        count all the same. The token that the APB side turns after the reset carries no
        access. Returns whether the core served the access."""
        if (write is None and read is None) or not self.request_raised(cycle, follows):
            return False
        if write is not None:
            self.write(*write)
        else:
            self.read(read)
        return True

    @staticmethod
    def readback_field(address):
        offset = address - READBACK_BASE
        if 0 <= offset < STREAMS * READBACK_STRIDE and offset % 4 == 0:
            field = (offset % READBACK_STRIDE) // 4
            if field < READBACK_FIELDS:
                return offset // READBACK_STRIDE, field
        return None

    @staticmethod
    def saturations_stream(address):
        offset = address - READBACK_BASE
        if 0 <= offset < STREAMS * READBACK_STRIDE and offset % READBACK_STRIDE == 4 * SATURATIONS_FIELD:
            return offset // READBACK_STRIDE
        return None

    def listed(self, address):
        """Whether an access to the address completes without pslverr (reads)."""
        return (address in (CTRL, STATUS, ERRORS, DROPS, FILLS, PLAN_INFO)
                or self.write_mask(address) is not None
                or self.readback_field(address) is not None
                or self.saturations_stream(address) is not None)

    def read(self, address):
        if address == CTRL:
            return int(self.enabled)
        if address == STATUS:
            return int(not self.enabled) | (int(self.enabled) << 1)
        if address == ERRORS:
            return self.errors
        if address == DROPS:
            return self.drops
        if address == FILLS:
            return self.fills
        if address == PLAN_INFO:
            config = self.config_from_registers()
            return (config.n & 0xFFF) | ((config.wps & 0x1FF) << 16)
        if address in self.registers:
            return self.registers[address]
        place = self.readback_field(address)
        if place is not None:
            return self.streams[place[0]].readback()[place[1]]
        stream = self.saturations_stream(address)
        if stream is not None:
            count = self.saturations[stream]
            self.saturations[stream] = 0
            return count
        return 0

    # enable and traffic

    def enable(self):
        config = self.config_from_registers()
        if not N_MIN <= config.n <= N_MAX:
            return False
        self.config = config
        self.plan = Plan(config)
        self.streams = [Stream(config, self.plan) for _ in range(STREAMS)]
        self.saturations = [0] * STREAMS
        self.enabled = True
        return True

    def disable(self):
        for stream in self.streams:
            if stream.abort():
                self.errors |= PARTIAL
        self.enabled = False

    def push(self, stream, bin_index, weight, i, q, first=False):
        if not self.enabled:
            raise RuntimeError("tone offered while the enable is clear")
        flags, drops, fills = self.streams[stream].push(bin_index, weight, i, q, first)
        self.errors |= flags
        self.drops = min(self.drops + drops, COUNTER_MAX)
        self.fills = min(self.fills + fills, COUNTER_MAX)
        return flags

    def readback(self):
        return [value for stream in self.streams for value in stream.readback()]

    def outputs(self, stream):
        return self.streams[stream].symbols

    # The model has no demapper link. Its user passes each corrected tone that leaves the
    # block, in the order of the transfers and the reads, and a clipped one is counted.
    def transfer(self, stream, symbol, position):
        clipped = self.streams[stream].clipped[symbol][position]
        if clipped:
            self.saturations[stream] = min(self.saturations[stream] + 1, COUNTER_MAX)
        return clipped
