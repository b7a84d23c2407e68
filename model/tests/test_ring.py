# ============================================================================
# test_ring.py  Ring register map, transaction level
# ============================================================================
from model.fec_rx import FecRx
from model.ring import OP_IDLE, OP_READ, OP_RESPONSE, OP_WRITE, RingNode, ring_word


def test_config_read_and_write():
    core = FecRx()
    node = RingNode(2, core)
    assert node.transfer(ring_word(OP_READ, 2, 0x0, 0x55)) == (ring_word(OP_RESPONSE, 2, 0x0, 0x88), 1)
    assert node.transfer(ring_word(OP_WRITE, 2, 0x0, 0xFF)) == (0xE0BF, 1)
    assert (core.pending_threshold, core.pending_enable) == (63, 1)
    assert node.transfer(ring_word(OP_WRITE, 2, 0x0, 0x14))[0] == ring_word(OP_RESPONSE, 2, 0x0, 0x14)
    assert (core.pending_threshold, core.pending_enable) == (20, 0)


def test_words_not_for_this_node_pass_unchanged():
    node = RingNode(1, FecRx())
    for word, valid in ((ring_word(OP_READ, 2, 0x0, 0), 1),
                        (ring_word(OP_RESPONSE, 1, 0x0, 0x12), 1),
                        (ring_word(OP_IDLE, 1, 0x0, 0x34), 1),
                        (ring_word(OP_WRITE, 1, 0x0, 0x00), 0)):
        assert node.transfer(word, valid) == (word, valid)
    assert node.config == 0x88


def test_node_in_ring_reset_forwards_own_requests():
    core = FecRx()
    node = RingNode(3, core)
    node.in_reset = True
    word = ring_word(OP_WRITE, 3, 0x0, 0x01)
    assert node.transfer(word) == (word, 1)
    node.in_reset = False
    assert node.transfer(word)[0] == ring_word(OP_RESPONSE, 3, 0x0, 0x01)


def test_counter_capture_and_reserved():
    core = FecRx()
    node = RingNode(0, core)
    core.corrected = 0x12345678
    core.failed = 0xA5
    assert node.transfer(ring_word(OP_READ, 0, 0x4, 0))[0] & 0xFF == 0x78
    core.corrected = 0xFFFFFFFF
    assert [node.transfer(ring_word(OP_READ, 0, address, 0))[0] & 0xFF for address in (0x5, 0x6, 0x7)] == [0x56, 0x34, 0x12]
    assert node.transfer(ring_word(OP_READ, 0, 0xC, 0))[0] & 0xFF == 0xA5
    assert node.transfer(ring_word(OP_READ, 0, 0xD, 0))[0] & 0xFF == 0x00
    assert node.transfer(ring_word(OP_WRITE, 0, 0x2, 0x77))[0] == ring_word(OP_RESPONSE, 0, 0x2, 0x00)
    assert node.transfer(ring_word(OP_READ, 0, 0x8, 0))[0] & 0xFF == 0x00


def test_resets_restore_configuration():
    core = FecRx()
    node = RingNode(0, core)
    node.transfer(ring_word(OP_WRITE, 0, 0x0, 0x18))
    core.step(0, 0, 0, 1)
    assert (core.pending_threshold, core.pending_enable) == (8, 1)
    node.core_reset()
    node.core_release()
    assert (core.pending_threshold, core.pending_enable) == (24, 0)
    node.reset()
    assert node.config == 0x88
    assert (core.pending_threshold, core.pending_enable) == (8, 1)


# ----------------------------------------------------------------------------
# Counter bytes 1 to 3 without a valid capture
# ----------------------------------------------------------------------------
def served(node, op, address, data=0x3C):
    word = ring_word(op, node.node_id, address, data)
    response, valid = node.transfer(word)
    assert valid == 1
    if response == word:
        return None
    assert response >> 8 == (OP_RESPONSE << 6) | (node.node_id << 4) | address
    return response & 0xFF


def read_counter(node, base):
    # The master starts again at byte 0 whenever a byte is not served
    for _ in range(4):
        value = 0
        for byte in range(4):
            data = served(node, OP_READ, base + byte)
            if data is None:
                break
            value |= data << (8 * byte)
        else:
            return value
    raise AssertionError("no consistent counter read")


def test_counter_bytes_not_served_before_a_capture():
    core = FecRx()
    node = RingNode(2, core)
    core.corrected, core.erasures, core.failed = 0x180, 0x10F, 0x3
    for address in (0x5, 0x6, 0x7, 0x9, 0xA, 0xB, 0xD, 0xE, 0xF):
        assert served(node, OP_READ, address) is None
    assert served(node, OP_WRITE, 0x6, 0xA5) is None
    assert read_counter(node, 0x4) == 0x180


def test_core_reset_between_byte_0_and_byte_1():
    core = FecRx()
    node = RingNode(1, core)
    core.corrected = 0x180
    assert served(node, OP_READ, 0x4) == 0x80
    node.core_reset()
    core.step(0, 0, 0, 1)
    assert [served(node, OP_READ, address) for address in (0x5, 0x6, 0x7)] == [None, None, None]
    node.core_release()
    assert [served(node, OP_READ, address) for address in (0x5, 0x6, 0x7)] == [None, None, None]
    assert served(node, OP_WRITE, 0x5, 0x11) is None
    assert read_counter(node, 0x4) == 0
    core.corrected = 0x180
    assert read_counter(node, 0x4) == 0x180


def test_ring_reset_between_byte_0_and_byte_1():
    core = FecRx()
    node = RingNode(0, core)
    core.corrected = 0x180
    assert served(node, OP_READ, 0x4) == 0x80
    node.in_reset = True
    node.reset()
    assert served(node, OP_READ, 0x5) is None
    node.in_reset = False
    assert [served(node, OP_READ, address) for address in (0x5, 0x6, 0x7)] == [None, None, None]
    assert served(node, OP_WRITE, 0x7, 0x11) is None
    assert read_counter(node, 0x4) == 0x180


def test_byte_0_in_core_reset_reads_0_and_captures_nothing():
    core = FecRx()
    node = RingNode(3, core)
    core.corrected, core.erasures = 0x1234, 0x5678
    assert served(node, OP_READ, 0x8) == 0x78
    node.core_reset()
    core.step(0, 0, 0, 1)
    assert served(node, OP_READ, 0x4) == 0x00
    assert served(node, OP_WRITE, 0x8, 0xFF) == 0x00
    assert served(node, OP_READ, 0x5) is None
    assert served(node, OP_READ, 0x9) is None
    node.core_release()
    assert served(node, OP_READ, 0x5) is None
    assert served(node, OP_READ, 0x9) is None
    core.corrected = 0x1234
    assert served(node, OP_READ, 0x4) == 0x34
    assert served(node, OP_READ, 0x5) == 0x12
    assert served(node, OP_READ, 0x9) is None


def test_repeated_bytes_return_one_capture():
    core = FecRx()
    node = RingNode(0, core)
    core.failed = 0x01020304
    assert served(node, OP_READ, 0xC) == 0x04
    core.failed = 0xA0B0C0D0
    for _ in range(3):
        assert [served(node, OP_READ, address) for address in (0xD, 0xE, 0xF)] == [0x03, 0x02, 0x01]
    assert served(node, OP_WRITE, 0xE, 0x55) == 0x02
    assert served(node, OP_READ, 0x5) is None
    assert read_counter(node, 0xC) == 0xA0B0C0D0
