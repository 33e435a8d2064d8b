# ============================================================================
# test_model.py
# Unit tests of the reference model
# ============================================================================

import json
import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import txs_model as m  # noqa: E402

RUNS = ('workload', 'packets', 'power', 'handshake', 'reset_core', 'reset_mgmt',
        'reset_both', 'bist', 'reset_lengths', 'reset_random', 'reset_sweep',
        'corners')
TILE_RUNS = ('tile_taps',)

NARROW = m.TapSet((-2, 4, -8, 14, -29, 96, 96, -29, 14, -8, 4, -2), (72, -14, 4), 3, 6)
WIDE = m.TapSet((2, 0, -8, 22, -54, 120, 127, -54, 22, -8, 0, 2), (50, -12, 3), 4, 5)


# ============================================================================
# Helpers
# ============================================================================

def plain_precoder(symbols, previous):
    precoded = []
    for symbol in symbols:
        previous = (symbol - previous) % 4
        precoded.append(previous)
    return precoded


def clip(value):
    if value > 127:
        return 127
    if value < -128:
        return -128
    return value


def rounded(value, shift):
    return (value + (1 << shift) // 2) // (1 << shift)


def direct_convolution(words, tap_sets):
    """Samples of a symbol stream, word w taken with tap_sets[w]."""
    previous = 0
    amplitudes = []
    for word in words:
        for symbol in word:
            previous = (symbol - previous) % 4
            amplitudes.append(2 * previous - 3)
    shaped = []
    for n in range(len(amplitudes)):
        taps = tap_sets[n // m.LANES]
        total = sum(taps.h[k] * amplitudes[n - k] for k in range(m.TAPS) if n - k >= 0)
        shaped.append(clip(rounded(total, taps.s)))
    output = []
    for n in range(len(shaped)):
        taps = tap_sets[n // m.LANES]
        total = sum(taps.c[j] * shaped[n - j] for j in range(3) if n - j >= 0)
        output.append(clip(rounded(total, taps.p)))
    return output


def random_taps(rng):
    return m.TapSet(tuple(rng.randint(-128, 127) for _ in range(m.TAPS)),
                    tuple(rng.randint(-128, 127) for _ in range(3)),
                    rng.randint(0, 15), rng.randint(0, 15))


def ready_model(trace=False):
    model = m.TxsModel(trace=trace)
    model.reset_on(3)
    model.word(0, 0, 0, 80)
    model.reset_off(3)
    model.wait_status(m.STATUS, m.READY, m.READY, 4000)
    model.word(0, 0, 0, 24)
    return model


def send(model, data):
    model.last_decision = None
    model.word(1, 1, data)
    decision = model.last_decision
    return 0 if decision.accepted else decision.reason


def write(tap_set, dimension, taps=NARROW, broadcast=False):
    return m.encode_packet(m.WRITE, dimension=dimension, tap_set=tap_set,
                           broadcast=broadcast, tap_word=taps.word())


def load(tap_set):
    return m.encode_packet(m.LOAD, tap_set=tap_set)


SWAP = m.encode_packet(m.SWAP)
RESUME = m.encode_packet(m.RESUME)
MODE_100G = m.encode_packet(m.MODE, mode_100g=True)
MODE_200G = m.encode_packet(m.MODE, mode_100g=False)
BIST_BOTH = m.encode_packet(m.BIST, bist_a=True, bist_b=True)
CLEAR = m.encode_packet(m.CLEAR)
RESERVED = m.encode_packet(12)


def idle(model, count):
    if count > 0:
        model.word(0, 0, 0, count)


def write_set(model, tap_set, taps=NARROW, dimensions=range(8)):
    for dimension in dimensions:
        assert send(model, write(tap_set, dimension, taps)) == 0
        idle(model, m.BUSY_WRITE - 1)


def configured_model(trace=False, taps=NARROW):
    """Ready, set 1 active in every tile, dimensions 4 to 7 resumed."""
    model = ready_model(trace)
    write_set(model, 1, taps)
    assert send(model, load(1)) == 0
    idle(model, m.BUSY_LOAD - 1)
    assert send(model, SWAP) == 0
    idle(model, m.BUSY_SWAP - 1)
    assert send(model, RESUME) == 0
    return model


def random_words(rng, count):
    return [rng.getrandbits(192) for _ in range(count)]


def feed(model, words):
    for data in words:
        model.word(1, 0, data)


def samples_of(model, first=0):
    return [m.unpack_samples(data) for _, data in model.expected[first:]]


def settle_off(model):
    model.wait_status(m.STATUS, m.SEQ_STATE | m.SEQ_BUSY, m.OFF << 8, 4000)
    idle(model, 24)


def settle_ready(model):
    model.wait_status(m.STATUS, m.READY, m.READY, 4000)
    idle(model, 24)


# ============================================================================
# Arithmetic
# ============================================================================

def test_precoder_matches_plain_recursion():
    rng = random.Random(1)
    carry = previous = 0
    for _ in range(3000):
        symbols = [rng.randrange(4) for _ in range(m.LANES)]
        precoded, carry = m.precode(symbols, carry)
        expected = plain_precoder(symbols, previous)
        previous = expected[-1]
        assert precoded == expected
        assert carry == previous


def test_precoder_even_lane_subtracts_carry():
    precoded, carry = m.precode([0] * m.LANES, 1)
    assert precoded[0] == 3
    assert m.amplitude(precoded[0]) == 3
    assert precoded == plain_precoder([0] * m.LANES, 1)
    assert carry == precoded[-1]


def test_shaper_and_pre_emphasis_match_direct_convolution():
    rng = random.Random(2)
    for _ in range(20):
        taps = random_taps(rng)
        tile = m.Tile()
        tile.active = taps
        words = [[rng.randrange(4) for _ in range(m.LANES)] for _ in range(12)]
        samples = [sample for word in words for sample in tile.shape(word)]
        assert samples == direct_convolution(words, [taps] * len(words))


@pytest.mark.parametrize('value, shift, expected', [
    (4572, 0, 127), (-4608, 0, -128), (4572, 15, 0), (-4608, 15, 0),
    (4572, 13, 1), (-4608, 13, -1), (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
    (49152, 0, 127), (49152, 15, 2), (-48768, 0, -128), (-48768, 15, -1),
])
def test_rounding_and_saturation(value, shift, expected):
    assert m.scale(value, shift) == expected


def constant_plus_three_words(count):
    """Symbols that precode to b = 3 in every lane, so every amplitude is +3."""
    return [[3] + [2] * (m.LANES - 1)] + [[2] * m.LANES] * (count - 1)


@pytest.mark.parametrize('h, s, c, p, expected', [
    (127, 0, -128, 0, -128),
    (127, 15, -128, 15, 0),
    (-128, 0, -128, 0, 127),
    (-128, 0, -128, 15, 2),
    (-128, 15, -128, 0, 0),
])
def test_tile_extremes(h, s, c, p, expected):
    tile = m.Tile()
    tile.active = m.TapSet((h,) * m.TAPS, (c,) * 3, s, p)
    words = constant_plus_three_words(3)
    output = [tile.shape(word) for word in words]
    assert output[-1] == [expected] * m.LANES
    assert sum(output, []) == direct_convolution(words, [tile.active] * 3)


def test_swap_gives_each_word_one_whole_set():
    rng = random.Random(3)
    tile = m.Tile()
    tile.load(NARROW)
    tile.swap()
    tile.load(WIDE)
    words = [[rng.randrange(4) for _ in range(m.LANES)] for _ in range(10)]
    samples = []
    for index, word in enumerate(words):
        if index == 6:
            tile.swap()
        samples += tile.shape(word)
    sets = [NARROW] * 6 + [WIDE] * 4
    assert samples == direct_convolution(words, sets)


def test_swap_packet_is_a_word_boundary_in_every_dimension():
    rng = random.Random(4)
    model = configured_model()
    write_set(model, 2, WIDE)
    assert send(model, load(2)) == 0
    idle(model, m.BUSY_LOAD)
    words = random_words(rng, 16)
    first = len(model.expected)
    feed(model, words[:9])
    assert send(model, SWAP) == 0
    feed(model, words[9:])
    model.drain()
    output = samples_of(model, first)
    for dimension in range(8):
        symbols = [m.symbols_of(data, dimension) for data in words]
        expected = direct_convolution(symbols, [NARROW] * 9 + [WIDE] * 7)
        assert sum((word[dimension] for word in output), []) == expected


def test_idle_cycles_and_packets_leave_the_history():
    rng = random.Random(9)
    model = configured_model()
    words = random_words(rng, 12)
    first = len(model.expected)
    for index, data in enumerate(words):
        model.word(1, 0, data)
        idle(model, index % 3)
        if index % 4 == 1:
            assert send(model, m.encode_packet(m.NOP, tap_word=rng.getrandbits(128))) == 0
    model.drain()
    output = samples_of(model, first)
    assert len(output) == len(words)
    for dimension in range(8):
        symbols = [m.symbols_of(data, dimension) for data in words]
        expected = direct_convolution(symbols, [NARROW] * len(words))
        assert sum((word[dimension] for word in output), []) == expected


# ============================================================================
# Packets
# ============================================================================

@pytest.mark.parametrize('field, value, bits', [
    ('opcode', 9, 9),
    ('dimension', 5, 5 << 4),
    ('broadcast', True, 1 << 7),
    ('tap_set', 45, 45 << 8),
    ('mode_100g', True, 1 << 16),
    ('bist_a', True, 1 << 17),
    ('bist_b', True, 1 << 18),
    ('tap_word', (1 << 127) | 0x1234, ((1 << 127) | 0x1234) << 64),
])
def test_packet_fields(field, value, bits):
    assert getattr(m.decode_packet(bits), field) == value
    others = ((1 << 192) - 1) & ~bits
    assert getattr(m.decode_packet(bits), field) != getattr(m.decode_packet(others), field)
    fields = {'opcode': 0}
    fields[field] = value
    assert m.decode_packet(m.encode_packet(**fields)) == m.decode_packet(bits)


def test_tap_word_fields():
    word = 0
    for k in range(m.TAPS):
        word |= ((k * 23 - 128) & 0xFF) << (8 * k)
    word |= 0x80 << 96 | 0x7F << 104 | 0xFE << 112 | 0xB << 120 | 0x3 << 124
    taps = m.TapSet.from_word(word)
    assert taps.h == tuple(k * 23 - 128 for k in range(m.TAPS))
    assert taps.c == (-128, 127, -2)
    assert (taps.s, taps.p) == (11, 3)
    assert taps.word() == word


def test_bus_bit_order():
    data = 2 << (24 * 5 + 2 * 7)
    assert m.symbols_of(data, 5)[7] == 2
    samples = [[0] * m.LANES for _ in range(8)]
    samples[6][3] = -5
    assert m.pack_samples(samples) == 0xFB << (96 * 6 + 8 * 3)
    assert m.unpack_samples(m.pack_samples(samples)) == samples


# ============================================================================
# Busy times and refusals
# ============================================================================

def busy_edge(first, second, busy, prepare=None):
    """Outcomes of the second packet sent at first + busy - 1 and first + busy."""
    outcomes = []
    for gap in (busy - 1, busy):
        model = configured_model()
        if prepare:
            prepare(model)
        assert send(model, first) == 0
        idle(model, gap - 1)
        outcomes.append(send(model, second))
    return outcomes


def prepare_set_2(model):
    write_set(model, 2, WIDE)
    assert send(model, load(2)) == 0
    idle(model, m.BUSY_LOAD)


@pytest.mark.parametrize('first, second, busy, prepare', [
    (write(3, 0), write(3, 1), 2, None),
    (write(3, 0, broadcast=True), write(4, 1), 5, None),
    (load(1), write(3, 1), 24, None),
    (load(1), SWAP, 24, None),
    (SWAP, load(1), 12, prepare_set_2),
    (BIST_BOTH, write(3, 1), 1544, None),
], ids=['write', 'broadcast', 'load-engine', 'load-tap-buses', 'swap', 'bist'])
def test_busy_time_edges(first, second, busy, prepare):
    assert busy_edge(first, second, busy, prepare) == [m.REASON_BUSY, 0]


def test_protected_words():
    model = configured_model()
    write_set(model, 2, WIDE)
    assert send(model, load(2)) == 0
    idle(model, m.BUSY_LOAD)
    assert send(model, write(1, 3)) == m.REASON_PROTECTED
    idle(model, 2)
    assert send(model, write(2, 7)) == m.REASON_PROTECTED
    idle(model, 2)
    assert send(model, write(9, 0)) == 0
    idle(model, 2)
    assert send(model, write(9, 0)) == 0
    idle(model, 2)
    assert send(model, write(9, 0, broadcast=True)) == 0
    idle(model, 5)
    assert send(model, write(2, 0, broadcast=True)) == m.REASON_PROTECTED


def test_load_needs_every_word_of_running_tiles():
    model = configured_model()
    write_set(model, 3, WIDE, range(7))
    assert send(model, load(3)) == m.REASON_INVALID_SET
    idle(model, 30)
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, load(3)) == 0


def test_sequencer_busy_refusals():
    model = configured_model()
    model.regulator(m.REGULATOR_NORMAL, 200)
    assert send(model, MODE_100G) == 0
    model.wait_status(m.STATUS, m.SEQ_STATE, m.REQ_OFF << 8, 4000)
    for packet in (load(1), SWAP, BIST_BOTH):
        assert send(model, packet) == m.REASON_SEQ_BUSY
        idle(model, 30)
    assert send(model, write(3, 0)) == 0


@pytest.mark.parametrize('opcode', range(8, 16))
def test_reserved_opcodes(opcode):
    model = ready_model()
    assert send(model, m.encode_packet(opcode)) == m.REASON_OPCODE


def test_bist_without_sram():
    model = ready_model()
    assert send(model, m.encode_packet(m.BIST)) == m.REASON_OPCODE


def test_resume_refusals():
    model = configured_model()
    assert send(model, RESUME) == m.REASON_RESUME
    assert send(model, MODE_100G) == 0
    assert send(model, RESUME) == m.REASON_RESUME
    assert send(model, MODE_200G) == 0
    assert send(model, RESUME) == m.REASON_RESUME
    model.wait_status(m.STATUS, m.SEQ_STATE | m.SW_OFF_ACK, m.REQ_ON << 8 | m.SW_OFF_ACK, 4000)
    assert send(model, RESUME) == m.REASON_RESUME
    settle_ready(model)
    assert send(model, RESUME) == 0


def test_drop_count_and_reason():
    model = configured_model()
    for _ in range(3):
        send(model, m.encode_packet(12))
    send(model, RESUME)
    model.mgmt_wait(24)
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == 4 | m.REASON_RESUME << 16
    assert model.read_status(m.STATUS, m.DROP_ERROR) == m.DROP_ERROR


def drop_statistics(model):
    model.mgmt_wait(24)
    return model.read_status(m.DROPS, 0xFFFFFFFF), model.read_status(m.STATUS, m.DROP_ERROR)


# ============================================================================
# Clear of the drop statistics
# ============================================================================

def test_clear_zeroes_count_reason_and_error():
    model = configured_model()
    for _ in range(3):
        send(model, RESERVED)
    send(model, RESUME)
    assert drop_statistics(model) == (4 | m.REASON_RESUME << 16, m.DROP_ERROR)
    assert send(model, CLEAR) == 0
    assert drop_statistics(model) == (0, 0)


def test_refusal_one_cycle_before_a_clear():
    model = configured_model()
    assert send(model, RESERVED) == m.REASON_OPCODE
    assert send(model, CLEAR) == 0
    assert drop_statistics(model) == (0, 0)


def test_refusal_one_cycle_after_a_clear():
    model = configured_model()
    send(model, RESERVED)
    send(model, RESERVED)
    model.mgmt_wait(24)
    assert send(model, CLEAR) == 0
    assert send(model, RESUME) == m.REASON_RESUME
    assert drop_statistics(model) == (1 | m.REASON_RESUME << 16, m.DROP_ERROR)


def test_clear_on_a_saturated_count():
    model = ready_model()
    for _ in range(0xFFFF + 1):
        send(model, RESERVED)
    assert drop_statistics(model) == (0xFFFF | m.REASON_OPCODE << 16, m.DROP_ERROR)
    assert send(model, CLEAR) == 0
    assert drop_statistics(model) == (0, 0)
    assert send(model, m.encode_packet(m.BIST)) == m.REASON_OPCODE
    assert drop_statistics(model) == (1 | m.REASON_OPCODE << 16, m.DROP_ERROR)


def test_two_clears_in_a_row_then_a_refusal():
    model = configured_model()
    send(model, RESERVED)
    model.mgmt_wait(24)
    assert send(model, CLEAR) == 0
    assert send(model, CLEAR) == 0
    assert send(model, RESERVED) == m.REASON_OPCODE
    assert drop_statistics(model) == (1 | m.REASON_OPCODE << 16, m.DROP_ERROR)


def test_clear_while_a_core_reset_is_held_is_ignored():
    model = configured_model()
    send(model, RESERVED)
    counted = 1 | m.REASON_OPCODE << 16
    assert drop_statistics(model) == (counted, m.DROP_ERROR)
    model.reset_on(1)
    idle(model, 2 + m.covering_clk_cycles(10))
    model.last_decision = None
    model.word(1, 1, CLEAR)
    assert model.last_decision is None
    idle(model, m.covering_clk_cycles(30))
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == counted
    model.reset_off(1)
    idle(model, 40)
    assert drop_statistics(model) == (0, 0)


def test_clear_read_within_the_copy_age_is_open():
    model = configured_model()
    send(model, RESERVED)
    model.mgmt_wait(24)
    assert send(model, CLEAR) == 0
    with pytest.raises(m.ScenarioError):
        model.read_status(m.DROPS, 0xFFFFFFFF)
    assert drop_statistics(model) == (0, 0)


def test_clear_needs_no_resource():
    model = configured_model()
    model.mgmt_wait(24)
    status = model.read_status(m.STATUS, m.CORE_BITS)
    registers = [model.read_status(address, 0xFFFFFFFF) for address in (m.SETS, m.VALID)]

    # Busy times run on through a CLEAR
    assert send(model, write(2, 0)) == 0
    assert send(model, CLEAR) == 0
    assert send(model, write(2, 1)) == 0
    idle(model, m.BUSY_WRITE - 1)
    assert send(model, load(1)) == 0
    assert send(model, CLEAR) == 0
    assert send(model, SWAP) == m.REASON_BUSY
    idle(model, m.BUSY_LOAD - 3)
    assert send(model, SWAP) == 0
    assert send(model, CLEAR) == 0
    assert send(model, load(1)) == m.REASON_BUSY
    assert send(model, RESUME) == m.REASON_RESUME
    model.mgmt_wait(24)
    assert model.read_status(m.STATUS, m.CORE_BITS) == status | m.DROP_ERROR
    assert [model.read_status(address, 0xFFFFFFFF) for address in (m.SETS, m.VALID)] == registers
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == 2 | m.REASON_RESUME << 16


# ============================================================================
# Outcomes when requests meet
# ============================================================================

def test_load_then_swap_two_cycles_later():
    model = configured_model()
    assert send(model, load(1)) == 0
    idle(model, 1)
    assert send(model, SWAP) == m.REASON_BUSY


def test_swap_then_load_two_cycles_later():
    model = configured_model()
    assert send(model, SWAP) == 0
    idle(model, 1)
    assert send(model, load(1)) == m.REASON_BUSY


def test_write_or_load_during_bist():
    model = configured_model()
    assert send(model, BIST_BOTH) == 0
    idle(model, 100)
    assert send(model, write(3, 0)) == m.REASON_BUSY
    assert send(model, load(1)) == m.REASON_BUSY
    assert send(model, SWAP) == 0


def return_waiting_model():
    model = configured_model()
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, m.encode_packet(m.BIST, bist_b=True)) == 0
    model.wait_status(m.STATUS, m.BIST_B_DONE, m.BIST_B_DONE, 4000)
    assert send(model, MODE_200G) == 0
    model.wait_status(m.STATUS, m.SEQ_STATE | m.RETURN_WAIT, m.RELOAD << 8 | m.RETURN_WAIT, 4000)
    idle(model, 24)
    return model


def test_bist_during_return():
    model = return_waiting_model()
    assert send(model, m.encode_packet(m.BIST, bist_a=True)) == m.REASON_SEQ_BUSY


def test_writes_during_return_and_the_reload_start():
    model = return_waiting_model()
    assert send(model, write(1, 4)) == 0
    idle(model, 1)
    model.mgmt_wait(30)
    assert model.read_status(m.STATUS, m.RETURN_WAIT | m.READY) == m.RETURN_WAIT
    for dimension in (5, 6, 7):
        assert send(model, write(1, dimension, WIDE)) == 0
        idle(model, m.BUSY_WRITE - 1)
    assert send(model, write(5, 0)) == m.REASON_BUSY
    settle_ready(model)
    assert send(model, RESUME) == 0
    assert model.tiles[5].active == WIDE


def test_resume_before_ready():
    model = configured_model()
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, MODE_200G) == 0
    idle(model, 4)
    assert send(model, RESUME) == m.REASON_RESUME


def test_mode_while_busy_finishes_the_handshake():
    model = configured_model()
    model.regulator(m.REGULATOR_NORMAL, 40)
    assert send(model, MODE_100G) == 0
    model.wait_status(m.STATUS, m.SEQ_STATE | m.SW_OFF_REQ | m.SW_OFF_ACK,
                      m.REQ_OFF << 8 | m.SW_OFF_REQ, 4000)
    assert send(model, MODE_200G) == 0
    states = [(span.phase.state, span.phase.req, span.phase.ack)
              for span in model.sequencer.timeline()]
    assert states[:5] == [(m.REQ_OFF, 1, 0), (m.REQ_OFF, 1, 1), (m.OFF, 1, 1),
                          (m.REQ_ON, 0, 1), (m.REQ_ON, 0, 0)]
    model.wait_status(m.STATUS, m.SEQ_STATE | m.SW_OFF_ACK, m.REQ_ON << 8 | m.SW_OFF_ACK, 4000)
    settle_ready(model)


def test_two_swaps_one_cycle_apart():
    model = configured_model()
    write_set(model, 2, WIDE)
    assert send(model, load(2)) == 0
    idle(model, m.BUSY_LOAD)
    assert send(model, SWAP) == 0
    assert send(model, SWAP) == 0
    assert all(tile.active == WIDE for tile in model.tiles)


def test_held_100g_runs_a_full_cycle():
    model = configured_model()
    assert send(model, MODE_100G) == 0
    idle(model, 2)
    assert send(model, MODE_200G) == 0
    states = [span.phase.state for span in model.sequencer.timeline()]
    assert states[:2] == [m.ON, m.CLAMP]
    assert m.OFF in states and states[-1] == m.ON


def test_wake_holds_tiles_4_to_7_in_reset_for_256_cycles():
    model = configured_model()
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, MODE_200G) == 0
    wake = [span for span in model.sequencer.timeline() if span.phase.state == m.WAKE]
    assert len(wake) == 1
    assert wake[0].shortest == 256 * m.MGMT_PERIOD
    assert wake[0].exit[1] - wake[0].entry[1] == 257 * m.MGMT_PERIOD

    # Still in WAKE 240 cycles after it was seen
    model.wait_status(m.STATUS, m.SEQ_STATE, m.WAKE << 8, 4000)
    model.mgmt_wait(240)
    assert model.read_status(m.STATUS, m.SEQ_STATE | m.READY) == m.WAKE << 8
    settle_ready(model)


