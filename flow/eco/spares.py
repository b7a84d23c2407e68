# ============================================================================
# spares.py  Spare cells picked for the gates of a patch
# ============================================================================

import re

from netlist import instance_xy

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_(\d+)_(tiehi|tielo)$")
LOW = "@low"
OUTPUT_PIN = {"tiehi": "H"}
REACH_UM = 24.0

# A gate may also be made of a wider spare whose extra inputs stay on the
# cluster's tie-low net: NOR3 with C low is a NOR2, and NOR2 with B low an
# inverter.
SUBSTITUTES = {
    "nor2": [("nor2", {}), ("nor3", {})],
    "inv": [("inv", {}), ("nor2", {"A": "A"}), ("nor3", {"A": "A"})],
}


def free_spares(block):
    """Free spares by kind: cluster, name, place; a spare is free while every input is on its tie net."""
    found = {}
    for inst in block.getInsts():
        tie = TIE_NAME.match(inst.getName())
        if tie is not None:
            outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
            entry = {"name": inst.getName(), "cluster": tie.group(1), "xy": instance_xy(inst)}
            if tie.group(2) == "tielo" and outputs and outputs[0] is not None:
                found.setdefault("low", []).append(dict(entry, net=outputs[0].getName()))
            if tie.group(2) == "tiehi" and outputs and outputs[0] is None:
                found.setdefault("tiehi", []).append(entry)
            continue
        match = SPARE_NAME.match(inst.getName())
        if match is None:
            continue
        cluster, kind = match.group(1), match.group(2)
        low = "spare_%s_low" % cluster
        free = True
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            net = term.getNet()
            if term.isOutputSignal() and net is not None:
                free = False
            if term.isInputSignal() and (net is None or net.getName() != low):
                free = False
        if free:
            found.setdefault(kind, []).append({"name": inst.getName(), "cluster": cluster, "xy": instance_xy(inst)})
    return found


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def pick(block, plan):
    """Spare and pin map for each gate, nearest to the centre of the pins that the gate joins."""
    dbu = block.getDbUnitsPerMicron()
    free = free_spares(block)
    if not free:
        raise RuntimeError("the database holds no free spare named spare_<cluster>_<kind>_<n>")
    drivers = {entry["output"]: index for index, entry in enumerate(plan.gates)}
    readers = {}
    for index, entry in enumerate(plan.gates):
        for net in entry["pins"].values():
            readers.setdefault(net, []).append(index)
    moved = {}
    for move in plan.moves:
        moved.setdefault(move["to"], []).append(instance_xy(block.findInst(move["inst"])))

    placed = {}
    taken = set()

    def joined(index, estimate):
        entry = plan.gates[index]
        points = []
        for net in entry["pins"].values():
            if net == LOW:
                continue
            if net in drivers:
                if drivers[net] in placed:
                    points.append(placed[drivers[net]]["xy"])
                continue
            best = None
            for iterm in block.findNet(net).getITerms():
                xy = instance_xy(iterm.getInst())
                if best is None or distance(xy, estimate) < distance(best, estimate):
                    best = xy
            if best is not None:
                points.append(best)
        points += moved.get(entry["output"], [])
        for reader in readers.get(entry["output"], []):
            if reader in placed:
                points.append(placed[reader]["xy"])
        return points

    def choose(index, estimate):
        entry = plan.gates[index]
        points = joined(index, estimate) or [estimate]
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for kind, pin_map in SUBSTITUTES.get(entry["kind"], [(entry["kind"], {})]):
            for spare in free.get(kind, []):
                if spare["name"] in taken:
                    continue
                # a substitute is taken only beyond the reach of the kind itself
                penalty = 0 if kind == entry["kind"] else REACH_UM * dbu
                score = distance(spare["xy"], centre) + penalty
                if best is None or score < best[0]:
                    best = (score, spare, kind, pin_map)
        if best is None:
            raise RuntimeError("no free spare for gate %s (%s)" % (entry["output"], entry["kind"]))
        _, spare, kind, pin_map = best
        reach = max(distance(spare["xy"], point) for point in points)
        return {"spare": spare["name"], "kind": kind, "xy": spare["xy"], "centre": centre,
                "to_centre": distance(spare["xy"], centre), "reach": reach,
                "pins": {pin_map.get(pin, pin): net for pin, net in entry["pins"].items()}}

    points = []
    for move in plan.moves:
        points.append(instance_xy(block.findInst(move["inst"])))
    estimate = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # first pass in the order of the patch, then each gate again with all others placed
    for round_number in range(2):
        for index in range(len(plan.gates)):
            if index in placed:
                taken.discard(placed[index]["spare"])
            placed[index] = choose(index, estimate)
            taken.add(placed[index]["spare"])
    # pins that read a constant 0 go to the tie-low net of the nearest cluster
    lows = {}
    for move in plan.moves:
        if move["to"] != LOW:
            continue
        xy = instance_xy(block.findInst(move["inst"]))
        nearest = min(free.get("low", []), key=lambda tie: distance(tie["xy"], xy), default=None)
        if nearest is None:
            raise RuntimeError("no spare tie-low net for %s/%s" % (move["inst"], move["pin"]))
        lows[(move["inst"], move["pin"])] = nearest["net"]
    return [placed[index] for index in range(len(plan.gates))], lows


def report(block, plan, picks, lows):
    dbu = block.getDbUnitsPerMicron()
    lines = ["%-6s %-8s %-22s %-18s %9s %9s  %s" % ("Gate", "Spare", "Name", "Place (um)", "Centre", "Reach", "Output")]
    beyond = 0
    for entry, picked in zip(plan.gates, picks):
        x, y = picked["xy"]
        if picked["reach"] / dbu > REACH_UM + 10.0:
            beyond += 1
        lines.append("%-6s %-8s %-22s (%7.2f, %7.2f) %8.1f %8.1f  %s" % (
            entry["kind"], picked["kind"], picked["spare"], x / dbu, y / dbu, picked["to_centre"] / dbu,
            picked["reach"] / dbu, entry["output"]))
    for (inst, pin), net in sorted(lows.items()):
        lines.append("%-6s %-8s %-22s %s/%s" % ("low", "net", net, inst, pin))
    clusters = sorted({picked["spare"].split("_")[1] for picked in picks})
    lines.append("")
    lines.append("%d gates from %d clusters (%s); centre is the Manhattan distance to the centre of the "
                 "joined pins, reach to the farthest of them, in um" % (len(picks), len(clusters), ", ".join(clusters)))
    if beyond:
        lines.append("%d gates reach further than %.0f um" % (beyond, REACH_UM + 10.0))
    return lines


def write_tcl(plan, picks, lows, path):
    def quoted(name):
        return "{%s}" % name

    with open(path, "w") as handle:
        for entry, picked in zip(plan.gates, picks):
            pins = " ".join("%s %s" % (pin, quoted(net)) for pin, net in sorted(picked["pins"].items()) if net != LOW)
            handle.write("eco_gate %s %s %s {%s}\n" % (picked["spare"], OUTPUT_PIN.get(entry["kind"], "Y"),
                                                      quoted(entry["output"]), pins))
        for move in plan.moves:
            target = lows.get((move["inst"], move["pin"]), move["to"])
            handle.write("eco_move %s %s %s %s\n" % (quoted(move["inst"]), move["pin"], quoted(move["from"]),
                                                    quoted(target)))
