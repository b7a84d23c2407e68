# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed with spare cells, after Vt recovery and slew repair, run full9](runs/fec_rx_routed.png)

Release 1.1 (commit cdd2ef6, layout of run full7) is the current signed-off
release, and release 1.0 (commit 9ac6c9e, layout of run full5) stays
buildable from its commit. Release 1.2 adds spare cells to the layout, drives
the clock gates' test enable from `scan_en`, and makes the hand-off
constraints never kinder than sign-off; its candidate is run full9, built
from the flow inputs of commit 830de5c. Release 1.2 has no release run
yet, and release 1.3 (the erasure candidate rule as a metal-only change on
release 1.2) is not made. The targets and the measured results are listed
below, from sign-off's report of each run (runs/2026-12-25-release.rst,
runs/2026-12-26-release-1.1.rst, runs/2026-12-26-release-1.2.rst).

| Target | Limit | Release 1.0, full5 | Release 1.1, full7 | Release 1.2 candidate, full9 |
|---|---|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) | 320 | 320 |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 | 68, spread 0 | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0; 1.2: at least +30.6 ps | +30.6 ps, every mode | +41.1 ps, every mode | +40.1 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +13.0 ps, every mode | +14.0 ps, every mode | +14.0 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 77,215 synthesized, 76,251 placed | 77,055 synthesized, 74,513 placed | 77,089 synthesized, 75,526 placed (74,476 without spares) |
| Spare cells | 1.2: about 1 to 2% of logic cells | none | none | 1,050 (966 spares and 84 ties), 1.44% of 72,909 logic cells |
| Spare reach | 1.2: 24 um to every kind (plan) | - | - | 24.68 um worst in the final block, one cell beyond (listed in signoff/pending) |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um | unchanged | unchanged |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.1% | SLVT 0.8%, RVT 94.9% | SLVT 0.7%, RVT 94.8% (94.7% without spares) |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery | 0.277 mW before, 0.019 mW after recovery | 0.277 mW before, 0.018 mW after recovery |
| Static IR drop | 2% per rail | 1.66% | 0.54% | 0.54% |
| Power, sustained workload, TT | 1.1: at most 38.3 mW; 1.2: at most 32.5 mW | 47.9 mW | 31.8 mW (bank figures are estimates) | 31.8 mW (bank figures are estimates) |
| Hold buffers | at most 500 | 2,044 | 473 inserted, 309 in the final block | 430 inserted |
| Standard-cell area | 1.1: below 1.0's | 10,499 um2 | 10,377 um2 | 10,511 um2 (10,371 um2 without spares) |
| Routing, DRC, LVS | no marker | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Slew repair route | 1.2: first attempt, own report clean | one pass | stopped (DRT-1231), retried, 56 router markers | first attempt, 578, 74, 61, 0 markers, report empty |
| Register clock slew at TT | 60 ps | 43.5 ps | 26.5 ps | 17.8 ps |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

## Status

Release 1.0 and release 1.1 sign off. Release 1.2 is not signed off yet:
its candidate passes every check of sign-off and the project's checks but
for one listed spare reach miss, and no release run has been made.

Run full9 rebuilt the block from placement at 8 threads on the flow inputs
of commit 830de5c (synthesis and floorplan of run full8, same inputs), and
`make signoff SIGNOFF_FLAGS=--record` gave 28 passed checks and one failure,
rebuilt (1 of 7), because the views of full9 were not yet committed. They
are committed with the run record, and `signoff run --only rebuilt` then
passed 7 of 7. runs/signoff.csv holds full9's figures, written by that run.
The project checks of the same run are listed in the run record
(runs/2026-12-26-release-1.2.rst). CI (`.ci/run` on a clean clone with an
empty HOME) passed 12 steps in 1,353 seconds on commit b2d0e53, which holds
full9's views and records; later commits change documents only.

Closed for release 1.2 (run full9):
- Spare cells (specification, section 12): 42 clusters of 23 RVT spares with
  their own tie cells on a staggered lattice, 1,050 cells, 140.8 um2, placed
  after global placement and left alone by the scan stitch, the tree, the
  Vt recovery, the slew repair and the hold repair. The plan was reviewed
  from the requirements and the plan alone before the first run (design
  review, P1 to P11). tests/check_spares.py checks the mix, the ties, the
  open outputs, dont_touch and the reach on the placed and on the final
  block, and fails with the costliest cluster taken out (CI).
- Clock gates' test enable is `scan_en` AND `scan_mode` (design review,
  G6): the gates are open in shift and follow their enables in capture.
  Unit test scan/gate_test_enable counts gated edges in each mode and fails
  with the old wiring; the scan check requires the AND at every gate.