# ============================================================================
# Timing at the ports
# ============================================================================

def test_latency_is_ten_cycles():
    model = configured_model(trace=True)
    idle(model, 20)
    start = len(model.trace)
    model.word(1, 0, 0x5A5A)
    idle(model, 12)
    valid = [index - start for index, (flag, _) in enumerate(model.trace) if flag and index >= start]
    # The port holds the word after edge n + 9, so the mixer samples it at n + 10.
    assert valid == [9]


def test_sample_data_holds_while_valid_is_low():
    rng = random.Random(5)
    model = configured_model(trace=True)
    start = len(model.trace)
    for data in random_words(rng, 30):
        model.word(1, 0, data)
        idle(model, rng.randrange(3))
    idle(model, 12)
    previous = None
    for flag, data in model.trace[start:]:
        if not flag:
            assert data == previous
        previous = data


def test_core_reset_discards_words_from_r_minus_9():
    model = configured_model(trace=True)
    model.drain()
    before = len(model.expected)
    words = 0
    for _ in range(30):
        model.word(1, 0, 1)
        words += 1
    start = len(model.trace)
    model.reset_on(1)
    for _ in range(shortest_reset()):
        model.word(1, 0, 2)
    model.reset_off(1)
    for _ in range(5):
        model.word(1, 0, 3)
    model.drain()
    # Edge R is the third edge with rst_n low, so words from R - 9 on are lost.
    reset_edge = start + 2
    assert len(model.expected) - before == words - 7 + 3
    assert not any(flag for flag, _ in model.trace[reset_edge:reset_edge + shortest_reset()])


