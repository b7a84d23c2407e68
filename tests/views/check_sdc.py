#!/usr/bin/env python3
# ============================================================================
# check_sdc.py  Stand-alone constraints reproduce sign-off's slack
# ============================================================================
# Each mode's hand-off SDC is read with the final netlist and the SPEF, and
# timed as sign-off times (one corner a session, propagated clocks, on-chip
# variation with the SDC's 5% derates, recovery, removal and clock gating
# checks). The timer, Liberty, netlist and parasitics are the same. The one
# difference is the reference register of each clock's port budgets: the
# hand-off names one for every corner, sign-off's helper picks the one nearest
# the mean at each corner alone. A port budget counts from the reference
# register's early arrival on one side of a check and its late arrival on the
# other, and two registers whose mean arrivals agree can differ in both by
# the spread of their own clock paths under the derates. The session therefore
# also asks sign-off's helper for its register at that corner and measures the
# early and late arrivals of both. Worst setup and hold slack must equal
# sign-off's within the larger of those two differences, over both clocks,
# plus 0.5 ps for rounding.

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
BASE_TOLERANCE_NS = 0.0005
CORNER_ORDER = ["slow", "typical", "fast"]


def reference_pins(sdc):
    """Reference register clock pin of each clock, from the header of a hand-off SDC."""
    pins = {}
    with open(sdc) as handle:
        for line in handle:
            words = line.split()
            found = re.findall(r"[0-9.]+ \(([+-][0-9.]+)\)", line)
            if line.startswith("# ") and len(words) > 2 and len(found) == len(CORNER_ORDER):
                pins[words[1]] = words[2]
    if not pins:
        raise RuntimeError(f"{sdc}: no reference registers in the header")
    return pins


def helper_path():
    """The sign-off helper that the project's constraints source."""
    with open(os.path.join(ROOT, "constraints", "fec_rx_func.sdc")) as handle:
        found = re.search(r"^\s*source\s+(\S+)\s*$", handle.read(), flags=re.M)
    if not found or not os.path.isfile(found.group(1)):
        raise RuntimeError("the functional constraints source no sign-off helper that exists")
    return found.group(1)


TIMING_SCRIPT = r"""
source {SDC}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef {SPEF}
puts "SLACK setup [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "SLACK hold [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
source {HELPER}
foreach {clock name} {REFERENCES} {
    set own [get_pins -quiet $name]
    if {[llength $own] != 1} { error "reference register $name of $clock not found" }
    set chosen [lindex [at_mean_arrival $clock] end]
    puts "REFERENCE $clock [get_full_name $own] [get_property $own arrival_min_rise] [get_property $own arrival_max_rise]\
          [get_full_name $chosen] [get_property $chosen arrival_min_rise] [get_property $chosen arrival_max_rise]"
}
puts "SESSION END"
"""


def time_mode(views, corner, mode, sdc, folder):
    """Worst setup and hold slack in ns, and the larger difference in ns
    between the early and late arrivals of the hand-off's reference registers
    and those of sign-off's helper at this corner."""
    load = load_script(views, corner, "fec_rx.v")
    spef = re.search(r"read_spef (\S+)", load).group(1)
    references = " ".join(f"{clock} {{{pin}}}" for clock, pin in reference_pins(sdc).items())
    script = load + (TIMING_SCRIPT.replace("{SDC}", sdc).replace("{SPEF}", spef)
                     .replace("{HELPER}", helper_path()).replace("{REFERENCES}", "{" + references + "}"))
    lines = run_sta(script, os.path.join(folder, f"sdc_{mode}_{corner}.log"))
    slack = {}
    shifts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["SLACK"]:
            slack[words[1]] = float(words[2])
        elif words[:1] == ["REFERENCE"] and len(words) == 8:
            own_min, own_max, chosen_min, chosen_max = (float(words[i]) for i in (3, 4, 6, 7))
            shifts[words[1]] = (max(abs(own_min - chosen_min), abs(own_max - chosen_max)) / 1000.0,
                                words[2], words[5])
    if set(slack) != {"setup", "hold"}:
        raise RuntimeError(f"{mode} at {corner}: no worst slack in the session")
    if set(shifts) != set(reference_pins(sdc)):
        raise RuntimeError(f"{mode} at {corner}: no reference arrivals in the session")
    return slack, shifts


