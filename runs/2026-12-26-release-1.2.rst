===========================================================================
Run record: release 1.2, spare cells, runs full8, full9 and full10
===========================================================================

Changes
=======

Release 1.2 is release 1.1 with three changes to the design and two to the
flow, each with its test:

- Spare cells (specification, section 12; design review P1 to P11): 42
  clusters of 23 RVT spares and two tie cells each, on a staggered lattice
  over the core, inserted after global placement by
  ``flow/spare_cells.tcl``. ``tests/check_spares.py`` checks the mix, the
  ties, the open outputs, dont_touch and a reach of 24 um from every logic
  cell to a spare of every kind, and its self-test takes out the costliest
  cluster.
- Clock gates' test enable (design review G6): ``scan_en`` AND ``scan_mode``
  in place of ``scan_mode``. Unit test scan/gate_test_enable counts gated
  edges in shift, capture and functional cycles, and fails with the test
  enable on ``scan_mode``, on ``scan_en`` alone and tied low.
- Hand-off constraints never kinder than sign-off (integration notes,
  section 2), with a one-sided check.
- Slew repair route: the cause of the DRT-1231 stop of every 1.1 build,
  found and fixed (below).
- Slew repair: the load pins of a split net are found by their database
  path (run full8).

Runs
====

Run full8 built the block from synthesis at 8 threads with the first spare
placement, which kept every cluster 6 um from the banks. The floorplan check
of CI failed on it: the logic in the pin channel between symbol banks 2 and
3 on the north edge lay 27.3 to 28.6 um from every kind of spare (33 cells
beyond 24 um), since the margin had moved cluster 41 below the banks. The
route of full8 then completed, and its slew repair stopped before routing::

    [ERROR FLW-0927] eco_slew: 8 buffers added but 7 found

The repair named the load pins of each split net by a ``get_pins`` pattern
with the database's escaped brackets escaped once more, which matched no pin
of one group, so that group got no buffer. The pins are now found by their
database path. Full8 was stopped there; its routed block served as the start
of the ECO's development.

Run full9 rebuilt the block from placement (synthesis and floorplan as in
full8) with the margin removed and the repaired slew repair.

Run full10 rebuilt the block from the floorplan (synthesis of full9, same
inputs) with the flow inputs of commit 9957ddf, in which a spare cluster may
take a narrow six-row shape (below). It is the layout of release 1.2.

Slew repair route (DRT-1231)
============================

Every build of release 1.1 stopped the slew repair's incremental route in
its first iteration on a flip-flop that no change had touched, and the
scripted retry then ended with router markers that sign-off's checks of the
final database did not find:

::

    Completing 30% with 56 violations.
    [ERROR DRT-1231] Pin u_erasure_marker/drain\[301\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0938] eco_slew: route stopped at u_erasure_marker/drain\[301\]$_DFFE_PP_; 185 nets around them taken off, attempt 2
    ...
    [INFO DRT-0199]   Number of violations = 56.      (iterations 3 to 60)

The stopped flop, ``u_erasure_marker/drain[301]`` (SDFHx1_ASAP7_75t_L at
46.656, 21.600 um, R0), has the same master, place, orientation,
access-point class and preferred access points in the routed block, after
the Vt recovery, at the input of the route and in the final block. None of
its 103 neighbours within 2 um moved, and the repair's legalization moved
only its 8 new buffers. The Vt recovery changed the masters of 46 of the
neighbours, but the three flavours of a cell differ only in the implant
layers, so the "Vt-swapped master" reading of release 1.1 does not hold.
Pin access in the repair's route reports no pin without access points.

The cause is in the old wires. The base route cuts every route at the edges
of its workers, which lie on gcell lines (every 3.99 um in iteration 0), so
the routed block keeps wire ends on those lines. The incremental route takes
an old net into a worker from its wire ends. The SE pin of SDFHx1 is a
1.018 um M2 bar, and on drain[301] it overhangs the worker edge at
x = 47.880 um by 5 nm, while all 120 of its access points lie at or below
47.871 um. The old wire of its net starts exactly on that edge, over the pin,
so the worker east of the edge holds a pin with no access point of its own
and stops. A scan of the repair's input found 26 wire ends on an
iteration-0 worker edge over a pin of their own net, and only this one had
no access point on its side. The full6 stop (``u_chien_forney/locator[58]``)
shows the same 5 nm overhang at x = 119.700 um in that placement; its
database is gone, so that case is inferred. The router's source is not on
this machine, so the mechanism is read from the geometry and the error's
place among the router's messages.