def test_mode_100g_is_a_word_boundary():
    rng = random.Random(6)
    model = configured_model()
    first = len(model.expected)
    feed(model, random_words(rng, 5))
    assert send(model, MODE_100G) == 0
    feed(model, random_words(rng, 5))
    model.drain()
    output = samples_of(model, first)
    assert all(any(any(word[k]) for k in range(4, 8)) for word in output[:5])
    assert all(not any(any(word[k]) for k in range(4, 8)) for word in output[5:])


def test_restart_word_starts_tiles_from_reset():
    rng = random.Random(7)
    model = configured_model()
    feed(model, random_words(rng, 20))
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, MODE_200G) == 0
    settle_ready(model)
    assert send(model, RESUME) == 0
    words = random_words(rng, 8)
    first = len(model.expected)
    feed(model, words)
    model.drain()
    output = samples_of(model, first)
    for dimension in range(4, 8):
        symbols = [m.symbols_of(data, dimension) for data in words]
        assert sum((word[dimension] for word in output), []) == direct_convolution(symbols, [NARROW] * 8)


def test_management_reset_window_and_zeros():
    rng = random.Random(8)
    model = configured_model()
    feed(model, random_words(rng, 10))
    model.drain()
    first = len(model.expected)
    model.reset_on(2)
    feed(model, random_words(rng, shortest_reset()))
    model.reset_off(2)
    feed(model, random_words(rng, 30))
    model.drain()
    masks = [mask for mask, _ in model.expected[first:]]
    assert masks == [0x0F] * m.MGMT_RESET_WINDOW + [0xFF] * (shortest_reset() + 30 - m.MGMT_RESET_WINDOW)
    for word in samples_of(model, first + m.MGMT_RESET_WINDOW):
        assert not any(any(word[k]) for k in range(4, 8))


