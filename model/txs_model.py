# ============================================================================
# txs_model.py
# Bit-exact reference model of the transmit shaper
# ============================================================================

import dataclasses
import json
import math
import pathlib

# ============================================================================
# Sizes and codes
# ============================================================================

LANES = 12
TAPS = 12
DIMENSIONS = 8
LATENCY = 10
SRAM_WORDS = 256
WORD_MASK = (1 << 128) - 1

NOP, WRITE, LOAD, SWAP, MODE, RESUME, BIST, CLEAR = range(8)

REASON_BUSY = 1
REASON_SEQ_BUSY = 2
REASON_PROTECTED = 3
REASON_INVALID_SET = 4
REASON_RESUME = 5
REASON_OPCODE = 6

BUSY_WRITE = 2
BUSY_BROADCAST = 5
BUSY_LOAD = 24
BUSY_SWAP = 12
BUSY_BIST = 1544

# Register map
ID = 0x00
STATUS = 0x01
DROPS = 0x02
SETS = 0x03
VALID = 0x04
BIST_A = 0x08
BIST_B = 0x10
ID_NAME = 0x545853
REVISION = 0x40
ID_VALUE = ID_NAME << 8 | REVISION

# STATUS bits
READY = 1 << 0
SEQ_BUSY = 1 << 1
MODE_100G = 1 << 2
SW_OFF_REQ = 1 << 3
SW_OFF_ACK = 1 << 4
ACK_HIGH_TIMEOUT = 1 << 5
ACK_LOW_TIMEOUT = 1 << 6
SEQ_STATE = 0xF << 8
UPPER_RUNNING = 1 << 12
DROP_ERROR = 1 << 13
ENGINE_BUSY = 1 << 14
BIST_A_RUNNING = 1 << 15
BIST_B_RUNNING = 1 << 16
BIST_A_DONE = 1 << 17
BIST_B_DONE = 1 << 18
BIST_A_FAIL = 1 << 19
BIST_B_FAIL = 1 << 20
RETURN_WAIT = 1 << 21
COMMANDED_100G = 1 << 22

SEQUENCER_BITS = (READY | SEQ_BUSY | MODE_100G | SW_OFF_REQ | SW_OFF_ACK
                  | ACK_HIGH_TIMEOUT | ACK_LOW_TIMEOUT | SEQ_STATE | RETURN_WAIT)
CORE_BITS = (UPPER_RUNNING | DROP_ERROR | ENGINE_BUSY | BIST_A_RUNNING
             | BIST_B_RUNNING | BIST_A_DONE | BIST_B_DONE | BIST_A_FAIL
             | BIST_B_FAIL | COMMANDED_100G)

# Sequencer states
ON, CLAMP, RESET, STOP, REQ_OFF, OFF, REQ_ON, WAKE, UNRESET, RELOAD = range(10)

# Length of WAKE in mgmt_clk cycles, from release 1.3 on
WAKE_CYCLES = 256

REGULATOR_NORMAL, REGULATOR_STUCK_LOW, REGULATOR_STUCK_HIGH = range(3)

# Bench clocks in units of 0.1 ps. The core period is the one in the
# design's clock list unless set_clock_period() gives another, which the
# bench then takes through +period_ns.
DESIGN = pathlib.Path(__file__).resolve().parents[1] / 'designs' / 'txs_top.json'
MGMT_PERIOD = 64000
INF = math.inf


def period_units(period_ns):
    """A period in ns as a whole number of 0.1 ps"""
    units = round(period_ns * 10000)
    if units <= 0 or abs(units - period_ns * 10000) > 1e-6:
        raise ValueError('period %r ns is not a whole number of 0.1 ps' % period_ns)
    return units


def design_clock_period(design=DESIGN):
    """Period of clk in the design's clock list, in 0.1 ps"""
    clocks = [clock for clock in json.loads(pathlib.Path(design).read_text())['clocks']
              if clock['port'] == 'clk']
    if len(clocks) != 1:
        raise ValueError('%s lists clk %d times' % (design, len(clocks)))
    return period_units(clocks[0]['period_ns'])


CLK_PERIOD = design_clock_period()

# Status copies of core state may be 16 mgmt cycles old, so a read waits 20.
COPY_AGE = 20 * MGMT_PERIOD

# A management reset takes effect 16.0 to 22.4 ns after its record, widened here.
MGMT_RESET_DELAY = (150000, 230000)

# A core reset reaches the sequencer at edge R, then crosses into mgmt_clk.
def core_reset_delay():
    return (2 * CLK_PERIOD, 2 * CLK_PERIOD + 5 * MGMT_PERIOD)


CORE_RESET_DELAY = core_reset_delay()


def set_clock_period(period):
    """Core period in 0.1 ps for every later scenario"""
    global CLK_PERIOD, CORE_RESET_DELAY
    if not isinstance(period, int) or period <= 0:
        raise ValueError('period %r is not a whole number of 0.1 ps' % (period,))
    CLK_PERIOD = period
    CORE_RESET_DELAY = core_reset_delay()

# Words after a management reset record whose dimensions 4 to 7 are not compared
MGMT_RESET_WINDOW = 64

# Shortest reset, in mgmt_clk cycles, for either pin
RESET_MGMT_CYCLES = 8


class ScenarioError(Exception):
    """Scenario outcome not fixed by the contract"""


# ============================================================================
# Arithmetic
# ============================================================================

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def saturate8(value):
    return max(-128, min(127, value))


def shift_round(value, shift):
    if shift:
        value += 1 << (shift - 1)
    return value >> shift


def scale(value, shift):
    return saturate8(shift_round(value, shift))


def precode(symbols, carry):
    """Precoded word and carry, in the prefix form"""
    precoded = []
    prefix = 0
    for lane, symbol in enumerate(symbols):
        prefix = symbol - prefix
        sign = 1 if lane % 2 else -1
        precoded.append((prefix + sign * carry) % 4)
    return precoded, precoded[-1]


def amplitude(symbol):
    return 2 * symbol - 3


@dataclasses.dataclass(frozen=True)
class TapSet:
    h: tuple = (0,) * TAPS
    c: tuple = (0, 0, 0)
    s: int = 0
    p: int = 0

    @classmethod
    def from_word(cls, word):
        h = tuple(signed8(word >> (8 * k)) for k in range(TAPS))
        c = tuple(signed8(word >> (96 + 8 * k)) for k in range(3))
        return cls(h, c, (word >> 120) & 0xF, (word >> 124) & 0xF)

    def word(self):
        value = 0
        for k, tap in enumerate(self.h):
            value |= (tap & 0xFF) << (8 * k)
        for k, tap in enumerate(self.c):
            value |= (tap & 0xFF) << (96 + 8 * k)
        return value | (self.s & 0xF) << 120 | (self.p & 0xF) << 124


ZERO_TAPS = TapSet()


