# ============================================================================
# fec_rx.py  Cycle-based model of the whole fec_rx block
# ============================================================================
from dataclasses import dataclass

from . import rs
from .marker import ErasureMarker, THRESHOLD_RESET, ENABLE_RESET
from .packer import SymbolPacker, pack_word, SYMBOLS, SYMBOLS_PER_WORD, WORDS
from .slicer import SlicerBank

# ----------------------------------------------------------------------------
# Schedule, in cycles after the codeword's last sample at the ports
# ----------------------------------------------------------------------------
CHIEN_PAR        = 3
LAST_BEAT_CYCLE  = 3
FIRST_WORD_CYCLE = 68
WORD_SPACING     = {2: 3, 3: 2}
COUNTER_MASK     = 0xFFFFFFFF


def word_offsets(chien_par=CHIEN_PAR):
    # CHIEN_PAR = 4 alternates gaps of two and one cycle
    if chien_par == 4:
        offsets = [0]
        for word in range(1, WORDS):
            offsets.append(offsets[-1] + (2 if word % 2 else 1))
        return offsets
    return [WORD_SPACING[chien_par] * word for word in range(WORDS)]


@dataclass
class CodewordRecord:
    last_sample_cycle: int
    threshold:         int
    enable:            int
    received:          list
    reliabilities:     list
    erasure_entries:   list
    result:            object
    output_cycles:     list
    words:             list


class FecRx:
    def __init__(self, chien_par=CHIEN_PAR):
        self.chien_par = chien_par
        self.offsets = word_offsets(chien_par)
        self.slicer = SlicerBank()
        self.packer = SymbolPacker()
        self.marker = ErasureMarker()
        self.cycle = 0
        self.codewords = []
        self._reset_core()

    # ------------------------------------------------------------------------
    # Reset and configuration
    # ------------------------------------------------------------------------
    def _reset_core(self):
        self.slicer.reset()
        self.packer.reset()
        self.marker.reset()
        self.pending_threshold = THRESHOLD_RESET
        self.pending_enable = ENABLE_RESET
        self.corrected = 0
        self.erasures = 0
        self.failed = 0
        self.received = [0] * SYMBOLS
        self.reliabilities = [0] * SYMBOLS
        self.scheduled_words = {}
        self.scheduled_status = {}

    def set_config(self, threshold, enable):
        self.pending_threshold = threshold & 0x3F
        self.pending_enable = 1 if enable else 0

    def counters(self):
        return {"CORRECTED": self.corrected, "ERASURES": self.erasures, "FAILED": self.failed}

    # ------------------------------------------------------------------------
    # One core cycle
    # ------------------------------------------------------------------------
    def step(self, sample_word, valid, start, reset=0):
        cycle = self.cycle
        self.cycle += 1

        if reset:
            self._reset_core()
            return (0, 0, 0)

        # Output register
        output = self.scheduled_words.pop(cycle, None)
        pcs = (1,) + output if output else (0, 0, 0)

        # Status update after the last word
        status = self.scheduled_status.pop(cycle, None)
        if status:
            corrected, erasures, failed = status
            self.corrected = (self.corrected + corrected) & COUNTER_MASK
            self.erasures = (self.erasures + erasures) & COUNTER_MASK
            self.failed = (self.failed + failed) & COUNTER_MASK

        # Packer beat of this cycle
        beat = self.packer.beat
        if beat.first:
            self.received = [0] * SYMBOLS
            self.reliabilities = [0] * SYMBOLS
        for position, symbol, reliability in beat.symbols:
            self.received[position] = symbol
            self.reliabilities[position] = reliability
        drained = self.marker.step(beat, self.pending_threshold, self.pending_enable)
        if beat.last:
            self._decode(cycle - LAST_BEAT_CYCLE, drained)

        # Pipeline
        decisions, reliabilities, decision_valid, decision_start = self.slicer.outputs()
        self.packer.step(decisions, reliabilities, decision_valid, decision_start)
        self.slicer.step(sample_word, valid, start)
        return pcs

    # ------------------------------------------------------------------------
    # Decoding of one complete codeword
    # ------------------------------------------------------------------------
    def _decode(self, last_sample_cycle, entries):
        received = list(self.received)
        result = rs.decode(received, [rs.locator(position) for _rel, position in entries])
        symbols = received if result.failed else result.corrected
        words = [pack_word(symbols[SYMBOLS_PER_WORD * w:SYMBOLS_PER_WORD * (w + 1)]) for w in range(WORDS)]
        flag = 1 if result.failed else 0
        cycles = [last_sample_cycle + FIRST_WORD_CYCLE + offset for offset in self.offsets]
        for word_cycle, word in zip(cycles, words):
            self.scheduled_words[word_cycle] = (word, flag)
        corrected = 0 if result.failed else result.corrected_count
        self.scheduled_status[cycles[-1] + 1] = (corrected, len(entries), flag)
        self.codewords.append(CodewordRecord(
            last_sample_cycle=last_sample_cycle,
            threshold=self.marker.active_threshold,
            enable=self.marker.active_enable,
            received=received,
            reliabilities=list(self.reliabilities),
            erasure_entries=list(entries),
            result=result,
            output_cycles=cycles,
            words=words,
        ))

    # ------------------------------------------------------------------------
    # Whole stimulus
    # ------------------------------------------------------------------------
    def idle(self):
        slicer = self.slicer
        in_flight = slicer.input_valid or slicer.decision_valid or self.packer.beat.symbols
        return not (in_flight or self.scheduled_words or self.scheduled_status)

    def run(self, stimulus, config_changes=None, flush=True):
        config_changes = config_changes or {}
        words = []
        index = 0
        while index < len(stimulus) or (flush and not self.idle()):
            if self.cycle in config_changes:
                self.set_config(*config_changes[self.cycle])
            entry = stimulus[index] if index < len(stimulus) else (0, 0, 0)
            cycle = self.cycle
            valid, data, flag = self.step(*entry)
            if valid:
                words.append((cycle, data, flag))
            index += 1
        return words
