# ============================================================================
# check_spares.py  Spare clusters of the placed block and their reach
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

REACH_UM = 24.0
CLUSTER_COUNT = 42
LATTICE_ROWS = 5
LATTICE_COLUMNS = 8
EDGE_PULL_UM = 3.0
FLAVOUR = "_ASAP7_75t_R"

# kind: (master, count); a count of 0 is a single cell named without an index
MIX = {
    "xnor2": ("XNOR2x1", 6),
    "xor2": ("XOR2x1", 1),
    "nand2": ("NAND2x1", 2),
    "nor2": ("NOR2x1", 2),
    "nand3": ("NAND3x1", 2),
    "nor3": ("NOR3x1", 1),
    "aoi21": ("AOI21x1", 1),
    "oai21": ("OAI21x1", 1),
    "ao22": ("AO22x1", 2),
    "aoi22": ("AOI22x1", 1),
    "inv": ("INVx1", 2),
    "buf": ("BUFx4f", 1),
    "flop": ("SDFHx1", 0),
    "tielo": ("TIELOx1", 0),
    "tiehi": ("TIEHIx1", 0),
}
TIES = ("tielo", "tiehi")
REACH_KINDS = [kind for kind in MIX if kind not in TIES]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+?)(?:_(\d+))?$")

failures = []
reach_failures = []
PENDING_KEY = "spare_reach"


# A reach miss may stand in signoff/pending under the project's own key, with
# its figure and cause; a row under which nothing fails is itself a failure.
def pending_reach():
    path = os.path.join(ROOT, "signoff", "pending")
    if not os.path.isfile(path):
        return False
    with open(path) as handle:
        return any(line.split()[:1] == [PENDING_KEY] for line in handle if not line.startswith("#"))


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)
    return condition


def expected_names():
    names = {}
    for kind, (master, count) in MIX.items():
        for n in range(max(count, 1)):
            names[kind if count == 0 else f"{kind}_{n}"] = master + FLAVOUR
    return names


# ----------------------------------------------------------------------------
# Spares that a metal change used
# ----------------------------------------------------------------------------
# The ECO's spare report names each spare it used, and each logic pin it put
# on a cluster's tie net as a constant 0. Those spares and pins are judged
# as used; every other spare must still be untouched.
def read_used(path):
    used = set()
    tie_loads = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].split()[:3] == ["Gate", "Spare", "Name"]:
        raise SystemExit(f"FAIL  {path} is not an ECO spare report (no header)")
    for line in lines[1:]:
        fields = line.split()
        if not fields or line.startswith(tuple("0123456789")):
            continue
        if fields[0] == "low" and fields[1] == "net" and len(fields) == 4:
            tie_loads.add((fields[2], fields[3]))
        elif len(fields) >= 3 and SPARE_NAME.match(fields[2]):
            used.add(fields[2])
        else:
            raise SystemExit(f"FAIL  {path}: unread line: {line}")
    if not used:
        raise SystemExit(f"FAIL  {path} names no spare")
    return used, tie_loads


# ----------------------------------------------------------------------------
# Cells of the block
# ----------------------------------------------------------------------------
def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def read_cells(block):
    dbu = block.getDbUnitsPerMicron()
    clusters = {}
    logic = []
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        if inst.getName().startswith("spare_"):
            match = SPARE_NAME.match(inst.getName())
            if match is None:
                strays.append(inst.getName())
                continue
            cluster, kind, index = match.groups()
            clusters.setdefault(int(cluster), {})[kind if index is None else f"{kind}_{index}"] = inst
        else:
            logic.append((inst.getName(), centre(inst, dbu)))
    return clusters, logic, strays