class Tile:
    def __init__(self):
        self.shadow = ZERO_TAPS
        self.active = ZERO_TAPS
        self.carry = 0
        self.amplitudes = [0] * (TAPS - 1)
        self.samples = [0, 0]

    def load(self, taps):
        self.shadow = taps

    def swap(self):
        self.active = self.shadow

    def at_reset_state(self):
        return (self.carry == 0 and not any(self.amplitudes)
                and not any(self.samples))

    def shape(self, symbols):
        taps = self.active
        precoded, self.carry = precode(symbols, self.carry)
        amplitudes = [amplitude(b) for b in precoded]
        history = self.amplitudes + amplitudes
        shaped = []
        for n in range(LANES):
            window = history[n:n + TAPS]
            accumulator = sum(h * a for h, a in zip(taps.h, reversed(window)))
            shaped.append(scale(accumulator, taps.s))
        samples = self.samples + shaped
        c0, c1, c2 = taps.c
        output = [scale(c0 * samples[n + 2] + c1 * samples[n + 1] + c2 * samples[n], taps.p)
                  for n in range(LANES)]
        self.amplitudes = history[-(TAPS - 1):]
        self.samples = samples[-2:]
        return output


# ============================================================================
# Tile ports
# ============================================================================

TILE_LATENCY = 8
SWAP_GUARD = 8
BEATS = 4


class TilePorts:
    """Cycle model of one txs_tile at its own ports"""

    def __init__(self):
        self.clear()

    def clear(self):
        self.tile = Tile()
        self.beats = [0] * BEATS
        self.guard = 0
        self.flight = [None] * TILE_LATENCY

    def shadow_word(self):
        return sum(beat << (32 * index) for index, beat in enumerate(self.beats))

    def cycle(self, rst_n, sym_valid, sym_data, tap_data, tap_addr, tap_write, tap_swap):
        """Samples that leave in this cycle (None if none), then the clock edge"""
        leaving = self.flight[-1]
        if not rst_n:
            self.clear()
            return leaving

        # Beats in the cycles after a swap are ignored
        if tap_write and not self.guard:
            self.beats[tap_addr & 3] = tap_data & 0xFFFFFFFF
            self.tile.load(TapSet.from_word(self.shadow_word()))
        if self.guard:
            self.guard -= 1
        if tap_swap:
            self.tile.swap()
            self.guard = SWAP_GUARD

        word = self.tile.shape(symbols_of(sym_data, 0)) if sym_valid else None
        self.flight = [word] + self.flight[:-1]
        return leaving


# ============================================================================
# Bus fields
# ============================================================================

def symbols_of(data, dimension):
    word = data >> (2 * LANES * dimension)
    return [(word >> (2 * lane)) & 3 for lane in range(LANES)]


def pack_samples(samples):
    value = 0
    for dimension, lanes in enumerate(samples):
        for lane, sample in enumerate(lanes):
            value |= (sample & 0xFF) << (8 * (LANES * dimension + lane))
    return value


def unpack_samples(value):
    return [[signed8(value >> (8 * (LANES * dimension + lane))) for lane in range(LANES)]
            for dimension in range(DIMENSIONS)]


@dataclasses.dataclass(frozen=True)
class Packet:
    opcode: int
    dimension: int
    broadcast: bool
    tap_set: int
    mode_100g: bool
    bist_a: bool
    bist_b: bool
    tap_word: int


def decode_packet(data):
    return Packet(opcode=data & 0xF,
                  dimension=(data >> 4) & 7,
                  broadcast=bool((data >> 7) & 1),
                  tap_set=(data >> 8) & 0x3F,
                  mode_100g=bool((data >> 16) & 1),
                  bist_a=bool((data >> 17) & 1),
                  bist_b=bool((data >> 18) & 1),
                  tap_word=(data >> 64) & WORD_MASK)


def encode_packet(opcode, dimension=0, broadcast=False, tap_set=0, mode_100g=False,
                  bist_a=False, bist_b=False, tap_word=0):
    return (opcode & 0xF | (dimension & 7) << 4 | int(broadcast) << 7
            | (tap_set & 0x3F) << 8 | int(mode_100g) << 16 | int(bist_a) << 17
            | int(bist_b) << 18 | (tap_word & WORD_MASK) << 64)


# ============================================================================
# SRAM and memory BIST
# ============================================================================

class Sram:
    def __init__(self):
        self.words = [None] * SRAM_WORDS
        self.stuck = {}

    def inject(self, address, bit, value):
        self.stuck[(address, bit)] = value

    def write(self, address, value):
        self.words[address] = value

    def read(self, address):
        value = self.words[address]
        for (stuck_address, bit), level in self.stuck.items():
            if stuck_address == address and value is not None:
                value = value | (1 << bit) if level else value & ~(1 << bit)
        return value


@dataclasses.dataclass
class BistResult:
    address: int = 0
    phase: int = 0
    syndrome: int = 0
    count: int = 0

    @property
    def failed(self):
        return self.count > 0

    def registers(self):
        """BIST_x, then SYN0 to SYN3"""
        summary = self.address | self.phase << 8 | self.count << 16
        return [summary] + [(self.syndrome >> (32 * k)) & 0xFFFFFFFF for k in range(4)]


def march(sram):
    """MATS++ over one SRAM"""
    result = BistResult()

    def check(address, expected, phase):
        word = sram.read(address)
        if word == expected:
            return
        if result.count == 0:
            result.address = address
            result.phase = phase
            result.syndrome = word ^ expected
        result.count = min(result.count + 1, 0xFFFF)

    for address in range(SRAM_WORDS):
        sram.write(address, 0)
    for address in range(SRAM_WORDS):
        check(address, 0, 1)
        sram.write(address, WORD_MASK)
    for address in reversed(range(SRAM_WORDS)):
        check(address, WORD_MASK, 2)
        sram.write(address, 0)
        check(address, 0, 3)
    return result


# ============================================================================
# Time
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Time:
    """A clk edge within an epoch"""
    epoch: int
    offset: int

    def after(self, amount):
        return Time(self.epoch, self.offset + amount)


class Clock:
    """Epochs of exact clk time, separated by bounded waits"""

    def __init__(self):
        self.lengths = []
        self.waits = []
        self.now = Time(0, 0)

    def tick(self):
        self.now = self.now.after(CLK_PERIOD)

    def wait(self, shortest, longest):
        self.lengths.append(self.now.offset)
        self.waits.append((max(0, shortest), longest))
        self.now = Time(len(self.lengths), 0)

    def difference(self, later, earlier):
        """Interval of later - earlier"""
        if later.epoch < earlier.epoch:
            low, high = self.difference(earlier, later)
            return -high, -low
        low = high = later.offset - earlier.offset
        for epoch in range(earlier.epoch, later.epoch):
            low += self.lengths[epoch] + self.waits[epoch][0]
            high += self.lengths[epoch] + self.waits[epoch][1]
        return low, high

    def before(self, first, second):
        """True if surely before, False if surely not, else None"""
        low, high = self.difference(second, first)
        if low > 0:
            return True
        if high <= 0:
            return False
        return None