def test_pending_set_survives_an_off_on_cycle():
    model = configured_model()
    write_set(model, 2, WIDE)
    assert send(model, load(2)) == 0
    idle(model, 30)
    assert send(model, MODE_100G) == 0
    settle_off(model)
    assert send(model, MODE_200G) == 0
    settle_ready(model)
    assert all(tile.active == NARROW and tile.shadow == WIDE for tile in model.tiles)
    assert send(model, SWAP) == 0
    assert all(tile.active == WIDE for tile in model.tiles)


# ============================================================================
# Status and memory BIST
# ============================================================================

def test_status_after_setup():
    model = configured_model()
    assert send(model, m.encode_packet(9)) == m.REASON_OPCODE
    model.mgmt_wait(24)
    assert model.read_status(0x00, 0xFFFFFFFF) == 0x54585340
    assert model.read_status(0x01, 0xFFFFFFFF) == 1 << 0 | 1 << 12 | 1 << 13
    assert model.read_status(0x02, 0xFFFFFFFF) == 1 | 6 << 16
    assert model.read_status(0x03, 0xFFFFFFFF) == 1 | 1 << 6 | 1 << 8 | 1 << 14
    assert model.read_status(0x04, 0xFFFFFFFF) == 3
    assert model.read_status(0x3F, 0xFFFFFFFF) == 0


