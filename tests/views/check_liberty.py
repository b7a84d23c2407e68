#!/usr/bin/env python3
# ============================================================================
# check_liberty.py  Timing model arcs against the block's own port timing
# ============================================================================
# The model comes from the same timer, netlist, parasitics and constraints,
# so setup, hold and insertion delay must agree within 0.5 ps, the rebuilt
# check's floor, which covers the model's five-decimal rounding. The model
# carries an output net's capacitance as the pin's capacitance but not the
# net's resistance, so its clock to output may fall short of the block's late
# arrival by the delay of that wire, and 0.5 ps more. The early model's clock
# to output and transition are the block's earliest arrival and slew at the
# port, so they must agree within 0.5 ps at every load of the table.

import argparse
import concurrent.futures
import os
import re
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sta_session import CORNERS, SPEF, load_script, run_sta  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DEFAULT_VIEWS = "build/flow/views"
CHECK_TOLERANCE = 0.5
SELF_TEST_SHIFT = 5.0


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}():;,"]+|[{}():;,]')


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group_body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                value = take()
                if tokens[position] == ";":
                    take()
                group.attrs.setdefault(name, []).append(value.strip('"'))
            elif tokens[position] == "(":
                take()
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take()
                if tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    group_body(child)
                    take()
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        take()
                    group.attrs.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: unexpected token {name!r}")

    if take() != "library":
        raise ValueError(f"{path}: not a Liberty library")
    library = Group("library", [])
    take()
    library.args = [take().strip('"')]
    take()
    take()
    group_body(library)
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def model_arcs(path):
    """{(port, clock, kind): {"rise": value or table, "fall": ...}} and pin
    capacitances, insertion delays and the cell's area and leakage."""
    library = parse_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    arcs = {}
    capacitance = {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attrs.get("capacitance", ["0"])[0])
        for timing in pin.find("timing"):
            kind = timing.attrs["timing_type"][0]
            clock = timing.attrs.get("related_pin", [name])[0]
            arc = {}
            for table in timing.groups:
                edge = "rise" if "rise" in table.kind else "fall"
                if table.kind.endswith("transition"):
                    edge += "_transition"
                values = numbers(table.attrs["values"][0])
                index = numbers(table.attrs["index_1"][0]) if "index_1" in table.attrs else None
                arc[edge] = (index, values) if index else values[0]
            arcs[(name, clock, kind)] = arc
    figures = {"library": library.args[0], "area": float(cell.attrs["area"][0]),
               "leakage": float(cell.attrs.get("cell_leakage_power", ["nan"])[0]),
               "clocks": sorted(pin.args[0] for pin in pins if pin.attrs.get("clock") == ["true"])}
    return arcs, capacitance, figures


def interpolate(table, load):
    index, values = table
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


