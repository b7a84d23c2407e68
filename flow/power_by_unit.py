#!/usr/bin/env python3
# ============================================================================
# power_by_unit.py  Sign-off power summed by unit and by group
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys

UNITS = [
    ("u_slicer_bank", "Slicer bank"),
    ("u_symbol_packer", "Symbol packer"),
    ("u_erasure_marker", "Erasure marker"),
    ("u_erasure_list_buffer", "Erasure list buffer"),
    ("u_syndrome_unit", "Syndrome unit"),
    ("u_key_equation_solver", "Key-equation solver"),
    ("u_root_counter", "Root counter"),
    ("u_chien_forney", "Chien-Forney unit"),
    ("u_output_packer", "Output packer"),
    ("u_symbol_buffer", "Symbol buffer"),
    ("u_ring_node", "Ring node"),
    ("u_decode_control", "Decode control"),
    ("u_core_reset_sync", "Reset synchronizers"),
    ("u_ring_core_reset_sync", "Reset synchronizers"),
    ("u_ring_reset_sync", "Reset synchronizers"),
]
UNIT_NAMES = dict(UNITS)

# Flat names that the flow gives its own cells
FLAT = [
    (r"^(clkbuf|clkload|eco_slew_clock|delaybuf)", "Clock tree buffers"),
    (r"^(hold|place|rebuffer|split|wire|eco_slew|input|output|max_cap|max_length|load_slew)", "Repair and port buffers"),
    (r"^scan_", "Scan lockups and scan port buffers"),
    (r"^(TAP|PHY|FILLER|DECAP)", "Taps, end caps and fillers"),
    (r"^_[0-9]+_$", "Top-level glue logic"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--report", required=True, help="report.json of the same run")
parser.add_argument("--label", required=True, help="run that made the figures")
args = parser.parse_args()


def row_of(instance, cell):
    if cell.startswith("fakeram"):
        match = re.match(r"u_symbol_buffer/g_bank\[(\d)\]|u_erasure_list_buffer/u_bank(\d)", instance)
        if match is None:
            return None
        return f"Symbol bank {match.group(1)}" if match.group(1) else f"List bank {match.group(2)}"
    unit = instance.split("/", 1)[0]
    if "/" in instance and unit in UNIT_NAMES:
        return UNIT_NAMES[unit]
    for pattern, name in FLAT:
        if re.match(pattern, instance):
            return name
    return None


# ----------------------------------------------------------------------------
# Instances by row
# ----------------------------------------------------------------------------
sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
counts = collections.Counter()
unplaced = []
with open(args.instances) as handle:
    for record in csv.DictReader(handle, delimiter="\t"):
        name = row_of(record["instance"], record["cell"])
        if name is None:
            unplaced.append(record["instance"])
            continue
        values = [float(record[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        for i, value in enumerate(values):
            sums[name][i] += value * 1e3
        counts[name] += 1
if unplaced:
    sys.exit(f"power_by_unit: {len(unplaced)} instances fit no row, first {unplaced[:5]}")

with open(args.report) as handle:
    figures = json.load(handle)["figures"]
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
    if key not in figures:
        sys.exit(f"power_by_unit: {key} missing from {args.report}")

instance_total = sum(value[3] for value in sums.values())
allowance = figures["power_mw"] - instance_total

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
order = list(dict.fromkeys(name for _, name in UNITS)) + sorted(name for name in sums if " bank " in name) \
        + [name for _, name in FLAT]
width = max(len(name) for name in order + ["Fixed bank allowance (IR figures)"])
rule = "=" * width + "  ========  ========  ========  ========  ========"
print(f"Power by unit, {args.label}, sign-off's workload run at TT (mW).")
print()
print(rule)
print(f"{'Unit':{width}s}  {'Cells':>8s}  {'Internal':>8s}  {'Switch':>8s}  {'Leakage':>8s}  {'Total':>8s}")
print(rule)
for name in order:
    if name not in sums:
        continue
    internal, switching, leakage, total = sums[name]
    print(f"{name:{width}s}  {counts[name]:8d}  {internal:8.3f}  {switching:8.3f}  {leakage:8.3f}  {total:8.3f}")
print(f"{'Fixed bank allowance (IR figures)':{width}s}  {'':8s}  {'':8s}  {'':8s}  {'':8s}  {allowance:8.3f}")
print(f"{'Total':{width}s}  {sum(counts.values()):8d}  {'':8s}  {'':8s}  {'':8s}  {figures['power_mw']:8.3f}")
print(rule)
print()
print(f"Power by group, {args.label} (mW).")
print()
print("=============  ========")
print("Group          Power")
print("=============  ========")
for key, name in (("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
                  ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro"),
                  ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                  ("leakage_power_mw", "Leakage"), ("power_mw", "Total")):
    print(f"{name:13s}  {figures[key]:8.3f}")
print("=============  ========")
