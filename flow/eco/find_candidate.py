# ============================================================================
# find_candidate.py  Erasure candidate logic found by function
# ============================================================================

import argparse
import glob
import os
import random
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_functions import CellLibrary  # noqa: E402
from netlist import Netlist, base_name, instance_xy  # noqa: E402
import spares  # noqa: E402

MARKER = "u_erasure_marker/"
BITS = 6


# ----------------------------------------------------------------------------
# Registers behind the marker
# ----------------------------------------------------------------------------
# The marker's inputs are traced back through buffers and inverters to the
# register pins that drive them. Each RTL input of the changed logic must be
# one of those registers, found by its RTL name.
def marker_inputs(netlist, marker_cells):
    sources = {}
    for inst in marker_cells:
        for term in inst.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None or term.getMTerm().getSigType() == "CLOCK":
                continue
            if netlist.is_register(inst) and term.getMTerm().getName() != "D":
                continue
            driver, inversions, passed = netlist.trace_back(net)
            if driver is None:
                continue
            source = driver.getInst()
            if source.getName().startswith(MARKER) or not netlist.is_register(source):
                continue
            entry = sources.setdefault(base_name(source.getName()), {
                "inst": source, "pin": driver.getMTerm().getName(), "loads": set(), "depth": 0})
            entry["loads"].add(inst.getName())
            entry["depth"] = max(entry["depth"], len(passed) - 1)
    return sources


# Synthesis merges registers of equal next state (sym_b_valid and word_valid
# of the packer are both beat & beat_pair), so a role without a register of
# its own name is left open here and settled by function in find().
def role_registers(block, sources):
    roles = {}
    missing = []

    def external(role, suffix):
        found = [name for name in sources if name == suffix or name.endswith("/" + suffix)]
        if len(found) > 1:
            raise RuntimeError("%s: %d registers named *%s drive the marker" % (role, len(found), suffix))
        if found:
            roles[role] = sources[found[0]]["inst"]
        else:
            missing.append(role)

    def internal(role, name):
        found = [inst for inst in block.getInsts()
                 if inst.getName().startswith(MARKER) and base_name(inst.getName()) == MARKER + name]
        if len(found) != 1:
            raise RuntimeError("%s: %d marker registers named %s" % (role, len(found), name))
        roles[role] = found[0]

    external("sym_first", "sym_first")
    external("sym_a_valid", "sym_a_valid")
    external("sym_b_valid", "sym_b_valid")
    external("cfg_enable", "cfg_enable")
    internal("active_enable", "active_enable")
    for bit in range(BITS):
        external("rel_a[%d]" % bit, "rel_a[%d]" % bit)
        external("rel_b[%d]" % bit, "rel_b[%d]" % bit)
        external("cfg_threshold[%d]" % bit, "cfg_threshold[%d]" % bit)
        internal("active_threshold[%d]" % bit, "active_threshold[%d]" % bit)
    return roles, missing


# The open role goes to the one unnamed register behind the marker whose value
# makes the role's own functions appear as nets.
ROLE_EVIDENCE = {
    "sym_a_valid": ["sym_a_valid & enable_now", "candidate_a"],
    "sym_b_valid": ["sym_b_valid & enable_now", "candidate_b"],
}


def settle_roles(roles, missing, sources, state, signature, mask):
    merged = {}
    by_value = set(signature.values())
    taken = {inst.getName() for inst in roles.values()}
    for role in missing:
        if role not in ROLE_EVIDENCE:
            raise RuntimeError("%s: no register of that name drives the marker" % role)
        fits = []
        for name, entry in sorted(sources.items()):
            inst = entry["inst"]
            if inst.getName() in taken or inst.getName() not in state:
                continue
            trial = dict(roles)
            trial[role] = inst
            try:
                wanted = targets(trial, state, mask)
            except KeyError:
                continue
            if any(wanted[key] in by_value or wanted[key] ^ mask in by_value for key in ROLE_EVIDENCE[role]):
                fits.append(inst)
        if len(fits) != 1:
            raise RuntimeError("%s: %d registers fit by function (%s)" % (
                role, len(fits), ", ".join(inst.getName() for inst in fits)))
        roles[role] = fits[0]
        merged[role] = fits[0].getName()
        taken.add(fits[0].getName())
    return merged


