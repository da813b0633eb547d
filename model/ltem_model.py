"""Bit-exact reference model of the ltem datapath, stream by stream."""

import bisect
import math
from dataclasses import dataclass, field

TAPS = 8
PHASES = 256
RANGE_STEP_LOG2 = 16
CORDIC_GAIN = 19898

# round(atan(2^-i) / (2*pi) * 2^20)
CORDIC_ANGLES = (
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5,
)

# Register map
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
EVENTS = 0x00C
IRQ_ENABLE = 0x010
RING_LOG2 = 0x014
UP_RING_BASE_LO = 0x018
UP_RING_BASE_HI = 0x01C
DN_RING_BASE_LO = 0x020
DN_RING_BASE_HI = 0x024
SEG_START_LO = 0x040
SEG_START_HI = 0x044
SEG_COMMIT = 0x048
NOISE_SHAPE = 0x050
UP_NOISE_GAIN = 0x054
DN_NOISE_GAIN = 0x058
UP_NOISE_SEED = 0x05C
DN_NOISE_SEED = 0x060
SEGMENT_BASE = 0x080
SEGMENT_STRIDE = 0x040
COEF_BASE = 0x4000
COEF_MACRO_STRIDE = 0x800

SEGMENT_FIELDS = ("base_lo", "base_hi", "d0_lo", "d0_hi", "d1_lo", "d1_hi",
                  "d2_lo", "d2_hi", "d3_lo", "d3_hi", "scale")
STATIC_REGISTERS = (RING_LOG2, UP_RING_BASE_LO, UP_RING_BASE_HI, DN_RING_BASE_LO,
                    DN_RING_BASE_HI, NOISE_SHAPE, UP_NOISE_GAIN, DN_NOISE_GAIN,
                    UP_NOISE_SEED, DN_NOISE_SEED)

# Timing bounds, in periods, for events issued after uplink pulse n
SETUP_COMMIT_SLACK = 2
COMMIT_SLACK = 10
COEF_SLACK = 24
REFILL_PERIODS = 64


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value = wrap(value, bits)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_iq(i_value, q_value):
    return (wrap(i_value, 16) << 16) | wrap(q_value, 16)


