#!/usr/bin/env python3
# ============================================================================
# check_lef.py  Abstract pins by edge, open SoC tracks on M7
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DEFAULT_LEF = "build/flow/views/fec_rx.lef"
SPECIFICATION = "doc/specification.rst"
TRACK_GRID = "flow/reserved_track_grid.tcl"
TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# Layers as the pin placement puts them: M4 across the west and east edges,
# M5 across the north and south edges
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
BLOCK_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RESERVED_LAYER = "M7"
NANO = 1000


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def spec_pin_table(path):
    """{edge: (patterns, count)} from the table of the specification's pin section."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^\d+\.\d+\s+Pins\s*$", line)), None)
    if start is None:
        raise ValueError(f"{path}: no pin section")
    rules = [i for i in range(start, len(lines)) if re.match(r"^=+\s+=+\s*$", lines[i])]
    if len(rules) < 3:
        raise ValueError(f"{path}: no pin table")
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if re.match(r"^\S", line):
            rows.append(line)
        elif rows and line.strip():
            rows[-1] += " " + line.strip()
    table = {}
    for row in rows:
        edge = row.split()[0].lower()
        count = re.search(r"\((\d+)\)\s*$", row)
        patterns = re.findall(r"``([^`]+)``", row)
        if edge not in EDGE_LAYERS or not count or not patterns:
            raise ValueError(f"{path}: unread pin table row: {row}")
        table[edge] = (patterns, int(count.group(1)))
    if set(table) != set(EDGE_LAYERS):
        raise ValueError(f"{path}: pin table has edges {sorted(table)}")
    return table


def tech_layer(path, name):
    """(pitch, width, spacing) in nm of a routing layer of the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not block:
        raise ValueError(f"{path}: no layer {name}")
    values = {}
    for key in ("PITCH", "WIDTH", "SPACING"):
        match = re.search(rf"^\s*{key}\s+([0-9.]+)\s*;", block.group(1), re.M)
        if not match:
            raise ValueError(f"{path}: no {key} on {name}")
        values[key] = round(float(match.group(1)) * NANO)
    return values["PITCH"], values["WIDTH"], values["SPACING"]


def track_offset(path):
    with open(path) as handle:
        match = re.search(r"^\s*set\s+m7_offset_x\s+([0-9.]+)", handle.read(), re.M)
    if not match:
        raise ValueError(f"{path}: no m7_offset_x")
    return round(float(match.group(1)) * NANO)


def read_lef(path):
    """Size, pins {name: {direction, use, shapes}} and obstructions [(layer, rect)],
    lengths in nm."""
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "SIZE":
                size = (round(float(words[1]) * NANO), round(float(words[3]) * NANO))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(round(float(value) * NANO) for value in words[1:5])
                if in_obs:
                    obstructions.append((layer, rect))
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif key == "END" and len(words) == 1:
                if in_obs:
                    in_obs = False
            elif key == "END" and pin is not None and words[1] in pins:
                pin = None
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def matches(name, pattern):
    base = re.sub(r"\[\d+\]$", "", name)
    return fnmatch.fnmatchcase(name, pattern) or base == pattern


def edge_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    touched = [edge for edge, on in (("west", x1 == 0), ("east", x2 == width),
                                     ("south", y1 == 0), ("north", y2 == height)) if on]
    return touched[0] if len(touched) == 1 else None


