# ============================================================================
# slicer.py  Six-lane PAM4 slicer bank with delayed LMS
# ============================================================================

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
LANES           = 6
LEVELS          = 4
LEVEL_RESET     = (-24576, -8192, 8192, 24576)
THRESHOLD_SHIFT = 9
UPDATE_SHIFT    = 8
RELIABILITY_MAX = 63
LEVEL_MIN       = -(1 << 16)
LEVEL_MAX       = (1 << 16) - 1


def lane_value(sample_word, lane):
    byte = (sample_word >> (8 * lane)) & 0xFF
    return byte - 256 if byte & 0x80 else byte


def thresholds_of(levels):
    return [(levels[k] + levels[k + 1]) >> THRESHOLD_SHIFT for k in range(LEVELS - 1)]


def slice_sample(value, thresholds):
    decision = sum(1 for threshold in thresholds if value >= threshold)
    reliability = min(RELIABILITY_MAX, min(abs(value - threshold) for threshold in thresholds))
    return decision, reliability


class SlicerBank:
    def __init__(self):
        self.reset()

    def reset(self):
        # Input register
        self.x = [0] * LANES
        self.input_valid = 0
        self.input_start = 0

        # Decision stage
        self.decision = [0] * LANES
        self.reliability = [0] * LANES
        self.x_delayed = [0] * LANES
        self.decision_valid = 0
        self.decision_start = 0

        # Error stage
        self.error = [0] * LANES
        self.error_decision = [0] * LANES
        self.error_valid = 0

        # Partial sums, levels, thresholds
        self.partial_low = [0] * LEVELS
        self.partial_high = [0] * LEVELS
        self.levels = list(LEVEL_RESET)
        self.thresholds = thresholds_of(self.levels)

    def outputs(self):
        return (list(self.decision), list(self.reliability), self.decision_valid, self.decision_start)

    def step(self, sample_word, valid, start):
        # Next input register
        next_x = [lane_value(sample_word, lane) for lane in range(LANES)]
        next_input_valid = 1 if valid else 0
        next_input_start = 1 if (valid and start) else 0

        # Next thresholds
        next_thresholds = thresholds_of(self.levels)

        # Next decision stage
        next_decision = []
        next_reliability = []
        for lane in range(LANES):
            decision, reliability = slice_sample(self.x[lane], self.thresholds)
            next_decision.append(decision)
            next_reliability.append(reliability)

        # Next error stage
        next_error = []
        for lane in range(LANES):
            if self.decision_valid:
                next_error.append(self.x_delayed[lane] * 256 - self.levels[self.decision[lane]])
            else:
                next_error.append(0)

        # Next partial sums
        next_low = [0] * LEVELS
        next_high = [0] * LEVELS
        if self.error_valid:
            for lane in range(LANES):
                level = self.error_decision[lane]
                if lane < LANES // 2:
                    next_low[level] += self.error[lane]
                else:
                    next_high[level] += self.error[lane]

        # Next levels
        next_levels = []
        for level in range(LEVELS):
            updated = self.levels[level] + ((self.partial_low[level] + self.partial_high[level]) >> UPDATE_SHIFT)
            if not LEVEL_MIN <= updated <= LEVEL_MAX:
                raise OverflowError("level estimate left its 17-bit range")
            next_levels.append(updated)

        # Clock edge
        self.error_decision = list(self.decision)
        self.error_valid = self.decision_valid
        self.error = next_error
        self.x_delayed = list(self.x)
        self.decision_valid = self.input_valid
        self.decision_start = self.input_start
        self.decision = next_decision
        self.reliability = next_reliability
        self.partial_low = next_low
        self.partial_high = next_high
        self.levels = next_levels
        self.thresholds = next_thresholds
        self.x = next_x
        self.input_valid = next_input_valid
        self.input_start = next_input_start
