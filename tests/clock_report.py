#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Insertion delay and port register skew per corner
# ============================================================================
# Bounds, for each clock at each corner:
#   port register skew  at most 5% of the period. The neighbours are timed
#                       against the registers' mean arrival, so a port
#                       register off that mean moves its port's budget by as
#                       much; 5% of the core period is 50 ps.
#   insertion delay     at most 50% of the period. The top balances its tree
#                       against the block's insertion, and 5% OCV on either
#                       side turns 10% of that insertion into skew at the
#                       boundary, which must stay within the same 5%.

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_DIR = "build/flow/results/asap7/fec_rx/base_vt"

SKEW_SHARE = 0.05
INSERTION_SHARE = 0.50

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Port groups of each clock
PORTS = {
    "clk": {"inputs": ["rx_*"], "outputs": ["pcs_*"]},
    "ring_clk": {"inputs": ["ring_in*", "ring_node_id*"], "outputs": ["ring_out*"]},
}

MEASURE_SCRIPT = r"""
foreach lib {LIBS} {
    read_liberty $lib
}
read_db {ODB}
read_spef {SPEF}
set ::clock_tree_built 1
read_sdc {SDC}
read_spef {SPEF}

# Clock arrival midway between early and late, as the port budgets use it
proc arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}

proc clock_pin_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

# The self-test loads the clock leaf of one port register with 2 pF, which
# makes that leaf and its registers late.
if {SELF_TEST} {
    set path     [lindex [find_timing_paths -from [get_ports {FIRST_INPUT}] -path_delay max] 0]
    set register [get_cells -of_objects [get_property $path endpoint]]
    set_load 2000 [get_nets -of_objects [clock_pin_of $register]]
    read_spef {SPEF}
}

foreach {clock inputs outputs} {GROUPS} {
    set period [get_property [get_clocks $clock] period]
    set registers {}
    foreach path [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend registers [get_cells -of_objects $pin]
        }
    }
    foreach path [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {![get_property $pin is_port]} {
            lappend registers [get_cells -of_objects $pin]
        }
    }
    set arrivals {}
    foreach register [lsort -unique $registers] {
        set pin [clock_pin_of $register]
        if {$pin ne ""} {
            lappend arrivals [arrival $pin]
        }
    }
    set insertion 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $late] && $late > $insertion} {
            set insertion $late
        }
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK %s %.3f %d %.3f %.3f %.3f %.3f" $clock $period [llength $arrivals] \
        [lindex $sorted 0] [lindex $sorted end] $mean $insertion]
}
"""


def corner_libraries(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    tag = CORNERS[corner]
    libraries = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_{flavour}_{tag}_nldm_2*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {tag} {family} {flavour} library in {platform}")
            libraries.append(found[0])
    # The banks have a typical view only, which serves every corner.
    libraries += [os.path.join(platform, "fakeram7_128x64.lib"), os.path.join(platform, "fakeram7_64x21.lib")]
    return libraries


def measure(corner, odb_path, spef_path, sdc_path, self_test):
    groups = " ".join(f"{clock} {{{' '.join(ports['inputs'])}}} {{{' '.join(ports['outputs'])}}}"
                      for clock, ports in PORTS.items())
    script = (MEASURE_SCRIPT.replace("{LIBS}", "{" + " ".join(corner_libraries(corner)) + "}")
              .replace("{ODB}", odb_path).replace("{SPEF}", spef_path).replace("{SDC}", sdc_path)
              .replace("{GROUPS}", "{" + groups + "}")
              .replace("{FIRST_INPUT}", PORTS["clk"]["inputs"][0])
              .replace("{SELF_TEST}", "{1}" if self_test else "{0}"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script_path],
                                capture_output=True, text=True, timeout=1800, cwd=ROOT)
    finally:
        os.unlink(script_path)
    found = {}
    for match in re.finditer(r"^CLOCK (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", result.stdout, re.M):
        clock = match.group(1)
        period, count, first, last, mean, insertion = (float(value) for value in match.groups()[1:])
        found[clock] = dict(period=period, count=int(count), first=first, last=last, mean=mean, insertion=insertion)
    if result.returncode != 0 or set(found) != set(PORTS):
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise RuntimeError(f"openroad did not measure every clock at the {corner} corner")
    return found


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and port register skew of each clock")
    parser.add_argument("--dir", default=os.path.join(ROOT, DEFAULT_DIR),
                        help="results folder with 6_final.odb and 6_final.spef")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/fec_rx_func.sdc"))
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--self-test", action="store_true",
                        help="load one port register's clock leaf with 2 pF; the check must then fail")
    args = parser.parse_args()

    odb_path = os.path.join(args.dir, "6_final.odb")
    spef_path = os.path.join(args.dir, "6_final.spef")
    for path in (odb_path, spef_path, args.sdc):
        if not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            return 1

    failures = []
    print(f"{'corner':<8} {'clock':<9} {'registers':>9} {'min ps':>8} {'max ps':>8} {'mean ps':>8} "
          f"{'skew ps':>8} {'bound':>6} {'insertion':>9} {'bound':>6}")
    corners = args.corners.split(",")
    for corner in corners:
        for clock, figures in measure(corner, odb_path, spef_path, args.sdc, args.self_test).items():
            skew = figures["last"] - figures["first"]
            skew_bound = SKEW_SHARE * figures["period"]
            insertion_bound = INSERTION_SHARE * figures["period"]
            print(f"{corner:<8} {clock:<9} {figures['count']:>9} {figures['first']:>8.1f} {figures['last']:>8.1f} "
                  f"{figures['mean']:>8.1f} {skew:>8.1f} {skew_bound:>6.0f} {figures['insertion']:>9.1f} "
                  f"{insertion_bound:>6.0f}")
            if figures["count"] == 0:
                failures.append(f"{clock} at {corner}: no port registers found")
            if skew > skew_bound:
                failures.append(f"{clock} at {corner}: port register skew {skew:.1f} ps over {skew_bound:.0f} ps")
            if figures["insertion"] > insertion_bound:
                failures.append(f"{clock} at {corner}: insertion {figures['insertion']:.1f} ps over "
                                f"{insertion_bound:.0f} ps")
    for failure in failures:
        print("FAIL  " + failure)

    if args.self_test:
        print("self-test: the loaded clock leaf failed the bounds, as it must" if failures
              else "self-test: the loaded clock leaf passed, so the check is broken")
        return 0 if failures else 1
    if not failures:
        print("PASS  port register skew and insertion delay within bounds at " + ", ".join(corners))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