# ============================================================================
# Power sequencer
# ============================================================================

@dataclasses.dataclass(frozen=True)
class Phase:
    state: int
    req: int = 0
    ack: object = 0
    mode_100g: int = 0
    high_timeout: int = 0
    low_timeout: int = 0
    return_wait: int = 0
    settling: bool = False

    def status(self):
        value = (self.state << 8 | self.req << 3 | self.mode_100g << 2
                 | self.high_timeout << 5 | self.low_timeout << 6 | self.return_wait << 21)
        if self.state == ON:
            value |= READY
        if self.state not in (ON, OFF):
            value |= SEQ_BUSY
        known = SEQUENCER_BITS
        if self.ack is None:
            known &= ~SW_OFF_ACK
        else:
            value |= self.ack << 4
        return value, known

    def with_(self, **changes):
        return dataclasses.replace(self, **changes)


@dataclasses.dataclass
class Span:
    """Timeline phase, times relative to the base"""
    phase: Phase
    entry: tuple
    exit: tuple
    shortest: float


class Sequencer:
    """Event-level power sequencer with bounded phase times"""

    def __init__(self, model):
        self.model = model
        self.regulator = REGULATOR_NORMAL
        self.delay = 20
        self.base = Time(0, 0)
        self.anchor = Phase(ON)
        self.entry = (-INF, 0)
        self.exit_override = None
        self.floor = -INF
        self.arrival = None
        self.release = None
        self.restart_end = None

    # Relative times
    def relative(self, time):
        return self.model.clock.difference(time, self.base)

    def relative_span(self, span):
        time, low, high = span
        offset_low, offset_high = self.relative(time)
        return offset_low + low, offset_high + high

    # Acknowledge level seen when req has been steady for long
    def steady_ack(self, req):
        if self.regulator == REGULATOR_STUCK_LOW:
            return 0
        if self.regulator == REGULATOR_STUCK_HIGH:
            return 1
        return req

    def handshake_time(self):
        return ((self.delay - 1) * MGMT_PERIOD, (self.delay + 3) * MGMT_PERIOD)

    # Timeline from the anchor under the present inputs
    def timeline(self):
        model = self.model
        spans = []
        phase = self.anchor
        entry = self.entry
        floor = self.floor
        held_pending = model.held
        for index in range(64):
            kind, following, shortest, longest = self.step(phase, held_pending)
            if index == 0 and self.exit_override is not None:
                exit_time = self.exit_override
                shortest = 0
            elif kind == 'end':
                exit_time = (INF, INF)
            elif kind == 'read':
                arrival = (-INF, -INF) if self.arrival is None else self.relative_span(self.arrival)
                exit_time = (max(entry[0], arrival[0]), max(entry[1], arrival[1]) + MGMT_PERIOD)
            elif kind == 'release':
                release = self.relative_span(self.release)
                exit_time = (max(entry[0] + shortest, release[0]),
                             max(entry[1] + longest, release[1]))
            else:
                exit_time = (entry[0] + shortest, entry[1] + longest)
            exit_time = (max(exit_time[0], floor), max(exit_time[1], floor))
            spans.append(Span(phase, entry, exit_time, shortest))
            if kind == 'end':
                return spans
            if phase.state == ON:
                held_pending = False
            phase = following
            entry = exit_time
            floor = -INF
        raise AssertionError('sequencer timeline does not settle')

    def step(self, phase, held_pending):
        """Exit kind, next phase and duration bounds"""
        model = self.model
        mgmt = MGMT_PERIOD
        timeouts = dict(high_timeout=phase.high_timeout, low_timeout=phase.low_timeout)
        state = phase.state
        if phase.settling:
            return 'timed', phase.with_(settling=False, ack=self.steady_ack(phase.req)), 0, 0
        if state == ON:
            if not (model.commanded_100g or held_pending):
                return 'end', None, 0, 0
            return 'read', Phase(CLAMP, mode_100g=1, ack=self.steady_ack(0), **timeouts), 0, 0
        if state in (CLAMP, RESET):
            return 'timed', phase.with_(state=state + 1), 4 * mgmt, 5 * mgmt
        if state == STOP:
            return ('timed', phase.with_(state=REQ_OFF, req=1, ack=self.steady_ack(0)),
                    4 * mgmt, 5 * mgmt)
        if state == REQ_OFF:
            if phase.ack == 1:
                return ('timed', Phase(OFF, req=1, ack=1, mode_100g=int(model.commanded_100g),
                                       **timeouts), 0, mgmt)
            if self.regulator == REGULATOR_STUCK_HIGH:
                return 'timed', phase.with_(ack=1), 0, 3 * mgmt
            if self.regulator == REGULATOR_STUCK_LOW:
                if phase.high_timeout:
                    return 'end', None, 0, 0
                return 'timed', phase.with_(high_timeout=1), 1023 * mgmt, 1025 * mgmt
            shortest, longest = self.handshake_time()
            return 'timed', phase.with_(ack=1), shortest, longest
        if state == OFF:
            if model.commanded_100g:
                return 'end', None, 0, 0
            return 'read', Phase(REQ_ON, ack=self.steady_ack(1), **timeouts), 0, 0
        if state == REQ_ON:
            if phase.ack == 0:
                return 'timed', phase.with_(state=WAKE), 0, mgmt
            if self.regulator == REGULATOR_STUCK_LOW:
                return 'timed', phase.with_(ack=0), 0, 3 * mgmt
            if self.regulator == REGULATOR_STUCK_HIGH:
                if phase.low_timeout:
                    return 'end', None, 0, 0
                return 'timed', phase.with_(low_timeout=1), 1023 * mgmt, 1025 * mgmt
            shortest, longest = self.handshake_time()
            return 'timed', phase.with_(ack=0), shortest, longest
        if state == WAKE:
            return 'timed', phase.with_(state=UNRESET), WAKE_CYCLES * mgmt, (WAKE_CYCLES + 1) * mgmt
        if state == UNRESET:
            waits = not model.return_words_valid() or self.release is not None
            return 'timed', phase.with_(state=RELOAD, return_wait=int(waits)), 4 * mgmt, 5 * mgmt
        if state == RELOAD and phase.return_wait:
            if not model.return_words_valid():
                return 'end', None, 0, 0
            if self.release is None:
                return 'timed', phase.with_(return_wait=0), mgmt, 3 * mgmt
            return 'release', phase.with_(return_wait=0), mgmt, 3 * mgmt
        if state == RELOAD:
            if model.records_empty():
                reload = (0, 8 * CLK_PERIOD)
            else:
                reload = (24 * CLK_PERIOD, 120 * CLK_PERIOD)
            return ('timed', Phase(ON, ack=self.steady_ack(0), **timeouts),
                    reload[0] + mgmt, reload[1] + 6 * mgmt)
        raise AssertionError(state)

    # Queries
    def possible(self, time, before=0, spans=None):
        """Phases that may hold in [time - before, time]"""
        spans = spans if spans is not None else self.timeline()
        low, high = self.relative(time)
        low -= before
        return [index for index, span in enumerate(spans)
                if span.entry[0] <= high and span.exit[1] >= low]

    def core_view(self, time, field):
        """Ready (field 0) or busy (field 1) seen by the core"""
        spans = self.timeline()
        lag = MGMT_PERIOD + 6 * CLK_PERIOD
        views = {(spans[index].phase.state == ON, spans[index].phase.state not in (ON, OFF))[field]
                 for index in self.possible(time, lag, spans)}
        if len(views) != 1:
            raise ScenarioError('the core view of the sequencer is not fixed at this point')
        return views.pop()

    def status(self, time, before=3 * MGMT_PERIOD):
        spans = self.timeline()
        phases = [spans[index].phase.status() for index in self.possible(time, before, spans)]
        value, known = merge_predictions(phases)
        if self.exit_override == (INF, INF):
            value, known = self.held_ack(time, before, value, known)
        copies = [(spans[index].phase.return_wait << 21, RETURN_WAIT)
                  for index in self.possible(time, COPY_AGE, spans)]
        wait_value, wait_known = merge_predictions(copies)
        known = known & ~RETURN_WAIT | wait_known
        return value & ~RETURN_WAIT | wait_value, known

    def held_ack(self, time, before, value, known):
        """Acknowledge while a reset holds the sequencer in REQ_OFF.

        The request is high from the reset on, so the regulator may answer
        before the release, and the synchronized acknowledge shows it.
        """
        phase = self.anchor
        steady = self.steady_ack(phase.req)
        if phase.ack is None or phase.ack == steady:
            return value, known
        earliest, latest = self.held_answer()
        low, high = self.relative(time)
        if high < earliest:
            return value, known
        if low - before > latest:
            return value & ~SW_OFF_ACK | steady << 4, known
        return value & ~SW_OFF_ACK, known & ~SW_OFF_ACK

    def held_answer(self):
        """Bounds of the acknowledge change that a reset of the sequencer started"""
        if self.regulator == REGULATOR_NORMAL:
            shortest, longest = self.handshake_time()
        else:
            shortest, longest = 0, 3 * MGMT_PERIOD
        # A request already high before the reset may be answered at any time
        if self.model.prior[0]:
            shortest = 0
        return self.entry[0] + shortest, self.entry[1] + longest

    def restarting(self, time):
        """True if a reset recorded earlier may not have reached the sequencer yet"""
        if self.restart_end is None:
            return False
        return self.model.clock.before(time, self.restart_end) is not False

    # Changes
    def advance(self, time):
        """Drop the phases that have surely ended"""
        spans = self.timeline()
        indices = self.possible(time, 0, spans)
        if not indices:
            raise AssertionError('no sequencer phase holds at this time')
        first = min(indices)
        for span in spans[:first]:
            self.passed(span.phase)
        if first:
            span = spans[first]
            self.anchor = span.phase
            self.entry = span.entry
            self.exit_override = None
            self.floor = -INF

    def passed(self, phase):
        model = self.model
        if phase.state == ON:
            model.held = False
        if phase.state == RELOAD and not phase.return_wait:
            model.reload_upper_tiles()
            self.release = None

    def hold(self, index, time):
        """Anchor on a phase known to hold at time"""
        spans = self.timeline()
        for span in spans[:index]:
            self.passed(span.phase)
        self.base = time
        self.anchor = spans[index].phase
        self.entry = (-INF, 0)
        self.exit_override = None
        self.floor = -INF

    def rebase(self, index, time, observed, fresh=False):
        """Anchor on a phase seen in a status read that ended at time.

        A phase that began during the polling is seen within one poll of its
        start, which bounds its entry as well as its exit.
        """
        self.hold(index, time)
        earliest = -(observed + 3 * MGMT_PERIOD) if fresh else -INF
        self.entry = (earliest, -MGMT_PERIOD)
        self.floor = -observed

    def change_mode(self, time, update):
        """Mode command that must not race a sequencer read"""
        spans = self.timeline()
        high = self.relative(time)[1] + 5 * MGMT_PERIOD
        first_on = self.first_on(spans)
        reads = []
        for index in range(min(self.possible(time, 0, spans)), len(spans)):
            span = spans[index]
            if span.entry[0] > high:
                break
            if span.phase.state in (ON, OFF):
                first = index == first_on
                leaves = self.step(span.phase, self.model.held and first)[0] != 'end'
                reads.append((span.phase, first, leaves))
        update()
        for phase, first, leaves_old in reads:
            leaves_new = self.step(phase, self.model.held and first)[0] != 'end'
            if leaves_old and not leaves_new:
                raise ScenarioError('a mode command races a sequencer read')
        self.note_arrival(time)

    def note_arrival(self, time):
        arrival = (time, MGMT_PERIOD, 5 * MGMT_PERIOD)
        if self.arrival is not None:
            earlier, low, latest = self.arrival
            since = self.model.clock.difference(time, earlier)[1]
            if since < latest:
                arrival = (earlier, low, since + 5 * MGMT_PERIOD)
        self.arrival = arrival

    @staticmethod
    def first_on(spans):
        for index, span in enumerate(spans):
            if span.phase.state == ON:
                return index
        return None

    def settled_phase(self, time):
        spans = self.timeline()
        indices = self.possible(time, 3 * MGMT_PERIOD, spans)
        if len(indices) != 1 or spans[indices[0]].exit[0] != INF:
            raise ScenarioError('the sequencer is not settled at this point')
        return spans[indices[0]].phase

    def set_regulator(self, time, mode, delay):
        phase = self.settled_phase(time)
        self.regulator = mode
        self.delay = delay
        self.base = time
        self.entry = (-INF, 0)
        self.floor = -INF
        self.exit_override = None
        longest = (delay + 3) * MGMT_PERIOD if mode == REGULATOR_NORMAL else 3 * MGMT_PERIOD
        if phase.state in (REQ_OFF, REQ_ON):
            self.anchor = phase
            self.exit_override = (0, longest)
        elif self.steady_ack(phase.req) != phase.ack:
            self.anchor = phase.with_(ack=None, settling=True)
            self.exit_override = (0, longest)
        else:
            self.anchor = phase

    def restart(self, time, entry, prior_ack):
        """Reset into REQ_OFF, held until release"""
        self.restart_end = time.after(entry[1])
        self.base = time
        self.anchor = Phase(REQ_OFF, req=1, ack=prior_ack)
        self.entry = entry
        self.exit_override = (INF, INF)
        self.floor = -INF
        self.arrival = None
        self.release = None

    def released(self, time, release, prior):
        low, high = self.relative(time)
        release = (low + release[0], high + release[1])
        mgmt = MGMT_PERIOD
        prior_req, prior_ack = prior
        if prior_ack == 1 or self.regulator == REGULATOR_STUCK_HIGH:
            self.anchor = self.anchor.with_(ack=1)
            self.exit_override = (release[0], release[1] + 4 * mgmt)
            return
        if self.regulator == REGULATOR_STUCK_LOW:
            self.anchor = self.anchor.with_(ack=0)
            self.entry = release
            self.exit_override = None
            return
        handshake = self.handshake_time()
        latest = max(self.entry[1] + handshake[1], release[1] + 3 * mgmt)
        if prior_ack is None or prior_req:
            earliest = release[0]
        else:
            earliest = max(self.entry[0] + handshake[0], release[0])
        self.exit_override = (earliest, latest)


