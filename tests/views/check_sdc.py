#!/usr/bin/env python3
# ============================================================================
# check_sdc.py  Stand-alone constraints never kinder than sign-off
# ============================================================================
# Sign-off's constraints at a corner are the project's own, counted from the
# reference register of each clock that sign-off recorded in its constraints
# as read (timing/MODE/CORNER/effective.sdc beside its report). The helper is
# not run here, because its choice among registers whose offsets from the
# mean differ by hundredths of a ps depends on the session. Both sets are
# timed as sign-off times them (one corner a session, propagated clocks,
# on-chip variation, recovery, removal and clock gating checks), and the
# sign-off set must give the report's worst slack within 0.5 ps.
#
# At a port the hand-off slack may exceed sign-off's by 0.5 ps (rounding) and
# fall below it by 5 ps. The hand-off budgets are tighter by the spread of
# clock arrival among the registers nearest the mean, about 2 ps at the slow
# corner. The 5 ps bound (1% of a core port budget) leaves room for that and
# still fails a wrong register or margin.

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CORNERS, load_script, run_sta  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DEFAULT_VIEWS = "build/flow/views"
DEFAULT_REPORT = "build/signoff/full/report.json"
MODES = ["func", "shift", "capture"]
SIGNOFF_CORNER = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_NS = 0.0005
TIGHTER_LIMIT_NS = 0.005
SELF_TEST_PORT = "pcs_data[0]"
SELF_TEST_RELAX_PS = 2


def signoff_registers(report, mode, corner):
    """Reference register of each clock in sign-off's constraints as read."""
    path = os.path.join(os.path.dirname(report), "timing", mode, SIGNOFF_CORNER[corner], "effective.sdc")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    found = {}
    for clock, pin in re.findall(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]", text):
        found.setdefault(clock, set()).add(pin)
    if not found or any(len(pins) != 1 for pins in found.values()):
        raise RuntimeError(f"{path}: not one reference register for each clock: {found}")
    return {clock: pins.pop() for clock, pins in found.items()}


def signoff_constraints(mode, registers, target):
    """The project's constraints with sign-off's registers in place of the helper."""
    source = os.path.join(ROOT, "constraints", f"fec_rx_{mode}.sdc")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*source\s+\S+/sdc\.tcl\s*$", "", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"{source}: no single source line of the sign-off helper")

    def register(found):
        if found.group(1) not in registers:
            raise RuntimeError(f"sign-off recorded no reference register for {found.group(1)}")
        return f"[list -clock {found.group(1)} -reference_pin [get_pins {{{registers[found.group(1)]}}}]]"

    text = re.sub(r"\[at_mean_arrival\s+(\w+)\]", register, text)
    if re.search(r"at_mean_arrival|mean_clock_arrival", text):
        raise RuntimeError(f"{source}: a helper call that sign-off's registers do not replace")
    with open(target, "w") as handle:
        handle.write(text)
    return target


TIMING_SCRIPT = r"""
set ::clock_tree_built 1
source {SDC}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef {SPEF}
puts "SLACK setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "SLACK hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
set outputs [all_outputs]
foreach port [concat [all_inputs] $outputs] {
    set from [expr {$port in $outputs ? "-to" : "-from"}]
    foreach {side check} {max setup min hold} {
        set slacks [lmap end [find_timing_paths $from $port -path_delay $side -group_path_count 1] { $end slack }]
        if {[llength $slacks]} {
            puts "PORT [get_full_name $port] $check [format %.6f [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]]"
        }
    }
}
puts "SESSION END"
"""