# ----------------------------------------------------------------------------
# Functions of the RTL signals over the register values
# ----------------------------------------------------------------------------
def less_than(left, right, mask):
    less = 0
    equal = mask
    for bit in reversed(range(BITS)):
        less |= equal & (left[bit] ^ mask) & right[bit]
        equal &= (left[bit] ^ right[bit]) ^ mask
    return less, equal


def targets(roles, state, mask):
    value = {role: state[inst.getName()] for role, inst in roles.items()}
    first = value["sym_first"]
    threshold = [(first & value["cfg_threshold[%d]" % bit]) | ((first ^ mask) & value["active_threshold[%d]" % bit])
                 for bit in range(BITS)]
    enable = (first & value["cfg_enable"]) | ((first ^ mask) & value["active_enable"])
    result = {}
    for bit in range(BITS):
        result["threshold_now[%d]" % bit] = threshold[bit]
    result["enable_now"] = enable
    for lane in ("a", "b"):
        rel = [value["rel_%s[%d]" % (lane, bit)] for bit in range(BITS)]
        less, equal = less_than(rel, threshold, mask)
        valid = value["sym_%s_valid" % lane]
        result["rel_%s < threshold_now" % lane] = less
        result["rel_%s == threshold_now" % lane] = equal
        result["sym_%s_valid & enable_now" % lane] = valid & enable
        result["candidate_%s" % lane] = valid & enable & less
        result["enable_now & (rel_%s < threshold_now)" % lane] = enable & less
        result["sym_%s_valid & (rel_%s < threshold_now)" % (lane, lane)] = valid & less
        result["new candidate_%s" % lane] = valid & enable & (less | equal)
    return result


# ----------------------------------------------------------------------------
# Nets by signature
# ----------------------------------------------------------------------------
def match(signature, wanted, mask):
    by_value = {}
    for name, value in signature.items():
        by_value.setdefault(value, []).append(name)
    found = {}
    for target, value in wanted.items():
        found[target] = [(name, False) for name in by_value.get(value, [])] + \
                        [(name, True) for name in by_value.get(value ^ mask, [])]
    return found


def describe_net(netlist, name):
    net = netlist.block.findNet(name)
    dbu = netlist.dbu
    driver = netlist.net_driver(net)
    if driver is None:
        text = "  driver  none"
    else:
        x, y = instance_xy(driver.getInst())
        text = "  driver  %s/%s %s at (%.2f, %.2f)" % (driver.getInst().getName(), driver.getMTerm().getName(),
                                                    driver.getInst().getMaster().getName(), x / dbu, y / dbu)
    loads = netlist.loads(net)
    lines = [text, "  loads   %d" % len(loads)]
    for iterm in loads:
        x, y = instance_xy(iterm.getInst())
        lines.append("          %s/%s %s at (%.2f, %.2f)" % (iterm.getInst().getName(), iterm.getMTerm().getName(),
                                                            iterm.getInst().getMaster().getName(), x / dbu, y / dbu))
    return lines


def find(odb_path, liberty_paths, words, seed):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    library = CellLibrary(liberty_paths)
    netlist = Netlist(block, library)

    marker_cells = [inst for inst in block.getInsts() if inst.getName().startswith(MARKER)]
    if not marker_cells:
        raise RuntimeError("no cell named %s*" % MARKER)
    sources = marker_inputs(netlist, marker_cells)
    roles, missing = role_registers(block, sources)

    seeds = []
    for inst in marker_cells:
        for term in inst.getITerms():
            if term.isInputSignal() and term.getNet() is not None and term.getMTerm().getSigType() != "CLOCK":
                seeds.append(term.getNet())
    cone = netlist.input_cone(seeds)
    signature, state, mask = netlist.simulate(cone, 64 * words, seed)
    merged = settle_roles(roles, missing, sources, state, signature, mask)
    for inst in roles.values():
        if inst.getName() not in state:
            raise RuntimeError("register %s is not read by the simulated cells" % inst.getName())
    wanted = targets(roles, state, mask)
    found = match(signature, wanted, mask)
    return {
        "db": db, "block": block, "netlist": netlist, "library": library, "sources": sources,
        "roles": roles, "cone": cone, "signature": signature, "state": state, "mask": mask,
        "wanted": wanted, "found": found, "marker_cells": marker_cells, "merged": merged, "seed": seed,
    }


