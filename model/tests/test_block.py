# ============================================================================
# test_block.py  Whole-block model from PAM4 samples to PCS words
# ============================================================================
import random

import pytest

from model import channel, rs
from model.fec_rx import FecRx, word_offsets
from model.packer import gray_bits, pack_word, unpack_word
from model.slicer import slice_sample


def words_of(symbols):
    return [pack_word(symbols[6 * w:6 * w + 6]) for w in range(60)]


def ideal_symbols(values):
    # Slicing at the nominal thresholds; test samples keep a wide margin from them
    symbols = []
    for index in range(rs.N):
        symbol = 0
        for slot in range(5):
            decision, _ = slice_sample(values[5 * index + slot], channel.THRESHOLD_VALUES)
            symbol = (symbol << 2) | gray_bits(decision)
        symbols.append(symbol)
    return symbols


def impaired_codeword(rng, errors, near, near_wrong):
    symbols = channel.random_codeword(rng)
    levels = channel.codeword_levels(symbols)
    values = channel.nominal_samples(levels, rng, 4)
    positions = rng.sample(range(rs.N), errors + near)
    for position in positions[:errors]:
        sample = 5 * position + rng.randrange(5)
        values[sample] = channel.LEVEL_VALUES[channel.wrong_level(levels[sample], rng)]
    # Candidates past the sixteenth sit farther from the threshold, so the list is known
    for count, position in enumerate(positions[errors:]):
        sample = 5 * position + rng.randrange(5)
        distance = 2 if count < 16 else 6
        values[sample] = channel.near_threshold(levels[sample], count < near_wrong, distance)
    return symbols, values, sorted(positions[errors:errors + 16])


def filler(rng, samples):
    return channel.nominal_samples([rng.randrange(4) for _ in range(samples)], rng, 4)


