# ============================================================================
# check_floorplan.py  Holds the placed block and flow settings to the floorplan
# ============================================================================
# The odb module lives in OpenROAD's Python, so the script restarts itself
# there when started from a plain interpreter.

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

SYMBOL_BANK = "fakeram7_128x64"
LIST_BANK = "fakeram7_64x21"
BANK_COUNTS = {SYMBOL_BANK: 4, LIST_BANK: 2}
ORIENTATIONS = ("R0", "MY")
HALO_UM = 2.0
CHANNEL_UM = (8.0, 10.0)
ASPECT = (1.8, 2.2)
UTILIZATION_GROWTH = 14.0
CHAIN_COUNT = 8

PIN_SIDES = [
    (r"rx_", "west", "M4"),
    (r"pcs_", "east", "M4"),
    (r"ring_", "north", "M5"),
    (r"(clk|rst_n|scan_)", "south", "M5"),
]

failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def read_make_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(config_path, routing_path, pdn_path, utilization):
    settings = read_make_settings(config_path)
    value = lambda name: settings.get(name, "")

    check(value("MIN_ROUTING_LAYER") == "M2" and value("MAX_ROUTING_LAYER") == "M7",
          f"signal layers M2 to M7 (config: {value('MIN_ROUTING_LAYER')} to {value('MAX_ROUTING_LAYER')})")
    try:
        start = float(value("CORE_UTILIZATION"))
        aspect = float(value("CORE_ASPECT_RATIO"))
    except ValueError:
        start, aspect = float("nan"), float("nan")
    check(abs(start - utilization) <= 2.0, f"starting utilization {start} within 2 of {utilization}")
    check(abs(aspect - 0.5) <= 0.05, f"core aspect height/width {aspect} is about 1:2")

    halos = [value("MACRO_ROWS_HALO_X"), value("MACRO_ROWS_HALO_Y")]
    check(all(re.fullmatch(r"[0-9.]+", h) and float(h) >= HALO_UM for h in halos),
          f"bank keep-out rows of at least {HALO_UM} um (config: {' '.join(halos)})")

    # The reserved third of M7 comes from the track blockages (checked on the
    # database below), which global routing counts; no layer may be derated less.
    routing = open(routing_path).read()
    adjust = re.findall(r"set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)", routing)
    covers_m7 = any(layers in ("M7", "M2-M7") for layers, _ in adjust)
    lowest = min((float(value) for _, value in adjust), default=float("nan"))
    check(covers_m7 and lowest >= 0.25,
          f"global routing derates M2 to M7 by at least a quarter ({' '.join(a + '=' + b for a, b in adjust)})")

    pdn = open(pdn_path).read()
    check(re.search(r"define_pdn_grid\s+-name\s+core\b.*-pins\s+M7\b", pdn) is not None,
          "supply pins on M7")
    check(re.search(r"\bM[89]\b", pdn) is None, "power grid leaves M8 and M9 to the top")


# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def signal_pin_side(block, inst):
    """Side of the instance on which its signal pins lie."""
    box = box_um(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for shape in mpin.getGeometry():
                xs.append(um(block, (shape.xMin() + shape.xMax()) / 2))
    if not xs:
        return "none"
    middle = sum(xs) / len(xs)
    local = middle  # mterm shapes are in master coordinates
    width = box[2] - box[0]
    side = "west" if local < width / 2 else "east"
    if inst.getOrient() == "MY":
        side = "east" if side == "west" else "west"
    return side


def check_macros(block, core, site_width, row_height):
    insts = [i for i in block.getInsts() if i.getMaster().isBlock()]
    names = {}
    for inst in insts:
        names.setdefault(inst.getMaster().getName(), []).append(inst)
    for master, count in BANK_COUNTS.items():
        check(len(names.get(master, [])) == count, f"{count} instances of {master}")

    core_width = core[2] - core[0]
    macro_boxes = []
    for inst in insts:
        name = inst.getName()
        box = box_um(block, inst.getBBox())
        macro_boxes.append((name, box))
        check(inst.getOrient() in ORIENTATIONS, f"{name} orientation {inst.getOrient()} in {ORIENTATIONS}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
        on_x = abs(((box[0] - core[0]) / site_width) - round((box[0] - core[0]) / site_width)) < 1e-3
        on_y = abs(((box[1] - core[1]) / row_height) - round((box[1] - core[1]) / row_height)) < 1e-3
        check(on_x and on_y, f"{name} at ({box[0]:.3f}, {box[1]:.3f}) on the placement grid")
        check(box[0] >= core[0] - 1e-3 and box[2] <= core[2] + 1e-3 and box[1] >= core[1] - 1e-3
              and box[3] <= core[3] + 1e-3, f"{name} inside the core")

        flush = abs(box[1] - core[1]) < 1e-3 or abs(box[3] - core[3]) < 1e-3
        master = inst.getMaster().getName()
        if master == SYMBOL_BANK:
            check(flush, f"{name} flush with the north or south core edge")
            check(box[0] >= core[0] + 2.0 * core_width / 3.0 - 1e-3, f"{name} in the east third (x = {box[0]:.1f})")
        elif master == LIST_BANK:
            check(abs(box[1] - core[1]) < 1e-3, f"{name} flush with the south core edge")
            check(box[2] <= core[0] + core_width / 2.0, f"{name} in the west half (x = {box[0]:.1f})")

    # pin channel: clear of other banks and of the core edge
    for name, box in macro_boxes:
        inst = block.findInst(name)
        side = signal_pin_side(block, inst)
        if side == "west":
            channel = [box[0] - CHANNEL_UM[0], box[1], box[0], box[3]]
        else:
            channel = [box[2], box[1], box[2] + CHANNEL_UM[0], box[3]]
        clear = all(not overlaps(channel, other) for other_name, other in macro_boxes if other_name != name)
        inside = channel[0] >= core[0] and channel[2] <= core[2]
        check(side == "west" and clear and inside,
              f"{name} pins face west onto a clear channel of at least {CHANNEL_UM[0]} um")
    return macro_boxes


def check_keepouts(block, macro_boxes):
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(block, inst.getBBox())
        for name, macro in macro_boxes:
            halo = [macro[0] - HALO_UM + 0.05, macro[1] - HALO_UM + 0.05,
                    macro[2] + HALO_UM - 0.05, macro[3] + HALO_UM - 0.05]
            if overlaps(box, halo):
                intruders.append(f"{inst.getName()} near {name}")
    check(not intruders, f"no cell within the {HALO_UM} um bank keep-out ({len(intruders)} found"
          + (f", e.g. {intruders[0]})" if intruders else ")"))


def check_utilization(block, core, utilization):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    placed = 100.0 * area / core_area
    check(utilization - 2.0 <= placed <= utilization + UTILIZATION_GROWTH,
          f"placed utilization {placed:.1f}% between {utilization - 2.0:.0f}% and {utilization + UTILIZATION_GROWTH:.0f}%")
    width, height = core[2] - core[0], core[3] - core[1]
    check(ASPECT[0] <= width / height <= ASPECT[1], f"core {width:.1f} x {height:.1f} um is about 2:1")


def check_pins(block, die):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next(((side, layer) for pattern, side, layer in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no assigned edge")
            continue
        side, layer = expected
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = box_um(block, shape)
                at = {"west": abs(box[0] - die[0]) < 1e-3, "east": abs(box[2] - die[2]) < 1e-3,
                      "south": abs(box[1] - die[1]) < 1e-3, "north": abs(box[3] - die[3]) < 1e-3}
                if not at[side] or shape.getTechLayer().getName() != layer:
                    wrong.append(f"{name} not on the {side} edge on {layer}")
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    check(not wrong, "ports by interface on their edges" + (f" ({len(wrong)} wrong, e.g. {wrong[0]})" if wrong else ""))


def check_layers(block, tech):
    top = tech.findLayer("M7").getRoutingLevel()
    high = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer()
                if layer.getRoutingLevel() > top:
                    high.append(f"{net.getName()} on {layer.getName()}")
    check(not high, "no grid shape above M7" + (f" ({high[0]})" if high else ""))

    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = set()
        if bterm:
            for bpin in bterm.getBPins():
                layers.update(shape.getTechLayer().getName() for shape in bpin.getBoxes())
        check(layers == {"M7"}, f"{supply} pins on M7 only ({', '.join(sorted(layers)) or 'none'})")


def check_reserved_tracks(block, tech, die):
    layer = tech.findLayer("M7")
    grid = block.findTrackGrid(layer)
    origins = [um(block, x) for x in grid.getGridX()]
    check(len(origins) > 0, "M7 has a track grid")
    if not origins:
        return
    pitch = origins[1] - origins[0]
    half = um(block, layer.getWidth()) / 2.0
    reserved = [x for k, x in enumerate(origins) if k % 3 == 0]

    blocked = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() != "M7":
            continue
        blocked.append(box_um(block, box))
    blocked_full = sorted(b[0] for b in blocked if b[1] <= die[1] + 1e-3 and b[3] >= die[3] - 1e-3)

    missing = 0
    index = 0
    for x in reserved:
        while index < len(blocked_full) and blocked_full[index] < x - half - 1e-3:
            index += 1
        if index >= len(blocked_full) or abs(blocked_full[index] - (x - half)) > 1e-3:
            missing += 1
    check(missing == 0, f"every third M7 track ({len(reserved)}) blocked over the whole block ({missing} open)")

    clashes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getTechLayer().getName() != "M7":
                    continue
                left, right = um(block, wire.xMin()), um(block, wire.xMax())
                first = math.ceil((left - half - origins[0]) / pitch - 1e-6)
                last = math.floor((right + half - origins[0]) / pitch + 1e-6)
                for k in range(max(first, 0), last + 1):
                    if k % 3 == 0:
                        clashes.append(f"{net.getName()} at x = {left:.3f}")
                        break
    check(not clashes, "M7 supply straps on unreserved tracks only" + (f" ({clashes[0]})" if clashes else ""))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def scan_loads(net, depth=0):
    """Scan inputs (SI, lockup D) and ports that a net reaches through buffers."""
    found = []
    if net is None or depth > 16:
        return found
    found += [("port", b) for b in net.getBTerms()]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D"):
            found.append(("cell", inst))
        elif is_buffer(inst) and iterm.isInputSignal():
            output = next((t for t in inst.getITerms() if t.isOutputSignal()), None)
            if output is not None:
                found += scan_loads(output.getNet(), depth + 1)
    return found


def check_chains(block):
    flops = [i for i in block.getInsts()
             if i.getMaster().getName().startswith("SDFH") and not i.getName().startswith("spare_")]
    plain = [i for i in block.getInsts() if i.getMaster().getName().startswith(("DFFH", "DFFL"))]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")

    visited = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        end = None
        for _ in range(len(flops) + 16):
            loads = scan_loads(net)
            cells = [obj for kind, obj in loads if kind == "cell"]
            ports = [obj.getName() for kind, obj in loads if kind == "port"]
            if f"scan_out[{chain}]" in ports:
                end = f"scan_out[{chain}]"
            if len(cells) != 1 or cells[0].getName() in visited:
                break
            inst = cells[0]
            if inst.getMaster().getName().startswith("SDFH"):
                visited.add(inst.getName())
                length += 1
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
        check(end is not None, f"chain {chain}: scan_in[{chain}] through {length} flops to scan_out[{chain}]")
        lengths.append(length)
    spares = sum(1 for i in block.getInsts() if i.getName().startswith("spare_") and i.getMaster().isSequential())
    check(len(visited) == len(flops),
          f"chains hold all {len(flops)} scan flops ({len(visited)} reached, {spares} spare flops left out)")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains balanced ({min(lengths)} to {max(lengths)} flops)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/fec_rx/base/3_place.odb"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--routing", default=os.path.join(ROOT, "flow/routing_layers.tcl"))
    parser.add_argument("--pdn", default=os.path.join(ROOT, "flow/pdn.tcl"))
    parser.add_argument("--utilization", type=float, default=46.0)
    parser.add_argument("--self-test", action="store_true",
                        help="check the settings of tests/cases/floorplan_bad_config.mk, which must fail")
    args = parser.parse_args(sys.argv[1:])

    if args.self_test:
        bad = os.path.join(ROOT, "tests/cases/floorplan_bad_config.mk")
        check_settings(bad, args.routing, args.pdn, args.utilization)
        caught = len(failures)
        print(f"self-test: {caught} checks failed on {os.path.relpath(bad, ROOT)}, as they must"
              if caught else "self-test: the bad settings passed, so the check is broken")
        sys.exit(0 if caught >= 4 else 1)

    for path in (args.odb, args.config, args.routing, args.pdn):
        if not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            sys.exit(1)

    check_settings(args.config, args.routing, args.pdn, args.utilization)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    row = block.getRows()[0]
    site_width = um(block, row.getSite().getWidth())
    row_height = um(block, row.getSite().getHeight())

    macro_boxes = check_macros(block, core, site_width, row_height)
    check_keepouts(block, macro_boxes)
    check_utilization(block, core, args.utilization)
    check_pins(block, die)
    check_layers(block, tech)
    check_reserved_tracks(block, tech, die)
    check_chains(block)

    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    sys.exit(1 if failures else 0)


main()
