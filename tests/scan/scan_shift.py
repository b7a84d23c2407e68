#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))

CHAIN_COUNT     = 8
THREADS         = 4
TIMEOUT_S       = 600
FLUSH_MARGIN    = 16
WORD_BITS       = 32
OUTPUT_DELAY_NS = 0.02
CELL_DIR        = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES      = "asap7sc7p5t_*.v"
MACRO_MODELS    = [os.path.join(ROOT, "sim/fakeram7_128x64.sv"), os.path.join(ROOT, "sim/fakeram7_64x21.sv")]
TESTBENCH       = os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")
PHYSICAL_ONLY   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR         = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")

# self-test faults
CUT_CHAIN       = 2
SWAPPED_CHAINS  = (5, 6)
SWAP_POSITION   = 100

results = {}


class ToolError(Exception):
    pass


def check(name, condition, detail=""):
    results[name] = condition
    print(f"{'PASS' if condition else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
    return condition


def run(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S).returncode
        except FileNotFoundError:
            raise ToolError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise ToolError(f"{command[0]} timed out after {TIMEOUT_S} s, see {log_path}")
    text = open(log_path).read()
    if status != 0 or re.search(r"\[ERROR|^\S*: error|^\S*: sorry", text, re.MULTILINE):
        raise ToolError(f"{os.path.basename(command[0])} failed (exit {status}), see {log_path}")
    return text


def plain(name):
    return re.sub(r"[\\\s]", "", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def write_netlist(odb, work):
    local_odb = os.path.join(work, "design.odb")
    netlist = os.path.join(work, "netlist.v")
    shutil.copyfile(odb, local_odb)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as file:
        file.write(f"read_db {local_odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(THREADS), script],
        os.path.join(work, "openroad.log"))
    return netlist


def read_netlist(path):
    instances = {}
    assigns = {}
    for statement in open(path).read().split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            left, right = statement[6:].split("=")
            assigns[plain(left)] = plain(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances[plain(match.group(2))] = {"master": match.group(1), "pins": pins, "text": statement}
    return instances, assigns


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Only the cells in use are written, renamed from the RVT model to each Vt
# flavour. Flop and latch outputs get a 20 ps delay, because flops behind a
# clock gate see the edge a few delta cycles late and would otherwise capture
# the new value of a neighbour on the root clock.
def write_cell_models(masters, work):
    models = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(CELL_DIR, CELL_FILES))):
        text = open(path).read()
        for name, body in re.findall(r"^primitive (\w+)(.*?^endprimitive)", text, re.MULTILINE | re.DOTALL):
            primitives[name] = f"primitive {name}{body}\n"
        for name, body in re.findall(r"^module (\w+)(.*?^endmodule)", text, re.MULTILINE | re.DOTALL):
            models[name] = f"`celldefine\nmodule {name}{body}\n`endcelldefine\n"
    if not models:
        raise ToolError(f"no cell models in {CELL_DIR}")

    macro_names = set()
    for path in MACRO_MODELS:
        if not os.path.exists(path):
            raise ToolError(f"missing macro model {path}")
        macro_names.update(re.findall(r"^module (\w+)", open(path).read(), re.MULTILINE))

    outputs = {}
    text = ["`timescale 1ns/10ps\n"] + list(primitives.values())
    for master in sorted(masters):
        flavour = FLAVOUR.match(master)
        rvt_name = flavour.group(1) + "R" if flavour else None
        if master in macro_names:
            continue
        if PHYSICAL_ONLY.match(master):
            text.append(f"module {master};\nendmodule\n")
            continue
        if rvt_name not in models:
            raise ToolError(f"no simulation model for {master}")
        model = models[rvt_name].replace(rvt_name, master)
        model = re.sub(r"buf \((QN?), (int_fwire_IQN?)\)", rf"buf #{OUTPUT_DELAY_NS} (\1, \2)", model)
        outputs[master] = {pin.strip() for line in re.findall(r"^\s*output\s+([\w\s,]+);", model, re.MULTILINE)
                           for pin in line.split(",")}
        text.append(model)

    path = os.path.join(work, "cells.v")
    with open(path, "w") as file:
        file.write("\n".join(text))
    return path, outputs


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
# Walks back from each scan_out port through buffers, inverters, lockup
# latches and the SI pins of the scan flops until it reaches a port.
def find_drivers(instances, outputs):
    drivers = {}
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in outputs.get(instance["master"], ()):
                drivers[net] = (name, instance["master"])
    return drivers


def trace_chains(instances, assigns, drivers):
    chains = []
    for chain in range(CHAIN_COUNT):
        trace = {"flops": [], "latches": [], "inverters": 0, "source": None, "error": None}
        net = f"scan_out[{chain}]"
        for _ in range(100000):
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                if re.match(r"scan_in\[\d+\]$", net):
                    trace["source"] = net
                else:
                    trace["error"] = f"net {net} has no driver" if net else "an input is unconnected"
                break
            name, master = drivers[net]
            if master.startswith("SDFH"):
                trace["flops"].append(name)
                trace["inverters"] += 1
                net = instances[name]["pins"].get("SI", "")
            elif master.startswith("DLL"):
                trace["latches"].append(name)
                net = instances[name]["pins"].get("D", "")
            elif re.match(r"(BUF|HB)", master):
                net = instances[name]["pins"].get("A", "")
            elif master.startswith("INV"):
                trace["inverters"] += 1
                net = instances[name]["pins"].get("A", "")
            else:
                trace["error"] = f"passes through {master} {name}"
                break
        else:
            trace["error"] = "loop"
        trace["flops"].reverse()
        chains.append(trace)
    return chains


# The port or the first other driver behind a net, through buffers only
def source(net, instances, assigns, drivers):
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
        elif net in drivers and re.match(r"(BUF|HB)", drivers[net][1]):
            net = instances[drivers[net][0]]["pins"].get("A", "")
        elif net in drivers:
            return drivers[net][0]
        else:
            return net
    return None


# Every gate's test enable must be scan_en AND scan_mode, so that the gates are
# open in shift and follow their enables in capture.
def check_clock_gates(instances, assigns, drivers):
    gates = [name for name, instance in instances.items() if instance["master"].startswith("ICG")]
    wrong = []
    for name in gates:
        driver = source(instances[name]["pins"].get("SE", ""), instances, assigns, drivers)
        if driver not in instances or not instances[driver]["master"].startswith("AND2"):
            wrong.append(f"{name} (SE from {driver})")
            continue
        pins = instances[driver]["pins"]
        ports = {source(pins.get(pin, ""), instances, assigns, drivers) for pin in ("A", "B")}
        if ports != {"scan_en", "scan_mode"}:
            wrong.append(f"{name} (SE from {driver} of {sorted(map(str, ports))})")
    check("clock gates open in shift only", bool(gates) and not wrong,
          f"SE of {', '.join(wrong)} is not scan_en AND scan_mode" if wrong
          else f"{len(gates)} gates, SE from scan_en AND scan_mode")


def read_report(path):
    chains = {}
    lockups = None
    for line in open(path):
        match = re.match(r"chain\s+(\d+)\s+(\d+) flops\s+ends\s+(\S+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)))
        match = re.match(r"lockup latches\s+(\d+)", line)
        if match:
            lockups = int(match.group(1))
    return chains, lockups


def check_structure(instances, chains, report, lockups):
    for chain, trace in enumerate(chains):
        length, last = report.get(chain, (None, None))
        problems = []
        if trace["error"]:
            problems.append(trace["error"])
        if trace["source"] and trace["source"] != f"scan_in[{chain}]":
            problems.append(f"starts at {trace['source']}")
        if length is None:
            problems.append("not in the chain report")
        elif len(trace["flops"]) != length:
            problems.append(f"{len(trace['flops'])} flops, report {length}")
        if trace["flops"] and last and trace["flops"][-1] != last:
            problems.append(f"ends {trace['flops'][-1]}, report {last}")
        check(f"chain {chain} structure", not problems,
              "; ".join(problems) or f"{len(trace['flops'])} flops, {len(trace['latches'])} lockup latches, "
              f"{trace['inverters'] - len(trace['flops'])} inverters")

    # Spare flops are tied off for a later metal fix and join no chain.
    flops = {name for name, instance in instances.items() if instance["master"].startswith("SDFH")}
    spares = {name for name in flops if name.startswith("spare_")}
    scan_flops = flops - spares
    chained = [flop for trace in chains for flop in trace["flops"]]
    latches = sum(len(trace["latches"]) for trace in chains)
    check("every scan flop on one chain", set(chained) == scan_flops and len(chained) == len(scan_flops),
          f"{len(scan_flops)} scan flops, {len(chained)} on chains, {len(set(chained))} distinct, "
          f"{len(spares)} spare flops left out")
    check("lockup latches", latches == lockups, f"{latches} on chains, report {lockups}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Each chain gets a flush of zeros, a single one and a random word of its
# own, so a chain that reads another chain's input fails too. The word is
# short because every toggling flop also toggles its datapath, and random
# data along the whole chain made the run four times longer.
def make_stimulus(longest, seed):
    flush = longest + FLUSH_MARGIN
    word_start = flush + FLUSH_MARGIN
    cycles = word_start + WORD_BITS + flush
    generator = random.Random(seed)
    bits = []
    for chain in range(CHAIN_COUNT):
        pattern = [0] * cycles
        pattern[flush] = 1
        pattern[word_start:word_start + WORD_BITS] = [generator.randint(0, 1) for _ in range(WORD_BITS)]
        bits.append(pattern)
    return flush, cycles, bits


def simulate(netlist, cells, work, cycles, bits):
    with open(os.path.join(work, "stimulus.mem"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    vvp = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}", "-o", vvp,
         TESTBENCH, cells, netlist] + MACRO_MODELS, os.path.join(work, "iverilog.log"))
    log = run(["vvp", "-n", vvp], os.path.join(work, "vvp.log"), cwd=work)
    if "SCAN_SHIFT DONE" not in log:
        raise ToolError(f"simulation did not finish, see {work}/vvp.log")
    lines = open(os.path.join(work, "response.txt")).read().split()
    if len(lines) != cycles:
        raise ToolError(f"{len(lines)} response lines, expected {cycles}")
    return [[line[CHAIN_COUNT - 1 - chain] for line in lines] for chain in range(CHAIN_COUNT)]


def check_shift(chain, response, stimulus, flush, length, inverted):
    expected = f"{length} cycles, {'inverted' if inverted else 'not inverted'}"
    background = response[flush - 1]
    arrival = next((cycle for cycle in range(flush, len(response)) if response[cycle] != background), None)
    if background not in "01":
        detail = f"scan_out is {background} after the flush"
    elif arrival is None or response[arrival] not in "01":
        detail = "the one never arrives"
    else:
        measured = f"{arrival - flush} cycles, {'inverted' if background == '1' else 'not inverted'}"
        detail = measured if measured == expected else f"{measured}, expected {expected}"
    check(f"chain {chain} walking one", detail == expected, detail)

    mismatches = 0
    unknown = 0
    for cycle in range(length, len(response)):
        value = response[cycle]
        if value not in "01":
            unknown += 1
        elif int(value) != stimulus[cycle - length] ^ inverted:
            mismatches += 1
    check(f"chain {chain} random word", mismatches == 0 and unknown == 0,
          f"{len(response) - length} bits, {mismatches} wrong, {unknown} unknown")


# ----------------------------------------------------------------------------
# Self-test faults
# ----------------------------------------------------------------------------
# Chain 2 loses the scan input of its middle flop, and chains 5 and 6 swap
# their inputs at the same position, which only the random word can show.
def write_broken_netlist(netlist, instances, chains, work):
    text = open(netlist).read()

    def replace_scan_input(flop, net):
        statement = instances[flop]["text"]
        return text.replace(statement, re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", statement), 1)

    def scan_input(flop):
        return re.search(r"\.SI\(([^()]*)\)", instances[flop]["text"]).group(1)

    cut = chains[CUT_CHAIN]["flops"][len(chains[CUT_CHAIN]["flops"]) // 2]
    first, second = (chains[chain]["flops"][SWAP_POSITION] for chain in SWAPPED_CHAINS)
    first_input, second_input = scan_input(first), scan_input(second)
    text = replace_scan_input(cut, "")
    text = replace_scan_input(first, second_input)
    text = replace_scan_input(second, first_input)

    path = os.path.join(work, "netlist_broken.v")
    with open(path, "w") as file:
        file.write(text)
    print(f"self-test: SI of {cut} cut, SI of {first} and {second} swapped")
    return path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def default_report(odb):
    directory = os.path.dirname(os.path.abspath(odb))
    return os.path.join(directory.replace(f"{os.sep}results{os.sep}", f"{os.sep}reports{os.sep}"), "scan_chains.txt")


def scan_check(args, work):
    for path in (args.odb, args.report):
        if not os.path.exists(path):
            raise ToolError(f"missing {path}")
    if os.path.getmtime(args.report) > os.path.getmtime(args.odb):
        print(f"note: {args.report} is newer than {args.odb}, the flow may be running")
    netlist = write_netlist(args.odb, work)
    instances, assigns = read_netlist(netlist)
    cells, outputs = write_cell_models({instance["master"] for instance in instances.values()}, work)
    report, lockups = read_report(args.report)
    if len(report) != CHAIN_COUNT:
        raise ToolError(f"{len(report)} chains in {args.report}, expected {CHAIN_COUNT}")
    chains = trace_chains(instances, assigns, find_drivers(instances, outputs))

    if args.self_test:
        netlist = write_broken_netlist(netlist, instances, chains, work)
        instances, assigns = read_netlist(netlist)
        chains = trace_chains(instances, assigns, find_drivers(instances, outputs))
        # One gate's test enable goes back to scan_mode alone, as up to release 1.1
        gate = min(name for name, instance in instances.items() if instance["master"].startswith("ICG"))
        instances[gate]["pins"]["SE"] = "scan_mode"

    check_structure(instances, chains, report, lockups)
    check_clock_gates(instances, assigns, find_drivers(instances, outputs))

    longest = max(length for length, _ in report.values())
    flush, cycles, bits = make_stimulus(longest, args.seed)
    response = simulate(netlist, cells, work, cycles, bits)
    for chain in range(CHAIN_COUNT):
        length = report[chain][0]
        inverted = (length + chains[chain]["inverters"] - len(chains[chain]["flops"])) % 2
        check_shift(chain, response[chain], bits[chain], flush, length, inverted)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of fec_rx")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/fec_rx/base/3_place.odb"))
    parser.add_argument("--report", help="chain report of the flow, by default beside the database's results")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="break three chains and one gate's test enable in a copy of the netlist, which must fail")
    args = parser.parse_args()
    args.report = args.report or default_report(args.odb)
    work = os.path.join(args.work, "self_test" if args.self_test else "check")
    os.makedirs(work, exist_ok=True)
    start = time.time()

    try:
        scan_check(args, work)
    except ToolError as error:
        check("scan check ran", False, str(error))
    except Exception as error:
        check("scan check ran", False, f"{type(error).__name__}: {error}")
    print(f"run time {time.time() - start:.0f} s")

    if args.self_test:
        broken = {CUT_CHAIN, *SWAPPED_CHAINS}
        expected = {f"chain {chain} {name}": chain not in broken
                    for chain in range(CHAIN_COUNT) for name in ("structure", "random word")}
        expected[f"chain {CUT_CHAIN} walking one"] = False
        expected["clock gates open in shift only"] = False
        caught = all(results.get(name) == value for name, value in expected.items())
        print("self-test: the broken chains and the rewired gate failed and the others passed, as they must" if caught else
              "self-test: the broken netlist was not caught as expected")
        print(f"{int(caught)} passed, {int(not caught)} failed")
        sys.exit(0 if caught else 1)

    passed = sum(results.values())
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