def run(views, report, corners, modes, threads, sdc_override=None):
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    failures = []
    for mode in modes:
        sdc = sdc_override or os.path.join(views, f"fec_rx_{mode}.sdc")
        try:
            reference_pins(sdc)
            helper_path()
        except (OSError, RuntimeError) as error:
            failures.append(str(error))
            print("FAIL  " + str(error))
            return failures
    work = tempfile.mkdtemp(prefix="check_sdc_", dir=os.path.join(views, "work"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        jobs = {}
        for mode in modes:
            sdc = sdc_override or os.path.join(views, f"fec_rx_{mode}.sdc")
            for corner in corners:
                jobs[(mode, corner)] = pool.submit(time_mode, views, corner, mode, sdc, work)
        print(f"{'mode':<8} {'corner':<8} {'check':<6} {'hand-off':>10} {'sign-off':>10} {'difference':>11} {'tolerance':>10}  (ns)")
        registers = []
        for (mode, corner), job in jobs.items():
            try:
                slack, shifts = job.result()
            except (OSError, RuntimeError) as error:
                failures.append(f"{mode} at {corner}: {error}")
                continue
            allowed = BASE_TOLERANCE_NS + max(shift for shift, _, _ in shifts.values())
            for clock, (shift, own, chosen) in sorted(shifts.items()):
                line = f"{corner:<8} {clock:<9} {own} against {chosen}: {shift * 1000:.2f} ps"
                if line not in registers:
                    registers.append(line)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                if key not in figures:
                    failures.append(f"sign-off report has no {key}")
                    continue
                difference = slack[check] - figures[key]
                print(f"{mode:<8} {corner:<8} {check:<6} {slack[check]:10.6f} {figures[key]:10.6f} "
                      f"{difference:11.6f} {allowed:10.6f}")
                if abs(difference) > allowed:
                    failures.append(f"{mode} at {corner}: {check} slack {slack[check]:.6f} ns, "
                                    f"sign-off {figures[key]:.6f} ns")
        print("Reference registers, hand-off against sign-off's helper, larger of the early and late differences:")
        for line in registers:
            print("  " + line)
    for line in failures:
        print("FAIL  " + line)
    if not failures:
        print("PASS  hand-off constraints give sign-off's slack within the reference registers' difference and 0.5 ps")
        shutil.rmtree(work, ignore_errors=True)
    return failures


# ----------------------------------------------------------------------------
# Self-test: functional constraints without the setup uncertainty of clk
# ----------------------------------------------------------------------------
def drop_uncertainty(views, folder):
    source = os.path.join(views, "fec_rx_func.sdc")
    with open(source) as handle:
        text = handle.read()
    bad, count = re.subn(r"^set_clock_uncertainty -setup 30\s+\[get_clocks clk\]\s*$", "", text, flags=re.M)
    if count != 1:
        raise ValueError(f"{source}: no setup uncertainty of clk to drop")
    target = os.path.join(folder, "fec_rx_func_bad.sdc")
    with open(target, "w") as handle:
        handle.write(bad)
    return target


def main():
    parser = argparse.ArgumentParser(description="Hand-off constraints against sign-off's slack")
    parser.add_argument("--views", default=os.path.join(ROOT, DEFAULT_VIEWS))
    parser.add_argument("--report", default=os.path.join(ROOT, DEFAULT_REPORT), help="sign-off's report.json")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--threads", type=int, default=3, help="sessions at once")
    parser.add_argument("--self-test", action="store_true",
                        help="drop the setup uncertainty of clk from the functional constraints; the check must fail")
    args = parser.parse_args()

    args.views = os.path.abspath(args.views)
    for path in (args.report, args.views):
        if not os.path.exists(path):
            print(f"FAIL  missing {path}")
            sys.exit(1)
    if not shutil.which("sta"):
        print("FAIL  no sta on the path")
        sys.exit(1)

    if args.self_test:
        with tempfile.TemporaryDirectory(dir=os.path.join(args.views, "work")) as folder:
            bad = drop_uncertainty(args.views, folder)
            failures = run(args.views, args.report, ["slow"], ["func"], 1, sdc_override=bad)
        caught = [line for line in failures if "setup slack" in line]
        print("self-test: the constraints without uncertainty failed, as they must" if caught
              else "self-test: the constraints without uncertainty passed, so the check is broken")
        sys.exit(0 if caught else 1)
    sys.exit(1 if run(args.views, args.report, args.corners, args.modes, args.threads) else 0)


main()
