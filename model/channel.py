# ============================================================================
# channel.py  PAM4 sample streams for tests and vectors
# ============================================================================
from . import rs
from .packer import SAMPLES_PER_SYMBOL, decision_of_bits
from .slicer import LANES

# ----------------------------------------------------------------------------
# Nominal levels and thresholds, in sample units
# ----------------------------------------------------------------------------
LEVEL_VALUES     = (-96, -32, 32, 96)
THRESHOLD_VALUES = (-64, 0, 64)
NEAR_DISTANCE    = 4
VALID_PERIOD     = 16


def symbol_levels(symbol):
    return [decision_of_bits((symbol >> (8 - 2 * slot)) & 3) for slot in range(SAMPLES_PER_SYMBOL)]


def codeword_levels(symbols):
    levels = []
    for symbol in symbols:
        levels.extend(symbol_levels(symbol))
    return levels


def nominal_samples(levels, rng, noise):
    return [LEVEL_VALUES[level] + rng.randint(-noise, noise) for level in levels]


def near_threshold(level, wrong_side=False, distance=NEAR_DISTANCE):
    # Level 1 and 2 samples are pushed towards the middle threshold
    if level == 0:
        return -64 + distance if wrong_side else -64 - distance
    if level == 3:
        return 64 - distance if wrong_side else 64 + distance
    if level == 1:
        return distance if wrong_side else -distance
    return -distance if wrong_side else distance


def wrong_level(level, rng):
    return rng.choice([other for other in range(4) if other != level])


def random_codeword(rng):
    return rs.encode([rng.randrange(1024) for _ in range(rs.K)])


def sample_word(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFF) << (8 * lane)
    return word


# ----------------------------------------------------------------------------
# Stream builder: segments of samples, each optionally starting a codeword
# ----------------------------------------------------------------------------
class StreamBuilder:
    def __init__(self, valid_pattern=True):
        self.valid_pattern = valid_pattern
        self.stimulus = []
        self.last_sample_cycles = []

    def _next_is_valid(self):
        if not self.valid_pattern:
            return True
        return len(self.stimulus) % VALID_PERIOD != VALID_PERIOD - 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.stimulus.append((0, 0, 0))

    def samples(self, values, start=False):
        if len(values) % LANES:
            raise ValueError("segment must fill whole valid cycles")
        for beat in range(len(values) // LANES):
            while not self._next_is_valid():
                self.stimulus.append((sample_word([0] * LANES), 0, 1 if start and beat == 0 else 0))
            lanes = values[LANES * beat:LANES * (beat + 1)]
            self.stimulus.append((sample_word(lanes), 1, 1 if start and beat == 0 else 0))
        return len(self.stimulus) - 1

    def codeword(self, values):
        last = self.samples(values, start=True)
        if len(values) == rs.N * SAMPLES_PER_SYMBOL:
            self.last_sample_cycles.append(last)
        return last
