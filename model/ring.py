# ============================================================================
# ring.py  Transaction-level model of the ring node
# ============================================================================

# ----------------------------------------------------------------------------
# Word fields and register map
# ----------------------------------------------------------------------------
OP_IDLE     = 0
OP_WRITE    = 1
OP_READ     = 2
OP_RESPONSE = 3

ADDRESS_CONFIG    = 0x0
CONFIG_RESET      = 0x88
CONFIG_WRITE_MASK = 0xBF
COUNTER_BASES     = {0x4: "CORRECTED", 0x8: "ERASURES", 0xC: "FAILED"}


def ring_word(op, node, address, data):
    return ((op & 3) << 14) | ((node & 3) << 12) | ((address & 0xF) << 8) | (data & 0xFF)


def fields(word):
    return (word >> 14) & 3, (word >> 12) & 3, (word >> 8) & 0xF, word & 0xFF


class RingNode:
    # Counter copies follow the core at every request, which stands for a
    # snapshot that is at most a few ring cycles old.
    def __init__(self, node_id, core=None):
        self.node_id = node_id
        self.core = core
        self.in_reset = False
        self.in_core_reset = False
        self.reset()

    def reset(self):
        self.config = CONFIG_RESET
        self.copies = {name: 0 for name in COUNTER_BASES.values()}
        self.captured = {name: 0 for name in COUNTER_BASES.values()}
        self.captured_valid = {name: False for name in COUNTER_BASES.values()}
        self._send_config()

    # The ring view of the core reset: copies and captures cleared, no capture
    # valid until the release
    def core_reset(self):
        self.copies = {name: 0 for name in COUNTER_BASES.values()}
        self.captured = {name: 0 for name in COUNTER_BASES.values()}
        self.captured_valid = {name: False for name in COUNTER_BASES.values()}
        self.in_core_reset = True

    def core_release(self):
        self.in_core_reset = False
        self._send_config()

    def _send_config(self):
        if self.core is not None:
            self.core.set_config(self.config & 0x3F, (self.config >> 7) & 1)

    def _refresh(self):
        if self.core is not None and not self.in_core_reset:
            self.copies = dict(self.core.counters())

    # A byte 1 to 3 read is served only from a valid capture (interface
    # section 7.3)
    def _served(self, address):
        base = address & 0xC
        if base not in COUNTER_BASES or address & 3 == 0:
            return True
        return self.captured_valid[COUNTER_BASES[base]] and not self.in_core_reset

    def _read(self, address):
        if address == ADDRESS_CONFIG:
            return self.config
        base = address & 0xC
        if base not in COUNTER_BASES:
            return 0
        name = COUNTER_BASES[base]
        byte = address & 3
        if byte == 0:
            self.captured[name] = self.copies[name]
            if not self.in_core_reset:
                self.captured_valid[name] = True
        return (self.captured[name] >> (8 * byte)) & 0xFF

    def transfer(self, word, valid=1):
        op, node, address, data = fields(word)
        if self.in_reset or not valid or node != self.node_id or op not in (OP_WRITE, OP_READ):
            return word, valid
        if not self._served(address):
            return word, valid

        self._refresh()
        if op == OP_WRITE and address == ADDRESS_CONFIG:
            self.config = data & CONFIG_WRITE_MASK
            self._send_config()
        return ring_word(OP_RESPONSE, node, address, self._read(address)), valid
