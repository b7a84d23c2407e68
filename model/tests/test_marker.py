# ============================================================================
# test_marker.py  Erasure list selection, ties and configuration
# ============================================================================
import random

from model import gf
from model.marker import ErasureMarker, entry_word, select
from model.packer import Beat


def feed(marker, reliabilities, threshold=8, enable=1, per_beat=2, changes=None):
    changes = changes or {}
    drained = None
    position = 0
    beat_index = 0
    while position < len(reliabilities):
        count = min(per_beat, len(reliabilities) - position)
        beat = Beat(symbols=[(position + n, 0, reliabilities[position + n]) for n in range(count)],
                    first=position == 0,
                    last=position + count == len(reliabilities))
        threshold, enable = changes.get(beat_index, (threshold, enable))
        drained = marker.step(beat, threshold, enable)
        position += count
        beat_index += 1
    return drained


def test_ties_keep_earlier_positions():
    reliabilities = [30] * 360
    for position in range(100, 120):
        reliabilities[position] = 5
    drained = feed(ErasureMarker(), reliabilities)
    assert drained == [(5, position) for position in range(100, 116)]


def test_lower_reliability_displaces_last_entry():
    reliabilities = [30] * 360
    for position in range(10, 26):
        reliabilities[position] = 5
    reliabilities[300] = 3
    reliabilities[301] = 3
    reliabilities[359] = 4
    drained = feed(ErasureMarker(), reliabilities)
    assert drained == [(3, 300), (3, 301), (4, 359)] + [(5, position) for position in range(10, 23)]


def test_pair_in_one_beat_keeps_order():
    reliabilities = [30] * 360
    for position in range(0, 15):
        reliabilities[position] = 2
    reliabilities[200] = 6
    reliabilities[201] = 6
    drained = feed(ErasureMarker(), reliabilities)
    assert drained[-1] == (6, 200)
    assert len(drained) == 16


def test_threshold_is_strict_and_can_disable():
    reliabilities = [30] * 360
    reliabilities[7] = 7
    reliabilities[8] = 8
    reliabilities[9] = 0
    assert feed(ErasureMarker(), reliabilities, threshold=8) == [(0, 9), (7, 7)]
    assert feed(ErasureMarker(), reliabilities, threshold=0) == []
    assert feed(ErasureMarker(), reliabilities, threshold=63, enable=0) == []
    assert feed(ErasureMarker(), reliabilities, threshold=9) == [(0, 9), (7, 7), (8, 8)]


def test_configuration_latched_at_codeword_start():
    reliabilities = [30] * 360
    reliabilities[5] = 3
    reliabilities[350] = 3
    drained = feed(ErasureMarker(), reliabilities, threshold=8, changes={1: (0, 0)})
    assert drained == [(3, 5), (3, 350)]
    drained = feed(ErasureMarker(), reliabilities, threshold=8, changes={0: (2, 1)})
    assert drained == []


def test_incremental_list_equals_sorted_selection():
    rng = random.Random(400)
    for trial in range(100):
        reliabilities = [rng.randrange(12) for _ in range(360)]
        threshold = rng.randrange(64)
        enable = rng.randrange(2)
        expected = select(reliabilities, threshold, enable)
        assert feed(ErasureMarker(), reliabilities, threshold, enable, per_beat=1 + trial % 2) == expected


def test_list_clears_for_next_codeword():
    marker = ErasureMarker()
    reliabilities = [1] * 360
    feed(marker, reliabilities)
    assert marker.entries == []
    partial = Beat(symbols=[(0, 0, 1), (1, 0, 1)], first=True)
    marker.step(partial, 8, 1)
    assert marker.entries == [(1, 0), (1, 1)]


def test_entry_word_format():
    word = entry_word((5, 0))
    assert word >> 20 == 1
    assert (word >> 10) & 0x3FF == gf.pow_alpha(359)
    assert (word >> 4) & 0x3F == 5
    assert word & 0xF == 0
    assert entry_word((63, 359)) == (1 << 20) | (1 << 10) | (63 << 4)
    assert entry_word(None) == 0