def check(lef, spec, tech, grid):
    """Failure messages, and the figures for the report."""
    failures = []
    size, pins, obstructions = read_lef(lef)
    table = spec_pin_table(spec)
    pitch, width, spacing = tech_layer(tech, RESERVED_LAYER)
    offset = track_offset(grid)

    # Signal pins against the specification's table
    found = {edge: 0 for edge in table}
    layers = {}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        edges = [edge for edge, (patterns, _) in table.items() if any(matches(name, p) for p in patterns)]
        if len(edges) != 1:
            failures.append(f"pin {name} is in {len(edges)} rows of the specification's pin table")
            continue
        edge = edges[0]
        found[edge] += 1
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            layers.setdefault((edge, layer), 0)
            layers[(edge, layer)] += 1
            if edge_of(rect, size) != edge:
                where = " ".join(f"{value / NANO:.3f}" for value in rect)
                failures.append(f"pin {name} is not on the {edge} edge: {where}")
            if layer != EDGE_LAYERS[edge]:
                failures.append(f"pin {name} is on {layer}, not {EDGE_LAYERS[edge]}")
    for edge, (patterns, count) in table.items():
        if found[edge] != count:
            failures.append(f"{edge} edge has {found[edge]} pins, the specification {count}")

    # Supply pins: the M7 straps
    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.append(f"supply pin {name} has USE {pin['use']}, not {use}")
        off = [layer for layer, _ in pin["shapes"] if layer != RESERVED_LAYER]
        if off or not pin["shapes"]:
            failures.append(f"supply pin {name} has shapes on {sorted(set(off)) or 'no layer'}, not only M7")
        straps[name] = [rect for layer, rect in pin["shapes"] if layer == RESERVED_LAYER]

    # Layers of the top and of the block
    for layer in TOP_LAYERS:
        used = [name for name, pin in pins.items() if any(shape[0] == layer for shape in pin["shapes"])]
        if used or any(shape[0] == layer for shape in obstructions):
            failures.append(f"the abstract has shapes on {layer}, which belongs to the top")
    for layer in BLOCK_LAYERS:
        if not any(shape[0] == layer for shape in obstructions):
            failures.append(f"no obstruction on {layer}")

    # Reserved M7 tracks: not covered, and clear by the layer's spacing
    half = width // 2
    tracks = []
    track = 0
    while offset + track * pitch < size[0]:
        tracks.append(offset + track * pitch)
        track += 3
    covered = []
    crowded = []
    m7_obs = [rect for layer, rect in obstructions if layer == RESERVED_LAYER]
    m7_pins = [(name, rect) for name, rects in straps.items() for rect in rects]
    for centre in tracks:
        wire = (centre - half, centre + half)
        clear = (centre - half - spacing, centre + half + spacing)
        if any(rect[0] < wire[1] and rect[2] > wire[0] for rect in m7_obs):
            covered.append(centre)
            continue
        near = [("obstruction", rect) for rect in m7_obs if rect[0] < clear[1] and rect[2] > clear[0]]
        near += [(f"{name} strap", rect) for name, rect in m7_pins if rect[0] < clear[1] and rect[2] > clear[0]]
        if near:
            gap, label = min((max(rect[0] - wire[1], wire[0] - rect[2]), label) for label, rect in near)
            crowded.append((centre, gap, label))
    for centre in covered[:10]:
        failures.append(f"an obstruction covers the reserved M7 track at x = {centre / NANO:.3f} um")
    if covered:
        failures.append(f"{len(covered)} of {len(tracks)} reserved M7 tracks covered")
    for centre, gap, label in crowded[:10]:
        failures.append(f"{label} {gap / NANO:.3f} um from the reserved M7 track at x = {centre / NANO:.3f} um, "
                        f"closer than the M7 spacing of {spacing / NANO:.3f} um")
    if crowded:
        failures.append(f"{len(crowded)} of {len(tracks)} reserved M7 tracks closer than the M7 spacing "
                        "to an obstruction or pin")

    figures = {"size": size, "found": found, "layers": layers, "tracks": len(tracks), "pitch": pitch,
               "offset": offset, "straps": {name: len(rects) for name, rects in straps.items()}}
    return failures, figures


def report(failures, figures):
    width, height = figures["size"]
    print(f"abstract {width / NANO:.3f} x {height / NANO:.3f} um")
    for (edge, layer), count in sorted(figures["layers"].items()):
        print(f"  {edge:<6} {layer}  {count} pins")
    print(f"  supply straps on M7: {figures['straps']}")
    print(f"  reserved M7 tracks: {figures['tracks']}, pitch {3 * figures['pitch'] / NANO:.3f} um, "
          f"first at x = {figures['offset'] / NANO:.3f} um")
    for line in failures:
        print("FAIL  " + line)
    if not failures:
        print("PASS  pins on their edges and layers, reserved M7 tracks open")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Self-test: abstracts with one planted fault each
