# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed with spare cells, after Vt recovery and slew repair, run full10](runs/fec_rx_routed.png)

Release 1.3 (commit bb89e6b, layout of run full10 with the change of run
eco10) is the current signed-off release; releases 1.2 (commit 3b64a5b, run
full10), 1.1 (commit cdd2ef6, run full7) and 1.0 (commit 9ac6c9e, run full5)
stay buildable from their commits. Release 1.2 adds spare cells to the
layout, drives the clock gates' test enable from `scan_en`, and makes the
hand-off constraints never kinder than sign-off. Release 1.3 makes the
erasure candidate rule "at or below the threshold" as a metal-only change
on release 1.2's database. The release run of each on a clean clone of its
commit says SIGNOFF PASS (see Status). The targets and the
measured results are listed below, from sign-off's report of each run
(runs/2026-12-25-release.rst, runs/2026-12-26-release-1.1.rst,
runs/2026-12-26-release-1.2.rst, runs/2026-12-26-release-1.3.rst).

| Target | Limit | Release 1.0, full5 | Release 1.1, full7 | Release 1.2, full10 | Release 1.3, eco10 |
|---|---|---|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) | 320 | 320 | 320 (patched bench) |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 | 68, spread 0 | 68, spread 0 | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0; 1.2: at least +30.6 ps | +30.6 ps, every mode | +41.1 ps, every mode | +40.3 ps, every mode | +4.4 ps, every mode (1.3: at least 0) |
| Hold at SS and FF, 8 ps | slack at least 0 | +13.0 ps, every mode | +14.0 ps, every mode | +14.1 ps, every mode | +14.1 ps, every mode |
| Cells | about 52,000 estimated; at most 78,000 synthesized logic cells | 77,215 synthesized, 76,251 placed | 77,055 synthesized, 74,513 placed | 77,089 synthesized (70,218 logic cells), 75,564 placed (74,514 without spares) | 77,242 synthesized from the patched RTL (70,365 logic cells); layout cells unchanged |
| Spare cells | 1.2: about 1 to 2% of logic cells | none | none | 1,050 (966 spares and 84 ties), 1.41% of 74,516 logic cells in the final block | 1,050, 6 used (cluster 18) |
| Spare reach | 1.2: 24 um to every kind (plan) | - | - | 19.01 um worst in the final block (full9: 24.68 um, one cell beyond) | as 1.2; unused spares 27.0 um for AOI22 |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um | unchanged | unchanged | unchanged |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.1% | SLVT 0.8%, RVT 94.9% | SLVT 0.8%, RVT 94.8% (94.7% without spares) | unchanged |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery | 0.277 mW before, 0.019 mW after recovery | 0.277 mW before, 0.019 mW after recovery | unchanged |
| Static IR drop | 2% per rail | 1.66% | 0.54% | 0.54% | 0.54% |
| Power, sustained workload, TT | 1.1: at most 38.3 mW; 1.2: at most 32.5 mW | 47.9 mW | 31.8 mW (bank figures are estimates) | 31.8 mW (31.81; bank figures are estimates) | 31.8 mW (31.81) |
| Hold buffers | at most 500 | 2,044 | 473 inserted, 309 in the final block | 458 inserted (431 after the tree, 27 at global route) | none added |
| Standard-cell area | 1.1: below 1.0's | 10,499 um2 | 10,377 um2 | 10,517 um2 (10,376 um2 without spares) | 10,517 um2, unchanged |
| Routing, DRC, LVS | no marker | 0, 0, pass | 0, 0, pass | 0, 0, pass | 0, 0, pass; base layers and M7 unchanged |
| Slew repair route | 1.2: first attempt, own report clean | one pass | stopped (DRT-1231), retried, 56 router markers | first attempt, 500, 68, 67, 0 markers, report empty | ECO route: 17 nets, clean after 4 sessions |
| Register clock slew at TT | 60 ps | 43.5 ps | 26.5 ps | 21.9 ps | 21.9 ps |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (patched RTL) |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 (patched RTL) |

## Status

Releases 1.0, 1.1, 1.2 and 1.3 sign off.

