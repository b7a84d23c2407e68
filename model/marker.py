# ============================================================================
# marker.py  Erasure marker, 16 least reliable symbols
# ============================================================================
from . import rs

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
LIST_SIZE         = 16
THRESHOLD_RESET   = 8
ENABLE_RESET      = 1
ENTRY_VALID_BIT   = 20
ENTRY_X_SHIFT     = 10
ENTRY_REL_SHIFT   = 4


def is_candidate(reliability, threshold, enable):
    return bool(enable) and reliability < threshold


def insert(entries, reliability, position):
    # An arriving entry goes behind every entry of equal reliability
    slot = len(entries)
    while slot > 0 and entries[slot - 1][0] > reliability:
        slot -= 1
    if slot >= LIST_SIZE:
        return entries
    entries = entries[:slot] + [(reliability, position)] + entries[slot:]
    return entries[:LIST_SIZE]


def select(reliabilities, threshold, enable):
    candidates = [(rel, position) for position, rel in enumerate(reliabilities)
                  if is_candidate(rel, threshold, enable)]
    return sorted(candidates)[:LIST_SIZE]


def entry_word(entry):
    if entry is None:
        return 0
    reliability, position = entry
    return ((1 << ENTRY_VALID_BIT)
            | (rs.locator(position) << ENTRY_X_SHIFT)
            | (reliability << ENTRY_REL_SHIFT))


class ErasureMarker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active_threshold = THRESHOLD_RESET
        self.active_enable = ENABLE_RESET
        self.entries = []

    def step(self, beat, pending_threshold, pending_enable):
        # The pending value applies from symbol 0 of the codeword on
        if beat.first:
            self.active_threshold = pending_threshold
            self.active_enable = pending_enable
            self.entries = []

        for position, _symbol, reliability in beat.symbols:
            if is_candidate(reliability, self.active_threshold, self.active_enable):
                self.entries = insert(self.entries, reliability, position)

        if beat.last:
            drained = self.entries
            self.entries = []
            return drained
        return None