The 56 markers were the first call's. A second ``detailed_route`` in the same
session keeps the router's state: a reproduction at 4 threads opened its
second call at "Completing 10% with 56 violations" before routing anything.
Each marker was traced into the final database, where one of its shapes is
missing: 45 are shorts and end-of-line markers of the 26 nets that the run
routed (the first call's iteration-0 wires), and 11 are spacing markers
between clock nets with the tree's non-default rule and the rails at BUFx12
pins, on clock shapes that are neither the base ones nor the final ones.
The retry of full7 passed only because the stopped pin's net was among the
185 nets it took off.

In full9 the repair's route ran once and completed on its first attempt with
an empty report (below). The repair now takes off, before the route, the wire of every net that ends
on a gcell line over one of its own pins (110 nets on full7's block, none of
them clock nets), so those nets are routed from their guides with the
changed ones. The route runs once, and the stage fails on any marker left
in its own report. A side finding is also recorded: the four clock gate
swaps come after ``global_route -start_incremental``, so global routing took
the wires off every net of those cells, 26 nets in all rather than the 14
that the repair reported.

Spare cells
===========

In full9 the 42 clusters lay within 12.7 um of their lattice points (cluster
41, moved below symbol banks 2 and 3 because it does not fit the pin channel
between them, 9 um wide with about 5 um of rows), and one logic cell, bank
3's clock gate at the head of that channel on the north edge, was 24.2 to
24.7 um from 8 of the 13 kinds, against the plan's 24 um::

    FAIL  aoi22  within 24 um of every logic cell: worst 24.68 um, u_symbol_buffer/g_bank\[3\].u_clock_gate/u_icg at (212.8, 115.7) to cluster 41 at (220.3, 92.2),

The first placement (full8) had kept every cluster 6 um from the banks and
left 33 cells of that channel 27.3 to 28.6 um away; without the margin, the
cluster of release 1.2's mix (six XNOR2 and a BUFx4f, 12.4 um of cells in
three rows, about 6 um wide) is too wide for the channel. The third attempt
(commit 9957ddf) lets a cluster take a narrow shape of six rows, about 3 um
wide, tried beside the three-row shape at each step of the search for room;
the nearest place where either fits is taken. Re-legalized on full9's global
placement, every kind was within 18.7 um. In full10, five clusters took the
narrow shape (02 and 06 by the erasure list banks, 07, 40 and 41 by the
symbol banks), the worst move from a lattice point was 5.8 um (cluster 07),
no spare abuts a neighbour in its row, and the spares' mix, ties, open
outputs and dont_touch marks hold on the placed and on the final block.
``tests/check_spares.py`` gave, on the final block::

    PASS  oai21  within 24 um of every logic cell: worst 19.01 um, u_key_equation_solver/_36669_ at (148.1, 2.3) to cluster 05 at (163.4, 13.6)
    INFO  1050 spare cells in 42 clusters, 140.8 um2: 1.33 % of the standard-cell area (10607.5 um2), 1.41 % of the 74516 logic cells
    spare checks passed

The worst kind is now 19.0 um from a cell on the south edge, and the bank
pin channels are within 19 um of every kind. The spare_reach row of
signoff/pending is removed. In CI the self-test takes out the costliest
cluster, which leaves a logic cell beyond 24 um of a spare flop, and the
check fails, as it must.

The spares' figures are listed below (sign-off's report.json and the Vt
record of run full10).

=====================================  ==============  ==============
Figure                                 With spares     Without spares
=====================================  ==============  ==============
Placed cells                           75,564          74,514
Standard-cell area                     10,517 um2      10,376 um2
SLVT / LVT / RVT before recovery       31.7 / 20.2 / 48.1 %   32.1 / 20.5 / 47.4 %
SLVT / LVT / RVT after recovery        0.8 / 4.4 / 94.8 %     0.8 / 4.5 / 94.7 %
=====================================  ==============  ==============

Result
======

