#!/usr/bin/env python3
# ============================================================================
# order_arcs.py  Puts each pin's timing groups in a fixed order
# ============================================================================
# write_timing_model lists the arcs of a pin with two related clocks (rst_n
# is timed against clk and ring_clk) in an order that changes from run to
# run, and sign-off compares the committed model with a rebuilt one arc by
# arc. The groups are sorted by related pin and timing type, in place.

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces from offset {start}")


def arc_key(group):
    related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
    kind = re.search(r"timing_type\s*:\s*(\w+)", group)
    return (related.group(1) if related else "", kind.group(1) if kind else "", group)


def order_pin(body):
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if spans and match.start() < spans[-1][1]:
            continue
        spans.append((match.start(), group_end(body, match.start())))
    groups = sorted((body[a:b] for a, b in spans), key=arc_key)
    pieces = []
    last = 0
    for (start, end), group in zip(spans, groups):
        pieces.append(body[last:start])
        pieces.append(group)
        last = end
    pieces.append(body[last:])
    return "".join(pieces), len(spans)


def main(path):
    with open(path) as handle:
        text = handle.read()
    pieces = []
    last = 0
    pins = 0
    arcs = 0
    for match in re.finditer(r'\bpin\s*\(\s*"[^"]*"\s*\)\s*\{', text):
        if match.start() < last:
            continue
        end = group_end(text, match.start())
        body, count = order_pin(text[match.start():end])
        pieces.append(text[last:match.start()])
        pieces.append(body)
        last = end
        pins += 1
        arcs += count
    pieces.append(text[last:])
    if pins == 0 or arcs == 0:
        sys.exit(f"order_arcs: no pins or no timing groups in {path}")
    ordered = "".join(pieces)
    if len(ordered) != len(text):
        sys.exit(f"order_arcs: {path} changed length, nothing written")
    with open(path, "w") as handle:
        handle.write(ordered)
    print(f"order_arcs: {path}: {arcs} timing groups of {pins} pins in order")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: order_arcs.py LIBERTY")
    main(sys.argv[1])
