# ============================================================================
# test_slicer.py  Slicer register equations and delayed LMS
# ============================================================================
from model.channel import sample_word
from model.slicer import SlicerBank, lane_value


def run_cycles(slicer, inputs, cycles):
    seen = {}
    for cycle in range(cycles):
        seen[cycle] = (slicer.outputs(), list(slicer.levels), list(slicer.thresholds))
        slicer.step(*inputs.get(cycle, (0, 0, 0)))
    return seen


def test_lane_sign_extension():
    word = sample_word([-128, -1, 0, 1, 127, -96])
    assert [lane_value(word, lane) for lane in range(6)] == [-128, -1, 0, 1, 127, -96]


def test_reset_state():
    slicer = SlicerBank()
    assert slicer.levels == [-24576, -8192, 8192, 24576]
    assert slicer.thresholds == [-64, 0, 64]


def test_decision_reliability_and_level_update():
    inputs = {
        0:  (sample_word([100] * 6), 1, 1),
        10: (sample_word([96, 0, 0, 0, 0, -128]), 1, 0),
        20: (sample_word([5] * 6), 0, 1),
    }
    seen = run_cycles(SlicerBank(), inputs, 30)

    # Decisions two cycles after the ports
    assert seen[2][0] == ([3] * 6, [36] * 6, 1, 1)
    assert seen[1][0][2] == 0
    assert seen[3][0][2] == 0

    # Level 3 moves by (6 * 1024) >> 8 in cycle 5, thresholds follow in cycle 6
    assert seen[4][1] == [-24576, -8192, 8192, 24576]
    assert seen[5][1] == [-24576, -8192, 8192, 24600]
    assert seen[5][2] == [-64, 0, 64]
    assert seen[6][2] == [-64, 0, 64]

    # Second beat: level 3 error -24 floors to -1, level 2 gets four lanes of -8192
    assert seen[12][0] == ([3, 2, 2, 2, 2, 0], [32, 0, 0, 0, 0, 63], 1, 0)
    assert seen[14][1] == [-24576, -8192, 8192, 24600]
    assert seen[15][1] == [-24608, -8192, 8064, 24599]
    assert seen[15][2] == [-64, 0, 64]
    assert seen[16][2] == [-65, -1, 63]

    # Start without valid is ignored and does not adapt
    assert seen[22][0][2:] == (0, 0)
    assert seen[29][1] == seen[16][1]


def test_level_overshoot_fits_seventeen_bits():
    inputs = {cycle: (sample_word([-128] * 6), 1, 0) for cycle in range(6000)}
    seen = run_cycles(SlicerBank(), inputs, 6000)
    lowest = min(levels[0] for _, levels, _ in seen.values())

    # The delayed update overshoots -128.0, so 16 bits would wrap
    assert lowest < -32768
    assert lowest >= -(1 << 16)
