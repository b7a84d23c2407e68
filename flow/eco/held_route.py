# ============================================================================
# held_route.py  Route a few nets with every other wire held
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

import odb


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def net_names(path):
    with open(path) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise RuntimeError("%s lists no net" % path)
    return names


# ----------------------------------------------------------------------------
# Wire geometry
# ----------------------------------------------------------------------------
# The shapes of a wire as the wire shape iterator of the database builds
# them: a segment runs between two points of a path and is extended at each
# end by half its width unless the point gives its own extension. Junctions
# and virtual wires are refused, since the router writes neither.
def decode(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return ops
        if opcode == odb.dbWireDecoder.PATH:
            ops.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.RULE:
            ops.append(("rule", decoder.getRule()))
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            ops.append(("point", x, y, None))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ops.append(("point", x, y, ext))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ops.append(("tech_via", decoder.getTechVia()))
        elif opcode == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            # The Python binding cannot return the rectangle, so its four
            # offsets are read from the wire's data at the opcode's index.
            index = decoder.getJunctionId()
            if wire.getOpcode(index) & 0x1F != 14:
                raise RuntimeError("net %s: no patch opcode at %d" % (wire.getNet().getName(), index))
            ops.append(("rect",) + tuple(wire.getData(index + offset) for offset in range(4)))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            continue
        else:
            raise RuntimeError("net %s: wire opcode %d is not handled" % (wire.getNet().getName(), opcode))


def via_layers(via):
    return via.getBottomLayer(), via.getTopLayer()


def shapes(wire):
    """('box', layer name, x1, y1, x2, y2) and ('via', via name, x, y) of a wire."""
    result = []
    layer = None
    rule = None
    previous = None
    for op in decode(wire):
        kind = op[0]
        if kind == "path":
            layer = op[1]
            rule = None
            previous = None
        elif kind == "rule":
            rule = op[1]
        elif kind == "point":
            x, y, ext = op[1], op[2], op[3]
            width = layer.getWidth() if rule is None else rule.getWidth()
            half = width // 2
            ext = half if ext is None else ext
            if previous is not None:
                px, py, pext = previous
                if px == x and py == y:
                    if layer.getDirection() == "HORIZONTAL":
                        box = (x - max(pext, ext), y - half, x + max(pext, ext), y + half)
                    else:
                        box = (x - half, y - max(pext, ext), x + half, y + max(pext, ext))
                elif py == y:
                    left, right = (previous, (x, y, ext)) if px < x else ((x, y, ext), previous)
                    box = (left[0] - left[2], y - half, right[0] + right[2], y + half)
                elif px == x:
                    low, high = (previous, (x, y, ext)) if py < y else ((x, y, ext), previous)
                    box = (x - half, low[1] - low[2], x + half, high[1] + high[2])
                else:
                    raise RuntimeError("net %s: diagonal segment" % wire.getNet().getName())
                result.append(("box", layer.getName()) + box)
            previous = (x, y, ext)
        elif kind in ("tech_via", "via"):
            via = op[1]
            if previous is None:
                raise RuntimeError("net %s: via without a point" % wire.getNet().getName())
            result.append(("via", via.getName(), previous[0], previous[1]))
            bottom, top = via_layers(via)
            layer = top if layer.getName() == bottom.getName() else bottom
            previous = (previous[0], previous[1], layer.getWidth() // 2)
        elif kind == "rect":
            if previous is None:
                raise RuntimeError("net %s: patch without a point" % wire.getNet().getName())
            x, y = previous[0], previous[1]
            result.append(("box", layer.getName(), x + op[1], y + op[2], x + op[3], y + op[4]))
    return result


def special_shapes(net):
    result = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                result.append(("via", via.getName(), x, y))
            else:
                result.append(("box", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return result


# ----------------------------------------------------------------------------
# Hold: every other net becomes special, with its shapes as special wires
# ----------------------------------------------------------------------------
def hold(block, keep):
    tech = block.getDataBase().getTech()
    held = 0
    boxes = 0
    for net in block.getNets():
        if net.getName() in keep or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            for shape in shapes(wire):
                if shape[0] == "box":
                    odb.dbSBox_create(swire, tech.findLayer(shape[1]), shape[2], shape[3], shape[4], shape[5], "NONE")
                else:
                    via = tech.findVia(shape[1]) or block.findVia(shape[1])
                    odb.dbSBox_create(swire, via, shape[2], shape[3], "NONE")
                boxes += 1
            odb.dbWire_destroy(wire)
            held += 1
        if net.getGlobalWire() is not None:
            odb.dbWire_destroy(net.getGlobalWire())
        net.clearGuides()
        net.clearTracks()
        net.setSpecial()
    # Access points that an earlier route left in the database make the
    # router crash while it writes its own (dbITerm::setAccessPoint), so
    # they are dropped here and found again.
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)
    for name in keep:
        net = block.findNet(name)
        if net is None:
            raise RuntimeError("net %s is missing" % name)
        net.clearGuides()
        net.clearTracks()
    return held, boxes


# ----------------------------------------------------------------------------
# Splice: the routed nets' wires go back into the patched database
# ----------------------------------------------------------------------------
def target_via(block, via):
    tech = block.getDataBase().getTech()
    if isinstance(via, odb.dbTechVia):
        found = tech.findVia(via.getName())
        if found is None:
            raise RuntimeError("technology via %s is missing" % via.getName())
        return found, True
    found = block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_create(block, via.getName())
        if via.hasParams():
            found.setViaParams(via.getViaParams())
        else:
            raise RuntimeError("via %s has no parameters to copy" % via.getName())
        if via.getViaGenerateRule() is not None:
            rule = tech.findViaGenerateRule(via.getViaGenerateRule().getName())
            if rule is not None:
                found.setViaGenerateRule(rule)
    return found, False


def splice(source_block, target_block, names):
    tech = target_block.getDataBase().getTech()
    copied = 0
    for name in names:
        source = source_block.findNet(name)
        target = target_block.findNet(name)
        if source is None or target is None:
            raise RuntimeError("net %s is missing" % name)
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        wire = source.getWire()
        if wire is None:
            continue
        ops = decode(wire)
        new_wire = odb.dbWire_create(target)
        encoder = odb.dbWireEncoder()
        encoder.begin(new_wire)
        for index, op in enumerate(ops):
            kind = op[0]
            if kind == "path":
                layer = tech.findLayer(op[1].getName())
                following = ops[index + 1] if index + 1 < len(ops) else None
                if following is not None and following[0] == "rule":
                    name = following[1].getNonDefaultRule().getName()
                    rule = target_block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
                    if rule is None:
                        raise RuntimeError("net %s: non-default rule %s is missing" % (name, name))
                    encoder.newPath(layer, op[2], rule.getLayerRule(layer))
                else:
                    encoder.newPath(layer, op[2])
            elif kind == "point":
                if op[3] is None:
                    encoder.addPoint(op[1], op[2])
                else:
                    encoder.addPoint(op[1], op[2], op[3])
            elif kind in ("tech_via", "via"):
                via, is_tech = target_via(target_block, op[1])
                if is_tech:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(via)
            elif kind == "rect":
                encoder.addRect(op[1], op[2], op[3], op[4])
        encoder.end()
        copied += 1
    return copied


# ----------------------------------------------------------------------------
# Compare two databases shape by shape
# ----------------------------------------------------------------------------
def layer_of(block, shape):
    if shape[0] == "box":
        return shape[1]
    via = block.getDataBase().getTech().findVia(shape[1]) or block.findVia(shape[1])
    return "%s-%s" % (via.getBottomLayer().getName(), via.getTopLayer().getName())


def net_geometry(net):
    geometry = collections.Counter()
    if net.getWire() is not None:
        geometry.update(shapes(net.getWire()))
    geometry.update(special_shapes(net))
    return geometry


def compare(before_block, after_block, expected):
    report = {"nets_changed": [], "unexpected": [], "layers": collections.Counter(),
              "cells_moved": [], "cells_changed": [], "wire_before": 0, "wire_after": 0}
    before_nets = {net.getName(): net for net in before_block.getNets()}
    after_nets = {net.getName(): net for net in after_block.getNets()}
    for name in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get(name)
        new = after_nets.get(name)
        old_geometry = net_geometry(old) if old is not None else collections.Counter()
        new_geometry = net_geometry(new) if new is not None else collections.Counter()
        if old_geometry == new_geometry:
            continue
        report["nets_changed"].append(name)
        if name not in expected:
            report["unexpected"].append(name)
        for shape in (old_geometry - new_geometry) + (new_geometry - old_geometry):
            report["layers"][layer_of(before_block, shape)] += 1
        for geometry, key in ((old_geometry, "wire_before"), (new_geometry, "wire_after")):
            for shape, count in geometry.items():
                if shape[0] == "box":
                    report[key] += count * max(shape[4] - shape[2], shape[5] - shape[3])
    before_insts = {inst.getName(): inst for inst in before_block.getInsts()}
    for inst in after_block.getInsts():
        old = before_insts.get(inst.getName())
        if old is None:
            report["cells_changed"].append(inst.getName() + " added")
            continue
        if old.getMaster().getName() != inst.getMaster().getName():
            report["cells_changed"].append(inst.getName() + " resized")
        if tuple(old.getLocation()) != tuple(inst.getLocation()) or old.getOrient() != inst.getOrient():
            report["cells_moved"].append(inst.getName())
    if len(before_insts) != len(list(after_block.getInsts())):
        report["cells_changed"].append("cell count %d to %d" % (len(before_insts), len(list(after_block.getInsts()))))
    return report


# ----------------------------------------------------------------------------
# Route: hold, route in a session of its own, release blocking nets, splice,
# check the spliced wires, keep the route off what the check found
# ----------------------------------------------------------------------------
# A held wire can cover the only access to a pin that the patch uses. The
# nets that the router names in its markers are then taken off too and the
# route runs again.
def markers(path):
    nets = set()
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type"):
                count += 1
            for name in re.findall(r"net:(\S+)", line):
                nets.add(name)
    return count, nets


# Markers of a router report as (type, nets, layer, box in database units).
# A line that the pattern does not read stops the route.
def marker_list(path, dbu):
    result = []
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                current = {"type": text.split(":", 1)[1].strip(), "nets": [], "layer": None, "box": None}
                result.append(current)
            elif text.startswith("srcs:") and current is not None:
                current["nets"] = re.findall(r"net:(\S+)", text)
            elif text.startswith("bbox") and current is not None:
                found = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
                if found is None:
                    raise RuntimeError("%s: unread marker line: %s" % (path, text))
                current["box"] = tuple(int(round(float(value) * dbu)) for value in found.groups()[:4])
                current["layer"] = found.group(5)
            else:
                raise RuntimeError("%s: unread marker line: %s" % (path, text))
    for marker in result:
        if marker["box"] is None:
            raise RuntimeError("%s: a %s marker has no box" % (path, marker["type"]))
    return result


def routed_box(block, names, margin):
    boxes = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for shape in shapes(net.getWire()):
            if shape[0] == "box":
                boxes.append(shape[2:])
            else:
                boxes.append((shape[2], shape[3], shape[2], shape[3]))
    if not boxes:
        raise RuntimeError("no routed wire to check")
    return (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
            max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin)


# The router keeps its spacing from an obstruction, so a box over a marker
# that the check found moves the routed wire away from the held one there.
# The obstruction exists only in the routing session's database.
KEEP_OUT_MARGIN_UM = 0.02


def keep_out(block, boxes):
    tech = block.getDataBase().getTech()
    for layer, box in boxes:
        found = tech.findLayer(layer)
        if found is None:
            raise RuntimeError("keep-out on unknown layer %s" % layer)
        odb.dbObstruction_create(block, found, *box)


def route(args):
    names = net_names(args.nets)
    work = os.path.dirname(os.path.abspath(args.output))
    held_path = os.path.join(work, "7_4_held.odb")
    routed_path = os.path.join(work, "7_5_routed.odb")
    spliced_path = os.path.join(work, "7_6_spliced.odb")
    keep_outs = []
    for attempt in range(1, args.attempts + 1):
        db, block = read(args.edited)
        dbu = block.getDbUnitsPerMicron()
        for name in names:
            net = block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        hold(block, set(names))
        keep_out(block, keep_outs)
        odb.write_db(db, held_path)
        environment = dict(os.environ, ECO_HELD_ODB=held_path, ECO_ROUTED_ODB=routed_path,
                           ECO_DRC_REPORT=args.drc_report, ECO_TOP_LAYER=args.top_layer,
                           ECO_ROUTE_ITERATIONS=str(args.iterations))
        with open(args.log, "a") as log:
            log.write("held_route: attempt %d, %d nets, %d keep-out boxes\n" % (attempt, len(names), len(keep_outs)))
            log.flush()
            subprocess.run(args.router + ["-threads", str(args.threads), args.script], env=environment,
                           stdout=log, stderr=subprocess.STDOUT, check=True)
        count, nets = markers(args.drc_report)
        blocking = sorted(name for name in nets if name not in names and block.findNet(name) is not None
                          and block.findNet(name).getSigType() not in ("POWER", "GROUND"))
        print("held_route: attempt %d routed %d nets, %d router markers" % (attempt, len(names), count))
        if count > 0:
            if not blocking or attempt == args.attempts:
                raise RuntimeError("%d routing markers left, see %s" % (count, args.drc_report))
            print("held_route: %d held nets in the markers are routed again: %s" % (len(blocking), " ".join(blocking)))
            names = names + blocking
            continue

        # The router saw no marker against the special wires; the spliced
        # database, with regular wires only, is checked as sign-off does.
        db, block = read(args.edited)
        routed_db, routed_block = read(routed_path)
        copied = splice(routed_block, block, names)
        odb.write_db(db, spliced_path)
        # The check of a database in the flow's state also reports markers
        # that the sign-off routing check does not (27 in the box of the
        # change on run full9's final block, on wires that no step here
        # touched), so the start is checked in the same box and only the
        # markers that it lacks count.
        box = routed_box(block, names, int(round(args.check_margin * dbu)))
        reports = {}
        for label, path in (("spliced", spliced_path), ("start", args.start)):
            reports[label] = os.path.splitext(args.drc_report)[0] + "_%s.rpt" % label
            if os.path.exists(reports[label]):
                os.remove(reports[label])
            environment = dict(os.environ, ECO_CHECK_ODB=path, ECO_CHECK_REPORT=reports[label],
                               ECO_CHECK_BOX=" ".join(str(value) for value in box))
            with open(args.log, "a") as log:
                log.write("held_route: attempt %d, check of the %s wires\n" % (attempt, label))
                log.flush()
                subprocess.run(args.router + ["-threads", str(args.threads), args.check_script], env=environment,
                               stdout=log, stderr=subprocess.STDOUT, check=True)
            if not os.path.isfile(reports[label]):
                raise RuntimeError("the check of the %s wires wrote no report %s" % (label, reports[label]))

        def key(marker):
            return (marker["type"], tuple(sorted(marker["nets"])), marker["layer"], marker["box"])
        before = {key(marker) for marker in marker_list(reports["start"], dbu)}
        after = marker_list(reports["spliced"], dbu)
        found = [marker for marker in after if key(marker) not in before]
        print("held_route: attempt %d, wires checked in (%s) um: %d markers at the start, %d after, %d new" % (
            attempt, ", ".join("%.2f" % (value / dbu) for value in box), len(before), len(after), len(found)))
        if not found:
            break
        if attempt == args.attempts:
            raise RuntimeError("%d new markers in the spliced wires, see %s" % (len(found), reports["spliced"]))
        margin = int(round(KEEP_OUT_MARGIN_UM * dbu))
        for marker in found:
            print("held_route:   %s on %s between %s" % (marker["type"], marker["layer"], " and ".join(marker["nets"])))
            if not any(name in names for name in marker["nets"]):
                raise RuntimeError("a new marker between held nets alone: %s" % " and ".join(marker["nets"]))
            x1, y1, x2, y2 = marker["box"]
            entry = (marker["layer"], (x1 - margin, y1 - margin, x2 + margin, y2 + margin))
            if entry in keep_outs:
                # A keep-out that the route did not respect: the held nets
                # of the marker are routed again with the changed ones.
                released = [name for name in marker["nets"] if name not in names]
                print("held_route:   marker again under its keep-out; routed again: %s" % " ".join(released))
                names = names + released
            else:
                keep_outs.append(entry)
    else:
        raise RuntimeError("no clean route in %d attempts" % args.attempts)

    db, block = read(args.edited)
    routed_db, routed_block = read(routed_path)
    copied = splice(routed_block, block, names)
    odb.write_db(db, args.output)
    with open(args.routed_nets, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print("held_route: wires of %d nets spliced, %d keep-out boxes used" % (copied, len(keep_outs)))


def main():
    parser = argparse.ArgumentParser(description="Hold, route, splice and compare routed nets.")
    sub = parser.add_subparsers(dest="mode", required=True)
    step = sub.add_parser("route")
    step.add_argument("--edited", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--routed-nets", required=True)
    step.add_argument("--drc-report", required=True)
    step.add_argument("--script", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--top-layer", default="M6")
    step.add_argument("--threads", type=int, default=4)
    step.add_argument("--iterations", type=int, default=8)
    step.add_argument("--attempts", type=int, default=6)
    step.add_argument("--check-script", required=True)
    step.add_argument("--start", required=True, help="database before the change, checked in the same box")
    step.add_argument("--check-margin", type=float, default=2.0, help="um around the routed nets")
    step.add_argument("--router", nargs="+", default=["openroad", "-no_splash", "-exit"])
    step = sub.add_parser("hold")
    step.add_argument("--input", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--output", required=True)
    step = sub.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--output", required=True)
    step = sub.add_parser("compare")
    step.add_argument("--before", required=True)
    step.add_argument("--after", required=True)
    step.add_argument("--nets", required=True)
    step.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.mode == "route":
        route(args)
    elif args.mode == "hold":
        db, block = read(args.input)
        names = set(net_names(args.nets))
        held, boxes = hold(block, names)
        odb.write_db(db, args.output)
        print("held_route: %d nets held as special wires, %d shapes" % (held, boxes))
    elif args.mode == "splice":
        db, block = read(args.patched)
        routed_db, routed_block = read(args.routed)
        copied = splice(routed_block, block, net_names(args.nets))
        odb.write_db(db, args.output)
        print("held_route: wires of %d nets spliced" % copied)
    else:
        before_db, before_block = read(args.before)
        after_db, after_block = read(args.after)
        names = set(net_names(args.nets))
        report = compare(before_block, after_block, names)
        dbu = before_block.getDbUnitsPerMicron()
        lines = ["Nets changed       %d (%d not in the list)" % (len(report["nets_changed"]), len(report["unexpected"])),
                 "Cells moved        %d" % len(report["cells_moved"]),
                 "Cells changed      %d" % len(report["cells_changed"]),
                 "Wire of the changed nets  %.1f um before, %.1f um after" % (
                     report["wire_before"] / dbu, report["wire_after"] / dbu),
                 "Shapes changed by layer"]
        for layer, count in sorted(report["layers"].items()):
            lines.append("  %-10s %d" % (layer, count))
        for name in report["unexpected"]:
            lines.append("  unexpected net %s" % name)
        for name in report["cells_moved"] + report["cells_changed"]:
            lines.append("  cell %s" % name)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines[:5]))
        if report["unexpected"] or report["cells_moved"] or report["cells_changed"]:
            sys.exit("held_route: the layout changed outside the listed nets")


if __name__ == "__main__":
    main()