# ----------------------------------------------------------------------------
# The block's own port timing
# ----------------------------------------------------------------------------
# write_timing_model leaves out set_timing_derate and the clock uncertainty,
# so the block is timed here without them.
MEASURE_SCRIPT = r"""
# The model turns each reset's bound into a setup arc on the first
# synchronizer stage, so the resets are timed against their clock here too.
set reader [open {SDC}]
set kept {}
foreach line [split [read $reader] \n] {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} continue
    if {[regexp {^\s*set_max_delay\s.*-from \[get_ports} $line]} continue
    lappend kept $line
}
close $reader
set writer [open {SDC_COPY} w]
puts $writer [join $kept \n]
close $writer
source {SDC_COPY}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

proc first_path {args} {
    return [lindex [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}
proc ps {seconds} {
    return [format %.5f [expr {$seconds * 1e12}]]
}

# One clock at a time, so that an input of two clocks (rst_n) is not timed
# across the crossing between them. A path end lasts only until the next search.
foreach clock {clk ring_clk} {
    set period [get_property [get_clocks $clock] period]
    set registers {}
    foreach {port owner} {INPUTS} {
        if {$owner ne $clock} continue
        set_input_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} {
            set path [first_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
            if {$path ne ""} {
                puts "ARC $port $clock setup_rising $edge [ps [expr {$period * 1e-12 - [$path slack]}]]"
            }
            set path [first_path -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
            if {$path ne ""} {
                puts "ARC $port $clock hold_rising $edge [ps [expr {-[$path slack]}]]"
            }
        }
        foreach path [sta::find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
            lappend registers [[$path pin] instance]
        }
        unset_input_delay -clock $clock [get_ports $port]
    }
    foreach {port owner} {OUTPUTS} {
        if {$owner ne $clock} continue
        set_output_delay 0 -clock $clock [get_ports $port]
        foreach edge {rise fall} {
            set late [first_path -${edge}_to [get_ports $port] -from [get_clocks $clock] -path_delay max]
            if {$late eq ""} continue
            set arrival [ps [$late data_arrival_time]]
            set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
            set wire [format %.5f [expr {[$late data_arrival_time] * 1e12 - [get_property $driver arrival_max_$edge]}]]
            set early [first_path -${edge}_to [get_ports $port] -from [get_clocks $clock] -path_delay min]
            if {$early ne ""} {
                puts "ARC $port $clock rising_edge $edge $arrival [ps [$early data_arrival_time]] $wire"
            }
        }
        foreach path [sta::find_timing_paths -to [get_ports $port] -from [get_clocks $clock] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
            lappend registers [[get_property $path startpoint] instance]
        }
    }

    # Insertion delay, early and late, to every sink and to the port registers
    set sinks [all_registers -clock_pins -clock $clock]
    set ports {}
    foreach cell [lsort -unique $registers] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend ports $pin
            }
        }
    }
    foreach {group pins} [list sinks $sinks ports $ports] {
        set early {}
        set late {}
        foreach pin $pins {
            lappend early [get_property $pin arrival_min_rise]
            lappend late  [get_property $pin arrival_max_rise]
        }
        if {[llength $early]} {
            puts "INSERTION $clock $group [llength $early] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]"
        }
    }
}

# Earliest clock to output at each load of the model's table, less the pin's
# own capacitance. A load set after a timing update leaves the output net's
# parasitics stale, so the output nets' SPEF is read again after each one.
set step 0
foreach load {LOADS} {
    foreach {port capacitance clock} {EARLY_OUTPUTS} {
        set_load [expr {max($load - $capacitance, 0.0)}] [get_ports $port]
    }
    read_spef {OUTPUT_SPEF}
    foreach {port capacitance clock} {EARLY_OUTPUTS} {
        foreach edge {rise fall} {
            set path [first_path -${edge}_to [get_ports $port] -from [get_clocks $clock] -path_delay min]
            if {$path ne ""} {
                set slew [get_property [get_ports $port] slew_min_$edge]
                puts "EARLY $port $clock $edge $step [ps [$path data_arrival_time]] $slew"
            }
        }
    }
    incr step
}
puts "SESSION END"
"""


def output_nets_spef(source, target):
    """Copies the header of a SPEF and the nets that drive an output port."""
    count = 0
    net = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET "):
                net = [line]
                driven = False
            elif net is None:
                writer.write(line)
            else:
                net.append(line)
                words = line.split()
                if words[:1] == ["*P"] and words[2:3] == ["O"]:
                    driven = True
                elif words[:1] == ["*END"]:
                    if driven:
                        writer.writelines(net)
                        count += 1
                    net = None
    return count


def table_loads(arcs):
    """The one load axis of every clock-to-output table."""
    axes = {tuple(arc[edge][0]) for key, arc in arcs.items() if key[2] == "rising_edge"
            for edge in ("rise", "fall") if isinstance(arc.get(edge), tuple)}
    if len(axes) != 1:
        raise ValueError(f"clock-to-output tables on {len(axes)} load axes")
    return list(axes.pop())


