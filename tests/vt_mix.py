#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  Vt shares and typical leakage of the routed block
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_ODB = "build/flow/results/asap7/fec_rx/base_vt/6_final.odb"

SLVT_LIMIT = 28.0
RVT_FLOOR = 30.0

# Cells without a function (taps, fillers, decaps) are not counted.
COUNT_SCRIPT = r"""
foreach lib {LIBS} {
    read_liberty $lib
}
read_db {ODB}
set block [ord::get_db_block]

# The self-test turns every RVT cell into its SLVT twin before counting. The
# spare cells are dont_touch, which forbids a swap, so they stay RVT.
if {SELF_TEST} {
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[regexp {^(.+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
            }
        }
    }
}

set counts {SL 0 L 0 R 0}
set spares {SL 0 L 0 R 0}
foreach inst [$block getInsts] {
    if {[regexp {^(?!TAPCELL|FILLER|DECAP).*_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
        if {[string match spare_* [$inst getName]]} {
            dict incr spares $flavour
        }
    }
}
puts "COUNTS [dict get $counts SL] [dict get $counts L] [dict get $counts R]"
puts "SPARES [dict get $spares SL] [dict get $spares L] [dict get $spares R]"
report_power
"""


def typical_libraries():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavour in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no typical {family} {flavour} library in {platform}")
            libraries.append(found[-1])
    libraries += [os.path.join(platform, "fakeram7_128x64.lib"), os.path.join(platform, "fakeram7_64x21.lib")]
    return libraries


def measure(odb_path, self_test):
    script = COUNT_SCRIPT.replace("{LIBS}", "{" + " ".join(typical_libraries()) + "}")
    script = script.replace("{ODB}", odb_path).replace("{SELF_TEST}", "{1}" if self_test else "{0}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-no_init", "-threads", "1", script_path],
                                capture_output=True, text=True, timeout=900)
    finally:
        os.unlink(script_path)
    output = result.stdout
    counts = re.search(r"^COUNTS (\d+) (\d+) (\d+)", output, re.M)
    spares = re.search(r"^SPARES (\d+) (\d+) (\d+)", output, re.M)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
    macro = re.search(r"^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.M)
    if result.returncode != 0 or counts is None or spares is None or total is None or macro is None:
        sys.stderr.write(output[-3000:] + result.stderr[-3000:])
        raise RuntimeError("openroad did not report the cell counts and power")
    with_spares = [int(value) for value in counts.groups()]
    without_spares = [count - spare for count, spare in zip(with_spares, (int(value) for value in spares.groups()))]
    # The banks leak the same before and after, so cells and banks are apart.
    cell_leakage_mw = (float(total.group(3)) - float(macro.group(3))) * 1e3
    bank_leakage_mw = float(macro.group(3)) * 1e3
    return with_spares, without_spares, cell_leakage_mw, bank_leakage_mw


def shares_of(counts):
    total = sum(counts)
    return total, {name: 100.0 * count / total for name, count in zip(("SLVT", "LVT", "RVT"), counts)}


def main():
    parser = argparse.ArgumentParser(description="Vt shares and TT leakage of a routed database")
    parser.add_argument("--odb", default=os.path.join(ROOT, DEFAULT_ODB))
    parser.add_argument("--label", default="final")
    parser.add_argument("--record", help="append the figures to this file")
    parser.add_argument("--figure-only", action="store_true",
                        help="record the shares without judging them, as for the block before recovery")
    parser.add_argument("--self-test", action="store_true",
                        help="turn every RVT cell into SLVT in memory; the check must then fail")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        print(f"FAIL  missing {args.odb}")
        return 1

    with_spares, without_spares, cell_leakage_mw, bank_leakage_mw = measure(args.odb, args.self_test)
    total, shares = shares_of(with_spares)
    bare_total, bare_shares = shares_of(without_spares)
    line = (f"{args.label:<8} cells {total:6d}  SLVT {shares['SLVT']:5.1f} %  LVT {shares['LVT']:5.1f} %  "
            f"RVT {shares['RVT']:5.1f} %  TT leakage cells {cell_leakage_mw:.4f} mW, banks {bank_leakage_mw:.4f} mW")
    # The limits hold with the spare cells and without them, so that the
    # unused RVT spares cannot hide a miss of the logic.
    bare_line = (f"{args.label:<8} cells {bare_total:6d}  SLVT {bare_shares['SLVT']:5.1f} %  "
                 f"LVT {bare_shares['LVT']:5.1f} %  RVT {bare_shares['RVT']:5.1f} %  without the "
                 f"{total - bare_total} spare cells")
    print(line)
    print(bare_line)
    if args.record:
        with open(args.record, "a") as handle:
            handle.write(line + "\n" + bare_line + "\n")

    if args.figure_only:
        print(f"figure only ({args.label}), not judged against the Vt mix")
        return 0

    failures = []
    for label, figures in (("with spares", shares), ("without spares", bare_shares)):
        if figures["SLVT"] > SLVT_LIMIT:
            failures.append(f"SLVT {figures['SLVT']:.1f} % over {SLVT_LIMIT:.0f} % {label}")
        if figures["RVT"] < RVT_FLOOR:
            failures.append(f"RVT {figures['RVT']:.1f} % under {RVT_FLOOR:.0f} % {label}")
    for failure in failures:
        print("FAIL  " + failure)

    if args.self_test:
        print("self-test: the all-SLVT copy failed, as it must" if failures
              else "self-test: the all-SLVT copy passed, so the check is broken")
        return 0 if failures else 1
    if not failures:
        print("PASS  Vt mix within SLVT <= 28 % and RVT >= 30 %, with and without spares")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
