# ============================================================================
# test_decision.py  Decision rules on patterns beyond correction
# ============================================================================
import random

from model import rs


def beyond_capability(codeword, rng, erasures):
    errors = (rs.PARITY - erasures) // 2 + 1 + rng.randrange(4)
    positions = rng.sample(range(rs.N), errors + erasures)
    received = list(codeword)
    for position in positions[:errors]:
        received[position] ^= rng.randrange(1, 1024)
    for position in positions[errors:]:
        received[position] ^= rng.randrange(0, 1024)
    return received, positions[errors:]


# ----------------------------------------------------------------------------
# Degree and root bounds
# ----------------------------------------------------------------------------
# Once the length test passes, deg(Lambda) <= L and the root count is at most
# deg(Lambda), so rule (b) never fails a codeword that rules (a) and (c) pass.
def test_roots_bounded_by_degree_and_length():
    rng = random.Random(400)
    codeword = rs.encode([rng.randrange(1024) for _ in range(rs.K)])
    length_passed = 0
    for erasures in range(rs.MAX_ERASURES + 1):
        for _ in range(20):
            received, erasure_positions = beyond_capability(codeword, rng, erasures)
            result = rs.decode(received, [rs.locator(position) for position in erasure_positions])
            if result.solver.k >= 0:
                length_passed += 1
                assert len(result.roots) <= result.degree <= result.length
            assert result.failed_rules != "b"
    assert length_passed >= 100