def unpack_iq(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


# Range model

@dataclass(frozen=True)
class Segment:
    base: int
    d: tuple
    scale: int

    def __post_init__(self):
        if not 0 <= self.base < 1 << 36:
            raise ValueError("base out of range")
        if not 0 <= self.scale < 1 << 32:
            raise ValueError("scale out of range")
        if len(self.d) != 4 or any(to_signed(x, 64) != x for x in self.d):
            raise ValueError("differences must be four signed 64-bit values")


@dataclass(frozen=True)
class RangePoint:
    q: int
    int_delay: int
    phase: int
    carrier: int


def step_differences(d):
    """Advance the forward differences by one range step, from the old values."""
    return (to_signed(d[0] + d[1], 64), to_signed(d[1] + d[2], 64),
            to_signed(d[2] + d[3], 64), d[3])


def range_offset(d, m):
    """80-bit per-sample accumulator X at sample m of a step."""
    return to_signed((d[0] << RANGE_STEP_LOG2) + m * d[1], 80)


def range_from_offset(segment, x):
    q = wrap((segment.base << 24) + (x >> 38), 60)
    phi = wrap(q * segment.scale, 44)
    return RangePoint(q=q, int_delay=q >> 24, phase=(q >> 16) & 0xFF, carrier=phi >> 28)


def range_point(segment, j):
    d = segment.d
    for _ in range(j >> RANGE_STEP_LOG2):
        d = step_differences(d)
    return range_from_offset(segment, range_offset(d, j & ((1 << RANGE_STEP_LOG2) - 1)))


class RangeAccumulator:
    """Sample-serial form of the range model, as the RTL steps it."""

    def __init__(self, segment):
        self.segment = segment
        self.d = segment.d
        self.m = 0
        self.x = range_offset(self.d, 0)

    def point(self):
        return range_from_offset(self.segment, self.x)

    def advance(self):
        self.m += 1
        if self.m == 1 << RANGE_STEP_LOG2:
            self.m = 0
            self.d = step_differences(self.d)
            self.x = range_offset(self.d, 0)
        else:
            self.x = to_signed(self.x + self.d[1], 80)


# Noise source

def xorshift32(state):
    state ^= wrap(state << 13, 32)
    state ^= state >> 17
    state ^= wrap(state << 5, 32)
    return state


def noise_phases(seed, gain, shape, periods):
    state = seed if seed else 1
    level = 0
    phases = []
    for _ in range(periods):
        total = 0
        for _ in range(4):
            state = xorshift32(state)
            total += state >> 20
        target = (total - 8190) * 256
        level = to_signed(level + ((target - level) >> shape), 24)
        phases.append(wrap((level * gain) >> 22, 16))
    return phases


# Interpolator and rotator

def interpolate(coefs, samples):
    acc_i = sum(h * s[0] for h, s in zip(coefs, samples))
    acc_q = sum(h * s[1] for h, s in zip(coefs, samples))
    return sat16((acc_i + (1 << 14)) >> 15), sat16((acc_q + (1 << 14)) >> 15)


def cordic_rotate(i_value, q_value, theta):
    t = wrap(theta + (1 << 13), 16)
    quadrant = t >> 14
    z = ((t & 0x3FFF) - (1 << 13)) * 16
    if quadrant == 0:
        x, y = i_value, q_value
    elif quadrant == 1:
        x, y = -q_value, i_value
    elif quadrant == 2:
        x, y = -i_value, -q_value
    else:
        x, y = q_value, -i_value

    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        x = to_signed(x, 20)
        y = to_signed(y, 20)

    out_i = sat16((x * CORDIC_GAIN + (1 << 14)) >> 15)
    out_q = sat16((y * CORDIC_GAIN + (1 << 14)) >> 15)
    return out_i, out_q


def output_word(coefs, samples, theta):
    i_value, q_value = interpolate(coefs, samples)
    return pack_iq(*cordic_rotate(i_value, q_value, theta))


# Coefficient memory layout

def coefficient_word_address(macro, address):
    return COEF_BASE + COEF_MACRO_STRIDE * macro + 4 * address


def table_to_words(table, phases=None, taps=TAPS):
    """Coefficient words {(macro, address): word} for the given phases."""
    words = {}
    for p in (range(PHASES) if phases is None else phases):
        for macro in range(taps // 4):
            for j in range(2):
                low = table[p][4 * macro + 2 * j]
                high = table[p][4 * macro + 2 * j + 1]
                words[(macro, 2 * p + j)] = pack_iq(high, low)
    return words


def phase_taps(words, p, taps=TAPS):
    coefs = [0] * taps
    for macro in range(taps // 4):
        for j in range(2):
            high, low = unpack_iq(words.get((macro, 2 * p + j), 0))
            coefs[4 * macro + 2 * j] = low
            coefs[4 * macro + 2 * j + 1] = high
    return coefs


# Register file and stream

@dataclass
class SegmentLoad:
    candidates: list
    segments: tuple


@dataclass
class CoefWrite:
    first: int
    last: int
    key: tuple
    old: int
    new: int


@dataclass
class Expectation:
    outputs: list
    alternatives: dict = field(default_factory=dict)

    def alt_triples(self):
        triples = []
        for (leg, n), words in sorted(self.alternatives.items()):
            for word in sorted(words):
                triples.append((leg, n, word))
        return triples


class RegisterFile:
    def __init__(self, taps=TAPS):
        self.taps = taps
        self.values = {}
        self.coef = {}

    def read(self, address):
        return self.values.get(address, 0)

    def segment(self, leg):
        offset = SEGMENT_BASE + SEGMENT_STRIDE * leg
        field_value = {name: self.read(offset + 4 * i) for i, name in enumerate(SEGMENT_FIELDS)}
        base = field_value["base_lo"] | (field_value["base_hi"] & 0xF) << 32
        d = tuple(to_signed(field_value[f"d{k}_lo"] | field_value[f"d{k}_hi"] << 32, 64)
                  for k in range(4))
        return Segment(base=base, d=d, scale=field_value["scale"])

    def start(self):
        return self.read(SEG_START_LO) | (self.read(SEG_START_HI) & 0xFF) << 32

    @staticmethod
    def is_segment_register(address):
        return (address in (SEG_START_LO, SEG_START_HI)
                or SEGMENT_BASE <= address < SEGMENT_BASE + 2 * SEGMENT_STRIDE)

    def coef_key(self, address):
        offset = address - COEF_BASE
        macro, address_in_macro = divmod(offset, COEF_MACRO_STRIDE)
        if offset < 0 or offset % 4 or macro >= self.taps // 4:
            return None
        return macro, address_in_macro // 4

    def write(self, address, data):
        key = self.coef_key(address)
        if key is not None:
            self.coef[key] = wrap(data, 32)
        else:
            self.values[address] = wrap(data, 32)
        return key


class StreamModel:
    """Expected output words of both legs for a case: SETUP, INPUT and EVENTS."""

    def __init__(self, setup, inputs, events, periods, taps=TAPS, repeat_inputs=False):
        self.taps = taps
        self.periods = periods
        self.inputs = [list(inputs[0]), list(inputs[1])]
        self.repeat_inputs = repeat_inputs
        self.loads = []
        self.coef_writes = []
        regs = RegisterFile(taps)
        running = False

        for address, data in setup:
            if address == SEG_COMMIT:
                self._commit(regs, 0, SETUP_COMMIT_SLACK)
                continue
            if running and address in STATIC_REGISTERS:
                raise ValueError("static register written while running")
            regs.write(address, data)
            if address == CONTROL:
                running = bool(data & 1)
        if not running:
            raise ValueError("SETUP must end with CONTROL.run = 1")
        self.base_words = dict(regs.coef)
        self.noise = [
            noise_phases(regs.read(UP_NOISE_SEED), regs.read(UP_NOISE_GAIN) & 0xFFFF,
                         regs.read(NOISE_SHAPE) & 0xF, periods),
            noise_phases(regs.read(DN_NOISE_SEED), regs.read(DN_NOISE_GAIN) & 0xFFFF,
                         regs.read(NOISE_SHAPE) & 0xF, periods),
        ]

        previous = -1
        for n, address, data in events:
            if n < previous:
                raise ValueError("events must be sorted by period")
            previous = n
            self._event(regs, n, address, data)

    def _pending_until(self):
        if not self.loads:
            return -1
        return max(self.loads[-1].candidates) + 2

    def _commit(self, regs, n, slack):
        if n < self._pending_until():
            raise ValueError(f"commit at period {n} while a commit may be pending")
        start = regs.start()
        candidates = sorted({max(start, a + 2) for a in range(n, n + slack + 1)})
        self.loads.append(SegmentLoad(candidates, (regs.segment(0), regs.segment(1))))

    def _event(self, regs, n, address, data):
        if address == SEG_COMMIT:
            self._commit(regs, n, COMMIT_SLACK)
            return
        if address in STATIC_REGISTERS or address == CONTROL:
            raise ValueError(f"register {address:#x} is static while running")
        if regs.is_segment_register(address) and n < self._pending_until():
            raise ValueError(f"segment write at period {n} while a commit may be pending")
        old = dict(regs.coef)
        key = regs.write(address, data)
        if key is None:
            return
        write = CoefWrite(first=n + 1, last=n + COEF_SLACK, key=key,
                          old=old.get(key, 0), new=regs.coef[key])
        for other in self.coef_writes:
            if write.first <= other.last:
                raise ValueError("coefficient write windows overlap")
        self.coef_writes.append(write)

    # Scenario evaluation

    def _schedule(self, leg, load_periods):
        return [(period, load.segments[leg]) for period, load in zip(load_periods, self.loads)]

    def _range(self, schedule, n):
        index = bisect.bisect_right([period for period, _ in schedule], n) - 1
        if index < 0:
            return None
        period, segment = schedule[index]
        return range_point(segment, n - period)

    def _words_at(self, n, apply_periods):
        words = dict(self.base_words)
        for write, apply in zip(self.coef_writes, apply_periods):
            if apply <= n:
                words[write.key] = write.new
        return words

    def _sample(self, leg, position):
        if self.repeat_inputs and position >= 0 and self.inputs[leg]:
            return unpack_iq(self.inputs[leg][position % len(self.inputs[leg])])
        if 0 <= position < len(self.inputs[leg]):
            return unpack_iq(self.inputs[leg][position])
        return 0, 0

    def evaluate(self, leg, load_periods, apply_periods, first=0, last=None):
        """Output word and ALT-zero flag of periods first..last for one schedule."""
        last = self.periods - 1 if last is None else last
        schedule = self._schedule(leg, load_periods)
        results = {}
        previous_window = None
        refill_until = -1
        for n in range(max(0, first - REFILL_PERIODS), last + 1):
            point = self._range(schedule, n)
            if point is None:
                previous_window = None
                if n >= first:
                    results[n] = (0, False)
                continue

            newest = n - point.int_delay + self.taps // 2 - 1
            if previous_window is None:
                refill_until = n + REFILL_PERIODS - 1
            elif not 0 <= newest - previous_window <= 2:
                # Both staging pointers cross a long jump at about eight positions per period
                refill_until = n + REFILL_PERIODS + abs(newest - previous_window) // 4 - 1
            previous_window = newest
            if n < first:
                continue

            oldest = newest - (self.taps - 1)
            if oldest < 0:
                results[n] = (0, False)
                continue
            samples = [self._sample(leg, position) for position in range(oldest, newest + 1)]
            coefs = phase_taps(self._words_at(n, apply_periods), point.phase, self.taps)
            theta = wrap(self.noise[leg][n] - point.carrier, 16)
            word = output_word(coefs, samples, theta)
            results[n] = (word, n <= refill_until)
        return results

    def selected_phases(self):
        """Every phase that any candidate schedule can select, on either leg."""
        phases = set()
        for leg in range(2):
            for index, load in enumerate(self.loads):
                for candidate in load.candidates:
                    periods = [l.candidates[0] for l in self.loads]
                    periods[index] = candidate
                    schedule = self._schedule(leg, periods)
                    for n in range(self.periods):
                        point = self._range(schedule, n)
                        if point is not None:
                            phases.add(point.phase)
        return phases

    def expect(self, first=0):
        """Outputs from period `first` on; earlier periods are left at zero and not evaluated."""
        base_loads = [load.candidates[0] for load in self.loads]
        base_applies = [write.first for write in self.coef_writes]
        outputs = [[0] * self.periods for _ in range(2)]
        alternatives = {}

        def add_alternatives(leg, results):
            for n, (word, may_be_zero) in results.items():
                for value in ((word, 0) if may_be_zero else (word,)):
                    if value != outputs[leg][n]:
                        alternatives.setdefault((leg, n), set()).add(value)

        for leg in range(2):
            base = self.evaluate(leg, base_loads, base_applies, first=first)
            for n, (word, _) in base.items():
                outputs[leg][n] = word
            add_alternatives(leg, base)

            for index, load in enumerate(self.loads):
                for candidate in load.candidates[1:]:
                    periods = list(base_loads)
                    periods[index] = candidate
                    add_alternatives(leg, self.evaluate(leg, periods, base_applies,
                                                        first=max(first, load.candidates[0])))

            for index, write in enumerate(self.coef_writes):
                applies = list(base_applies)
                applies[index] = write.last + 1
                if write.last >= first:
                    add_alternatives(leg, self.evaluate(leg, base_loads, applies,
                                                        first=max(first, write.first), last=write.last))

        return Expectation(outputs=outputs, alternatives=alternatives)