- Hand-off constraints are never kinder than sign-off: per clock one
  reference register for inputs and one for outputs, with a margin that
  covers every register the port budget procedure could pick; the check is
  one-sided (at most 0.5 ps kinder, at most 5 ps tighter) and fails on a
  budget relaxed by 2 ps.
- The slew repair's route stop (DRT-1231) is found at its cause: old wire
  ends on the router's worker edges over a pin whose access points lie in
  the next worker. Those nets are now routed again with the changed ones,
  the route runs once and the stage fails on any marker. In full9 it
  completed on its first attempt with an empty report.
- Targets of 1.2 met in full9: setup +40.1 ps (at least +30.6), hold
  +14.0 ps at FF in every mode, 430 hold buffers (at most 500), power
  31.8 mW (at most 32.5), DRC, LVS and routing clean. The Vt mix holds with
  and without spares.

Open:
- Release 1.2's release run (`make signoff SIGNOFF_FLAGS=--release` on a
  clean clone of the release commit) and CI on that commit.
- Spare reach: one logic cell, the clock gate of symbol bank 3 in the north
  pin channel between symbol banks 2 and 3, lies 24.2 to 24.7 um from 8 of
  the 13 kinds of spare in the final block, over the plan's 24 um. The cluster of six XNOR2 and
  a BUFx4f does not fit that channel, so cluster 41 sits 12.7 um from its
  lattice point below the banks. Listed in signoff/pending (spare_reach).
  An earlier placement that kept clusters 6 um from the banks (run full8)
  left 33 cells 27 to 29 um away. Not yet tried: a narrower cluster shape
  for a channel.
- Release 1.3, the erasure candidate rule as a metal-only change: the
  patches, the patched bench (16 of 16, coverage 100%, mutants 30 of 30 and
  18 of 20 on the patched RTL) and the ECO's own sign-off configuration are
  in place, and the layout scripts ran on run full8's block in a scratch
  folder, where setup (+8.3 ps) and hold (+14.3 ps) held, equivalence,
  frozen, DRC and LVS passed, and routing failed on 3 corner-spacing markers
  between rerouted and held nets. The route, the cells_added goal (the
  TIEHI counts as an added cell), the views and the release are open
  (run record of release 1.2).
- The bank clocks spread more than aimed (release 1.1 record); not
  investigated.
- The coefficient fanout buffering of the root counter was not changed.

Known weaknesses:
- Two control mutants survive the bench (18 of 20 caught, bar 14) and are
  argued equivalent, not proved by a tool (mutants 94 and 109; see the
  release 1.0 record).
- `scan_mode` high in functional operation was not simulated at the top;
  the gate unit test drives `scan_en` high with `scan_mode` low.
- Timing and power through the six banks are estimates: the fakeram views
  are typical only and serve every corner.
- The 40 ns reset with late-resolving synchronizers was not simulated in the
  snapshot unit test.
- The slew repair's swaps of clock gates come after global routing starts
  watching edits, so the wires of every net on a swapped cell are routed
  again (26 nets instead of 14 in full7); in full9 no cell was swapped.
- The hand-off constraints' guarantee rests on how OpenSTA counts a
  reference pin's early and late arrivals.

## Release 1.1

Release 1.1 is commit cdd2ef6, with the layout of run full7. Its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit
into an empty build folder, rebuilt the block from synthesis in 163 minutes
(9,786 s) at 8 threads and said **SIGNOFF PASS** (29 checks passed, rebuilt
7 of 7 and record 18 of 18 among them), and its project checks passed
(runs/2026-12-26-release-1.1.rst). CI passed on the same commit, 9 steps in
1,864 seconds. It added clock gates on the six banks and the root counter's
data path, a scan order set by the clock tree, early timing models, and
recovered power (47.9 to 31.8 mW) and hold buffers (2,044 to 473).

## Release 1.0

Release 1.0 is commit 9ac6c9e, with the layout of run full5. Its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone into an empty
build folder, rebuilt the block in 107 minutes at 8 threads and said
**SIGNOFF PASS** (29 checks, rebuilt 4 of 4 and record among them), and its
project checks passed (runs/2026-12-25-release.rst). CI passed on the same
commit. Release 1.0 stays buildable from its commit.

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
    make eco-sources   # release 1.3: the eco/ patches applied to copies under build/eco
    make eco-synth eco # release 1.3: synthesis of the patched RTL, metal-only change of the routed block (in development)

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
| flow/ | OpenROAD-flow-scripts settings, Tcl hooks, spare cells, view and ECO scripts |
| views/ | released abstract LEF and Liberty timing models |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| eco/ | RTL, bench and model patches of the release 1.3 change |
| runs/ | run table and run records |
| tests/ | unit tests, four-state, floorplan, scan, layout and view checks, CI steps |