Run full9 ran ``make signoff SIGNOFF_FLAGS=--record`` on the block of the
flow inputs of commit 830de5c, and run full10 on those of commit 9957ddf.
Sign-off said, for full10::

    FAIL  rebuilt      1 of 7 items passed, 0 s
    SIGNOFF FAIL fec_rx (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them routing (0 router markers), DRC, LVS,
slack in every mode and corner, clocks, electrical, constrained, structure
(spares and tie cells need no entry), power, IR, equivalence, rtl, gatesim,
bench, coverage and mutants. ``rebuilt`` failed because the run's views were
not yet committed; with them committed, ``signoff run --only rebuilt``
passed 7 of 7 (the abstract is unchanged, the six timing models differ),
for full9 and for full10. ``record`` wrote each run's figures to
runs/signoff.csv; the file holds full10's.

=====================================  ==============  ==============  ==============  ==================
Figure                                 full7 (1.1)     full9           full10 (1.2)    Target of 1.2
=====================================  ==============  ==============  ==============  ==================
Setup, worst mode and corner           +41.1 ps        +40.1 ps        +40.3 ps        at least +30.6 ps
Hold, FF, every mode                   +14.0 ps        +14.0 ps        +14.1 ps        at least 0
Hold buffers inserted (tree, route)    449, 24         427, 3          431, 27         at most 500
Power, sustained workload, TT          31.83 mW        31.78 mW        31.81 mW        at most 32.5 mW
Standard-cell area                     10,377 um2      10,511 um2      10,517 um2
Synthesized cells                      77,055          77,089          77,089
Placed cells                           74,513          75,526          75,564
Wire length                            417,472 um      413,992 um      413,764 um
Register clock slew, TT                26.5 ps         17.8 ps         21.9 ps         at most 60 ps
Static IR drop                         0.54%           0.54%           0.54%           at most 2%
TT cell leakage, before / after        0.277 / 0.019   0.277 / 0.018   0.277 / 0.019   recorded
Spare reach, worst kind                \-              24.68 um        19.01 um        at most 24 um
Slew repair route                      stopped, retry  first attempt   first attempt   first attempt, clean
=====================================  ==============  ==============  ==============  ==================

In full10 the slew repair split two data nets and swapped no clock driver.
Its route took off 4 changed and 125 edge nets and ran once, at 500, 68, 67
and 0 markers over four iterations (19 min 1 s, 28.8 GB peak), and its own
report was empty (full9: 578, 74, 61, 0). The clock tree record at the
slow corner gives the free branch 294.4 to 332.5 ps (mean 306.0), the gated
units within 291.8 to 315.6 ps and the banks 281.4 to 320.4 ps, so the bank
clock spread stays as in full9 (283.8 to 318.1 ps).

The project checks of full10 passed: Vt mix with and without spares, port
register skew and insertion, reserved M7 tracks, spares (every kind within
reach), scan shift (27 of 27, 42 spare flops left out of the chains, every
clock gate's SE from ``scan_en`` AND ``scan_mode``), four-state, and the
view checks (the hand-off constraints at most 0.00 ps kinder and 1.91 ps
tighter than sign-off at any port). Those of full9 passed too, but for its
listed reach miss. ``make signoff`` exited 2 in full10 on the rebuilt
failure alone.


The metal-only change of release 1.3
====================================

The change of specification section 12.6 was developed on run full8's
routed block (Vt recovered, without the slew repair, which had stopped) in a
scratch folder, not on the release 1.2 block. It is not a release and was
not signed off. The function side (``eco/``) applies, and its patched bench
passes 16 of 16 with coverage 100% of lines and branches and mutants 30 of
30 and 18 of 20 on the patched RTL; the patched bench fails on the frozen
marker, and the frozen bench fails on the patched one.

The synthesized marker has no single net for either candidate: the list
logic reads 35 nets inside the two compares, so the change is made at bit 0
of the compares' inputs (section 12.6). The finder traced the marker's
inputs to their registers, simulated 3,728 of its cells on 4,096 random
words a register, and found the selected threshold's bits and the compare
inputs by function. All spares came from cluster 18 at (45.8, 59.5) um, the
nearest to the marker; a spare inverter makes ``sym_first`` from its
flip-flop's own output, since the existing copy drives 33 loads.

=========  ====================  ================  =============================
Kind       Spare                 Place (um)        Farthest joined pin (um)
=========  ====================  ================  =============================
INVx1      spare_18_inv_0        46.74, 58.99      9.8 (``sym_first``)
AOI22x1    spare_18_aoi22_0      45.52, 59.27      12.0
AO22x1     spare_18_ao22_0       46.68, 59.80      13.7
NOR2x1     spare_18_nor2_0       46.06, 60.08      22.3 (``rel_a[0]``)
NOR2x1     spare_18_nor2_1       48.17, 59.27      25.4 (``rel_b[0]``)
TIEHIx1    spare_18_tiehi        48.68, 59.53      13.5
=========  ====================  ================  =============================

Sixteen nets were routed again on M2 to M6 with every other net held as
special wires (2 min 42 s, 3.3 GB), and their wire went from 88.3 to
233.2 um. The router's own report was empty, and a shape-by-shape compare
with the start found no other net, no cell and no M7 shape changed. The
setup slack at the slow corner of the paths from each source register, in
the functional mode, is listed below for the patches tried (ps).

=============================================  ======  =========  ========  ========
Patch                                          Worst   sym_first  rel_a[0]  rel_b[0]
=============================================  ======  =========  ========  ========
Before the change                              +40.3   +52.1      +48.3     +58.4
A, section 12.6 as first written               -35.9   -35.9      +7.9      +27.5
B, A with its own inverter for sym_first       +8.3    +14.9      +8.3      +25.9
C, a select for each lane                      +7.9    +7.9       +37.2     +19.0
D, C without a wire to any register output     -39.1   -39.1      +16.8     +53.3
E, B with the constant 1 from a spare INVx1    +5.4    +14.4      +5.4      +25.9
=============================================  ======  =========  ========  ========

A wire from a register's output to cluster 18 (12 to 25 um) costs about
40 ps on every path of that register. Hold at the fast corner stayed at
+14.3 ps, and paths through the spares have at least +62.9 ps. Sign-off of
patch B (frozen, equiv, timing, routing, drc and lvs only) passed frozen
(16 nets rerouted), equivalence, DRC, LVS and slack in every mode and
corner (setup +8.3 ps, hold +14.3 ps at FF), and failed routing on three M3
corner-spacing markers, each between a rerouted net and a held one, which
the router does not check against special wires. Releasing those
neighbours gave four new markers of the same kind. Patch B also adds a cell
in sign-off's count (``cells_added`` = 1), because the TIEHI had no
connected pin before the change; patch E takes the constant from a spare
inverter whose input stays on the tie net, and was not signed off.

The router checks no corner spacing against special wires: ``drt::check_drc``
on the routed session's database found no marker where it found the
corner-spacing markers once the wires were regular. The route now splices
the routed wires into the edited database, checks it with
``drt::check_drc`` over the box of the routed nets (2 um around), checks the
start in the same box, and puts a keep-out box (the marker, 0.02 um around)
on each marker that the start lacks for the next routing session; a held
net whose marker comes back under its keep-out is routed again (commit
4a5ee7c). The check of a database in the flow's state reports 27 markers in
that box on full9's start that sign-off's routing check does not, hence the
comparison with the start. On run full9's final block, in a scratch folder,
the first route left one new marker (M3 corner spacing, ``rel_a[0]``
against a held net) and the second none; 16 nets changed, no cell moved or
changed, and their wire went from 90.9 to 231.8 um. Sign-off of that block
with the change's own configuration (paths pointed at the scratch folder)
passed 29 checks, among them frozen, routing, drc, lvs, equivalence, rtl,
gatesim, bench, coverage, goals (``cells_added`` = 0) and slack (setup
+11.8 ps at SS, ``sym_first`` to ``drain[80]``; hold +14.0 ps at FF), and
failed only record, since runs/signoff.csv has no row of that
configuration. ``make eco-paths`` gave, for the 899 endpoints in the fan-out
of the rerouted nets, a worst setup slack at the slow corner of 41.2 ps
before and 11.8 ps after, and a worst hold slack at the fast corner of
17.3 and 26.6 ps.

On run full10's final block (``make eco`` in the release 1.2 build folder)
the route needed four sessions: four new corner-spacing markers after the
first, one router marker against a held net after the second (that net,
``u_ring_node/u_config/net4045``, was then routed too), and none after the
third and fourth; 17 nets were routed, 5 keep-out boxes used. Its sign-off
and the release of 1.3 follow release 1.2's release run.

Release run
===========

Commit 3b64a5b is release 1.2. ``make signoff FLOW_CORES=8 THREADS=8
SIGNOFF_FLAGS=--release`` ran on a clean clone of it, with ``build/`` linked
to an empty folder, and rebuilt the block from synthesis. It took 9,576 seconds (160 minutes)
at 8 threads; CI and run eco10 ran beside it for its first 45 minutes. Its
detailed route began with the same 14,879 markers as full10's, its Vt
recovery and slew repair gave the same counts (2 data buffers, 125 edge
nets, 500, 68, 67 and 0 markers), and sign-off's figures equal full10's
(setup +40.3 ps, hold +14.1 ps, 31.81 mW, cell area 10,517 um2, wire
413,764 um). Sign-off said::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its project checks passed: Vt mix with and without spares, port register
skew and insertion, reserved M7 tracks, spares, scan shift (27 of 27),
four-state, the abstract, the late and early timing models, and the
hand-off constraints. The log holds no FAIL line, and make exited 0. CI
(``.ci/run`` on a clean clone of 3b64a5b with an empty HOME, 6 flow
threads) passed 12 steps in 2,181 seconds. The lock check passed (3 of 3)
in run full10, in the project checkout.

Not done
========

- Release 1.3 (see above, and its own run record).
- The bank clock spread (281.4 to 320.4 ps against a free mean of 306.0 ps
  at the slow corner in full10) was not treated.
