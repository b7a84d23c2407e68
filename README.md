# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed after Vt recovery and slew repair, sign-off run full5](runs/fec_rx_routed.png)

The targets of the requirements and the measured results are listed below,
from sign-off run full5 of the block rebuilt from synthesis on the flow
inputs of commit e8def52, routed, after Vt recovery and slew repair
(runs/2026-12-25-release.rst). The release run of commit 9ac6c9e rebuilt the same layout from a
clean clone and said SIGNOFF PASS at the release bars.

| Target | Limit | Measured |
|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +30.6 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +13.0 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 77,215 synthesized, 76,251 placed |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.1% (tests/vt_mix.py) |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery |
| Static IR drop | 2% per rail | 1.66% |
| Power, sustained workload | | 47.9 mW |
| Routing, DRC, LVS | no marker | 0, 0, pass |
| Register clock slew at TT | 60 ps | 43.5 ps |
| Clock skew at the port registers | 50 ps | 9.5 ps slow (tests/clock_report.py) |
| Reserved M7 tracks | every third track open | 1,228 open, no wire, straps at M7 spacing |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors below) |

## Status

Release 1.0 signs off at the release bars. The release run of commit
9ac6c9e, `make signoff SIGNOFF_FLAGS=--release` on a clean clone into an
empty build folder, rebuilt the block in 107 minutes at 8 threads, built the
views and said **SIGNOFF PASS** (29 checks passed, rebuilt 4 of 4 and record
among them; lock had no locked copy to compare in the clean clone, and CI's
lock check passes), and its project checks passed. Run full5 says SIGNOFF PASS at
the normal bars on the same layout.

The first release run, `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit e8def52 into an empty
build folder (111 minutes at 8 threads), rebuilt the block with the same
wire length and vias as full5 and said SIGNOFF FAIL with 28 checks passed,
record among them (18 of 18 figures within 2%), and one failed: rebuilt, 1
of 4. The timing models of that build listed the two arcs of `rst_n`
(against `clk` and against `ring_clk`) in the other order, with equal
values. Commit 9ac6c9e sorts each pin's arcs after the model is written
(flow/views/order_arcs.py). The project checks of that run passed too. CI (`.ci/run`) passed on clean clones of e8def52 and
9ac6c9e with an empty HOME, 9 steps in 1,714 and 1,278 seconds.

Run full5 (`make signoff SIGNOFF_FLAGS=--record`) says **SIGNOFF PASS**:
29 checks pass, among them rebuilt (the committed abstract and timing models
equal the ones just built); frozen, antenna, levels and faults have nothing
to judge, and record was written to runs/signoff.csv. The project's own
checks in the same `make signoff` pass: Vt mix, clock skew and insertion at
the port registers, reserved M7 tracks, the clock tree record, the scan-shift
simulation (27 of 27), the four-state run and the three checks of the views.
The pending list is empty.

Closed:
- Specification, interface, design review and integration notes (doc/), the
  reference model (model/) and its tests.
- The whole RTL at full size, its unit tests and the top-level bench, with
  100% coverage and the mutant bars met; coverage and mutants run in CI.
- RTL freeze, as of commit 92686d1, with the outline fixed at core
  231.336 x 114.480 um, die 235.656 x 118.800 um, 46.0% starting
  utilization (specification, section 10.1, which draws the placed units).
  Changes since: the counter read faults L1 (a torn value across a reset) and
  L2 (the snapshot hold register rewritten in a core reset), found by a
  reading of the later changes, fixed with tests that fail on the old RTL
  (design review, L1 and L2).
- Constraints by mode, the flow to GDS, Vt recovery and slew repair by ECO on
  the routed block (clock pins judged at TT), M7 straps centred on their
  tracks next to the reserved tracks, and the project's own floorplan,
  scan-shift, four-state, Vt mix, clock and reserved-track checks.
- Hand-off views by `make views`, their checks, and the released abstract
  and timing models in views/.

Open: nothing in signoff/pending.

## Release 1.0

Release 1.0 is commit 9ac6c9e, with the layout of run full5, which its
release run rebuilt from a clean clone and signed off at the release bars
(SIGNOFF PASS, runs/2026-12-25-release.rst). CI passed on the same commit.

The views are built from the final routed block by `make views` (about 4
minutes, after `make vt`) into build/flow/views: GDS, abstract LEF, Liberty
at the slow, typical and fast corners, the routed netlist with and without
fill, SPEF and stand-alone SDC of each mode. `make views-check` checks them,
and `make signoff` builds and checks them as well. The abstract and the
timing models are committed in views/. The fec_rx integration notes describe
each view and how to place, supply, clock and constrain the block.

Known weaknesses:
- Two control mutants survive the bench (18 of 20 caught, bar 14) and are
  argued equivalent, not proved by a tool. Mutant 94 (`stat_valid` stuck at
  1) only lets the counters add zeros, because the status fields are zero
  whenever `stat_valid` is low. Mutant 109 removes the decision's test of the
  root count against the locator's degree: once the length test passes the
  degree is at most L and the root count at most the degree, so the test of
  the root count against L covers it. The model test of the decision rules
  checks this bound on 340 patterns beyond correction, and a scratch sweep of
  560,000 patterns found no codeword that only this test flags.
- `scan_mode` or `scan_en` high in functional operation leaves the outputs
  unspecified (fec_rx interface, section 2); that case was not simulated.
- Timing and power through the six banks are estimates: the fakeram views
  are typical only and serve every corner, and the banks' power and leakage
  are what Liberty and the configured macro figures give.
- The timing models are nominal and have one, late, clock-to-output arc per
  output, which the top also uses for hold; the block's earliest output
  paths are up to 48 ps earlier at the slow corner (integration notes,
  section 2).
- The 40 ns reset with late-resolving synchronizers was not simulated in the
  snapshot unit test, which uses the plain two-flop model.
- About 94% of the roughly 2,000 hold buffers come from the clock arrival
  spread on scan shift paths (runs/2026-12-25-release.rst); closure did not
  need a change.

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
    make views         # hand-off views of the routed block
    make views-check   # checks of the views against sign-off's last run
    make signoff       # the whole flow, views, signoff, and the project's own checks
    make signoff SIGNOFF_FLAGS=--release   # the same at the release bars

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/fec_rx_build build`); every flow stage reruns when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/ | top-level self-checking testbench |
| model/ | Python reference model and its tests |
| constraints/ | SDC of the modes func, shift and capture |
| flow/ | OpenROAD-flow-scripts settings, Tcl hooks and view scripts |
| views/ | released abstract LEF and Liberty timing models |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |
| tests/ | unit tests, four-state, floorplan, scan, layout and view checks, CI steps |
