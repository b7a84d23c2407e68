# ============================================================================
# vectors.py  Stimulus and expected outputs for RTL comparison
# ============================================================================
import argparse
import os
import random
import sys

from . import channel, rs
from .fec_rx import FecRx
from .marker import entry_word

# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
TRAINING_SAMPLES = 600
GAP_SAMPLES      = 60


def corrupt(values, levels, rng, errors, erasures, erased_errors):
    positions = rng.sample(range(rs.N), errors + erasures)
    for position in positions[:errors]:
        sample = 5 * position + rng.randrange(5)
        values[sample] = channel.LEVEL_VALUES[channel.wrong_level(levels[sample], rng)]
    for count, position in enumerate(positions[errors:]):
        sample = 5 * position + rng.randrange(5)
        values[sample] = channel.near_threshold(levels[sample], wrong_side=count < erased_errors)


def scenario(seed, codewords=6, valid_pattern=True):
    rng = random.Random(seed)
    builder = channel.StreamBuilder(valid_pattern=valid_pattern)
    builder.samples(channel.nominal_samples([rng.randrange(4) for _ in range(TRAINING_SAMPLES)], rng, 4))
    sent = []
    for index in range(codewords):
        symbols = channel.random_codeword(rng)
        levels = channel.codeword_levels(symbols)
        values = channel.nominal_samples(levels, rng, 4)
        kind = index % 6
        if kind == 1:
            corrupt(values, levels, rng, errors=9, erasures=16, erased_errors=8)
        elif kind == 2:
            corrupt(values, levels, rng, errors=19, erasures=0, erased_errors=0)
        elif kind == 3:
            abandoned = channel.nominal_samples(channel.codeword_levels(channel.random_codeword(rng)), rng, 4)
            builder.codeword(abandoned[:6 * rng.randrange(1, 300)])
            corrupt(values, levels, rng, errors=rng.randrange(18), erasures=0, erased_errors=0)
        elif kind == 4:
            corrupt(values, levels, rng, errors=10, erasures=20, erased_errors=4)
        else:
            corrupt(values, levels, rng, errors=rng.randrange(9), erasures=rng.randrange(17), erased_errors=2)
        builder.codeword(values)
        sent.append(symbols)
        builder.samples(channel.nominal_samples([rng.randrange(4) for _ in range(GAP_SAMPLES)], rng, 4))
    return builder, sent


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
def hex_list(values, digits=3):
    return " ".join("%0*x" % (digits, value) for value in values)


def write_vectors(seed, folder, codewords=6, threshold=8, enable=1):
    builder, _sent = scenario(seed, codewords)
    model = FecRx()
    model.set_config(threshold, enable)
    outputs = model.run(builder.stimulus)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for sample_word, valid, start in builder.stimulus:
            handle.write("%013x\n" % ((start << 49) | (valid << 48) | sample_word))

    with open(os.path.join(folder, "expected_pcs.txt"), "w") as handle:
        for cycle, data, flag in outputs:
            handle.write("%d %015x %d\n" % (cycle, data, flag))

    with open(os.path.join(folder, "codewords.txt"), "w") as handle:
        for index, record in enumerate(model.codewords):
            result = record.result
            entries = record.erasure_entries + [None] * (16 - len(record.erasure_entries))
            handle.write("codeword %d\n" % index)
            handle.write("last_sample_cycle %d\n" % record.last_sample_cycle)
            handle.write("config %d %d\n" % (record.threshold, record.enable))
            handle.write("received %s\n" % hex_list(record.received))
            handle.write("reliability %s\n" % hex_list(record.reliabilities, 2))
            handle.write("syndromes %s\n" % hex_list(result.syndromes))
            handle.write("erasure_list %s\n" % hex_list([entry_word(entry) for entry in entries], 6))
            handle.write("locator %s\n" % hex_list(result.solver.locator))
            handle.write("evaluator %s\n" % hex_list(result.solver.evaluator))
            handle.write("k %d length %d degree %d roots %d\n"
                         % (result.solver.k, result.length, result.degree, len(result.roots)))
            handle.write("failed %d rules %s erasures %d corrected %d\n"
                         % (result.failed, result.failed_rules or "-", result.erasures, result.corrected_count))
            handle.write("first_word_cycle %d\n\n" % record.output_cycles[0])

    with open(os.path.join(folder, "counters.txt"), "w") as handle:
        for name, value in model.counters().items():
            handle.write("%s %d\n" % (name, value))

    return model, outputs


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write fec_rx stimulus and expected outputs")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--codewords", type=int, default=6)
    parser.add_argument("--threshold", type=int, default=8)
    parser.add_argument("--enable", type=int, default=1)
    options = parser.parse_args(arguments)
    model, outputs = write_vectors(options.seed, options.out, options.codewords,
                                   options.threshold, options.enable)
    print("%d cycles, %d codewords, %d words, counters %s"
          % (model.cycle, len(model.codewords), len(outputs), model.counters()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