# ----------------------------------------------------------------------------
# Cluster contents, ties and open outputs
# ----------------------------------------------------------------------------
def check_clusters(block, clusters, strays, used=frozenset(), tie_loads=frozenset()):
    check(not strays, f"every spare_ cell named spare_<cluster>_<kind>[_<n>] ({len(strays)} others"
          + (f", e.g. {strays[0]})" if strays else ")"))
    check(sorted(clusters) == list(range(CLUSTER_COUNT)),
          f"{CLUSTER_COUNT} clusters numbered 00 to {CLUSTER_COUNT - 1:02d} ({len(clusters)} found)")

    names = expected_names()
    wrong_mix, wrong_ties, driven, touch, flop_touch, clocks = [], [], [], [], [], []
    used_found, unused_listed = [], []
    for number, cells in sorted(clusters.items()):
        label = f"cluster {number:02d}"
        found = {name: inst.getMaster().getName() for name, inst in cells.items()}
        if found != names:
            missing = sorted(set(names) - set(found))
            extra = sorted(set(found) - set(names))
            masters = sorted(name for name in set(found) & set(names) if found[name] != names[name])
            wrong_mix.append(f"{label}: missing {missing}, extra {extra}, other master {masters}")

        low = cells.get("tielo")
        tie_net = low.findITerm("L").getNet() if low else None
        if tie_net is None:
            wrong_ties.append(f"{label}: no TIELO net")
        else:
            if tie_net.getName() != f"spare_{number:02d}_low":
                wrong_ties.append(f"{label}: tie net is {tie_net.getName()}")
            if not tie_net.isDoNotTouch():
                touch.append(tie_net.getName())
            members = {inst.getName() for inst in cells.values()}
            outsiders = [t.getInst().getName() for t in tie_net.getITerms()
                         if t.getInst().getName() not in members
                         and (tie_net.getName(), f"{t.getInst().getName()}/{t.getMTerm().getName()}") not in tie_loads]
            if outsiders or tie_net.getBTerms():
                wrong_ties.append(f"{label}: tie net also reaches {outsiders[:3]} or a port")

        for name, inst in cells.items():
            if inst.getName() in used:
                used_found.append(inst.getName())
                if all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.isOutputSignal()):
                    unused_listed.append(inst.getName())
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal():
                    if net is None or tie_net is None or net.getName() != tie_net.getName():
                        wrong_ties.append(f"{pin} on {net.getName() if net else 'nothing'}")
                elif iterm.isOutputSignal() and name != "tielo" and net is not None:
                    driven.append(f"{pin} drives {net.getName()}")
            if name == "flop":
                if inst.isDoNotTouch():
                    flop_touch.append(inst.getName())
                clock = inst.findITerm("CLK").getNet()
                if clock is None or tie_net is None or clock.getName() != tie_net.getName():
                    clocks.append(inst.getName())
            elif not inst.isDoNotTouch():
                touch.append(inst.getName())

    def summary(items):
        return f" ({len(items)}, e.g. {items[0]})" if items else ""

    check(not wrong_mix, "every cluster holds the mix of 22 gates, a flop, a TIELO and a TIEHI, all RVT"
          + summary(wrong_mix))
    check(not wrong_ties, "every spare input on its own cluster's TIELO net, which reaches nothing else"
          + summary(wrong_ties))
    check(not clocks, "every spare flop clock tied low" + summary(clocks))
    check(not driven, "spare outputs and TIEHI outputs open" + summary(driven))
    check(not touch, "spare gates, ties and tie nets dont_touch" + summary(touch))
    check(not flop_touch, "spare flops free of dont_touch, for the tree builder" + summary(flop_touch))
    if used:
        check(sorted(used_found) == sorted(used) and not unused_listed,
              f"the {len(used)} spares that the change lists are in the clusters and drive a net "
              f"({len(used_found)} found, {len(unused_listed)} with an open output)")


# ----------------------------------------------------------------------------
# Reach: a spare of every kind near every logic cell
# ----------------------------------------------------------------------------
def kind_of(name):
    return name.split("_")[0] if name not in MIX else name


def spare_points(block, clusters, kind):
    dbu = block.getDbUnitsPerMicron()
    return [(centre(inst, dbu), number) for number, cells in clusters.items()
            for name, inst in cells.items() if kind_of(name) == kind]