def test_bist_results_and_valid_bits():
    model = configured_model()
    assert send(model, BIST_BOTH) == 0
    model.wait_status(m.STATUS, m.BIST_A_DONE | m.BIST_B_DONE, m.BIST_A_DONE | m.BIST_B_DONE, 4000)
    model.mgmt_wait(24)
    status = model.read_status(m.STATUS, m.CORE_BITS)
    assert status == m.BIST_A_DONE | m.BIST_B_DONE | m.UPPER_RUNNING
    for first in (m.BIST_A, m.BIST_B):
        for address in range(first, first + 5):
            assert model.read_status(address, 0xFFFFFFFF) == 0
    assert model.read_status(m.VALID, 0xFFFFFFFF) == 0
    assert send(model, load(1)) == m.REASON_INVALID_SET


def test_march_fault_free():
    assert m.march(m.Sram()) == m.BistResult()


@pytest.mark.parametrize('faults, expected', [
    ([(17, 5, 1)], m.BistResult(17, 1, 1 << 5, 2)),
    ([(200, 127, 0)], m.BistResult(200, 2, 1 << 127, 1)),
    ([(250, 3, 0), (10, 0, 1)], m.BistResult(10, 1, 1, 3)),
    ([(0, 64, 1), (0, 65, 1)], m.BistResult(0, 1, 3 << 64, 2)),
])
def test_march_stuck_bits(faults, expected):
    sram = m.Sram()
    for address, bit, value in faults:
        sram.inject(address, bit, value)
    assert m.march(sram) == expected
    assert expected.registers()[0] == expected.address | expected.phase << 8 | expected.count << 16