# ----------------------------------------------------------------------------
def planted_faults(text):
    """(name, text, expected failure) of each bad abstract made from the good one."""
    cases = []

    pin = re.search(r"(  PIN rx_valid\n(?:.*\n)*?\s+RECT )([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)( ;)", text)
    size = re.search(r"SIZE ([0-9.]+) BY", text)
    if pin and size:
        width = float(size.group(1))
        moved = f"{width - 0.24:.3f} {pin.group(3)} {width:.3f} {pin.group(5)}"
        cases.append(("rx_valid on the east edge",
                      text[:pin.start(2)] + moved + text[pin.end(5):],
                      "pin rx_valid is not on the west edge"))

    layer = re.search(r"(  PIN pcs_valid\n(?:.*\n)*?\s+LAYER )M4", text)
    if layer:
        cases.append(("pcs_valid on M5", text[:layer.end(1)] + "M5" + text[layer.end():],
                      "pin pcs_valid is on M5"))

    obs = re.search(r"\n    LAYER M7 ;\n", text[text.index("  OBS"):])
    if obs:
        at = text.index("  OBS") + obs.end()
        cases.append(("obstruction over the reserved M7 tracks",
                      text[:at] + "      RECT 10.000 0.000 12.000 118.800 ;\n" + text[at:],
                      "an obstruction covers the reserved M7 track"))
        cases.append(("obstruction beside a reserved M7 track",
                      text[:at] + "      RECT 10.032 20.000 10.040 30.000 ;\n" + text[at:],
                      "obstruction 0.016 um from the reserved M7 track at x = 10.000 um"))

    cases.append(("strap on M8", text.replace(
        "    USE GROUND ;\n    PORT\n      LAYER M7 ;\n",
        "    USE GROUND ;\n    PORT\n      LAYER M8 ;\n        RECT 1.000 1.000 2.000 2.000 ;\n      LAYER M7 ;\n", 1),
        "the abstract has shapes on M8"))
    return cases


def self_test(lef, spec, tech, grid):
    with open(lef) as handle:
        text = handle.read()
    cases = planted_faults(text)
    if len(cases) != 5:
        print(f"FAIL  self-test: {len(cases)} of 5 faults could be planted in {lef}")
        return 1
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, bad, expected in cases:
            path = os.path.join(folder, "bad.lef")
            with open(path, "w") as handle:
                handle.write(bad)
            failures, _ = check(path, spec, tech, grid)
            hit = [line for line in failures if expected in line]
            if hit:
                caught += 1
                print(f"self-test: {name}: FAIL  {hit[0]}")
            else:
                print(f"self-test: {name}: not caught, so the check is broken")
    print(f"self-test: {caught} of {len(cases)} planted faults caught")
    return 0 if caught == len(cases) else 1


def main():
    parser = argparse.ArgumentParser(description="Abstract pins by edge and open reserved M7 tracks")
    parser.add_argument("--lef", default=os.path.join(ROOT, DEFAULT_LEF))
    parser.add_argument("--spec", default=os.path.join(ROOT, SPECIFICATION))
    parser.add_argument("--grid", default=os.path.join(ROOT, TRACK_GRID))
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), TECH_LEF))
    parser.add_argument("--self-test", action="store_true", help="plant faults in copies; each must fail")
    args = parser.parse_args()

    for path in (args.lef, args.spec, args.grid, args.tech):
        if not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            sys.exit(1)
    try:
        if args.self_test:
            sys.exit(self_test(args.lef, args.spec, args.tech, args.grid))
        sys.exit(report(*check(args.lef, args.spec, args.tech, args.grid)))
    except ValueError as error:
        print(f"FAIL  {error}")
        sys.exit(1)


main()