def measure(views, corner, arcs, capacitance, loads, folder):
    inputs = sorted({(port, clock) for port, clock, kind in arcs if kind in ("setup_rising", "hold_rising")})
    outputs = sorted({(port, clock) for port, clock, kind in arcs if kind == "rising_edge"})
    output_spef = os.path.join(folder, f"outputs_{corner}.spef")
    count = output_nets_spef(os.path.join(views, SPEF[corner]), output_spef)
    if count != len(outputs):
        raise ValueError(f"{SPEF[corner]} has {count} nets on outputs for {len(outputs)} outputs")
    script = load_script(views, corner, "fec_rx_nofill.v") + (
        MEASURE_SCRIPT.replace("{SDC_COPY}", os.path.join(folder, f"model_{corner}.sdc"))
        .replace("{SDC}", os.path.join(views, "work", "fec_rx_func_model.sdc"))
        .replace("{INPUTS}", "{" + " ".join(f"{{{port}}} {clock}" for port, clock in inputs) + "}")
        .replace("{OUTPUTS}", "{" + " ".join(f"{{{port}}} {clock}" for port, clock in outputs) + "}")
        .replace("{LOADS}", "{" + " ".join(f"{load:g}" for load in loads) + "}")
        .replace("{EARLY_OUTPUTS}", "{" + " ".join(f"{{{port}}} {capacitance[port]:g} {clock}"
                                                    for port, clock in outputs) + "}")
        .replace("{OUTPUT_SPEF}", output_spef))
    lines = run_sta(script, os.path.join(folder, f"liberty_{corner}.log"))
    measured = {}
    insertion = {}
    early = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["ARC"]:
            measured.setdefault(tuple(words[1:4]), {})[words[4]] = [float(value) for value in words[5:]]
        elif words[:1] == ["INSERTION"]:
            insertion[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]))
        elif words[:1] == ["EARLY"]:
            early.setdefault((words[1], words[2]), {}).setdefault(words[3], {})[int(words[4])] = \
                (float(words[5]), float(words[6]))
    return measured, insertion, early


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(corner, arcs, capacitance, figures, measured, insertion, load):
    failures = []
    ranges = {}

    timed = {key for key, arc in arcs.items() if key[2] in ("setup_rising", "hold_rising", "rising_edge")}
    for key in sorted(timed ^ set(measured)):
        where = "the model only" if key in timed else "the block only"
        failures.append(f"{corner}: {key[2]} arc {key[0]} to {key[1]} in {where}")

    for key in sorted(timed & set(measured)):
        port, clock, kind = key
        for edge in ("rise", "fall"):
            if edge not in arcs[key] or edge not in measured[key]:
                failures.append(f"{corner}: {kind} {port} {edge} missing")
                continue
            block = measured[key][edge]
            if kind == "rising_edge":
                model = interpolate(arcs[key][edge], load + capacitance[port])
                late, early, wire = block
                ranges.setdefault((kind, clock), []).append(model)
                ranges.setdefault(("early_output", clock), []).append(model - early)
                ranges.setdefault(("late_output", clock), []).append(model - late)
                ranges.setdefault(("output_wire", clock), []).append(wire)
                if not late - wire - CHECK_TOLERANCE <= model <= late + CHECK_TOLERANCE:
                    failures.append(f"{corner}: {kind} {port} {edge} from {clock}: model {model:.2f} ps, "
                                    f"block {late:.2f} ps, of which {wire:.2f} ps on the output wire")
            else:
                model = arcs[key][edge]
                ranges.setdefault((kind, clock), []).append(model)
                if abs(model - block[0]) > CHECK_TOLERANCE:
                    failures.append(f"{corner}: {kind} {port} {edge} to {clock}: model {model:.2f} ps, "
                                    f"block {block[0]:.2f} ps (tolerance {CHECK_TOLERANCE} ps)")

    # The model's clock tree paths span the earliest and the latest sink of
    # each clock, the macros' clock pins among them.
    for clock in figures["clocks"]:
        model_early = arcs.get((clock, clock, "min_clock_tree_path"), {}).get("rise")
        model_late = arcs.get((clock, clock, "max_clock_tree_path"), {}).get("rise")
        if model_early is None or model_late is None or (clock, "sinks") not in insertion:
            failures.append(f"{corner}: no insertion delay of {clock} in the model or the block")
            continue
        ranges[("insertion", clock)] = [model_early, model_late]
        count, early, late = insertion[(clock, "sinks")]
        if abs(model_early - early) > CHECK_TOLERANCE or abs(model_late - late) > CHECK_TOLERANCE:
            failures.append(f"{corner}: {clock} insertion in the model {model_early:.2f} to {model_late:.2f} ps, "
                            f"at its {count} sinks {early:.2f} to {late:.2f} ps")
        if (clock, "ports") in insertion:
            count, early, late = insertion[(clock, "ports")]
            ranges[("port_insertion", clock)] = [early, late]
    if figures["clocks"] != ["clk", "ring_clk"]:
        failures.append(f"{corner}: clock pins of the model {figures['clocks']}")
    if not figures["leakage"] > 0:
        failures.append(f"{corner}: no leakage in the model")
    return failures, ranges


