# ============================================================================
# packer.py  Codeword framing, Gray decode and symbol packing
# ============================================================================
from dataclasses import dataclass, field

from .slicer import LANES

# ----------------------------------------------------------------------------
# Framing constants
# ----------------------------------------------------------------------------
SAMPLES_PER_SYMBOL = 5
SYMBOLS            = 360
VALID_CYCLES       = 300
SYMBOLS_PER_WORD   = 6
WORDS              = SYMBOLS // SYMBOLS_PER_WORD
SYMBOL_BITS        = 10


def gray_bits(decision):
    high = (decision >> 1) & 1
    return (high << 1) | (high ^ (decision & 1))


def decision_of_bits(bits):
    high = (bits >> 1) & 1
    return (high << 1) | (high ^ (bits & 1))


def pack_word(symbols):
    word = 0
    for slot, symbol in enumerate(symbols):
        word |= (symbol & 0x3FF) << (SYMBOL_BITS * slot)
    return word


def unpack_word(word):
    return [(word >> (SYMBOL_BITS * slot)) & 0x3FF for slot in range(SYMBOLS_PER_WORD)]


@dataclass
class Beat:
    symbols: list = field(default_factory=list)
    first:   bool = False
    last:    bool = False
    word:    int = None
    address: int = None


class SymbolPacker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.valid_cycle = 0
        self.bits = 0
        self.reliability = 0
        self.word_symbols = []
        self.beat = Beat()

    def step(self, decisions, reliabilities, valid, start):
        beat = Beat()
        if valid and start:
            self.open = True
            self.valid_cycle = 0
            self.word_symbols = []
        elif valid and self.open:
            self.valid_cycle += 1

        if valid and self.open:
            for lane in range(LANES):
                sample = LANES * self.valid_cycle + lane
                if sample % SAMPLES_PER_SYMBOL == 0:
                    self.bits = 0
                    self.reliability = reliabilities[lane]
                self.bits = (self.bits << 2) | gray_bits(decisions[lane])
                self.reliability = min(self.reliability, reliabilities[lane])
                if sample % SAMPLES_PER_SYMBOL == SAMPLES_PER_SYMBOL - 1:
                    index = sample // SAMPLES_PER_SYMBOL
                    beat.symbols.append((index, self.bits, self.reliability))
                    self.word_symbols.append(self.bits)
                    if index == 0:
                        beat.first = True
                    if index == SYMBOLS - 1:
                        beat.last = True

            if len(self.word_symbols) == SYMBOLS_PER_WORD:
                beat.word = pack_word(self.word_symbols)
                beat.address = beat.symbols[-1][0] // SYMBOLS_PER_WORD
                self.word_symbols = []

            if self.valid_cycle == VALID_CYCLES - 1:
                self.open = False

        # Registered output, seen in the next cycle
        self.beat = beat