# ============================================================================
# Tile ports
# ============================================================================

def tile_beats(taps):
    word = taps.word()
    return [(word >> (32 * beat)) & 0xFFFFFFFF for beat in range(m.BEATS)]


def symbol_bits(symbols):
    return sum(symbol << (2 * lane) for lane, symbol in enumerate(symbols))


def tile_cycle(tile, word=None, beat=None, swap=0, rst_n=1):
    address, data = beat if beat is not None else (0, 0)
    valid = word is not None
    return tile.cycle(rst_n, valid, symbol_bits(word) if valid else 0, data, address,
                      beat is not None, swap)


def reset_tile():
    tile = m.TilePorts()
    tile_cycle(tile, rst_n=0)
    return tile


def write_beats(tile, taps, order=range(m.BEATS)):
    beats = tile_beats(taps)
    for address in order:
        tile_cycle(tile, beat=(address, beats[address]))


def random_symbols(rng, count):
    return [[rng.randrange(4) for _ in range(m.LANES)] for _ in range(count)]


def test_tile_ports_latency_and_samples():
    rng = random.Random(21)
    taps = random_taps(rng)
    tile = reset_tile()
    write_beats(tile, taps, order=(2, 0, 3, 1))
    tile_cycle(tile, swap=1)
    words = random_symbols(rng, 20)
    entered = []
    left = []
    for cycle in range(80):
        word = words[len(entered)] if len(entered) < len(words) and rng.random() < 0.6 else None
        if word is not None:
            entered.append(cycle)
        output = tile_cycle(tile, word)
        if output is not None:
            left.append((cycle, output))
    assert [cycle for cycle, _ in left] == [cycle + 8 for cycle in entered]
    samples = sum((output for _, output in left), [])
    assert samples == direct_convolution(words, [taps] * len(words))


def test_tile_beat_with_the_swap_belongs_to_the_new_set():
    tile = reset_tile()
    write_beats(tile, NARROW)
    tile_cycle(tile, swap=1)
    for _ in range(8):
        tile_cycle(tile)
    write_beats(tile, WIDE, order=(1, 2, 3))
    tile_cycle(tile, beat=(0, tile_beats(WIDE)[0]), swap=1)
    assert tile.tile.active == WIDE


def test_tile_ignores_beats_8_cycles_after_a_swap():
    tile = reset_tile()
    write_beats(tile, NARROW)
    tile_cycle(tile, swap=1)
    wide = tile_beats(WIDE)
    for cycle in range(1, 9):
        tile_cycle(tile, beat=(cycle % 4, wide[cycle % 4]))
    assert tile.beats == tile_beats(NARROW)
    tile_cycle(tile, beat=(3, wide[3]))
    tile_cycle(tile, swap=1)
    expected = tile_beats(NARROW)[:3] + [wide[3]]
    assert tile.tile.active.word() == sum(beat << (32 * k) for k, beat in enumerate(expected))


def test_tile_reset_clears_taps_and_words_in_flight():
    rng = random.Random(22)
    tile = reset_tile()
    write_beats(tile, WIDE)
    tile_cycle(tile, swap=1)
    outputs = [tile_cycle(tile, word) for word in random_symbols(rng, 10)]
    outputs.append(tile_cycle(tile, rst_n=0))
    outputs += [tile_cycle(tile) for _ in range(10)]
    assert [output is not None for output in outputs] == [False] * 8 + [True] * 3 + [False] * 10
    assert tile.beats == [0] * m.BEATS and tile.tile.at_reset_state()
    assert tile.tile.active == m.ZERO_TAPS

    # Only the last beat since the reset: h stays zero, so every sample is zero
    write_beats(tile, NARROW, order=(3,))
    tile_cycle(tile, swap=1)
    outputs = [tile_cycle(tile, word) for word in random_symbols(rng, 20)]
    assert all(not any(output) for output in outputs if output is not None)


# ============================================================================
# Reset cases
# ============================================================================

@pytest.fixture
def core_period():
    """Sets another core period for one test and restores the design's"""
    yield m.set_clock_period
    m.set_clock_period(m.design_clock_period())