def compare_early(corner, late, early, early_path, measured, loads):
    """The early model against the late one and the block's earliest outputs."""
    if early is None:
        return [f"{corner}: no early model {early_path}"], {}
    arcs, capacitance, figures = late
    early_arcs, early_capacitance, early_figures = early
    failures = []
    ranges = {}

    library = f"fec_rx_{corner}_early"
    if early_figures["library"] != library:
        failures.append(f"{corner}: early model is library {early_figures['library']}, not {library}")
    for pin in sorted(set(capacitance) | set(early_capacitance)):
        if capacitance.get(pin) != early_capacitance.get(pin):
            failures.append(f"{corner}: {pin} capacitance {early_capacitance.get(pin)} in the early model, "
                            f"{capacitance.get(pin)} in the late one")
    for figure in ("area", "clocks"):
        if early_figures[figure] != figures[figure]:
            failures.append(f"{corner}: {figure} {early_figures[figure]} in the early model, "
                            f"{figures[figure]} in the late one")
    for key in sorted(key for key in set(arcs) | set(early_arcs) if key[2] != "rising_edge"):
        if arcs.get(key) != early_arcs.get(key):
            failures.append(f"{corner}: {key[2]} arc {key[0]} to {key[1]} differs between the early and late models")
    for key in sorted(key for key in set(early_arcs) - set(arcs) if key[2] == "rising_edge"):
        failures.append(f"{corner}: early arc of {key[0]}, which has none in the late model")

    tables = ("rise", "fall", "rise_transition", "fall_transition")
    for key in sorted(key for key in arcs if key[2] == "rising_edge"):
        port, clock, kind = key
        arc = early_arcs.get(key, {})
        if not all(isinstance(arc.get(table), tuple) for table in tables):
            failures.append(f"{corner}: {port} has no early clock-to-output arc")
            continue
        for edge in ("rise", "fall"):
            points = measured.get((port, clock), {}).get(edge, {})
            if len(points) != len(loads):
                failures.append(f"{corner}: early {port} {edge} from {clock} not timed at every load")
                continue
            # Loads up to the pin's own capacitance are all timed as the bare
            # wire, which the model must give at that capacitance.
            totals = sorted({max(load, capacitance[port]) for load in loads})
            for total in totals:
                step = next(step for step, load in enumerate(loads) if max(load, capacitance[port]) == total)
                arrival, slew = points[step]
                model = interpolate(arc[edge], total)
                transition = interpolate(arc[edge + "_transition"], total)
                ranges.setdefault(("early_arc", clock), []).append(model - arrival)
                ranges.setdefault(("early_slew", clock), []).append(transition - slew)
                ranges.setdefault(("late_early", clock), []).append(interpolate(arcs[key][edge], total) - arrival)
                if abs(model - arrival) > CHECK_TOLERANCE:
                    failures.append(f"{corner}: early {port} {edge} from {clock} at {total:.2f} fF: "
                                    f"model {model:.2f} ps, block {arrival:.2f} ps")
                if abs(transition - slew) > CHECK_TOLERANCE:
                    failures.append(f"{corner}: early {port} {edge} transition at {total:.2f} fF: "
                                    f"model {transition:.2f} ps, block {slew:.2f} ps")
    return failures, ranges


