# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed after Vt recovery and slew repair, sign-off run full4](runs/fec_rx_routed.png)

The targets of the requirements and the measured results are listed below,
from sign-off run full4 on the block rebuilt from the frozen RTL, routed,
after Vt recovery and slew repair (runs/2026-12-25-slew-eco.rst), run on the
content of commit e7b83cd.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +41 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +9 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 77,193 synthesized, 76,063 placed |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.4% (tests/vt_mix.py) |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery |
| Static IR drop | 2% per rail | 1.66% |
| Power, sustained workload | | 47.8 mW |
| Routing, DRC, LVS | no marker | 0, 0, pass |
| Clock slew | 60 ps | 58.6 ps |
| Clock skew at the port registers | 50 ps | 14.9 ps slow (tests/clock_report.py) |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors below) |

## Status

Run full4 says **SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt,
levels, faults and record have nothing to judge, record because the run
wrote runs/signoff.csv), and the project's own checks in the same
`make signoff` pass: Vt mix, clock skew and insertion at the port registers,
reserved M7 tracks, the scan-shift simulation (27 of 27) and the four-state
run. The pending list is empty. Figures come from run full4.

Closed:
- Specification, interface and design review (doc/), the reference model
  (model/) and its tests.
- The whole RTL at full size, its unit tests and the top-level bench, with
  100% coverage and the mutant bars met; coverage and mutants run in CI.
- RTL freeze, as of commit 92686d1: later RTL changes need a reason from a
  report, a review or a failing test. The outline is fixed at core
  231.336 x 114.480 um, die 235.656 x 118.800 um, 46.0% starting
  utilization (specification, section 10.1).
- `rtl`: the final netlist matches the RTL (767 of 16,718 compare points
  rest on random cycles, as the check notes), after the register arrays that
  synthesis took for memories were packed (design review, C7).
- Constraints by mode, the flow to GDS with the banks on the register tree,
  Vt recovery and slew repair by ECO on the routed block, and the project's
  own floorplan, scan-shift, four-state, Vt mix, clock and reserved-track
  checks.

Release run: `make signoff` on a clean clone of commit f8e03c2, into an
empty build folder, rebuilt the block from synthesis to GDS in 102 minutes
(8 threads) and said SIGNOFF PASS with 29 checks passed, record included
(its figures within 2% of runs/signoff.csv); its project checks passed too.
Its detailed routing gave the same wire length and via count as run full4's.
CI (`.ci/run`) passed on a clean clone of the same commit in 20 minutes.

Open: nothing in signoff/pending.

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
- Timing and power through the six banks are estimates: the fakeram views
  are typical only and serve both corners, and the banks' power is what
  Liberty and the configured macro figures give.
- Hold closes with 9 ps at FF and the clock slew with 1.4 ps to spare; the
  slew repair is judged by a 66 ps bound at the slow corner, since the flow
  loads no TT view.

## Use

The tools are those of the machine: `signoff` (the project's sign-off
command, which only judges), OpenROAD-flow-scripts with OpenROAD and Yosys,
Verilator, Icarus Verilog and Python 3 with pytest.

    make ci            # the test command: model, unit tests, function checks, flow through placement, early sign-off, floorplan check
    make model-test    # reference model tests
    make unit-test     # unit tests of the RTL groups
    make fourstate     # four-state reset check in Icarus
    make synth floorplan place
    make vt            # routed GDS after Vt recovery and slew repair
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