# ----------------------------------------------------------------------------
# Packing conventions
# ----------------------------------------------------------------------------
def test_gray_mapping_and_word_layout():
    assert [gray_bits(level) for level in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert channel.symbol_levels(0b1001110010) == [3, 1, 2, 0, 3]
    word = pack_word([1, 2, 3, 4, 5, 0x3FF])
    assert word == 1 | (2 << 10) | (3 << 20) | (4 << 30) | (5 << 40) | (0x3FF << 50)
    assert unpack_word(word) == [1, 2, 3, 4, 5, 0x3FF]


def test_output_schedule_by_chien_parallelism():
    assert word_offsets(3)[59] == 118
    assert word_offsets(2)[59] == 177
    assert word_offsets(4)[:5] == [0, 2, 3, 5, 6]
    assert word_offsets(4)[59] == 89


# ----------------------------------------------------------------------------
# End to end
# ----------------------------------------------------------------------------
def test_end_to_end_from_pam4_samples():
    rng = random.Random(500)
    builder = channel.StreamBuilder()
    builder.samples(filler(rng, 600))
    cases = [(0, 0, 0), (5, 6, 3), (9, 16, 8), (19, 0, 0), (10, 16, 0), (3, 20, 2)]
    sent = []
    received = []
    near_positions = []
    for errors, near, near_wrong in cases:
        symbols, values, near_list = impaired_codeword(rng, errors, near, near_wrong)
        builder.codeword(values)
        builder.samples(filler(rng, 60))
        sent.append(symbols)
        received.append(ideal_symbols(values))
        near_positions.append(near_list)

    model = FecRx()
    outputs = model.run(builder.stimulus)

    # Records per codeword
    assert len(model.codewords) == len(cases)
    failed_expected = [False, False, False, True, True, False]
    for index, record in enumerate(model.codewords):
        assert record.last_sample_cycle == builder.last_sample_cycles[index]
        assert record.received == received[index]
        assert sorted(position for _rel, position in record.erasure_entries) == near_positions[index]
        assert record.result.failed is failed_expected[index]

    # Words, cycles and flags
    expected = []
    for index, last in enumerate(builder.last_sample_cycles):
        symbols = received[index] if failed_expected[index] else sent[index]
        flag = 1 if failed_expected[index] else 0
        for w, word in enumerate(words_of(symbols)):
            expected.append((last + 68 + 2 * w, word, flag))
    assert outputs == expected

    # Counters: symbols changed, erasures of every codeword, failures
    changed = [sum(1 for a, b in zip(received[i], sent[i]) if a != b) for i in (0, 1, 2, 5)]
    assert changed == [0, 8, 17, 5]
    assert model.counters() == {"CORRECTED": 30, "ERASURES": 0 + 6 + 16 + 0 + 16 + 16, "FAILED": 2}


def test_rx_valid_every_cycle():
    rng = random.Random(501)
    builder = channel.StreamBuilder(valid_pattern=False)
    symbols, values, _ = impaired_codeword(rng, 4, 4, 2)
    builder.codeword(values)
    builder.codeword(channel.nominal_samples(channel.codeword_levels(symbols), rng, 4))
    outputs = FecRx().run(builder.stimulus)
    assert builder.last_sample_cycles == [299, 599]
    assert [cycle for cycle, _, _ in outputs[:2]] == [367, 369]
    assert [cycle for cycle, _, _ in outputs[60:62]] == [667, 669]
    assert [data for _, data, _ in outputs] == words_of(symbols) * 2


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------
def test_early_start_abandons_open_codeword():
    rng = random.Random(502)
    builder = channel.StreamBuilder()
    abandoned, abandoned_values, _ = impaired_codeword(rng, 0, 3, 0)
    builder.codeword(abandoned_values[:6 * 150])
    kept, kept_values, _ = impaired_codeword(rng, 2, 0, 0)
    builder.codeword(kept_values)
    following, following_values, _ = impaired_codeword(rng, 0, 0, 0)
    builder.codeword(following_values[:6 * 20])
    model = FecRx()
    outputs = model.run(builder.stimulus)
    last = builder.last_sample_cycles[0]
    assert len(model.codewords) == 1
    assert [data for _, data, _ in outputs] == words_of(kept)
    assert outputs[0][0] == last + 68
    assert model.counters() == {"CORRECTED": 2, "ERASURES": 0, "FAILED": 0}


def test_start_without_valid_is_ignored():
    rng = random.Random(503)
    symbols, values, _ = impaired_codeword(rng, 1, 0, 0)
    builder = channel.StreamBuilder(valid_pattern=False)
    builder.codeword(values)
    stimulus = list(builder.stimulus)
    stimulus.insert(100, (0, 0, 1))
    outputs = FecRx().run(stimulus)
    assert [data for _, data, _ in outputs] == words_of(symbols)
    assert outputs[0][0] == 300 + 68


def test_configuration_applies_at_codeword_start():
    rng = random.Random(504)
    builder = channel.StreamBuilder(valid_pattern=False)
    first, first_values, first_near = impaired_codeword(rng, 0, 5, 0)
    second, second_values, _ = impaired_codeword(rng, 0, 5, 0)
    builder.codeword(first_values)
    builder.codeword(second_values)
    model = FecRx()
    model.run(builder.stimulus, config_changes={150: (0, 1)})
    assert [len(record.erasure_entries) for record in model.codewords] == [5, 0]
    assert [(record.threshold, record.enable) for record in model.codewords] == [(8, 1), (0, 1)]


def test_core_reset_in_read_out():
    rng = random.Random(505)
    builder = channel.StreamBuilder(valid_pattern=False)
    first, first_values, _ = impaired_codeword(rng, 3, 0, 0)
    second, second_values, _ = impaired_codeword(rng, 1, 0, 0)
    builder.codeword(first_values)
    builder.idle(150)
    builder.codeword(second_values)
    stimulus = [entry + (0,) for entry in builder.stimulus]
    for cycle in (400, 401, 402, 403):
        stimulus[cycle] = (0, 0, 0, 1)
    model = FecRx()
    outputs = model.run(stimulus)
    assert [cycle for cycle, _, _ in outputs] == list(range(367, 400, 2)) + list(range(817, 937, 2))
    assert [data for _, data, _ in outputs[:17]] == words_of(first)[:17]
    assert [data for _, data, _ in outputs[17:]] == words_of(second)
    assert model.counters() == {"CORRECTED": 1, "ERASURES": 0, "FAILED": 0}


def test_core_reset_in_arrival_drops_codeword_and_config():
    rng = random.Random(506)
    builder = channel.StreamBuilder(valid_pattern=False)
    first, first_values, _ = impaired_codeword(rng, 0, 4, 0)
    second, second_values, _ = impaired_codeword(rng, 0, 4, 0)
    builder.codeword(first_values)
    builder.codeword(second_values)
    stimulus = [entry + (0,) for entry in builder.stimulus]
    stimulus[100] = (0, 0, 0, 1)
    stimulus[101] = (0, 0, 0, 1)
    model = FecRx()
    model.set_config(0, 0)
    outputs = model.run(stimulus)
    assert len(model.codewords) == 1
    assert len(model.codewords[0].erasure_entries) == 4
    assert [data for _, data, _ in outputs] == words_of(second)
    assert outputs[0][0] == 599 + 68


def test_counters_update_after_last_word():
    rng = random.Random(507)
    builder = channel.StreamBuilder(valid_pattern=False)
    symbols, values, _ = impaired_codeword(rng, 2, 3, 1)
    builder.codeword(values)
    model = FecRx()
    for entry in builder.stimulus + [(0, 0, 0)] * 186:
        model.step(*entry)
    assert model.cycle == 486
    assert model.counters()["CORRECTED"] == 0
    model.step(0, 0, 0)
    assert model.counters() == {"CORRECTED": 3, "ERASURES": 3, "FAILED": 0}