def nearest_all(points, logic):
    """Nearest point of each logic cell, on buckets of REACH_UM; far ones by full search."""
    buckets = {}
    for point in points:
        (x, y), _ = point
        buckets.setdefault((int(x // REACH_UM), int(y // REACH_UM)), []).append(point)
    found = []
    for name, (x, y) in logic:
        bx, by = int(x // REACH_UM), int(y // REACH_UM)
        best, best_point = math.inf, None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for point in buckets.get((bx + dx, by + dy), ()):
                    distance = math.hypot(point[0][0] - x, point[0][1] - y)
                    if distance < best:
                        best, best_point = distance, point
        if best > REACH_UM:
            for point in points:
                distance = math.hypot(point[0][0] - x, point[0][1] - y)
                if distance < best:
                    best, best_point = distance, point
        found.append((best, name, (x, y), best_point))
    return found


def check_reach(block, clusters, logic):
    worst_overall = 0.0
    reach_failures.clear()
    for kind in REACH_KINDS:
        points = spare_points(block, clusters, kind)
        if not points:
            check(False, f"{kind}: no spare of this kind")
            continue
        found = nearest_all(points, logic)
        far = [entry for entry in found if entry[0] > REACH_UM]
        worst, name, (x, y), ((sx, sy), number) = max(found, key=lambda entry: entry[0])
        worst_overall = max(worst_overall, worst)
        if far:
            reach_failures.append(kind)
        check(not far, f"{kind:<6} within {REACH_UM:.0f} um of every logic cell: worst {worst:5.2f} um, "
              f"{name} at ({x:.1f}, {y:.1f}) to cluster {number:02d} at ({sx:.1f}, {sy:.1f})"
              + (f", {len(far)} cells beyond" if far else ""))
    return worst_overall


# ----------------------------------------------------------------------------
# Figures: size, lattice displacement, free sites beside the spares
# ----------------------------------------------------------------------------
def lattice(core):
    width, height = core[2] - core[0], core[3] - core[1]
    points = []
    for j in range(LATTICE_ROWS):
        y = core[1] + (j + 0.5) * height / LATTICE_ROWS
        if j % 2 == 0:
            points += [(core[0] + (i + 0.5) * width / LATTICE_COLUMNS, y) for i in range(LATTICE_COLUMNS)]
        else:
            row = [core[0] + i * width / LATTICE_COLUMNS for i in range(LATTICE_COLUMNS + 1)]
            row[0] += EDGE_PULL_UM
            row[-1] -= EDGE_PULL_UM
            points += [(x, y) for x in row]
    return points


def report_figures(block, clusters, logic):
    dbu = block.getDbUnitsPerMicron()
    core_box = block.getCoreArea()
    core = [v / dbu for v in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax())]

    spare_area = cell_area = 0.0
    spares = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if inst.getName().startswith("spare_"):
            spare_area += area
            spares += 1
    print(f"INFO  {spares} spare cells in {len(clusters)} clusters, {spare_area:.1f} um2: "
          f"{100.0 * spare_area / cell_area:.2f} % of the standard-cell area ({cell_area:.1f} um2), "
          f"{100.0 * spares / len(logic):.2f} % of the {len(logic)} logic cells")

    points = lattice(core)
    worst = (0.0, None)
    for number, cells in clusters.items():
        if number >= len(points):
            continue
        boxes = [inst.getBBox() for inst in cells.values()]
        x = (min(b.xMin() for b in boxes) + max(b.xMax() for b in boxes)) / 2.0 / dbu
        y = (min(b.yMin() for b in boxes) + max(b.yMax() for b in boxes)) / 2.0 / dbu
        distance = math.hypot(x - points[number][0], y - points[number][1])
        if distance > worst[0]:
            worst = (distance, number)
    if worst[1] is not None:
        print(f"INFO  worst cluster displacement {worst[0]:.2f} um (cluster {worst[1]:02d}, "
              f"lattice point ({points[worst[1]][0]:.1f}, {points[worst[1]][1]:.1f}))")

    # A spare that abuts a neighbour in its row
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        if inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst.getName()))
    abutting = 0
    for cells in rows.values():
        cells.sort()
        for k, (left, right, name) in enumerate(cells):
            if not name.startswith("spare_"):
                continue
            touches = (k > 0 and cells[k - 1][1] >= left) or (k + 1 < len(cells) and cells[k + 1][0] <= right)
            abutting += touches
    print(f"INFO  {abutting} of {spares} spare cells abut a neighbour in their row")


# ----------------------------------------------------------------------------
# Self-test: one cluster taken out
# ----------------------------------------------------------------------------
def costliest_cluster(block, clusters, logic):
    """The cluster whose loss leaves some logic cell farthest from a spare flop."""
    points = spare_points(block, clusters, "flop")
    loss = {}
    for _, (x, y) in logic:
        ranked = sorted((math.hypot(px - x, py - y), number) for (px, py), number in points)[:2]
        if len(ranked) == 2:
            loss[ranked[0][1]] = max(loss.get(ranked[0][1], 0.0), ranked[1][0])
    return max(loss, key=loss.get), max(loss.values())


def self_test(block, clusters, logic):
    number, distance = costliest_cluster(block, clusters, logic)
    # A cell or net marked dont_touch cannot be destroyed, so the marks go first.
    cells = list(clusters[number].values())
    for inst in cells:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                iterm.getNet().setDoNotTouch(False)
    for inst in cells:
        odb.dbInst_destroy(inst)
    print(f"self-test: cluster {number:02d} taken out in memory, its nearest logic cell then "
          f"{distance:.1f} um from a spare flop")
    clusters, logic, _ = read_cells(block)
    before = len(failures)
    check_reach(block, clusters, logic)
    caught = len(failures) > before
    print("self-test: the reach check failed without the cluster, as it must" if caught
          else "self-test: the reach check passed without the cluster, so it is broken")
    print(f"{int(caught)} passed, {int(not caught)} failed")
    return 0 if caught else 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare clusters of the placed block")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/fec_rx/base/3_place.odb"))
    parser.add_argument("--self-test", action="store_true",
                        help="take the costliest cluster out of the block in memory; the reach check must fail")
    parser.add_argument("--used", help="spare report of a metal change: its spares and tie loads count as used")
    args = parser.parse_args(sys.argv[1:])

    if not os.path.isfile(args.odb):
        print(f"FAIL  missing {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    clusters, logic, strays = read_cells(block)
    if not clusters or not logic:
        print(f"FAIL  {len(clusters)} spare clusters and {len(logic)} logic cells in {args.odb}")
        return 1

    if args.self_test:
        return self_test(block, clusters, logic)

    used, tie_loads = read_used(args.used) if args.used else (frozenset(), frozenset())
    check_clusters(block, clusters, strays, used, tie_loads)
    check_reach(block, clusters, logic)
    report_figures(block, clusters, logic)
    if used:
        # The reach that the unused spares leave for a later change, as a
        # figure: the plan's reach holds for the block as released.
        remaining = {number: {name: inst for name, inst in cells.items() if inst.getName() not in used}
                     for number, cells in clusters.items()}
        for kind in sorted({kind_of(name) for name in (n.split("_", 2)[2] for n in used)}):
            found = nearest_all(spare_points(block, remaining, kind), logic)
            worst = max(found, key=lambda entry: entry[0])
            print(f"INFO  {kind:<6} unused spares within {worst[0]:5.2f} um of every logic cell "
                  f"(worst {worst[1]})")
    listed = pending_reach()
    if listed and not reach_failures:
        check(False, f"signoff/pending lists {PENDING_KEY}, but every kind is within reach")
    open_items = len(reach_failures) if listed else 0
    if open_items:
        print(f"OPEN  {open_items} reach misses listed in signoff/pending under {PENDING_KEY}")
    remaining = len(failures) - open_items
    print(f"{remaining} failed" if remaining else "spare checks passed" + (" but for the listed misses" if open_items else ""))
    return 1 if remaining else 0


sys.exit(main())