LABELS = [("insertion", "insertion"), ("port_insertion", "insertion, port regs"), ("setup_rising", "setup"),
          ("hold_rising", "hold"), ("rising_edge", "clock to output"), ("output_wire", "output wire"),
          ("late_output", "model - late output"), ("early_output", "model - early output"),
          ("late_early", "late arc - earliest"), ("early_arc", "early arc - earliest"),
          ("early_slew", "early slew - earliest")]


def report(corner, figures, ranges, load):
    print(f"{corner}: area {figures['area']:.1f} um2, leakage {figures['leakage'] / 1e9:.3f} mW, "
          f"outputs at {load:g} fF, early arcs at every load of the table")
    for clock in figures["clocks"]:
        for kind, label in LABELS:
            values = ranges.get((kind, clock))
            if values:
                print(f"  {clock:<9} {label:<22} {min(values):8.1f} to {max(values):8.1f} ps")


def output_load(views):
    """The constraints' load on the outputs, in fF."""
    with open(os.path.join(views, "work", "fec_rx_func_model.sdc")) as handle:
        match = re.search(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", handle.read(), re.M)
    if not match:
        raise ValueError("no set_load on all outputs in the model constraints")
    return float(match.group(1))


def check_corner(views, corner, folder, models):
    """Times the block once and compares each (late, early) pair of models."""
    arcs, capacitance, figures = model_arcs(os.path.join(views, f"fec_rx_{corner}.lib"))
    load = output_load(views)
    loads = table_loads(arcs)
    measured, insertion, early_measured = measure(views, corner, arcs, capacitance, loads, folder)
    results = []
    for late_path, early_path in models:
        late = model_arcs(late_path)
        early = model_arcs(early_path) if os.path.isfile(early_path) else None
        failures, ranges = compare(corner, *late, measured, insertion, load)
        found, early_ranges = compare_early(corner, late, early, early_path, early_measured, loads)
        ranges.update(early_ranges)
        results.append((failures + found, ranges, late[2], load))
    return results


def run(views, corners, threads, cases):
    """cases(corner, folder) gives the (late, early) pairs of a corner. Returns
    the failures, ranges, cell figures and load of each pair, by corner."""
    outcome = {}
    work = tempfile.mkdtemp(prefix="check_liberty_", dir=os.path.join(views, "work"))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(threads, len(corners)))) as pool:
        jobs = {}
        for corner in corners:
            try:
                jobs[corner] = pool.submit(check_corner, views, corner, work, cases(corner, work))
            except (OSError, ValueError) as error:
                outcome[corner] = [([f"{corner}: {error}"], {}, {}, 0.0)]
        for corner in jobs:
            try:
                results = jobs[corner].result()
            except (OSError, RuntimeError, ValueError, KeyError) as error:
                outcome[corner] = [([f"{corner}: {error}"], {}, {}, 0.0)]
                continue
            outcome[corner] = results
    if all(result[0] == [] for corner in outcome for result in outcome[corner]):
        shutil.rmtree(work, ignore_errors=True)
    return outcome


def print_failures(failures, limit):
    for line in failures[:limit]:
        print("FAIL  " + line)
    if len(failures) > limit:
        print(f"FAIL  {len(failures) - limit} more")


# ----------------------------------------------------------------------------
# Self-test: bad models that the check must fail
# ----------------------------------------------------------------------------
def shift_setup(source, target, shift):
    """Every setup arc lowered by shift."""
    with open(source) as handle:
        text = handle.read()

    def lower(match):
        return re.sub(r'values\("(-?[0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) - shift:.5f}")',
                      match.group(0))

    text, count = re.subn(r"timing_type : setup_rising;.*?\n      \}", lower, text, flags=re.S)
    if count == 0:
        raise ValueError(f"{source}: no setup arc to shift")
    with open(target, "w") as handle:
        handle.write(text)
    return target


FIRST_OUTPUT_ARC = re.compile(r'pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : [0-9.]+;'
                              r'(\s*timing\(\) \{.*?\n      \})', re.S)