def time_constraints(views, corner, sdc, log):
    """Worst setup and hold slack in ns, and each port's worst slack in ns by check."""
    load = load_script(views, corner, "fec_rx.v")
    spef = re.search(r"read_spef (\S+)", load).group(1)
    lines = run_sta(load + TIMING_SCRIPT.replace("{SDC}", sdc).replace("{SPEF}", spef), log)
    worst = {}
    ports = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SLACK"] and len(words) == 3:
            worst[words[1]] = float(words[2])
        elif words[:1] == ["PORT"] and len(words) == 4:
            ports[(words[1], words[2])] = float(words[3])
    if set(worst) != {"setup", "hold"} or not ports:
        raise RuntimeError(f"no worst or port slack in {log}")
    return worst, ports


def time_signoff(views, report, corner, mode, folder):
    """Sign-off's registers at this corner, and the timing of its constraints."""
    registers = signoff_registers(report, mode, corner)
    replay = signoff_constraints(mode, registers, os.path.join(folder, f"signoff_{mode}_{corner}.sdc"))
    return registers, time_constraints(views, corner, replay, os.path.join(folder, f"signoff_{mode}_{corner}.log"))


def run(views, report, corners, modes, threads, sdc_override=None):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    failures = []
    for mode in modes:
        sdc = sdc_override or os.path.join(views, f"fec_rx_{mode}.sdc")
        if not os.path.isfile(sdc):
            print(f"FAIL  missing {sdc}")
            return [f"missing {sdc}"]
    work = tempfile.mkdtemp(prefix="check_sdc_", dir=os.path.join(views, "work"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        jobs = {}
        for mode in modes:
            sdc = sdc_override or os.path.join(views, f"fec_rx_{mode}.sdc")
            for corner in corners:
                jobs[(mode, corner)] = (
                    pool.submit(time_constraints, views, corner, sdc, os.path.join(work, f"sdc_{mode}_{corner}.log")),
                    pool.submit(time_signoff, views, report, corner, mode, work))
        print(f"{'mode':<8} {'corner':<8} {'check':<6} {'ports':>5} {'sign-off':>10} {'replayed':>10}"
              f"   hand-off minus sign-off at a port, ps: largest, smallest")
        registers = []
        kinder = []
        tighter = []
        for (mode, corner), (handoff_job, signoff_job) in jobs.items():
            try:
                _, handoff = handoff_job.result()
                chosen, (replayed, signoff) = signoff_job.result()
            except (OSError, RuntimeError) as error:
                failures.append(f"{mode} at {corner}: {error}")
                continue
            for clock, pin in sorted(chosen.items()):
                line = f"{corner:<8} {clock:<9} {pin}"
                if line not in registers:
                    registers.append(line)
            if set(handoff) != set(signoff):
                failures.append(f"{mode} at {corner}: ports timed differently: {sorted(set(handoff) ^ set(signoff))}")
                continue
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                if key not in figures:
                    failures.append(f"sign-off report has no {key}")
                    continue
                if abs(replayed[check] - figures[key]) > TOLERANCE_NS:
                    failures.append(f"{mode} at {corner}: sign-off's constraints give {check} slack "
                                    f"{replayed[check]:.6f} ns here, sign-off {figures[key]:.6f} ns")
                differences = sorted((handoff[(port, kind)] - signoff[(port, kind)], port)
                                     for port, kind in handoff if kind == check)
                if not differences:
                    failures.append(f"{mode} at {corner}: no port has a {check} path")
                    continue
                (smallest, tight_port), (largest, kind_port) = differences[0], differences[-1]
                print(f"{mode:<8} {corner:<8} {check:<6} {len(differences):5d} {figures[key]:10.6f} "
                      f"{replayed[check]:10.6f}   {largest * 1000:+6.2f} {kind_port:<18} {smallest * 1000:+6.2f} {tight_port}")
                kinder.append(largest)
                tighter.append(-smallest)
                count = sum(difference > TOLERANCE_NS for difference, _ in differences)
                if count:
                    failures.append(f"{mode} at {corner}: {check} slack kinder than sign-off's at {count} of {len(differences)} ports, "
                                    f"by up to {largest * 1000:.2f} ps at {kind_port}")
                count = sum(-difference > TIGHTER_LIMIT_NS for difference, _ in differences)
                if count:
                    failures.append(f"{mode} at {corner}: {check} slack tighter than sign-off's at {count} of {len(differences)} ports, "
                                    f"by up to {-smallest * 1000:.2f} ps at {tight_port}")
        print("Sign-off's reference registers:")
        for line in registers:
            print("  " + line)
        if kinder:
            print(f"Hand-off against sign-off at any port: kinder by at most {max(kinder) * 1000:+.2f} ps "
                  f"(limit {TOLERANCE_NS * 1000:.1f}), tighter by at most {max(tighter) * 1000:.2f} ps "
                  f"(limit {TIGHTER_LIMIT_NS * 1000:.1f})")
    for line in failures:
        print("FAIL  " + line)
    if not failures:
        print("PASS  hand-off constraints are no kinder than sign-off's at any port, and tighter by less than "
              f"{TIGHTER_LIMIT_NS * 1000:.0f} ps")
        shutil.rmtree(work, ignore_errors=True)
    return failures


# ----------------------------------------------------------------------------
# Self-test: one output budget 2 ps kinder than sign-off's
# ----------------------------------------------------------------------------
def relax_output(views, report, folder):
    """Functional hand-off constraints, with the output budget of one port counted
    from sign-off's register at the slow corner and relaxed by 2 ps."""
    with open(os.path.join(ROOT, "constraints", "fec_rx_func.sdc")) as handle:
        found = re.search(r"^set_output_delay\s+\{\*\}\$\w+\s+-max\s+([0-9.]+)\s+\[get_ports pcs_\*\]",
                          handle.read(), flags=re.M)
    if not found:
        raise ValueError("the functional constraints have no output budget of pcs_*")
    register = signoff_registers(report, "func", "slow")["clk"]
    budget = float(found.group(1)) - SELF_TEST_RELAX_PS
    with open(os.path.join(views, "fec_rx_func.sdc")) as handle:
        text = handle.read()
    target = os.path.join(folder, "fec_rx_func_kind.sdc")
    with open(target, "w") as handle:
        handle.write(text + f"\nset_output_delay -clock clk -reference_pin [get_pins {{{register}}}] "
                            f"-max {budget:g} [get_ports {{{SELF_TEST_PORT}}}]\n")
    return target


def main():
    parser = argparse.ArgumentParser(description="Hand-off constraints against sign-off's slack at every port")
    parser.add_argument("--views", default=os.path.join(ROOT, DEFAULT_VIEWS))
    parser.add_argument("--report", default=os.path.join(ROOT, DEFAULT_REPORT), help="sign-off's report.json")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--threads", type=int, default=3, help="sessions at once")
    parser.add_argument("--self-test", action="store_true",
                        help=f"relax the output budget of {SELF_TEST_PORT} by {SELF_TEST_RELAX_PS} ps; the check must fail")
    args = parser.parse_args()

    args.views = os.path.abspath(args.views)
    args.report = os.path.abspath(args.report)
    for path in (args.report, args.views):
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            sys.exit(1)
    if not shutil.which("sta"):
        print("FAIL  no sta on the path")
        sys.exit(1)

    if args.self_test:
        with tempfile.TemporaryDirectory(dir=os.path.join(args.views, "work")) as folder:
            try:
                kind = relax_output(args.views, args.report, folder)
            except (OSError, ValueError, RuntimeError) as error:
                print(f"FAIL  {error}")
                sys.exit(1)
            failures = run(args.views, args.report, ["slow"], ["func"], min(2, args.threads), sdc_override=kind)
        caught = [line for line in failures if "setup slack kinder" in line and line.endswith(f" at {SELF_TEST_PORT}")]
        print("self-test: the relaxed output budget failed, as it must" if caught
              else "self-test: the relaxed output budget passed, so the check is broken")
        sys.exit(0 if caught else 1)
    sys.exit(1 if run(args.views, args.report, args.corners, args.modes, args.threads) else 0)


main()
