# Cancrinite-FEC: fec_rx

fec_rx is the receive Reed-Solomon erasure decoder of one port of a
10GBASE-T1 automotive Ethernet PHY, hardened as one flat ASAP7 block at
1.0 GHz. It slices six equalized PAM4 samples a cycle with LMS-adapted
levels, packs them into RS(360,326) symbols over GF(2^10), marks up to 16
erasures by reliability, and decodes every codeword for errors and erasures
at one codeword every 320 cycles, with a constant latency of 68 cycles.
A 100 MHz register ring carries its configuration and counters. Four
instances sit on one ring, one per PHY port.

![fec_rx routed after Vt recovery and slew repair, run full7](runs/fec_rx_routed.png)

Release 1.1 (commit cdd2ef6, layout of run full7) is the current release,
and release 1.0 (commit 9ac6c9e, layout of run full5) stays buildable from
its commit. Release 1.1 recovers power and area with clock gates on the six
banks and the root counter, a scan order set by the clock tree, and early
timing models. The targets and the measured results of both are listed
below, from sign-off's report of each run (runs/2026-12-25-release.rst,
runs/2026-12-26-release-1.1.rst).

| Target | Limit | Release 1.0, full5 | Release 1.1, full7 |
|---|---|---|---|
| Throughput | 320 cycles per codeword | 320 (bench run workload) | 320 |
| Latency, last sample to first word | at most 70 cycles, constant | 68, spread 0 | 68, spread 0 |
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps | slack at least 0 | +30.6 ps, every mode | +41.1 ps, every mode |
| Hold at SS and FF, 8 ps | slack at least 0 | +13.0 ps, every mode | +14.0 ps, every mode |
| Cells | about 52,000 (ceiling 104,000) | 77,215 synthesized, 76,251 placed | 77,055 synthesized, 74,513 placed |
| Starting utilization, outline about 2:1 | 46% | 46.0%, core 231.336 x 114.480 um | unchanged |
| Vt mix | SLVT at most 28%, RVT at least 30% | SLVT 0.7%, RVT 95.1% | SLVT 0.8%, RVT 94.9% |
| TT leakage of the cells | recorded | 0.277 mW before, 0.018 mW after recovery | 0.277 mW before, 0.019 mW after recovery |
| Static IR drop | 2% per rail | 1.66% | 0.54% |
| Power, sustained workload, TT | at most 38.3 mW for 1.1 | 47.9 mW | 31.8 mW (bank figures are estimates) |
| Hold buffers | at most 500 for 1.1 | 2,044 | 473 inserted, 309 in the final block |
| Standard-cell area | below 1.0 for 1.1 | 10,499 um2 | 10,377 um2 |
| Routing, DRC, LVS | no marker | 0, 0, pass | 0, 0, pass |
| Register clock slew at TT | 60 ps | 43.5 ps | 26.5 ps |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |

## Status

Release 1.0 and release 1.1 sign off.

Release 1.1 is commit cdd2ef6, with the layout of run full7. Its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of that
commit into an empty build folder, rebuilt the block from synthesis in
163 minutes (9,786 s) at 8 threads and said **SIGNOFF PASS** (29 checks
passed, rebuilt 7 of 7 and record 18 of 18 among them; lock not applicable
in a clone without the locked copy; it passed 3 of 3 in run full7), and
its project checks passed, with no FAIL line in its log
(runs/2026-12-26-release-1.1.rst). CI (`.ci/run`
on a clean clone with an empty HOME) passed on the same commit, 9 steps in
1,864 seconds. runs/signoff.csv holds full7's figures, written by
`make signoff SIGNOFF_FLAGS=--record` on the flow inputs of cdd2ef6. Later
commits add documents and run records only.

Closed by release 1.1:
- The power of release 1.0 by unit (runs/2026-12-25-power.rst): the banks'
  clock pins took 16.1 of 47.9 mW.
- Clock gates for the six banks and the root counter's data path, with
  their review (design review, G1 to G7) and unit tests that count edges and
  fail with each enable forced high. RTL freeze stays declared at commit
  92686d1; these gates are the RTL changes since, and their reason is the
  power record. Bench 16 of 16, coverage 100%, mutants 30 of 30 and 18 of
  20, four-state, equivalence, crossings and gatesim pass.
- Clock tree: bank gates hung above the register leaves, aimed 35 ps ahead
  of the registers, unit gates sized to the free branch, and scan chains
  stitched again by clock arrival once the tree is built, each `scan_in`
  port with a buffer of its own. Hold buffers fell from 2,044 to 473
  inserted.
- Setup margin: the root counter path of release 1.0 had 42 ps of negative
  skew from a leaf that the slew repair split for bank 3's clock pin; with
  the banks on their own gates it is no longer the worst path, and setup is
  +41.1 ps.
- Early timing models: one per corner (views/fec_rx_*_early.lib), checked
  against the block's earliest paths within 0.5 ps, with a self-test.
- The Vt mix before recovery is printed as a figure, not judged.
- Power 31.8 mW (target at most 38.3), setup +41.1 ps (at least +30.6),
  hold +14.0 ps, standard-cell area 10,377 um2 (below 10,499), 473 hold
  buffers (at most 500), in run full7 and its release run.
- Integration notes carry full7's figures.

Open:
- The slew repair's incremental route stops with DRT-1231 (a pin without
  access point) in every build of 1.1, on a flop that no change touched
  (full6: `u_chien_forney/locator[58]`, full7: `u_erasure_marker/drain[301]`),
  and routes on a retry that takes off the data wires around it. The router
  then reports 18 (full6) and 56 (full7) markers that sign-off's routing,
  DRC and LVS checks of the final database do not find. The cause was not
  found (runs/2026-12-26-release-1.1.rst).
- The bank clocks spread more than aimed: 263.7 to 315.0 ps at the slow
  corner against the free branch's mean of 307.8 ps, so one bank is clocked
  after the registers rather than 35 ps ahead; hold passes. The placement
  estimate that picks each gate's level and size differs from the routed
  wires; not investigated.
- The coefficient fanout buffering of the root counter was not changed.

Known weaknesses:
- Two control mutants survive the bench (18 of 20 caught, bar 14) and are
  argued equivalent, not proved by a tool (mutants 94 and 109; see the
  release 1.0 record).
- `scan_mode` or `scan_en` high in functional operation was not simulated.
- Timing and power through the six banks are estimates: the fakeram views
  are typical only and serve every corner.
- The test enable of every clock gate is `scan_mode`, so a stuck-at fault on
  a gate's enable cannot be seen in capture (design review, G6).
- The 40 ns reset with late-resolving synchronizers was not simulated in the
  snapshot unit test.
- The hand-off constraints name one reference register for every corner,
  while sign-off's port budget procedure picks one at each corner alone. In run full7 they
  gave 1.3 ps more setup slack than sign-off at the typical corner; the
  check of the hand-off constraints allows that measured difference
  (integration notes, section 2).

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