def shift_output(source, target, shift):
    """The clock to output of the first output raised by shift, the unsafe way for hold."""
    with open(source) as handle:
        text = handle.read()
    match = FIRST_OUTPUT_ARC.search(text)
    if not match:
        raise ValueError(f"{source}: no clock-to-output arc to shift")

    def raise_table(table):
        values = ",".join(f"{float(value) + shift:.5f}" for value in table.group(2).split(","))
        return f'{table.group(1)}values("{values}")'

    arc = re.sub(r'(cell_(?:rise|fall)\(template_1\) \{\s*index_1\("[^"]+"\);\s*)values\("([^"]+)"\)',
                 raise_table, match.group(2))
    with open(target, "w") as handle:
        handle.write(text[:match.start(2)] + arc + text[match.end(2):])
    return match.group(1)


def drop_output(source, target):
    """The first output without its clock-to-output arc."""
    with open(source) as handle:
        text = handle.read()
    match = FIRST_OUTPUT_ARC.search(text)
    if not match:
        raise ValueError(f"{source}: no clock-to-output arc to remove")
    with open(target, "w") as handle:
        handle.write(text[:match.start(2)] + text[match.end(2):])
    return match.group(1)


def self_test(views, corner, threads):
    late = os.path.join(views, f"fec_rx_{corner}.lib")
    early = os.path.join(views, f"fec_rx_{corner}_early.lib")
    expected = []

    def cases(corner, folder):
        shifted = os.path.join(folder, f"shifted_{corner}.lib")
        moved = os.path.join(folder, f"moved_{corner}_early.lib")
        dropped = os.path.join(folder, f"dropped_{corner}_early.lib")
        shift_setup(late, shifted, SELF_TEST_SHIFT)
        moved_port = shift_output(early, moved, SELF_TEST_SHIFT)
        dropped_port = drop_output(early, dropped)
        expected[:] = [
            ("setup arcs 5 ps low", "setup_rising"),
            ("the late model as the early one", "fF: model"),
            (f"early arc of {moved_port} 5 ps late", f"early {moved_port} "),
            (f"{dropped_port} without its early arc", f"{dropped_port} has no early clock-to-output arc"),
            ("no early model", f"{corner}: no early model"),
        ]
        return [(shifted, early), (late, late), (late, moved), (late, dropped),
                (late, os.path.join(folder, "missing_early.lib"))]

    outcome = run(views, [corner], threads, cases)
    results = outcome[corner]
    if len(results) != len(expected):
        print_failures(results[0][0], 40)
        print("self-test: the check did not run, so it is broken")
        return False
    broken = False
    for (label, marker), result in zip(expected, results):
        caught = [line for line in result[0] if marker in line]
        print(f"self-test: {label}: {len(caught)} failing lines")
        print_failures(caught, 3)
        if not caught:
            print(f"self-test: {label} passed, so the check is broken")
            broken = True
    return not broken


def main():
    parser = argparse.ArgumentParser(description="Timing model arcs against the block's port timing")
    parser.add_argument("--views", default=os.path.join(ROOT, DEFAULT_VIEWS))
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--threads", type=int, default=3, help="corners timed at once")
    parser.add_argument("--self-test", action="store_true",
                        help="bad setup arcs, a late model as the early one, an early arc shifted and one "
                             "removed, and no early model; the check must fail on each")
    args = parser.parse_args()

    args.views = os.path.abspath(args.views)
    if not shutil.which("sta"):
        print("FAIL  no sta on the path")
        sys.exit(1)
    if args.self_test:
        sys.exit(0 if self_test(args.views, args.corners[0], args.threads) else 1)

    def cases(corner, folder):
        return [(os.path.join(args.views, f"fec_rx_{corner}.lib"),
                 os.path.join(args.views, f"fec_rx_{corner}_early.lib"))]

    outcome = run(args.views, args.corners, args.threads, cases)
    failures = []
    for corner in args.corners:
        for found, ranges, figures, load in outcome[corner]:
            if figures:
                report(corner, figures, ranges, load)
            failures += found
    print_failures(failures, 40)
    if not failures:
        print(f"PASS  late and early model arcs agree with the block at {', '.join(args.corners)}")
    sys.exit(1 if failures else 0)


main()