def report(result, words):
    netlist = result["netlist"]
    dbu = netlist.dbu
    lines = []
    lines.append("Simulated cells  %d (marker cells %d), %d random words of 64 bits per register"
                 % (len(result["cone"]), len(result["marker_cells"]), words))
    lines.append("")
    lines.append("Registers driving the marker, through buffers and inverters")
    for name in sorted(result["sources"]):
        entry = result["sources"][name]
        x, y = instance_xy(entry["inst"])
        lines.append("  %-40s %-24s %-3s depth %d, %3d marker cells, at (%.2f, %.2f)" % (
            name, entry["inst"].getMaster().getName(), entry["pin"], entry["depth"], len(entry["loads"]),
            x / dbu, y / dbu))
    lines.append("")
    lines.append("Registers of the changed logic")
    for role, inst in result["roles"].items():
        note = "  (no register of its own, found by function)" if role in result["merged"] else ""
        lines.append("  %-22s %s%s" % (role, inst.getName(), note))
    lines.append("")
    lines.append("Nets by function (~ marks a complement)")
    for target, nets in result["found"].items():
        if not nets:
            lines.append("%-44s none" % target)
            continue
        lines.append("%-44s %s" % (target, ", ".join(("~" if inverted else "") + name for name, inverted in nets)))
        for name, inverted in nets:
            lines.append(" %s%s" % ("~" if inverted else "", name))
            lines.extend(describe_net(netlist, name))
    return lines


# ----------------------------------------------------------------------------
# Compare region
# ----------------------------------------------------------------------------
# Synthesis merges the compare into the list logic: the roots of the
# candidate nets are not a cut, since partial compare terms feed hundreds of
# list gates directly. The change is therefore made where the threshold
# enters the compare. A net depends on the threshold only through the two
# compares (rel_a < T, rel_b < T) if it keeps its value whenever the
# threshold registers are drawn again and neither compare changes. The
# compare region is every cell that depends on the threshold in any other
# way and feeds such a net.
def candidate_roots(result, lane):
    netlist = result["netlist"]
    nets = dict(result["found"]["candidate_%s" % lane])
    roots = []
    for name, inverted in nets.items():
        net = netlist.block.findNet(name)
        if not fan_in(netlist, result["cone"], net, set(nets) - {name}):
            roots.append((name, inverted))
    return roots


