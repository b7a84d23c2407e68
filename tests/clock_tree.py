#!/usr/bin/env python3
# ============================================================================
# clock_tree.py  Insertion delay and skew of every clock branch
# ============================================================================

import argparse
import glob
import os
import re
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_DIR = "build/flow/results/asap7/fec_rx/base_vt"
DEFAULT_SDC = "constraints/fec_rx_func.sdc"

CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk", "ring_clk")

# ----------------------------------------------------------------------------
# Session for one corner
# ----------------------------------------------------------------------------
# Each sink is classed by what lies between it and its clock port: a bank
# clock pin, a register behind a clock gate (named by the gate's unit), or a
# free-running register behind buffers only. Its arrival is taken midway
# between early and late, so that the derates cancel.
MEASURE_SCRIPT = r"""
if {[catch {
    foreach lib {LIBS} {
        read_liberty $lib
    }
    read_db {ODB}
    set ::clock_tree_built 1
    read_sdc {SDC}
    switch {PARASITICS} {
        spef {
            read_spef {SPEF}
        }
        placement {
            source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
            set_wire_rc -clock -layer M5
            estimate_parasitics -placement
        }
    }
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
} message]} {
    puts "LOAD FAILED: $message"
    exit 1
}

set block [ord::get_db_block]
set branch_of_net [dict create]

proc branch {net} {
    global branch_of_net
    if {[dict exists $branch_of_net [$net getName]]} {
        return [dict get $branch_of_net [$net getName]]
    }
    set found unknown
    if {[llength [$net getBTerms]] > 0} {
        set found free
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set found "gated [regsub {/u_clock_gate/.*$} [$inst getName] {}]"
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        set found [branch [$pin getNet]]
                    }
                }
            }
        }
    }
    dict set branch_of_net [$net getName] $found
    return $found
}

# all_registers takes a missing clock for none at all and lists every register.
foreach clock {CLOCKS} {
    if {[get_clocks -quiet $clock] eq ""} {
        continue
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set group banks
        } else {
            set group [branch [$iterm getNet]]
        }
        puts [format "SINK %s {%s} %.3f %s" $clock $group [expr {($late + $early) / 2.0}] [get_full_name $pin]]
    }
}
puts "MEASURED"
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


def measure(corner, odb_path, spef_path, sdc_path, parasitics):
    script = (MEASURE_SCRIPT.replace("{LIBS}", "{" + " ".join(corner_libraries(corner)) + "}")
              .replace("{ODB}", odb_path).replace("{SPEF}", spef_path or "").replace("{SDC}", sdc_path)
              .replace("{PARASITICS}", parasitics).replace("{CLOCKS}", "{" + " ".join(CLOCKS) + "}"))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script_path],
                                capture_output=True, text=True, timeout=1800, cwd=ROOT)
    finally:
        os.unlink(script_path)
    sinks = []
    for line in result.stdout.splitlines():
        if not line.startswith("SINK "):
            continue
        match = re.match(r"^SINK (\S+) \{([^}]*)\} (\S+) (\S+)$", line)
        if not match:
            raise RuntimeError(f"unparsed line at the {corner} corner: {line}")
        sinks.append((match.group(1), match.group(2), float(match.group(3)), match.group(4)))
    if result.returncode != 0 or "MEASURED" not in result.stdout.splitlines():
        # the kit's Liberty warns on every read (STA-1212)
        output = [line for line in (result.stdout + result.stderr).splitlines() if "STA-1212" not in line]
        sys.stderr.write("\n".join(output[-30:]) + "\n")
        raise RuntimeError(f"openroad could not time the {corner} corner")
    return sinks


def group_rows(corner, sinks):
    groups = {}
    for clock, group, arrival, _ in sinks:
        groups.setdefault((clock, "all"), []).append(arrival)
        if clock == "clk":
            groups.setdefault((clock, group), []).append(arrival)
    order = {"all": 0, "free": 1, "banks": 3, "unknown": 4}
    rows = []
    for (clock, group), arrivals in sorted(groups.items(),
                                           key=lambda item: (CLOCKS.index(item[0][0]),
                                                             order.get(item[0][1], 2), item[0][1])):
        rows.append((corner, clock, group, len(arrivals), min(arrivals), statistics.fmean(arrivals),
                     max(arrivals), max(arrivals) - min(arrivals)))
    return rows


def rst_table(rows):
    header = ("corner", "clock", "branch", "sinks", "min ps", "mean ps", "max ps", "skew ps")
    cells = [header] + [(row[0], row[1], row[2], str(row[3])) + tuple(f"{value:.1f}" for value in row[4:])
                        for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.rjust(width) if column >= 3 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run(odb_path, spef_path, sdc_path, parasitics, corners):
    rows = []
    failures = []
    for corner in corners:
        try:
            sinks = measure(corner, odb_path, spef_path, sdc_path, parasitics)
        except (RuntimeError, FileNotFoundError, subprocess.TimeoutExpired) as error:
            failures.append(str(error))
            continue
        for clock in CLOCKS:
            if not any(sink[0] == clock for sink in sinks):
                failures.append(f"{clock} at {corner}: no sinks found")
        unknown = [sink[3] for sink in sinks if sink[1] == "unknown"]
        if unknown:
            failures.append(f"{len(unknown)} sinks at {corner} trace to no clock port, first {unknown[0]}")
        rows += group_rows(corner, sinks)
    return rows, failures


def self_test(odb_path, spef_path, parasitics):
    # An SDC without clocks leaves no sinks, and a SPEF cut short cannot be
    # read; each must fail.
    with tempfile.TemporaryDirectory() as scratch:
        empty_sdc = os.path.join(scratch, "no_clocks.sdc")
        with open(empty_sdc, "w") as handle:
            handle.write("set_load 1 [all_outputs]\n")
        cases = [("an SDC without clocks", odb_path, spef_path, empty_sdc, parasitics)]
        if parasitics == "spef":
            broken_spef = os.path.join(scratch, "broken.spef")
            with open(spef_path) as source, open(broken_spef, "w") as handle:
                handle.write(source.read(200000))
                handle.write("\n*D_NET broken\n")
            cases.append(("a SPEF cut short", odb_path, broken_spef, os.path.join(ROOT, DEFAULT_SDC), parasitics))
        missed = []
        for label, *arguments in cases:
            rows, failures = run(*arguments, ["fast"])
            print(f"self-test {label}: {'fails, as it must' if failures else 'passes, so the check is broken'}")
            for failure in failures:
                print("  " + failure.splitlines()[0])
            if not failures:
                missed.append(label)
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each clock branch at slow and fast")
    parser.add_argument("--dir", default=os.path.join(ROOT, DEFAULT_DIR),
                        help="results folder with the database and its parasitics")
    parser.add_argument("--odb", default="6_final.odb", help="database in that folder")
    parser.add_argument("--parasitics", choices=("spef", "placement"), default="spef",
                        help="6_final.spef, or estimates from placement for a database before routing")
    parser.add_argument("--sdc", default=os.path.join(ROOT, DEFAULT_SDC))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--self-test", action="store_true",
                        help="run on an SDC without clocks and a SPEF cut short; both must fail")
    args = parser.parse_args()

    odb_path = os.path.join(args.dir, args.odb)
    spef_path = os.path.join(args.dir, "6_final.spef") if args.parasitics == "spef" else ""
    for path in (odb_path, spef_path, args.sdc):
        if path and not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            return 1

    if args.self_test:
        return self_test(odb_path, spef_path, args.parasitics)

    rows, failures = run(odb_path, spef_path, args.sdc, args.parasitics, args.corners.split(","))
    print(f"{os.path.relpath(odb_path, ROOT)}, parasitics from {args.parasitics}\n")
    print(rst_table(rows))
    for failure in failures:
        print("FAIL  " + failure.splitlines()[0])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