def covering_clk_cycles(mgmt_cycles):
    """Fewest whole clk cycles that last mgmt_cycles of mgmt_clk"""
    return -(-mgmt_cycles * MGMT_PERIOD // CLK_PERIOD)


def copied_fields(address):
    """Bits of a register that come from the status copies"""
    if address == STATUS:
        return CORE_BITS | RETURN_WAIT
    if address in (DROPS, SETS, VALID) or BIST_A <= address <= BIST_A + 4 or BIST_B <= address <= BIST_B + 4:
        return 0xFFFFFFFF
    return 0


COPIED_REGISTERS = ((STATUS, DROPS, SETS, VALID) + tuple(range(BIST_A, BIST_A + 5))
                    + tuple(range(BIST_B, BIST_B + 5)))


def merge_predictions(values):
    """Bits known where every (value, known) pair agrees"""
    value, known = values[0]
    for other_value, other_known in values[1:]:
        known &= other_known & ~(value ^ other_value)
    return value & known, known


# ============================================================================
# Top model
# ============================================================================

@dataclasses.dataclass
class Decision:
    accepted: bool
    reason: int = 0


@dataclasses.dataclass
class Bist:
    result: BistResult
    end: Time


@dataclasses.dataclass
class CopyHold:
    """Status copies frozen by a core reset, until the window after its release"""
    frozen: dict
    release: Time = None


class TxsModel:
    """Cycle model of the clk domain, event model of mgmt_clk"""

    def __init__(self, trace=False):
        self.clock = Clock()
        self.sequencer = Sequencer(self)
        self.expected = []
        self.pending = []
        self.trace = [] if trace else None
        self.port = (0, None)
        self.events = []
        self.srams = [Sram(), Sram()]

        # Reset synchronizers, inside the power-up reset
        self.rst_n = 1
        self.mgmt_rst_n = 1
        self.low_edges = 0
        self.high_edges = 0
        self.in_reset = True
        self.core_reset_record = None
        self.mgmt_reset_record = None
        self.mask_window = None
        self.prior = (0, None)
        self.last_decision = None
        self.mgmt_release = None
        self.copy_hold = None
        self.return_wait_copy = (0, 0)
        self.clear_core()

    def clear_core(self):
        self.tiles = [Tile() for _ in range(DIMENSIONS)]
        self.valid = [[False] * SRAM_WORDS for _ in range(2)]
        self.active = None
        self.shadow = None
        self.drops = 0
        self.reason = 0
        self.drop_error = False
        self.bist = [None, None]
        self.commanded_100g = False
        self.held = False
        self.upper = 'stopped'
        now = self.clock.now
        self.engine_until = now
        self.load_until = now
        self.swap_until = now
        self.reload_start = None

    # ========================================================================
    # Records of the vector format
    # ========================================================================

    def word(self, valid, cfg, data, count=1):
        for _ in range(max(count, 1)):
            self.cycle(valid, cfg, data)

    def reset_on(self, resets):
        now = self.clock.now
        prior = self.prior_handshake(now)
        entry = None
        if resets & 1:
            self.rst_n = 0
            self.core_reset_record = now
            entry = CORE_RESET_DELAY
            value, known = self.sequencer.status(now.after(2 * CLK_PERIOD))
            self.return_wait_copy = (value & RETURN_WAIT, known & RETURN_WAIT)
        if resets & 2:
            self.mgmt_rst_n = 0
            self.mgmt_reset_record = now
            self.held = False
            # The management reset clears the copies, and a held core reset
            # keeps them from refilling
            if self.copy_hold is not None and self.hold_stage(now) != 'after':
                self.copy_hold.frozen = {address: (0, 0) for address in COPIED_REGISTERS}
            if self.upper != 'stopped':
                self.upper = 'stopped'
                self.mask_window = (now.epoch, now.offset // CLK_PERIOD + MGMT_RESET_WINDOW)
                self.event(now, 'upper')
            mgmt_entry = MGMT_RESET_DELAY
            entry = mgmt_entry if entry is None else (min(entry[0], mgmt_entry[0]),
                                                      max(entry[1], mgmt_entry[1]))
        if entry is not None:
            self.prior = prior
            self.sequencer.restart(now, entry, prior[1])

    def reset_off(self, resets):
        now = self.clock.now
        release = None
        if resets & 1:
            self.rst_n = 1
            release = CORE_RESET_DELAY
            self.check_reset_length(self.core_reset_record, now)
            if self.copy_hold is not None:
                self.copy_hold.release = now.after(2 * CLK_PERIOD)
        if resets & 2:
            self.mgmt_rst_n = 1
            self.check_reset_length(self.mgmt_reset_record, now)
            mgmt_release = MGMT_RESET_DELAY
            release = mgmt_release if release is None else (min(release[0], mgmt_release[0]),
                                                             max(release[1], mgmt_release[1]))
            self.mgmt_release = (now, mgmt_release[0], mgmt_release[1])
            self.event(self.mgmt_reset_record, 'all', now.after(mgmt_release[1]))
        if release is not None:
            self.sequencer.released(now, release, self.prior)

    def check_reset_length(self, start, now):
        if start is None or start.epoch != now.epoch:
            raise ScenarioError('a reset must be released after clk words alone')
        if now.offset - start.offset < RESET_MGMT_CYCLES * MGMT_PERIOD:
            raise ScenarioError('reset shorter than 8 mgmt cycles')

    def regulator(self, mode, delay):
        self.sequencer.set_regulator(self.clock.now, mode, delay)

    def wait_status(self, address, mask, value, timeout):
        """Advance to where the bench sees the condition"""
        self.drain_pipeline()
        now = self.clock.now
        if address == STATUS and not mask & CORE_BITS:
            self.wait_sequencer(mask, value, timeout)
            return
        if address == STATUS and mask & SEQUENCER_BITS:
            raise ScenarioError('a wait mixes sequencer and core status bits')
        current, known = self.predict(address, now)
        if known & mask == mask and current & mask == value:
            self.clock.wait(MGMT_PERIOD, 3 * MGMT_PERIOD)
            return
        settle = self.core_settle_time(now)
        final, final_known = self.predict(address, now, settled=True)
        if final_known & mask != mask or final & mask != value:
            raise ScenarioError('status condition is never met')
        shortest, longest = self.clock.difference(settle, now)
        longest += COPY_AGE + 3 * MGMT_PERIOD
        if longest > timeout * MGMT_PERIOD:
            raise ScenarioError('status wait exceeds its time-out')
        self.clock.wait(shortest, longest)
        self.sequencer.advance(self.clock.now)

    def wait_sequencer(self, mask, value, timeout):
        sequencer = self.sequencer
        now = self.clock.now
        spans = sequencer.timeline()
        observed = 3 * MGMT_PERIOD + (COPY_AGE if mask & RETURN_WAIT else 0)
        current = sequencer.possible(now, observed, spans)

        def meets(span):
            phase_value, known = span.phase.status()
            if known & mask != mask:
                return None
            return phase_value & mask == value

        relative = sequencer.relative(now)
        for index in range(min(current), len(spans)):
            span = spans[index]
            outcome = meets(span)
            if outcome is None:
                raise ScenarioError('status wait passes a phase of unknown status')
            if not outcome:
                continue
            if index in current:
                if span.exit[0] - relative[1] < observed:
                    raise ScenarioError('status wait may end at once or later')
            elif span.exit[0] != INF and span.shortest < observed:
                raise ScenarioError('status wait targets a phase too short to be seen')
            shortest = max(span.entry[0] - relative[1], 0) + MGMT_PERIOD
            longest = max(span.entry[1] - relative[0], 0) + observed + 2 * MGMT_PERIOD
            if longest > timeout * MGMT_PERIOD:
                raise ScenarioError('status wait exceeds its time-out')
            self.clock.wait(shortest, longest)
            sequencer.rebase(index, self.clock.now, observed, fresh=index not in current)
            return
        raise ScenarioError('status condition is never met')

    def read_status(self, address, mask):
        """Status read, known in every masked bit"""
        now = self.clock.now
        value, known = self.predict(address, now)
        if known & mask != mask:
            raise ScenarioError('status read of bits %#x that are not fixed' % (mask & ~known))
        return value & mask

    def mgmt_wait(self, cycles):
        self.drain_pipeline()
        self.clock.wait((cycles - 1) * MGMT_PERIOD, (cycles + 1) * MGMT_PERIOD)
        self.sequencer.advance(self.clock.now)

    def drain(self):
        self.drain_pipeline()
        self.clock.wait(0, 12 * CLK_PERIOD)
        self.sequencer.advance(self.clock.now)

    def mgmt_read_first(self, address, mask):
        self.drain_pipeline()
        time, low, high = self.mgmt_release
        shortest, longest = self.clock.difference(time, self.clock.now)
        self.clock.wait(shortest + low, longest + high + MGMT_PERIOD)
        return self.first_read(address, mask, self.clock.now, MGMT_PERIOD)

    def pulse_first_read(self, address, mask=None):
        """Value and mask of the first read after a management reset released at this
        edge, read while words go on; no mask means every bit that is fixed"""
        low, high = MGMT_RESET_DELAY
        time = self.clock.now.after(high + MGMT_PERIOD)
        if mask is None:
            mask = self.first_read_known(address, time, high - low + 2 * MGMT_PERIOD)
        return self.first_read(address, mask, time, high - low + 2 * MGMT_PERIOD), mask

    def first_read_known(self, address, time, before):
        return self.predict(address, time, before=before)[1] | copied_fields(address)

    def first_read(self, address, mask, time, before):
        # The copies are cleared, and the first refill lands at the edge of the read
        value, known = self.predict(address, time, before=before)
        cleared = copied_fields(address)
        value &= ~cleared
        known |= cleared
        if known & mask != mask:
            raise ScenarioError('first read after reset of bits that are not fixed')
        return value & mask

    def end(self):
        self.drain_pipeline()

    # ========================================================================
    # Core cycle
    # ========================================================================

    def cycle(self, valid, cfg, data):
        now = self.clock.now
        edge = now.offset // CLK_PERIOD
        if self.rst_n:
            self.low_edges = 0
            self.high_edges += 1
        else:
            self.high_edges = 0
            self.low_edges += 1
        if self.low_edges == 3:
            self.core_reset(now)
        if self.in_reset and self.high_edges >= 3:
            self.in_reset = False

        self.emit(now.epoch, edge)

        if valid and not self.in_reset:
            if cfg:
                self.packet(decode_packet(data), now)
            else:
                self.symbol_word(data, now, edge)
        if self.trace is not None:
            self.trace.append(self.port)
        self.clock.tick()

    def emit(self, epoch, edge):
        valid = False
        while self.pending and self.pending[0][0] == epoch and self.pending[0][1] <= edge:
            _, _, mask, data = self.pending.pop(0)
            self.expected.append((mask, data))
            self.port = (1, data)
            valid = True
        if not valid:
            self.port = (0, self.port[1])

    def drain_pipeline(self):
        for _, _, mask, data in self.pending:
            self.expected.append((mask, data))
            self.port = (0, data)
        self.pending = []

    def symbol_word(self, data, now, edge):
        samples = [self.tiles[k].shape(symbols_of(data, k)) for k in range(4)]
        if self.upper == 'armed':
            if not all(tile.at_reset_state() for tile in self.tiles[4:]):
                raise AssertionError('tiles 4 to 7 restart from a used state')
            self.upper = 'running'
        if self.upper == 'running':
            samples += [self.tiles[k].shape(symbols_of(data, k)) for k in range(4, 8)]
        else:
            samples += [[0] * LANES for _ in range(4)]
        mask = 0xFF
        if self.mask_window is not None:
            epoch, last = self.mask_window
            if epoch == now.epoch and edge < last:
                mask = 0x0F
            else:
                self.mask_window = None
        self.pending.append((now.epoch, edge + LATENCY - 1, mask, pack_samples(samples)))

    def core_reset(self, now):
        self.pending = []
        self.port = (0, self.port[1])
        self.in_reset = True
        self.mask_window = None
        self.copy_hold = CopyHold(self.frozen_copies(now))
        self.clear_core()

    def frozen_copies(self, now):
        """Copies as a core reset at edge R leaves them"""
        if not self.mgmt_rst_n:
            return {address: (0, 0) for address in COPIED_REGISTERS}
        frozen = {address: self.predict(address, now) for address in COPIED_REGISTERS}
        value, known = frozen[STATUS]
        wait_value, wait_known = self.return_wait_copy
        frozen[STATUS] = (value & ~RETURN_WAIT | wait_value, known & ~RETURN_WAIT | wait_known)
        return frozen

    # ========================================================================
    # Packets
    # ========================================================================

    def packet(self, packet, now):
        decision = self.decide(packet, now)
        if decision.accepted:
            self.last_decision = decision
            return
        self.drops = min(self.drops + 1, 0xFFFF)
        self.reason = decision.reason
        self.drop_error = True
        self.event(now, 'drops')
        self.last_decision = decision

    def decide(self, packet, now):
        opcode = packet.opcode
        if opcode == NOP:
            return Decision(True)
        if opcode == MODE:
            self.mode(packet.mode_100g, now)
            return Decision(True)
        if opcode == RESUME:
            return self.resume(now)
        if opcode == CLEAR:
            self.clear_drops(now)
            return Decision(True)
        if opcode > CLEAR or opcode == BIST and not (packet.bist_a or packet.bist_b):
            return Decision(False, REASON_OPCODE)
        ready = False
        if opcode in (LOAD, SWAP, BIST):
            self.sequencer.advance(now)
            if self.sequencer.core_view(now, 1):
                return Decision(False, REASON_SEQ_BUSY)
            ready = self.sequencer.core_view(now, 0)
        engine_free = self.free(self.engine_until, now) and not self.reload_busy(now)
        if opcode == WRITE:
            if not engine_free:
                return Decision(False, REASON_BUSY)
            targets = self.write_targets(packet)
            for sram, address in targets:
                if self.valid[sram][address] and (address >> 2) in (self.active, self.shadow):
                    return Decision(False, REASON_PROTECTED)
            self.write(packet, targets, now)
            return Decision(True)
        if opcode == LOAD:
            if not (engine_free and self.free(self.load_until, now)
                    and self.free(self.swap_until, now)):
                return Decision(False, REASON_BUSY)
            dimensions = range(8 if ready else 4)
            if not all(self.valid[k // 4][packet.tap_set << 2 | k % 4] for k in dimensions):
                return Decision(False, REASON_INVALID_SET)
            for k in dimensions:
                word = self.srams[k // 4].read(packet.tap_set << 2 | k % 4)
                self.tiles[k].load(TapSet.from_word(word))
            self.shadow = packet.tap_set
            self.engine_until = self.load_until = now.after(BUSY_LOAD * CLK_PERIOD)
            self.event(now, 'records', 'engine')
            self.event(self.engine_until, 'engine')
            return Decision(True)
        if opcode == SWAP:
            if not (self.free(self.load_until, now) and not self.reload_busy(now)):
                return Decision(False, REASON_BUSY)
            for k in range(8 if ready else 4):
                self.tiles[k].swap()
            self.active = self.shadow
            self.swap_until = now.after(BUSY_SWAP * CLK_PERIOD)
            self.event(now, 'records')
            return Decision(True)
        if not engine_free:
            return Decision(False, REASON_BUSY)
        self.start_bist(packet, now)
        return Decision(True)

    def clear_drops(self, now):
        self.drops = 0
        self.reason = 0
        self.drop_error = False
        self.event(now, 'drops')

    def free(self, until, now):
        before = self.clock.before(now, until)
        if before is None:
            raise ScenarioError('a packet meets a busy time of unknown end')
        return not before

    def reload_busy(self, now):
        spans = self.sequencer.timeline()
        indices = self.sequencer.possible(now, 0, spans)
        loading = [spans[index].phase.state == RELOAD and not spans[index].phase.return_wait
                   for index in indices]
        if not any(loading):
            return False
        if self.reload_start is not None:
            low, high = self.clock.difference(now, self.reload_start)
            if 0 <= low and high < BUSY_LOAD * CLK_PERIOD:
                return True
        raise ScenarioError('a packet may meet the return reload')

    def write_targets(self, packet):
        if packet.broadcast:
            dimensions = range(DIMENSIONS)
        else:
            dimensions = [packet.dimension]
        return [(k // 4, packet.tap_set << 2 | k % 4) for k in dimensions]

    def write(self, packet, targets, now):
        waiting = None
        if not self.return_words_valid():
            waiting = self.return_waiting(now)
        for sram, address in targets:
            self.srams[sram].write(address, packet.tap_word)
            self.valid[sram][address] = True
        busy = BUSY_BROADCAST if packet.broadcast else BUSY_WRITE
        self.engine_until = now.after(busy * CLK_PERIOD)
        self.event(now, 'valid', 'engine')
        self.event(self.engine_until, 'engine')
        if waiting is not None and self.return_words_valid():
            sequencer = self.sequencer
            if waiting is not False:
                sequencer.hold(waiting, now)
                self.reload_start = self.engine_until
            sequencer.release = (self.engine_until, 0, 0)

    def return_waiting(self, now):
        """Index of the waiting return phase, or False"""
        sequencer = self.sequencer
        spans = sequencer.timeline()
        indices = sequencer.possible(now, 0, spans)
        waiting = [spans[index].phase.state == RELOAD and spans[index].phase.return_wait
                   for index in indices]
        if all(waiting) and len(indices) == 1:
            return indices[0]
        if any(waiting):
            raise ScenarioError('taps completed while the return may be waiting')
        return False

    def start_bist(self, packet, now):
        end = now.after(BUSY_BIST * CLK_PERIOD)
        for sram, selected in enumerate((packet.bist_a, packet.bist_b)):
            if not selected:
                continue
            self.valid[sram] = [False] * SRAM_WORDS
            self.bist[sram] = Bist(march(self.srams[sram]), end)
            self.event(now, 'bist%d' % sram)
            self.event(end, 'bist%d' % sram)
        self.engine_until = end
        self.event(now, 'valid', 'engine')
        self.event(end, 'engine')

    def mode(self, hundred, now):
        sequencer = self.sequencer
        restarting = sequencer.restarting(now)
        if not restarting:
            sequencer.advance(now)
        if not hundred and any(bist is not None and not self.clock.before(bist.end, now.after(1))
                               for bist in self.bist):
            raise ScenarioError('a return that may meet a running BIST')

        def update():
            if hundred:
                if self.upper != 'stopped':
                    self.upper = 'stopped'
                    self.event(now, 'upper')
                # A pending reset of the sequencer ends any hold, because the
                # core then sees ready fall before the next mode read.
                if not restarting and sequencer.core_view(now, 0):
                    self.held = True
            if self.commanded_100g != hundred:
                self.event(now, 'commanded')
            self.commanded_100g = hundred

        if restarting:
            update()
            sequencer.note_arrival(now)
        else:
            sequencer.change_mode(now, update)

    def resume(self, now):
        self.sequencer.advance(now)
        if self.commanded_100g or self.upper != 'stopped' or self.held:
            return Decision(False, REASON_RESUME)
        if not self.sequencer.core_view(now, 0):
            return Decision(False, REASON_RESUME)
        self.upper = 'armed'
        self.event(now, 'upper')
        return Decision(True)

    # ========================================================================
    # Return reload
    # ========================================================================

    def records_empty(self):
        return self.active is None and self.shadow is None

    def return_words_valid(self):
        sets = [s for s in (self.active, self.shadow) if s is not None]
        return all(self.valid[1][s << 2 | k] for s in sets for k in range(4))

    def reload_upper_tiles(self):
        for k in range(4, 8):
            tile = Tile()
            if self.active is not None:
                tile.load(TapSet.from_word(self.srams[1].read(self.active << 2 | k % 4)))
                tile.swap()
            if self.shadow is not None:
                tile.load(TapSet.from_word(self.srams[1].read(self.shadow << 2 | k % 4)))
            self.tiles[k] = tile
        self.reload_start = None

    def prior_handshake(self, now):
        """Handshake levels when a reset restarts the sequencer"""
        if self.in_reset and now.epoch == 0:
            return 0, None
        sequencer = self.sequencer
        spans = sequencer.timeline()
        levels = {(spans[index].phase.req, spans[index].phase.ack)
                  for index in sequencer.possible(now, 3 * MGMT_PERIOD, spans)}
        if len(levels) != 1:
            raise ScenarioError('reset while the handshake levels are changing')
        return levels.pop()

    # ========================================================================
    # Status
    # ========================================================================

    def event(self, time, *fields_and_end):
        fields = [f for f in fields_and_end if isinstance(f, str)]
        ends = [f for f in fields_and_end if isinstance(f, Time)]
        end = ends[0] if ends else time
        self.events.append((time, end, set(fields)))

    def stale(self, fields, now):
        for start, end, changed in self.events:
            if not (changed & fields or 'all' in changed):
                continue
            if self.clock.difference(now, end)[0] > COPY_AGE:
                continue
            if self.clock.difference(start, now)[0] > 0:
                continue
            return True
        return False

    def core_settle_time(self, now):
        times = [self.engine_until, self.load_until, self.swap_until, now]
        times += [bist.end for bist in self.bist if bist is not None]
        if self.copy_hold is not None and self.hold_stage(now) != 'after':
            if self.copy_hold.release is None:
                raise ScenarioError('a status wait on core fields while a core reset is held')
            times.append(self.copy_hold.release)
        latest = now
        for time in times:
            if self.clock.difference(time, latest)[1] > 0:
                latest = time
        return latest

    def bist_state(self, sram, now, settled):
        """Running, done and result of one BIST"""
        bist = self.bist[sram]
        if bist is None:
            return False, False, BistResult()
        if settled:
            return False, True, bist.result
        finished = self.clock.before(bist.end, now.after(1))
        if finished is None:
            return None, None, None
        if finished:
            return False, True, bist.result
        return True, False, BistResult()

    def predict(self, address, now, settled=False, before=3 * MGMT_PERIOD):
        """Value and known mask of a status read"""
        value, known = self.present(address, now, settled, before)
        copied = copied_fields(address)
        hold = self.copy_hold
        if settled or not copied or hold is None:
            return value, known
        stage = self.hold_stage(now)
        if stage == 'after':
            return value, known
        frozen_value, frozen_known = hold.frozen[address]
        held = (value & ~copied | frozen_value & copied, known & ~copied | frozen_known & copied)
        if stage == 'held':
            return held
        return merge_predictions([held, (value, known)])

    def hold_stage(self, now):
        """Copies held, possibly changing after the release, or following the core"""
        release = self.copy_hold.release
        if release is None:
            return 'held'
        if self.clock.difference(now, release)[0] >= COPY_AGE:
            return 'after'
        return 'window'

    def present(self, address, now, settled, before):
        """Prediction from the present core state and its events"""
        if address == ID:
            return ID_VALUE, 0xFFFFFFFF
        if address == STATUS:
            sequencer_value, sequencer_known = self.sequencer.status(now, before)
            core_value, core_known = self.core_status(now, settled)
            unused = 0xFFFFFFFF & ~(SEQUENCER_BITS | CORE_BITS)
            return (sequencer_value | core_value,
                    sequencer_known & SEQUENCER_BITS | core_known & CORE_BITS | unused)
        if address == DROPS:
            return self.with_age(self.drops | self.reason << 16, 0xFFFFFFFF, {'drops'}, now, settled)
        if address == SETS:
            value = 0
            known = 0xFFFFFFFF
            if self.active is None:
                known &= ~0x3F
            else:
                value |= self.active | 1 << 6
            if self.shadow is None:
                known &= ~(0x3F << 8)
            else:
                value |= self.shadow << 8 | 1 << 14
            return self.with_age(value, known, {'records'}, now, settled)
        if address == VALID:
            value = 0
            for bit, tap_set in enumerate((self.active, self.shadow)):
                if tap_set is not None and all(self.valid[k // 4][tap_set << 2 | k % 4]
                                               for k in range(DIMENSIONS)):
                    value |= 1 << bit
            return self.with_age(value, 0xFFFFFFFF, {'records', 'valid'}, now, settled)
        for sram, first in enumerate((BIST_A, BIST_B)):
            if first <= address <= first + 4:
                _, _, result = self.bist_state(sram, now, settled)
                if result is None:
                    return 0, 0
                value = result.registers()[address - first]
                return self.with_age(value, 0xFFFFFFFF, {'bist%d' % sram}, now, settled)
        return 0, 0xFFFFFFFF

    def with_age(self, value, known, fields, now, settled):
        if not settled and self.stale(fields, now):
            return 0, 0
        return value & known, known

    def core_status(self, now, settled):
        value = 0
        known = CORE_BITS
        if self.upper != 'stopped':
            value |= UPPER_RUNNING
        if self.drop_error:
            value |= DROP_ERROR
        if self.commanded_100g:
            value |= COMMANDED_100G
        if not settled:
            engine = self.clock.before(now, self.engine_until)
            if engine is None:
                known &= ~ENGINE_BUSY
            elif engine:
                value |= ENGINE_BUSY
        bits = ((BIST_A_RUNNING, BIST_A_DONE, BIST_A_FAIL),
                (BIST_B_RUNNING, BIST_B_DONE, BIST_B_FAIL))
        for sram, (running_bit, done_bit, fail_bit) in enumerate(bits):
            running, done, result = self.bist_state(sram, now, settled)
            if running is None:
                known &= ~(running_bit | done_bit | fail_bit)
                continue
            if running:
                value |= running_bit
            if done:
                value |= done_bit
                if result.failed:
                    value |= fail_bit
        if not settled:
            groups = ((UPPER_RUNNING, 'upper'), (DROP_ERROR, 'drops'),
                      (COMMANDED_100G, 'commanded'), (ENGINE_BUSY, 'engine'),
                      (BIST_A_RUNNING | BIST_A_DONE | BIST_A_FAIL, 'bist0'),
                      (BIST_B_RUNNING | BIST_B_DONE | BIST_B_FAIL, 'bist1'))
            for bits_of_group, field in groups:
                if self.stale({field}, now):
                    known &= ~bits_of_group
        return value & known, known