def fan_in(netlist, cone, net, stop):
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        iterm = netlist.net_driver(current)
        if iterm is None or iterm.getInst().getName() not in cone:
            continue
        for term in iterm.getInst().getITerms():
            other = term.getNet()
            if not term.isInputSignal() or other is None or other.getName() in seen:
                continue
            seen.add(other.getName())
            if other.getName() in stop:
                return True
            pending.append(other)
    return False


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def copies(netlist, register):
    """Nets that carry a register's value through buffers and inverters: name to inversion."""
    found = {}
    pending = [(term.getNet(), term.getMTerm().getName().endswith("N"))
               for term in register.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    cells = set()
    while pending:
        net, inverted = pending.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = inverted
        for term in netlist.loads(net):
            kind = netlist.library.unate_single(term.getInst().getMaster().getName())
            if kind is None:
                continue
            cells.add(term.getInst().getName())
            for out in output_nets(term.getInst()):
                pending.append((out, inverted != (kind == "inverter")))
    return found, cells


def compare_region(result, draws, seed):
    netlist = result["netlist"]
    roles = result["roles"]
    cone = result["cone"]
    mask = result["mask"]
    state = result["state"]
    width = mask.bit_length()
    order = netlist.order(cone)

    threshold = {}
    chain = set()
    for prefix in ("cfg_threshold", "active_threshold"):
        for bit in range(BITS):
            nets, cells = copies(netlist, roles["%s[%d]" % (prefix, bit)])
            chain |= cells
            for name, inverted in nets.items():
                threshold[name] = (prefix, bit, inverted)
    registers = {roles["%s[%d]" % (prefix, bit)].getName()
                 for prefix in ("cfg_threshold", "active_threshold") for bit in range(BITS)}

    dependent = set()
    for inst in order:
        if inst.getName() in chain:
            continue
        for term in inst.getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None:
                continue
            driver = netlist.net_driver(net)
            if net.getName() in threshold or (driver is not None and driver.getInst().getName() in dependent):
                dependent.add(inst.getName())
                break

    def compares(values):
        value = {role: values[inst.getName()] for role, inst in roles.items()}
        first = value["sym_first"]
        now = [(first & value["cfg_threshold[%d]" % bit]) | ((first ^ mask) & value["active_threshold[%d]" % bit])
               for bit in range(BITS)]
        return [less_than([value["rel_%s[%d]" % (lane, bit)] for bit in range(BITS)], now, mask)[0]
                for lane in ("a", "b")]

    base = compares(state)
    through_compare = set(dependent)
    rng = random.Random(seed)
    for draw in range(draws):
        values = dict(state)
        for name in registers:
            values[name] = rng.getrandbits(width)
        signature, _, _ = netlist.simulate(cone, width, result["seed"], values=values)
        again = compares(values)
        same = ((base[0] ^ again[0]) | (base[1] ^ again[1])) ^ mask
        for name in list(through_compare):
            for net in output_nets(netlist.block.findInst(name)):
                if (result["signature"][net.getName()] ^ signature[net.getName()]) & same:
                    through_compare.discard(name)
                    break

    inner = dependent - through_compare
    region = set()
    pending = [name for name in through_compare]
    reached = set()
    while pending:
        name = pending.pop()
        for term in netlist.block.findInst(name).getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None:
                continue
            driver = netlist.net_driver(net)
            if driver is None:
                continue
            source = driver.getInst().getName()
            if source in inner and source not in region:
                region.add(source)
                pending.append(source)
    # Gates that do not read the threshold but feed only the region (a term
    # of rel bits, say) are part of the compare too.
    leading = set()
    changed = True
    while changed:
        changed = False
        for name in sorted(region | leading):
            for term in netlist.block.findInst(name).getITerms():
                net = term.getNet()
                if not term.isInputSignal() or net is None:
                    continue
                driver = netlist.net_driver(net)
                if driver is None:
                    continue
                source = driver.getInst().getName()
                if source in region or source in leading or source in chain or source not in cone \
                        or source in dependent:
                    continue
                if netlist.library.unate_single(driver.getInst().getMaster().getName()) is not None:
                    continue
                if all(load.getInst().getName() in region or load.getInst().getName() in leading
                       for load in netlist.loads(net)):
                    leading.add(source)
                    changed = True
    return {"threshold": threshold, "chain": chain, "dependent": dependent, "through": through_compare,
            "inner": inner, "region": region, "leading": leading}


# ----------------------------------------------------------------------------
# Patch design
# ----------------------------------------------------------------------------
# Only bit 0 of each compare input changes. The compare reads the selected
# threshold T with bit 0 set, and rel with bit 0 cleared where T is odd:
#   T even: rel < T + 1 is rel <= T;
#   T odd:  rel with bit 0 cleared is even, so it is below T exactly when
#           rel <= T (T = 63 included).
# Compare pins that read a configuration or active threshold bit 0 read a
# constant (1, or 0 where the pin reads the complement), so the selection
# inside the compare gives 1 whichever threshold is selected. Compare pins
# that read rel bit 0 read rel[0] & ~T[0]. Loads outside the compare that
# read a net whose value the constants change (the next state of the active
# threshold) get a copy of its old function.
SPARE_MASTERS = {
    "xnor2": "XNOR2x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R", "nand3": "NAND3x1_ASAP7_75t_R", "nor3": "NOR3x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R", "buf": "BUFx4f_ASAP7_75t_R",
}
PREFIX = "eco_candidate_"
INVERTER_FANOUT = 8
LOW = spares.LOW


class Plan:
    def __init__(self, result):
        self.result = result
        self.netlist = result["netlist"]
        self.mask = result["mask"]
        self.signature = dict(result["signature"])
        self.signature[LOW] = 0
        self.gates = []
        self.moves = []

    def gate(self, kind, pins, name, role):
        output = PREFIX + name
        if kind == "tiehi":
            self.signature[output] = self.mask
        else:
            values = {pin: self.signature[net] for pin, net in pins.items()}
            self.signature[output] = self.netlist.evaluate(SPARE_MASTERS[kind], values, self.mask)
        self.gates.append({"kind": kind, "pins": dict(pins), "output": output, "role": role})
        return output

    def move(self, inst, pin, to):
        term = self.netlist.block.findInst(inst).findITerm(pin)
        self.moves.append({"inst": inst, "pin": pin, "from": term.getNet().getName(), "to": to})

    # The patch sits on the paths from its source registers, so the copy with
    # the fewest buffer and inverter stages behind its register is taken, and
    # the nearest of those.
    def existing(self, value, near):
        """An existing net of this signature, early on its path and near a point."""
        best = None
        for name, signature in self.result["signature"].items():
            if signature != value:
                continue
            net = self.netlist.block.findNet(name)
            stages = len(self.netlist.trace_back(net)[2]) - 1
            for iterm in net.getITerms():
                x, y = instance_xy(iterm.getInst())
                score = (stages, abs(x - near[0]) + abs(y - near[1]))
                if best is None or score < best[0]:
                    best = (score, name)
        return best[1] if best else None


def plan_patch(result, regions, variant):
    netlist = result["netlist"]
    roles = result["roles"]
    state = result["state"]
    mask = result["mask"]
    plan = Plan(result)
    region = regions["region"]
    points = [instance_xy(netlist.block.findInst(name)) for name in region]
    near = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def need(value, what):
        name = plan.existing(value, near)
        if name is None:
            raise RuntimeError("no net carries %s" % what)
        return name

    def value(role):
        return state[roles[role].getName()]

    compare = sorted(region | regions["through"])

    # A copy behind a loaded buffer tree is late. Where the register itself
    # gives only the other polarity, a spare inverter on its own output is
    # taken instead of a copy with more than INVERTER_FANOUT loads.
    def early(role, inverted, name):
        wanted = value(role) ^ (mask if inverted else 0)
        what = ("~" if inverted else "") + role
        found = need(wanted, what)
        net = netlist.block.findNet(found)
        if len(netlist.trace_back(net)[2]) == 1 or len(netlist.loads(net)) <= INVERTER_FANOUT:
            return found
        own = plan.existing(wanted ^ mask, near)
        if own is None or len(netlist.trace_back(netlist.block.findNet(own))[2]) != 1:
            return found
        return plan.gate("inv", {"A": own}, name, what)

    # selected threshold bit 0, both polarities
    first_inverted = need(value("sym_first") ^ mask, "~sym_first")
    first = early("sym_first", False, "sym_first") if variant["inverter"] else need(value("sym_first"), "sym_first")
    config = need(value("cfg_threshold[0]") ^ mask, "~cfg_threshold[0]")
    active = need(value("active_threshold[0]") ^ mask, "~active_threshold[0]")
    pins = {"A1": first, "A2": config, "B1": first_inverted, "B2": active}
    selected = {}

    def threshold():
        if "aoi22" not in selected:
            selected["aoi22"] = plan.gate("aoi22", pins, "threshold_0", "threshold_now[0]")
        return selected["aoi22"]

    threshold_inverted = plan.gate("ao22", pins, "threshold_inverted_0", "~threshold_now[0]")

    # compare pins on threshold bit 0: a constant
    one = None
    for name in compare:
        if name not in region:
            continue
        for term in netlist.block.findInst(name).getITerms():
            net = term.getNet()
            if not term.isInputSignal() or net is None or net.getName() not in regions["threshold"]:
                continue
            prefix, bit, inverted = regions["threshold"][net.getName()]
            if bit != 0:
                continue
            if inverted:
                plan.move(name, term.getMTerm().getName(), LOW)
            else:
                # An unused TIEHI has no connected pin, so wiring it counts
                # as an added cell in the frozen comparison. An inverter whose
                # input stays on its cluster's tie-low net gives the 1.
                if one is None:
                    one = plan.gate("inv", {"A": LOW}, "one", "constant 1")
                plan.move(name, term.getMTerm().getName(), one)

    # The select forms put sym_first through one spare per lane, ahead of
    # the rel bit's own term:
    #   nand  r' = AOI22(first, ~(r & ~cfg), ~first, ~(r & ~active))
    #   nor   r' = AO22(first, ~(~r | cfg), ~first, ~(~r | active))
    # The shared form takes the selected threshold from one AOI22, so
    # sym_first passes two spares there.
    def lane_rel(lane, form):
        tag = "rel_%s_0" % lane
        role = "rel_%s[0]" % lane
        if form == "shared":
            rel = need(value(role) ^ mask, "~" + role)
            return plan.gate("nor2", {"A": rel, "B": threshold()}, tag, "%s & ~T[0]" % role)
        if form == "nand":
            rel = need(value(role), role)
            config_term = plan.gate("nand2", {"A": rel, "B": config}, tag + "_config", "~(%s & ~cfg[0])" % role)
            active_term = plan.gate("nand2", {"A": rel, "B": active}, tag + "_active", "~(%s & ~active[0])" % role)
            kind = "aoi22"
        elif form == "nor":
            rel = need(value(role) ^ mask, "~" + role)
            config_true = need(value("cfg_threshold[0]"), "cfg_threshold[0]")
            if "active" not in selected:
                found = plan.existing(value("active_threshold[0]"), near)
                selected["active"] = found or plan.gate("inv", {"A": active}, "active_0", "active_threshold[0]")
            config_term = plan.gate("nor2", {"A": rel, "B": config_true}, tag + "_config", "%s & ~cfg[0]" % role)
            active_term = plan.gate("nor2", {"A": rel, "B": selected["active"]}, tag + "_active",
                                    "%s & ~active[0]" % role)
            kind = "ao22"
        else:
            raise RuntimeError("lane form %s is not known" % form)
        return plan.gate(kind, {"A1": first, "A2": config_term, "B1": first_inverted, "B2": active_term}, tag,
                         "%s & ~T[0]" % role)

    # compare pins on rel bit 0: rel[0] & ~T[0]
    for lane in ("a", "b"):
        nets, _ = copies(netlist, roles["rel_%s[0]" % lane])
        created = {}
        for name in sorted(region | regions["leading"]):
            for term in netlist.block.findInst(name).getITerms():
                net = term.getNet()
                if not term.isInputSignal() or net is None or net.getName() not in nets:
                    continue
                inverted = nets[net.getName()]
                if inverted not in created:
                    if inverted:
                        rel = need(value("rel_%s[0]" % lane), "rel_%s[0]" % lane)
                        created[inverted] = plan.gate("nand2", {"A": rel, "B": threshold_inverted},
                                                      "rel_%s_0_inverted" % lane, "~(rel_%s[0] & ~T[0])" % lane)
                    else:
                        created[inverted] = lane_rel(lane, variant["lanes"][lane])
                plan.move(name, term.getMTerm().getName(), created[inverted])

    # loads outside the compare keep the old value of a changed region net
    pin_values = {(move["inst"], move["pin"]): plan.signature[move["to"]] for move in plan.moves}
    patched, _, _ = netlist.simulate(result["cone"], mask.bit_length(), result["seed"], values=state,
                                     pin_values=pin_values)
    sources = {plan.signature[name]: name for name in [threshold_inverted] + list(selected.values())}
    for name in sorted(region):
        for net in output_nets(netlist.block.findInst(name)):
            if patched[net.getName()] == result["signature"][net.getName()]:
                continue
            for term in netlist.loads(net):
                load = term.getInst().getName()
                if load in region or load in regions["through"]:
                    continue
                old = result["signature"][net.getName()]
                source = sources.get(old)
                if source is None:
                    unchanged = [other for other, signature in result["signature"].items()
                                 if signature == old and patched.get(other) == old]
                    source = unchanged[0] if unchanged else None
                if source is None:
                    raise RuntimeError("no copy of %s for %s/%s" % (net.getName(), load, term.getMTerm().getName()))
                plan.move(load, term.getMTerm().getName(), source)
    return plan


# ----------------------------------------------------------------------------
# Patch check by simulation
# ----------------------------------------------------------------------------
# The new rule rel <= T equals the old rule rel < T + 1 for T below 63, and
# the old rule for T = 63 unless rel = 63. So on patterns where no selected
# threshold is 63, the patched netlist must give every marker register the
# next state that the unpatched netlist gives with both thresholds one
# higher, except the active threshold registers, which must keep theirs. On
# patterns where the selected threshold is 63 and neither rel is 63, it must
# give the unpatched next state. The rest (T = 63 with rel = 63) is left to
# the equivalence check.
def check_patch(result, plan):
    netlist = result["netlist"]
    mask = result["mask"]
    width = mask.bit_length()
    roles = result["roles"]
    state = result["state"]
    pin_values = {(move["inst"], move["pin"]): plan.signature[move["to"]] for move in plan.moves}
    patched, _, _ = netlist.simulate(result["cone"], width, result["seed"], values=state, pin_values=pin_values)

    shifted = dict(state)
    below = mask
    for prefix in ("cfg_threshold", "active_threshold"):
        carry = mask
        top = mask
        for bit in range(BITS):
            name = roles["%s[%d]" % (prefix, bit)].getName()
            top &= state[name]
            shifted[name] = state[name] ^ carry
            carry &= state[name]
        below &= top ^ mask
    reference, _, _ = netlist.simulate(result["cone"], width, result["seed"], values=shifted)

    wanted = result["wanted"]
    top = mask
    for bit in range(BITS):
        top &= wanted["threshold_now[%d]" % bit]
    rel_top = {}
    for lane in ("a", "b"):
        rel_top[lane] = mask
        for bit in range(BITS):
            rel_top[lane] &= state[roles["rel_%s[%d]" % (lane, bit)].getName()]
    saturated = top & (rel_top["a"] ^ mask) & (rel_top["b"] ^ mask)

    kept = {roles["active_threshold[%d]" % bit].getName() for bit in range(BITS)}
    compared = 0
    differing = []
    changed = 0
    for inst in result["marker_cells"]:
        if not netlist.is_register(inst):
            continue
        term = inst.findITerm("D")
        if term is None or term.getNet() is None:
            continue
        name = term.getNet().getName()
        compared += 1
        old = result["signature"][name]
        if inst.getName() in kept:
            bad = patched[name] ^ old
        else:
            bad = ((patched[name] ^ reference[name]) & below) | ((patched[name] ^ old) & saturated)
        if bad:
            differing.append(inst.getName())
        if (patched[name] ^ old) & below:
            changed += 1

    return {"compared": compared, "differing": differing, "changed": changed,
            "below": bin(below).count("1"), "saturated": bin(saturated).count("1"),
            "left": bin(top & ~saturated & mask).count("1")}


def kit_liberty(platform_dir):
    paths = []
    for flavour in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_%s_TT_*" % flavour)))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Find the erasure candidate logic by simulation.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--words", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--tcl", help="edits for eco_candidate.tcl, with the spares picked")
    parser.add_argument("--spares-report", default="eco_spares.txt")
    parser.add_argument("--lanes", default="a=shared,b=shared",
                        help="form of each lane's rel bit: shared, nand or nor")
    parser.add_argument("--inverter", action="store_true",
                        help="make sym_first from the register's own output by a spare inverter")
    parser.add_argument("--self-test", action="store_true",
                        help="check a patch without its rel_b moves, which must fail")
    args = parser.parse_args()

    liberty = kit_liberty(args.platform_dir)
    result = find(args.odb, liberty, args.words, args.seed)
    lines = report(result, args.words)
    regions = compare_region(result, 4, args.seed + 1)
    lanes = dict(item.split("=") for item in args.lanes.split(","))
    plan = plan_patch(result, regions, {"lanes": lanes, "inverter": args.inverter})
    if args.self_test:
        plan.moves = [move for move in plan.moves if "rel_b" not in move["to"]]
        check = check_patch(result, plan)
        if not check["differing"]:
            sys.exit("find_candidate: self-test failed, a patch without its rel_b moves passed")
        print("find_candidate: self-test passed, %d register inputs differ" % len(check["differing"]))
        return
    check = check_patch(result, plan)
    lines += patch_report(result, regions, plan, check)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.plan:
        write_plan(plan, args.plan)
    if args.tcl:
        if check["differing"] or check["changed"] == 0:
            sys.exit("find_candidate: the patch fails its check, see %s" % args.report)
        picks, lows = spares.pick(result["block"], plan)
        spares.write_tcl(plan, picks, lows, args.tcl)
        with open(args.spares_report, "w") as handle:
            handle.write("\n".join(spares.report(result["block"], plan, picks, lows)) + "\n")
    if check["differing"] or check["changed"] == 0:
        sys.exit("find_candidate: the patch fails its check, see %s" % args.report)


def patch_report(result, regions, plan, check):
    netlist = result["netlist"]
    lines = ["", "Compare region"]
    for lane in ("a", "b"):
        roots = candidate_roots(result, lane)
        lines.append("  candidate_%s roots: %s" % (lane, ", ".join(("~" if inverted else "") + name
                                                               for name, inverted in roots)))
    exits = {}
    for name in regions["region"]:
        for net in output_nets(netlist.block.findInst(name)):
            loads = [term for term in netlist.loads(net) if term.getInst().getName() not in regions["region"]]
            if loads:
                exits[net.getName()] = len(loads)
    lines.append("  cells depending on the threshold %d, through the compares only %d, compare region %d" % (
        len(regions["dependent"]), len(regions["through"]), len(regions["region"])))
    lines.append("  region nets read outside it: %d nets, %d pins, so the candidates are no cut" % (
        len(exits), sum(exits.values())))
    lines.append("")
    lines.append("Patch: %d gates, %d pins moved" % (len(plan.gates), len(plan.moves)))
    kinds = {}
    for entry in plan.gates:
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    lines.append("  " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    for entry in plan.gates:
        lines.append("  %-6s %-40s %-24s <- %s" % (entry["kind"], entry["output"], entry["role"],
                                                   ", ".join("%s=%s" % item for item in sorted(entry["pins"].items()))))
    for move in plan.moves:
        lines.append("  move   %s/%s from %s to %s" % (move["inst"], move["pin"], move["from"], move["to"]))
    lines.append("")
    lines.append("Check: %d register inputs; %d patterns below T = 63 against the unpatched netlist at T + 1, "
                 "%d at T = 63 against the unpatched netlist, %d at T = 63 with a rel of 63 left to equivalence" % (
                     check["compared"], check["below"], check["saturated"], check["left"]))
    lines.append("  %d register inputs differ, %d change against the unpatched netlist" % (
        len(check["differing"]), check["changed"]))
    for name in check["differing"][:20]:
        lines.append("  differs %s" % name)
    return lines


def write_plan(plan, path):
    with open(path, "w") as handle:
        for entry in plan.gates:
            handle.write("gate %s %s %s\n" % (entry["kind"], entry["output"],
                                               " ".join("%s=%s" % item for item in sorted(entry["pins"].items()))))
        for move in plan.moves:
            handle.write("move %s %s %s %s\n" % (move["inst"], move["pin"], move["from"], move["to"]))


if __name__ == "__main__":
    main()
