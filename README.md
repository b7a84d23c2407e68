# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx after placement](runs/fec_rx_place.png)

The targets of the requirements and the measured results are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 320 cycles per codeword | 320 | bench run workload, FIGURE cycles_per_codeword |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 | bench, every decoding run |
| Core clock at SS 0.63 V 100 C, 5% OCV | 1.0 GHz, 30 ps setup uncertainty | placed WNS +140 ps (ideal clocks) | first placement, CHIEN_PAR 3 |
| Cells | about 52,000 (ceiling 104,000) | 79,196 synthesized at CHIEN_PAR 3 | first synthesis |
| Starting utilization | 46% | 44.9% placed | first placement |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 32.9%, RVT 46.9% (before recovery) | first placement |
| Static IR drop | 2% per rail | not measured yet | |
| Hold at FF | 8 ps uncertainty | not measured after the clock tree yet | |
| Coverage | 90% of lines and branches | 100% and 100% | signoff --only coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | signoff --only mutants |

## Status

Figures come from commit 8b0bb60 and the runs in runs/. The block is not
signed off.

Closed:
- Specification, interface and design review (doc/), with the reference model
  (model/) and its tests.
- The whole RTL at full size, its unit tests (tests/unit/) and the top-level
  bench (tb/), passing `signoff run --only lock,design,bench,coverage,mutants`.
- Constraints by mode (constraints/) and the flow through placement (flow/),
  with the floorplan check (tests/check_floorplan.py) and early sign-off.

Open:
- Clock tree, routing, GDS and the full sign-off run in every mode.
- Vt recovery to the mix above, and the TT leakage before and after.
- Scan-shift simulation of the final netlist.

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which only judges), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3 with pytest.

    make ci            # the test command: model, unit tests, function checks, flow through placement, early sign-off, floorplan check
    make model-test    # reference model tests
    make unit-test     # unit tests of the RTL groups
    make fourstate     # four-state reset check in Icarus
    make synth floorplan place
    make signoff       # the whole flow and every check

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/fec_rx_build build`); every stage reruns when the content of
its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/ | top-level self-checking testbench |
| model/ | Python reference model and its tests |
| constraints/ | SDC of the modes func, shift and capture |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
| tests/ | unit tests, four-state check, floorplan check, CI steps |
