# ============================================================================
# check_reserved_tracks.py  No signal wire on the SoC's M7 tracks
# ============================================================================
# The odb module lives in OpenROAD's Python, so the script restarts itself
# there when started from a plain interpreter.

import argparse
import os
import sys
import tempfile

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_ODB = "build/flow/results/asap7/fec_rx/base_vt/6_final.odb"
LAYER = "M7"
PROBE_NET = "reserved_track_probe"


# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------
def reserved_tracks(block, layer):
    """Centres of every third M7 track, from the block's own track grid."""
    grid = block.findTrackGrid(layer)
    if grid is None:
        return []
    origins = sorted(grid.getGridX())
    return [x for index, x in enumerate(origins) if index % 3 == 0]


def clashes(left, right, reserved, half):
    """Reserved tracks whose wire shape a span from left to right overlaps."""
    return [x for x in reserved if x - half < right and x + half > left]


# ----------------------------------------------------------------------------
# Signal wires on M7
# ----------------------------------------------------------------------------
# odb's Python cannot read a wire's patch rectangles, so the block's nets are
# written to a DEF and its routing statements are read back.
KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE",
            "STYLE", "SHAPE"}


def via_shapes(db, block, name):
    """{layer: [(x1, x2)]} of a via's shapes, and its two routing layers."""
    via = db.getTech().findVia(name) or block.findVia(name)
    if via is None:
        raise RuntimeError(f"via {name} not found")
    spans = {}
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            spans.setdefault(layer.getName(), []).append((box.xMin(), box.xMax()))
    return spans, via.getBottomLayer().getName(), via.getTopLayer().getName()


def net_statements(def_path):
    """(name, text) of each statement in the DEF's NETS section."""
    inside = False
    current = []
    with open(def_path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if stripped.startswith("END NETS"):
                break
            current.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(current)
                current = []
                yield text.split()[1], text


def m7_spans(db, block, text, half):
    """Spans (left, right) in DBU of a net's M7 segments, patches and via landings."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    starts = [i for i, token in enumerate(tokens) if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
    if not starts:
        return []
    tokens = tokens[starts[0]:]
    spans = []
    layer = None
    previous = None
    segment_open = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            previous = None
            segment_open = False
            index += 2
            continue
        if token == "RECT":
            values = [int(v) for v in tokens[index + 2:index + 6]]
            if layer == LAYER and previous is not None:
                spans.append((previous[0] + values[0], previous[0] + values[2]))
            index += 7
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if segment_open and layer == LAYER:
                spans.append((min(previous[0], x) - half, max(previous[0], x) + half))
            previous = (x, y)
            segment_open = True
            index = close + 1
            continue
        if token.startswith("+") or token == ";":
            # another property: its tokens are skipped up to the next route
            if index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            layer = None
            previous = None
            segment_open = False
            following = [i for i in range(index + 1, len(tokens)) if tokens[i] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
            index = following[0] if following else len(tokens)
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            segment_open = False
            index = close + 1
            continue
        if token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            index += 2
            continue
        if previous is not None and token not in KEYWORDS and token != "-" and index > 1:
            shapes, bottom, top = via_shapes(db, block, token)
            for left, right in shapes.get(LAYER, []):
                spans.append((previous[0] + left, previous[0] + right))
            layer = top if layer == bottom else bottom
            segment_open = True
        index += 1
    return spans


def check(db, block, tech):
    layer = tech.findLayer(LAYER)
    reserved = reserved_tracks(block, layer)
    if not reserved:
        print(f"FAIL  no {LAYER} track grid in the block")
        return 1
    half = layer.getWidth() // 2
    per_micron = block.getDbUnitsPerMicron()
    signal = {net.getName() for net in block.getNets()
              if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}

    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "nets.def")
        odb.write_def(block, def_path)
        routed = 0
        m7_nets = 0
        found = []
        for name, text in net_statements(def_path):
            if name not in signal and name.replace("\\", "") not in signal:
                continue
            if "ROUTED" not in text and "FIXED" not in text:
                continue
            routed += 1
            spans = m7_spans(db, block, text, half)
            if spans:
                m7_nets += 1
            for left, right in spans:
                for x in clashes(left, right, reserved, half):
                    found.append(f"{name} at x = {x / per_micron:.3f} um")
                    break

    print(f"{len(reserved)} reserved {LAYER} tracks, {routed} routed signal nets, {m7_nets} of them on {LAYER}")
    if routed == 0:
        print("FAIL  the database holds no routed signal net")
        return 1
    for line in found[:20]:
        print("FAIL  signal wire on a reserved track: " + line)
    if found:
        print(f"FAIL  {len(found)} signal shapes on reserved {LAYER} tracks")
        return 1
    print(f"PASS  no signal wire on a reserved {LAYER} track")
    return 0


# ----------------------------------------------------------------------------
# Self-test: a signal wire laid on the first reserved track inside the core
# ----------------------------------------------------------------------------
def add_probe(block, tech):
    layer = tech.findLayer(LAYER)
    core = block.getCoreArea()
    track = next(x for x in reserved_tracks(block, layer) if x > core.xMin())
    net = odb.dbNet_create(block, PROBE_NET)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(track, core.yMin())
    encoder.addPoint(track, core.yMin() + 10 * block.getDbUnitsPerMicron())
    encoder.end()


def main():
    parser = argparse.ArgumentParser(description="No signal wire on a reserved M7 track")
    parser.add_argument("--odb", default=os.path.join(ROOT, DEFAULT_ODB))
    parser.add_argument("--self-test", action="store_true",
                        help="lay a signal wire on a reserved track in memory; the check must then fail")
    args = parser.parse_args(sys.argv[1:])

    if not os.path.isfile(args.odb):
        print(f"FAIL  missing {args.odb}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()

    if args.self_test:
        add_probe(block, tech)
        result = check(db, block, tech)
        print("self-test: the probe wire failed the check, as it must" if result
              else "self-test: the probe wire passed, so the check is broken")
        sys.exit(0 if result else 1)
    sys.exit(check(db, block, tech))


main()