def shortest_reset():
    return m.covering_clk_cycles(m.RESET_MGMT_CYCLES)


def test_core_period_from_clock_list():
    design = json.loads((ROOT / 'designs' / 'txs_top.json').read_text())
    period_ns = [clock['period_ns'] for clock in design['clocks'] if clock['port'] == 'clk']
    assert m.design_clock_period() == m.CLK_PERIOD == round(period_ns[0] * 10000)


def test_period_units_are_whole():
    assert m.period_units(0.6666) == 6666
    with pytest.raises(ValueError):
        m.period_units(0.66665)
    with pytest.raises(ValueError):
        m.period_units(0.0)


# Interface section 9: 70 clk cycles at 740.7 ps and 77 at 666.6 ps
@pytest.mark.parametrize('period, cycles', [(7407, 70), (6666, 77)])
def test_shortest_reset_in_clk_cycles(core_period, period, cycles):
    core_period(period)
    assert shortest_reset() == cycles
    assert (cycles - 1) * period < m.RESET_MGMT_CYCLES * m.MGMT_PERIOD <= cycles * period
    assert m.CORE_RESET_DELAY[0] == 2 * period


def test_reset_one_cycle_short_is_refused(core_period):
    core_period(6666)
    model = configured_model()
    model.reset_on(1)
    model.word(0, 0, 0, 76)
    with pytest.raises(m.ScenarioError, match='reset shorter than 8 mgmt cycles'):
        model.reset_off(1)


def test_packets_from_r_minus_9_leave_nothing():
    model = configured_model()
    model.mgmt_wait(24)
    model.reset_on(1)
    model.word(0, 0, 0, shortest_reset())
    model.reset_off(1)
    settle_ready(model)
    masks = {m.DROPS: 0xFFFFFFFF, m.SETS: 1 << 6 | 1 << 14, m.VALID: 0xFFFFFFFF}
    clean = [model.read_status(address, mask) for address, mask in masks.items()]

    # The same reset with packets at edges R - 9 to R - 3
    model = configured_model()
    write_set(model, 2, WIDE)
    for data in (load(2), m.encode_packet(9), MODE_100G, write(3, 0), RESUME):
        send(model, data)
    model.reset_on(1)
    model.word(0, 0, 0, shortest_reset())
    model.reset_off(1)
    settle_ready(model)
    assert [model.read_status(address, mask) for address, mask in masks.items()] == clean
    assert model.read_status(m.STATUS, m.COMMANDED_100G | m.UPPER_RUNNING | m.DROP_ERROR) == 0
    assert send(model, load(2)) == m.REASON_INVALID_SET


def test_first_read_after_mgmt_reset_shows_cleared_copies():
    model = configured_model()
    assert send(model, m.encode_packet(9)) == m.REASON_OPCODE
    model.mgmt_wait(24)
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == 1 | m.REASON_OPCODE << 16
    model.reset_on(2)
    idle(model, shortest_reset())
    model.reset_off(2)
    assert model.pulse_first_read(m.DROPS, 0xFFFFFFFF) == (0, 0xFFFFFFFF)
    status, known = model.pulse_first_read(m.STATUS)
    assert known & (m.CORE_BITS | m.RETURN_WAIT | m.SEQ_STATE | m.READY) == \
        m.CORE_BITS | m.RETURN_WAIT | m.SEQ_STATE | m.READY
    assert status & (m.CORE_BITS | m.RETURN_WAIT | m.READY) == 0
    assert status & m.SEQ_STATE == m.REQ_OFF << 8
    assert model.mgmt_read_first(m.SETS, 0xFFFFFFFF) == 0

    # The copies hold core state again 20 cycles later
    model.mgmt_wait(24)
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == 1 | m.REASON_OPCODE << 16


def test_core_reset_holds_the_copies_until_its_release():
    model = configured_model()
    assert send(model, m.encode_packet(9)) == m.REASON_OPCODE
    model.mgmt_wait(24)
    counted = 1 | m.REASON_OPCODE << 16
    model.reset_on(1)
    idle(model, 2 + m.covering_clk_cycles(40))
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == counted
    assert model.read_status(m.STATUS, m.CORE_BITS) == m.UPPER_RUNNING | m.DROP_ERROR
    assert model.read_status(m.SETS, 0xFFFFFFFF) == 1 | 1 << 6 | 1 << 8 | 1 << 14
    idle(model, m.covering_clk_cycles(20))
    model.reset_off(1)

    # Right after the release only the bits that change are open
    idle(model, 3)
    assert model.predict(m.DROPS, model.clock.now) == (0, 0xFFFFFFFF & ~counted)
    idle(model, 40)
    model.mgmt_wait(24)
    assert model.read_status(m.DROPS, 0xFFFFFFFF) == 0
    assert model.read_status(m.STATUS, m.CORE_BITS) == 0


def test_acknowledge_rises_while_a_core_reset_is_held():
    model = configured_model()
    model.mgmt_wait(24)
    model.reset_on(1)
    idle(model, 2 + m.covering_clk_cycles(10))
    assert model.read_status(m.STATUS, m.SW_OFF_REQ | m.SW_OFF_ACK | m.SEQ_STATE) == \
        m.SW_OFF_REQ | m.REQ_OFF << 8
    idle(model, m.covering_clk_cycles(30))
    assert model.read_status(m.STATUS, m.SW_OFF_REQ | m.SW_OFF_ACK | m.SEQ_STATE) == \
        m.SW_OFF_REQ | m.SW_OFF_ACK | m.REQ_OFF << 8
    model.reset_off(1)
    settle_ready(model)


