# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed after Vt recovery, sign-off run full2](runs/fec_rx_routed.png)

The targets of the requirements and the measured results are listed below,
from sign-off run full2 on the block rebuilt from the frozen RTL, routed and
after Vt recovery (runs/2026-12-25-freeze-signoff.rst), run at commit efce0aa.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +41 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +9 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 77,193 synthesized, 76,055 placed |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.4% (tests/vt_mix.py) |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery |
| Static IR drop | 2% per rail | 1.66% |
| Power, sustained workload | | 47.8 mW |
| Routing, DRC, LVS | no marker | 0, 0, pass |
| Data slew | 0.32 ns | 0.331 ns at FF, 19 pins (**miss**) |
| Clock slew | 60 ps | 60.9 ps at TT, 1 pin (**miss**) |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors listed below) |

## Status

The block is **not signed off**: run full2 says SIGNOFF FAIL only because
the two `rtl` pending rows had nothing left under them (they are removed);
with the pending list of this commit its misses are the two below, which
stand in signoff/pending. Figures come from run full2.

Closed:
- Specification, interface and design review (doc/), the reference model
  (model/) and its tests.
- The whole RTL at full size, its unit tests and the top-level bench, with
  100% coverage and the mutant bars met; coverage and mutants run in CI.
- `rtl`: the final netlist matches the RTL (all items pass in run full2;
  767 of 16,718 compare points rest on random cycles, as the check notes).
  The register arrays that synthesis took for memories are packed (design
  review, C7).
- Constraints by mode, the flow to GDS with the banks on the register tree,
  Vt recovery by ECO, and the project's own floorplan, scan-shift, four-state,
  Vt mix, clock and reserved-track checks, all passing on the final database.

Open:
- `electrical` slew at FF: 19 load pins of one 97-load net in the Chien
  array reach 0.331 ns against 0.32 ns (the wire's resistance, not its
  driver).
- `clocks` slew at TT: one register clock pin at 60.9 ps against 60 ps.

Known weaknesses:
- Two control mutants survive the bench (18 of 20 caught, bar 14) and are
  argued equivalent, not proved by a tool. Mutant 94 (`stat_valid` stuck at
  1) only lets the counters add zeros, because the status fields are zero
  whenever `stat_valid` is low. Mutant 109 removes the decision's test of the
  root count against the locator's degree: once the length test passes the
  degree is at most L and the root count at most the degree, so the test of
  the root count against L covers it. The model test of the decision rules
  checks this bound on 340 patterns beyond correction, and a scratch sweep of
  560,000 patterns found no codeword that only this test flags. With
  `scan_mode` held high during a decode the solver keeps iterating; that case
  has no specified port behaviour and was not simulated.

RTL freeze is declared as of commit 92686d1: later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at core
231.336 x 114.480 um, die 235.656 x 118.800 um, 46.0% starting utilization
(specification, section 10.1).

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which only judges), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3 with pytest.

    make ci            # the test command: model, unit tests, function checks, flow through placement, early sign-off, floorplan check
    make model-test    # reference model tests
    make unit-test     # unit tests of the RTL groups
    make fourstate     # four-state reset check in Icarus
    make synth floorplan place
    make vt            # routed GDS after Vt recovery
    make signoff       # the whole flow, signoff, and the project's own layout, scan and four-state checks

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
