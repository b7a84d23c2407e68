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