def test_mode_during_a_pending_management_reset():
    model = configured_model()
    model.reset_on(2)
    idle(model, 20)
    assert send(model, MODE_100G) == 0
    idle(model, shortest_reset() - 21)
    model.reset_off(2)
    settle_off(model)
    assert model.read_status(m.STATUS, m.MODE_100G | m.SEQ_STATE) == m.MODE_100G | m.OFF << 8
    assert send(model, MODE_200G) == 0
    settle_ready(model)
    assert send(model, RESUME) == 0


# ============================================================================
# Vector files
# ============================================================================

def records(path):
    lines = path.read_text().splitlines()
    assert lines[0] == '// generated by tests/gen_vectors.py, do not edit'
    values = []
    for line in lines:
        if line.startswith('//'):
            continue
        assert len(line) == 256
        values.append(int(line, 16))
    return values


def tile_records(path):
    lines = path.read_text().splitlines()
    assert lines[0] == '// generated by tests/gen_vectors.py, do not edit'
    assert all(len(line) == 32 for line in lines[1:])
    return [int(line, 16) for line in lines[1:]]


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def replay_pulse(model, pulse, valid, cfg, data, count):
    """Words of a record while a management reset pulse runs, then its first read"""
    for _ in range(max(count, 1)):
        if pulse is not None and pulse[0] == 0:
            value, _ = model.pulse_first_read(pulse[1], pulse[2])
            assert value == pulse[3]
            pulse = None
        model.word(valid, cfg, data)
        if pulse is not None:
            pulse[0] -= 1
            if pulse[0] == 0:
                model.reset_off(2)
    return pulse


@pytest.mark.parametrize('run', RUNS)
def test_vectors_replay(run):
    """Drive a fresh model from the stimulus file alone and compare both files"""
    cases = ROOT / 'tests' / 'cases'
    model = m.TxsModel()
    pulse = None
    faults = cases / (run + '.faults.hex')
    if faults.exists():
        for value in (int(line, 16) for line in faults.read_text().splitlines() if not line.startswith('//')):
            model.srams[value >> 24].inject(value >> 16 & 0xFF, value >> 8 & 0xFF, value & 1)
    for value in records(cases / (run + '.stim.hex')):
        op = field(value, 1023, 1016)
        arg0, arg1, arg2 = field(value, 1015, 984), field(value, 983, 952), field(value, 951, 920)
        data = field(value, 191, 0)
        if op == 0x00:
            model.end()
            break
        if op == 0x01 and pulse is not None:
            pulse = replay_pulse(model, pulse, field(value, 192, 192), field(value, 193, 193), data, arg0)
        elif op == 0x01:
            model.word(field(value, 192, 192), field(value, 193, 193), data, arg0)
        elif op == 0x0B:
            model.reset_on(2)
            pulse = [m.covering_clk_cycles(arg0), data & 0x3F, arg1, arg2]
        elif op in (0x02, 0x0C):
            model.wait_status(arg0, arg1, arg2, data & 0xFFFFFFFF)
        elif op == 0x03:
            assert model.read_status(arg0, arg1) == arg2
        elif op == 0x04:
            model.reset_on(arg0)
        elif op == 0x05:
            model.reset_off(arg0)
        elif op == 0x06:
            model.regulator(arg0, arg1)
        elif op == 0x07:
            model.mgmt_wait(arg0)
        elif op == 0x08:
            model.drain()
        elif op == 0x0A:
            assert model.mgmt_read_first(arg0, arg1) == arg2
        elif op == 0x0D:
            model.wait_status(m.STATUS, m.SEQ_STATE, (arg0 & 0xF) << 8, arg1)
        elif op == 0x0E:
            assert arg0 > 0
        elif op == 0x0F:
            assert arg0 == m.WAKE_CYCLES
            model.wait_status(m.STATUS, m.SEQ_STATE, m.UNRESET << 8, arg1)
        else:
            assert op == 0x09
    expected = records(cases / (run + '.exp.hex'))
    assert field(expected[-1], 1023, 1016) == 0
    samples = [(field(value, 775, 768), field(value, 767, 0)) for value in expected[:-1]]
    assert all(field(value, 1023, 1016) == 1 for value in expected[:-1])
    assert len(samples) == len(model.expected)
    for (mask, data), (model_mask, model_data) in zip(samples, model.expected):
        assert mask == model_mask
        keep = sum(((1 << 96) - 1) << (96 * k) for k in range(8) if mask >> k & 1)
        assert data & keep == model_data & keep


@pytest.mark.parametrize('run', TILE_RUNS)
def test_tile_vectors_replay(run):
    """Drive a fresh tile model from the stimulus file alone and compare the outputs"""
    cases = ROOT / 'tests' / 'cases'
    stimulus = tile_records(cases / (run + '.stim.hex'))
    expected = tile_records(cases / (run + '.exp.hex'))
    assert len(stimulus) == len(expected) and stimulus[-1] == expected[-1] == 0
    tile = m.TilePorts()
    compared = 0
    for inputs, outputs in zip(stimulus[:-1], expected[:-1]):
        assert field(inputs, 127, 120) == field(outputs, 127, 120) == 1
        leaving = tile.cycle(field(inputs, 61, 61), field(inputs, 60, 60), field(inputs, 23, 0),
                             field(inputs, 55, 24), field(inputs, 57, 56), field(inputs, 58, 58),
                             field(inputs, 59, 59))
        if not field(outputs, 97, 97):
            continue
        assert field(outputs, 96, 96) == (leaving is not None)
        if leaving is not None:
            assert field(outputs, 95, 0) == m.pack_samples([leaving])
            compared += 1
    assert compared > 1000


def test_revision_code():
    model = configured_model()
    value = model.read_status(m.ID, 0xFFFFFFFF)
    assert value >> 8 == 0x545853
    assert value & 0xFF == 0x40
    assert value == 0x54585340
