# ============================================================================
# check_edit.py  Edited database against the start by simulation
# ============================================================================

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import find_candidate  # noqa: E402
from cell_functions import CellLibrary  # noqa: E402
from netlist import Netlist  # noqa: E402

BITS = find_candidate.BITS


# The edited netlist must give every marker register, on patterns where no
# selected threshold is 63, the next state that the start netlist gives with
# both thresholds one higher (the active thresholds keep their own), and on
# patterns where it is 63 and neither rel is 63 the start's next state.
# Registers are matched by name, so the check reads the edits as they stand
# in the database and not as they were planned.
def main():
    parser = argparse.ArgumentParser(description="Check the edited marker against the start database.")
    parser.add_argument("--start", required=True)
    parser.add_argument("--edited", required=True)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--words", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = find_candidate.kit_liberty(args.platform_dir)
    start = find_candidate.find(args.start, liberty, args.words, args.seed)
    mask = start["mask"]
    width = mask.bit_length()
    roles = start["roles"]
    state = start["state"]

    db = odb.dbDatabase.create()
    odb.read_db(db, args.edited)
    block = db.getChip().getBlock()
    netlist = Netlist(block, start["library"])
    registers = [inst for inst in block.getInsts()
                 if inst.getName().startswith(find_candidate.MARKER) and netlist.is_register(inst)]
    seeds = [inst.findITerm("D").getNet() for inst in registers]
    cone = netlist.input_cone(seeds)
    missing = [name for name in state if block.findInst(name) is None]
    if missing:
        sys.exit("check_edit: %d registers of the start are missing, first %s" % (len(missing), missing[0]))
    edited, edited_state, _ = netlist.simulate(cone, width, args.seed, values=state)
    unknown = [name for name in edited_state if name not in state]
    if unknown:
        sys.exit("check_edit: the edited marker reads registers that the start does not, first %s" % unknown[0])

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
    reference, _, _ = start["netlist"].simulate(start["cone"], width, args.seed, values=shifted)
    wanted = start["wanted"]
    top = mask
    for bit in range(BITS):
        top &= wanted["threshold_now[%d]" % bit]
    saturated = top
    for lane in ("a", "b"):
        full = mask
        for bit in range(BITS):
            full &= state[roles["rel_%s[%d]" % (lane, bit)].getName()]
        saturated &= full ^ mask

    kept = {roles["active_threshold[%d]" % bit].getName() for bit in range(BITS)}
    differing = []
    changed = 0
    for inst in registers:
        start_inst = start["block"].findInst(inst.getName())
        name = inst.findITerm("D").getNet().getName()
        start_name = start_inst.findITerm("D").getNet().getName()
        old = start["signature"][start_name]
        if inst.getName() in kept:
            bad = edited[name] ^ old
        else:
            bad = ((edited[name] ^ reference[start_name]) & below) | ((edited[name] ^ old) & saturated)
        if bad:
            differing.append(inst.getName())
        if (edited[name] ^ old) & below:
            changed += 1

    lines = ["Edited marker against the start: %d registers, %d patterns below T = 63, %d at T = 63" % (
        len(registers), bin(below).count("1"), bin(saturated).count("1")),
        "%d register inputs differ, %d change against the start" % (len(differing), changed)]
    lines += ["  differs %s" % name for name in differing[:20]]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2]))
    if differing or changed == 0:
        sys.exit("check_edit: the edited marker is wrong, see %s" % args.report)


if __name__ == "__main__":
    main()
