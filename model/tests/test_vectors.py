# ============================================================================
# test_vectors.py  Vector files reproduce the model run
# ============================================================================
from model import vectors
from model.fec_rx import FecRx


def test_vector_files_round_trip(tmp_path):
    assert vectors.main(["--seed", "3", "--out", str(tmp_path), "--codewords", "6"]) == 0
    stimulus = []
    for line in (tmp_path / "stimulus.hex").read_text().split():
        value = int(line, 16)
        stimulus.append((value & ((1 << 48) - 1), (value >> 48) & 1, (value >> 49) & 1))
    expected = [tuple(int(field, 16) if n == 1 else int(field) for n, field in enumerate(line.split()))
                for line in (tmp_path / "expected_pcs.txt").read_text().splitlines()]
    model = FecRx()
    assert model.run(stimulus) == expected
    assert len(expected) == 6 * 60
    assert (tmp_path / "codewords.txt").read_text().count("codeword ") == 6
    assert [line.split()[1] for line in (tmp_path / "counters.txt").read_text().splitlines()][2] == "2"