Release 1.3 is commit bb89e6b: its release run, `make signoff FLOW_CORES=8
THREADS=8 SIGNOFF_FLAGS=--release` on a clean clone of that commit into an
empty build folder, rebuilt the base from synthesis, applied the change and
signed off both configurations in 236 minutes (14,182 s) at 8 threads. It
said **SIGNOFF PASS** for fec_rx (29 checks passed, rebuilt 7 of 7 and record
18 of 18 among them) and for fec_rx_eco (30 passed, frozen 7 of 7, goals 5
of 5 with `cells_added` 0, rebuilt 7 of 7, record 18 of 18); lock is N/A in
a clone without the locked copy. The change's route took the same four
sessions as run eco10, the figures of both configurations equal those of
full10 and eco10, and the project checks of both passed
(runs/2026-12-26-release-1.3.rst, release run). CI on a clean clone of
bb89e6b passed 12 steps in 2,073 seconds, and on 2d55729 (the formal step
included) 13 steps in 2,307 seconds. Later commits change documents and
run records only.

Release 1.2 is commit 3b64a5b: its
release run, `make signoff FLOW_CORES=8 THREADS=8 SIGNOFF_FLAGS=--release`
on a clean clone of that commit into an empty build folder, rebuilt the
block from synthesis in 160 minutes (9,576 s) at 8 threads and said
**SIGNOFF PASS** (29 checks passed, rebuilt 7 of 7 and record 18 of 18 among
them; lock is N/A in a clone without the locked copy), with figures equal
to run full10's, and its project checks passed. CI (`.ci/run` on a clean
clone of 3b64a5b with an empty HOME, 6 flow threads) passed 12 steps in
2,181 seconds. Later commits up to release 1.3 (the change's scripts and
configuration, the locked limits' planned size of 52,000 cells) leave the
base flow's inputs as they were.

The logic-cell figures of the Cells row come from sign-off's size check on
the synthesis of both configurations at bb89e6b, which passed on both
(runs/2026-12-26-release-1.3.rst, size check).

Run full10 rebuilt the block from the floorplan at 8 threads on the flow
inputs of commit 9957ddf (synthesis of run full9, same inputs), and
`make signoff SIGNOFF_FLAGS=--record` gave 28 passed checks and one failure,
rebuilt (1 of 7), because full10's views were not yet committed. They are
committed in 3b64a5b, and `signoff run --only rebuilt` then passed 7 of 7.
runs/signoff.csv holds full10's figures, written by that run. The project
checks of the same run passed (run record, runs/2026-12-26-release-1.2.rst).

Closed for release 1.2 (run full10):
- Spare cells (specification, section 12): 42 clusters of 23 RVT spares with
  their own tie cells on a staggered lattice, 1,050 cells, 140.8 um2, placed
  after global placement and left alone by the scan stitch, the tree, the
  Vt recovery, the slew repair and the hold repair. The plan was reviewed
  from the requirements and the plan alone before the first run (design
  review, P1 to P11). tests/check_spares.py checks the mix, the ties, the
  open outputs, dont_touch and the reach on the placed and on the final
  block, and fails with the costliest cluster taken out (CI).
- Spare reach: every logic cell lies within 19.01 um of a spare of each
  kind in the final block (plan: 24 um). A cluster may take a narrow
  six-row shape where the three-row one does not fit near its lattice
  point, so clusters stand in the bank pin channels; five do in full10.
  The two earlier attempts missed: a 6 um margin to the banks (full8,
  28.6 um) and the three-row shape alone (full9, 24.7 um).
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
  the route runs once and the stage fails on any marker. In full9 and
  full10 it completed on its first attempt with an empty report.
- Targets of 1.2 met in full10: setup +40.3 ps (at least +30.6), hold
  +14.1 ps at FF in every mode, 458 hold buffers (at most 500), power
  31.81 mW (at most 32.5), DRC, LVS and routing clean. The Vt mix holds
  with and without spares.

Closed for release 1.3 (run eco10 and the release run of bb89e6b; runs/2026-12-26-release-1.3.rst):
- The change is made on release 1.2's final database by `make eco`: six
  spares of cluster 18 (two INV, an AO22, an AOI22, two NOR2) at bit 0 of
  the compares' inputs, found by function; 17 nets rerouted on M2 to M6
  with every other net held, 140.5 um of wire added; no cell added, moved
  or resized, nothing on M7.
- The held route's corner-spacing misses are closed: the spliced wires are
  checked with the router's rules beside the start, and a new marker gets a
  keep-out box in the next routing session (four sessions in eco10).
- `make signoff-eco SIGNOFF_FLAGS=--record` (signoff/fec_rx_eco.toml): SIGNOFF
  PASS, 30 checks, among them frozen (0 changes in base layers, placement,
  ports, pins, pin order, outline and M7), goals (`cells_added` 0),
  equivalence with the patched RTL's synthesis, the patched bench 16 of 16,
  coverage 100%, mutants 30 of 30 and 18 of 20, routing, DRC, LVS, setup
  +4.4 ps (rel_a[0] through the spare NOR2) and hold +14.1 ps. Its project
  checks passed: Vt mix, reserved tracks, spares with the used ones named,
  four-state on the patched RTL, views, and scan 27 of 27 (run on its own
  after the target named a missing chain report, now fixed).
- `make signoff` builds the base, applies the change and signs off both
  configurations with their project checks; views/ holds 1.3's views and
  views/release-1.2 holds 1.2's, each compared by its own configuration.
  Its release run of bb89e6b passed end to end (scan 27 of 27 in both
  configurations) and rebuilt the change's views equal to the committed
  ones (rebuilt 7 of 7).

Open:
- Setup of the changed paths is +4.4 ps at the slow corner (target at least
  0), against +11.8 ps for the same change on run full9's block; the reroute
  took 140.5 um of wire around four keep-outs and one released net.
- The bank clocks spread more than aimed (release 1.1 record); not
  investigated.
- The coefficient fanout buffering of the root counter was not changed.

Known weaknesses:
- Two control mutants survive the bench (18 of 20 caught, bar 14).
  Mutant 94 (the register `stat_valid` of decode_control stuck at 1) is
  proved equivalent by `make formal`: a k-induction over the status path
  (decode_control and status_sync, both clocks free, from one start state
  with the core reset at the first edge) shows the counter copies and the
  decision outputs equal, because the status fields are zero whenever
  `stat_valid` is low; on a copy whose fields are not cleared, a bounded run
  finds the copies different, as it must. Mutant 109 (the decision's test
  of the root count against the locator's degree stuck at 0) is argued
  equivalent, not proved by a tool: once the length test passes the degree
  is at most L and the root count at most the degree, so the test of the
  root count against L covers it; model/tests/test_decision.py checks that
  bound on 340 patterns beyond correction.
- `scan_mode` high in functional operation was not simulated at the top;
  the gate unit test drives `scan_en` high with `scan_mode` low.
- Timing and power through the six banks are estimates: the fakeram views
  are typical only and serve every corner.
- The 40 ns reset with late-resolving synchronizers was not simulated in the
  snapshot unit test.
- The slew repair's swaps of clock gates come after global routing starts
  watching edits, so the wires of every net on a swapped cell are routed
  again (26 nets instead of 14 in full7); in full9 and full10 no cell was
  swapped.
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
    make formal        # proof (SBY, Yices) that sign-off's surviving mutant 94 changes no output, and its bad-input run
    make synth floorplan place
    make vt            # routed GDS after Vt recovery and slew repair
    make views         # hand-off views of the routed block
    make views-check   # checks of the views against sign-off's last run
    make signoff       # the whole flow and the metal-only change, views, signoff of both configurations, the project's own checks
    make signoff SIGNOFF_FLAGS=--release   # the same at the release bars
    make signoff-base  # signoff/fec_rx.toml (release 1.2) and its project checks on a built block
    make signoff-eco   # signoff/fec_rx_eco.toml (release 1.3) and its project checks on a built change
    make eco-sources   # release 1.3: the eco/ patches applied to copies under build/eco
    make eco-synth eco # release 1.3: synthesis of the patched RTL, metal-only change of the routed block
    make eco-views eco-paths   # release 1.3: views of the changed block, slack of the changed paths before and after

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
| views/ | abstract LEF and Liberty timing models of the latest release (1.3); release-1.2/ holds those of release 1.2 |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| eco/ | RTL, bench and model patches of the release 1.3 change |
| runs/ | run table and run records |
| tests/ | unit tests, four-state, formal, floorplan, scan, layout and view checks, CI steps |
