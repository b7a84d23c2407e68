===========================================================================
Run record: release 1.1, clock gates and scan order, runs full6 and full7
===========================================================================

Cause
=====

The power of release 1.0 by unit (run record of 2026-12-25, power by unit)
showed that the six banks' clock pins took 16.1 of the 47.9 mW, clocked on
every edge although a symbol bank is accessed in 120 of every 1,280 cycles
and a list bank in 16 of every 320. The root counter's 449 data registers
were clocked in every cycle for 23 cycles of work. The 1.0 tree carried
2,044 hold buffers, most of them on scan shift paths stitched by location
before the tree existed, and the setup margin had fallen to +30.6 ps on a
root counter path.

Changes
=======

- RTL: one clock gate per bank, enabled by the bank's chip enable, and one
  for the root counter's coefficient, lane and group registers, open from
  start to the last count and in reset (specification, sections 7 and 8;
  design review G1 to G7). Unit tests count the edges at each bank clock pin
  and at the root counter's data clock against an access schedule of their
  own, and each fails with its gate's enable forced high.
- Clock tree (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``): the bank gates
  are taken off the tree before it is built and hung one to three levels
  above the leaf of the nearest free-running register, at the size (ICGx2 to
  ICGx5) and level whose bank clock arrives closest to 35 ps ahead of the
  free registers' mean, since the banks ask 50 ps of hold on every input.
- Gate sizes (``flow/gate_sizing.tcl``): each unit gate takes the size whose
  branch arrives closest to the free registers' mean.
- Scan order (``flow/scan_order.tcl``): once the tree is built, the chains
  are stitched again, each over the leaves of one eighth of the die, leaves
  latest first in 4 ps bins.
- Slew repair (``flow/eco_slew.tcl``): see below.
- Timing models: an early model per corner (integration notes, section 2).

Hold buffers
============

The flow's hold repair inserted 451 buffers after the tree and 24 at global
route, 475 in all, against 1,932 after the tree without the new scan order
on the same placement. A scratch analysis of the hold buffers on the
current tree, sorted by what each feeds, gave 1,510 on scan-in pins before
the new order and 44 after; 211 feed bank inputs, 254 input ports
(``rx_sample`` and the other ports, whose minimum input delay counts from
one reference register) and 24 other register inputs. Aiming the bank clock
35 ps ahead of the registers took the count from 533 to 451 after the tree.
Shift paths made up 76% of release 1.0's 2,044 hold buffers (1,547), not the
94% that the release 1.0 record estimated from full4's tree. The scan wires
measured 20.9 mm before and 20.6 mm after the new order on the release 1.0
netlist.

Setup of the root counter
=========================

Sign-off's slow-corner report of full5 confirms the reading of release 1.0:
``coefficient[74]`` launches on ``clkbuf_leaf_157_clk_regs`` at 298 ps and
``lane_sum[94]`` captures on ``clkbuf_leaf_135_clk_regs`` at 257 ps, 42 ps
of negative skew of which 23 ps came back as reconvergence credit. Leaf 135
was the SLVT buffer that the slew repair had split to serve bank 3's clock
pin, which hung on that leaf. The data side ran through a BUFx2 with fanout
10 (158 ps slew) and a second with fanout 6 (156 ps). In this build the bank
clock pins hang on gates of their own, so no register leaf carries a bank
pin, and the coefficient and lane registers share the root counter's gated
branch. The buffering of the coefficient fanout was not changed.

Slew repair and the stopped route
=================================

The slew repair's incremental route stopped in all four attempts of this
build on a pin that no change touched::

    [ERROR DRT-1231] Pin u_chien_forney/locator\[58\]$_DFF_P_/SE does not have access point

The Vt recovery had swapped that flop from SDFHx1 LVT, with which it was
routed, to RVT. The attempts were, in order:

- Taking off the wires of every net within 3 um of the four new buffers
  (1,124 nets): the same stop.
- Taking off the wires within 2 um of the new buffers and of every pin on a
  changed net (3,455 nets): the same stop.
- A free site on each side of the new cells, and the nets within 2 um of the
  new cells: the same stop. A retry then took off the 163 nets around the
  stopped cell and routed, but the clock wires that had been taken off with
  the neighbours came back with 366 spacing markers against the rails, and
  the route ended with them.
- The kept version (commit 75c6023): only the changed nets are routed, and
  a stop is retried once with the data wires around the stopped cell taken
  off (160 nets). The retry routed, and ended with 18 markers after 64
  iterations: 10 spacing markers between clock wires and the rails on M1
  and M2, and 8 shorts between data nets.

Result
======

The project checks of the same ``make signoff`` passed: Vt mix, port register
skew and insertion, reserved M7 tracks, the clock tree record, scan shift
(27 of 27, every chain after the tree order), four-state, and the three view
checks, the early models among them. ``tests/clock_tree.py`` gave, at the
slow corner on extracted parasitics, the free branch 287.1 to 328.3 ps (mean
307.8), the three gated branches within 291.8 to 315.3 ps and the banks
264.0 to 314.1 ps.

Run full6 rebuilt flow variant base from synthesis (8 threads) on the flow
inputs of commit 75c6023 and ran ``make signoff SIGNOFF_FLAGS=--record``.
Sign-off said::

    FAIL  electrical   18 of 19 items passed, 242 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[7]
    FAIL  rebuilt      1 of 2 items passed, 0 s
    SIGNOFF FAIL fec_rx (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

Routing (0 router markers counted by sign-off, non-default rules held to the
LEF's spacing), DRC (0 beyond the stock block's), LVS, slack in every mode
and corner, clocks, power, IR, equivalence, rtl, gatesim, bench, coverage
and mutants passed. ``rebuilt`` failed because the views of full6 were not
yet committed; they are committed with this record. ``record`` wrote 16
figures of full6 to runs/signoff.csv.

The scan_in ports never had an input buffer of their own. In release 1.0
every chain's first shift path needed hold buffers, and the first of them
stood in for an input buffer. The new order starts each chain on an early
flop, four chains need no hold buffer there, and the port meets the flop's
SI directly. The fix, a buffer behind each scan_in port in
``flow/scan_order.tcl``, was not in full6's build (see Run full7), and the item was in
signoff/pending.

The figures of full5 and full6 are listed below, from sign-off's report.json.

=====================================  ==============  ==============  ==============
Figure                                 full5 (1.0)     full6           Target of 1.1
=====================================  ==============  ==============  ==============
Power, sustained workload, TT          47.95 mW        31.82 mW        at most 38.3
Clock tree power                       4.55 mW         4.07 mW
Macro power (with 14 mW allowance)     30.94 mW        15.93 mW
Hold buffers inserted by the flow      2,044           475             at most 500
Hold buffers in the final block        \-              311
Standard-cell area                     10,499 um2      10,376 um2      below 10,499
Setup, worst mode and corner           +30.6 ps        +40.6 ps        at least +30.6
Hold, worst mode and corner            +13.0 ps (FF)   +11.9 ps (TT)   at least 0
Synthesized cells                      77,215          77,055
Placed cells                           76,251          74,503
Wire length                            417,893 um      417,484 um
Register clock slew, TT                43.5 ps         26.2 ps
Static IR drop                         1.66%           0.54%
Vt shares after recovery, SLVT / RVT   0.7% / 95.1%    0.7% / 94.8%
TT cell leakage, before / after        0.277 / 0.018   0.277 / 0.019
=====================================  ==============  ==============  ==============

The Vt stage recorded (build/flow/vt_recovery_base.txt), the first line as a
figure before recovery that is not judged::

    before   cells  74499  SLVT  32.0 %  LVT  20.4 %  RVT  47.6 %  TT leakage cells 0.2770 mW, banks 0.7730 mW
    after    cells  74503  SLVT   0.7 %  LVT   4.5 %  RVT  94.8 %  TT leakage cells 0.0190 mW, banks 0.7730 mW

The power of full6 by unit, printed by ``flow/power_by_unit.py`` as in the
record of 2026-12-25, is below. The bank rows fell from 2.82 mW each to
0.25 to 0.36 mW, and the root counter from 0.92 to 0.43 mW. The bank figures
rest on the typical-only fakeram views and are estimates.

::

    Power by unit, run full6, sign-off's workload run at TT (mW).
    
    =================================  ========  ========  ========  ========  ========
    Unit                                  Cells  Internal    Switch   Leakage     Total
    =================================  ========  ========  ========  ========  ========
    Slicer bank                            7251     1.730     1.108     0.003     2.840
    Symbol packer                          1541     0.379     0.425     0.000     0.804
    Erasure marker                         4279     0.785     0.115     0.002     0.901
    Erasure list buffer                     249     0.058     0.003     0.000     0.061
    Syndrome unit                          5780     1.801     0.846     0.001     2.648
    Key-equation solver                   30916     0.486     0.323     0.004     0.813
    Root counter                           9968     0.229     0.192     0.008     0.428
    Chien-Forney unit                      8273     1.291     0.680     0.001     1.972
    Output packer                           189     0.095     0.013     0.000     0.109
    Symbol buffer                          1299     0.294     0.146     0.000     0.440
    Ring node                              1870     0.292     0.008     0.000     0.299
    Decode control                          124     0.035     0.001     0.000     0.036
    Reset synchronizers                      12     0.003     0.000     0.000     0.003
    List bank 0                               1     0.120     0.000     0.129     0.249
    List bank 1                               1     0.120     0.000     0.129     0.249
    Symbol bank 0                             1     0.227     0.003     0.129     0.359
    Symbol bank 1                             1     0.227     0.003     0.129     0.359
    Symbol bank 2                             1     0.227     0.003     0.129     0.360
    Symbol bank 3                             1     0.227     0.001     0.129     0.358
    Clock tree buffers                     1139     2.297     1.743     0.005     4.045
    Repair and port buffers                1598     0.122     0.362     0.000     0.484
    Scan lockups and scan-out buffers        12     0.003     0.005     0.000     0.007
    Taps, end caps and fillers           110542     0.000     0.000     0.000     0.000
    Top-level glue logic                      3     0.000     0.000     0.000     0.000
    Fixed bank allowance (IR figures)                                            14.000
    Total                                185051                                  31.825
    =================================  ========  ========  ========  ========  ========
    
    Power by group, run full6 (mW).
    
    =============  ========
    Group          Power
    =============  ========
    Clock             4.074
    Sequential        5.284
    Combinational     6.532
    Macro            15.934
    Internal         11.047
    Switching         5.980
    Leakage           0.798
    Total            31.825
    =============  ========

Run full7: scan_in buffers
==========================

``flow/scan_order.tcl`` now puts a BUFx2 behind each ``scan_in`` port that
meets a flop's SI directly, placed at the port for the legalizer to move,
before the chains are stitched again (commit cdd2ef6). Run full7 rebuilt
flow variant base from the clock tree (8 threads), since no earlier input
changed, and ran ``make signoff SIGNOFF_FLAGS=--record``. On the tree
database every ``scan_in`` port met one buffer: four the new
``scan_in_buffer_*`` cells, and four a hold buffer that the repair put
between the port and its new buffer. The flow inserted 449 hold buffers
after the tree and 24 at global route (473 in all), and the final block
holds 309 cells named as hold buffers.

The slew repair's incremental route stopped again with DRT-1231, this time
on ``u_erasure_marker/drain[301]$_DFFE_PP_/SE``, and routed on the retry
that took off the data wires of 185 nets around it. That flop is SDFHx1 LVT
in both the routed and the final database, so the reading of full6 (a flop
that the Vt swap gave a new master) does not hold for this stop; whether the
Vt stage swapped it and gave it back was not checked. The router reported 56
markers (31 shorts, 13 spacing, 12 end-of-line) from the first progress line
of the retry to its last iteration, unchanged over 64 iterations, the same
count that the stopped attempt had shown at 30%. Sign-off's own checks of the
final database found none of them: routing 0 violations and 0 shorts, LVS 0
shorts and 0 opens, DRC 0 judged markers. That the router's count is left
over from the stopped attempt is a reading, not a proof.

Sign-off said::

    FAIL  rebuilt      1 of 7 items passed, 0 s
    FAIL  electrical   19 of 20 items passed, 385 s
            fail pending/port_buffers: nothing fails under the pending row fec_rx:electrical:port_buffers: remove the row
    SIGNOFF FAIL fec_rx (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

The port buffer item itself passed; its pending row was removed, and the
views of full7 were committed with it (commit cdd2ef6). On that commit
``signoff run --only rebuilt,electrical`` gave the result in the section
below. Every other check passed, as did the project checks but one: the
check of the hand-off constraints failed at the typical corner, where they
gave +291.5 ps of setup slack against sign-off's +290.2 ps (on
``scan_out[1]``), 1.3 ps apart with 0.6 ps allowed. The two sessions name
different reference registers: the hand-off's arrives (early, with the
derates) at 239.2 ps, the register that sign-off's port budget procedure picks at that
corner alone at 237.9 ps, although their mean arrivals lie within 0.1 ps of
the clock's mean. The check's bound had taken only the mean offset into
account. ``tests/views/check_sdc.py`` now asks that procedure for its register in
each session and allows the larger difference of the two registers' early
and late arrivals plus 0.5 ps: 2.6, 1.4 and 0.1 ps at the slow, typical and
fast corners. It passes on full7 and still fails its self-test (the
constraints without clk's setup uncertainty, 30 ps off).

The figures of full5, full6 and full7, from sign-off's report.json:

=====================================  ==============  ==============  ==============  ==============
Figure                                 full5 (1.0)     full6           full7           Target of 1.1
=====================================  ==============  ==============  ==============  ==============
Power, sustained workload, TT          47.95 mW        31.82 mW        31.83 mW        at most 38.3
Clock tree power                       4.55 mW         4.07 mW         4.07 mW
Macro power (with 14 mW allowance)     30.94 mW        15.93 mW        15.93 mW
Hold buffers inserted by the flow      2,044           475             473             at most 500
Hold buffers in the final block        \-              311             309
Standard-cell area                     10,499 um2      10,376 um2      10,377 um2      below 10,499
Setup, worst mode and corner           +30.6 ps        +40.6 ps        +41.1 ps        at least +30.6
Hold, worst mode and corner            +13.0 ps (FF)   +11.9 ps (TT)   +14.0 ps (FF)   at least 0
Synthesized cells                      77,215          77,055          77,055
Placed cells                           76,251          74,503          74,513
Wire length                            417,893 um      417,484 um      417,472 um
Register clock slew, TT                43.5 ps         26.2 ps         26.5 ps
Static IR drop                         1.66%           0.54%           0.54%
Vt shares after recovery, SLVT / RVT   0.7% / 95.1%    0.7% / 94.8%    0.8% / 94.9%
TT cell leakage, before / after        0.277 / 0.018   0.277 / 0.019   0.277 / 0.019
=====================================  ==============  ==============  ==============  ==============

The worst setup path of full7 at the slow corner is
``u_slicer_bank/threshold[22]`` to ``u_slicer_bank/reliability[1][3]``; the
root counter path of release 1.0 is no longer the worst. The worst hold path
at FF is ``u_erasure_marker/drain[145]`` to the SI of
``u_erasure_marker/list_x[69]``, a shift path, with +14.0 ps.

The Vt stage recorded, the first line as a figure before recovery::

    before   cells  74505  SLVT  32.0 %  LVT  20.4 %  RVT  47.6 %  TT leakage cells 0.2770 mW, banks 0.7730 mW
    after    cells  74513  SLVT   0.8 %  LVT   4.3 %  RVT  94.9 %  TT leakage cells 0.0190 mW, banks 0.7730 mW

``tests/clock_tree.py`` on full7's final database (slow corner, extracted):
free branch 287.7 to 328.8 ps (mean 307.8), the three gated branches within
291.1 to 315.5 ps, and the six banks 263.7 to 315.0 ps (mean 283.6). The
cts_post log aimed the banks at 242.6 ps on the placement estimate, 35 ps
ahead of the free registers' estimated mean.

The project checks of full7 passed apart from the hand-off constraints
above: Vt mix, port register skew and insertion, reserved M7 tracks, scan
shift (27 of 27; chains of 673 and 674 flops, 4 lockup latches), four-state,
the abstract and the timing models (late and early arcs within 0.5 ps).

The power of full7 by unit (``flow/power_by_unit.py``, which now calls the
last group "Scan lockups and scan port buffers", since the eight
``scan_in_buffer_*`` cells fall in it):

::

    Power by unit, run full7, sign-off's workload run at TT (mW).

    ==================================  ========  ========  ========  ========  ========
    Unit                                   Cells  Internal    Switch   Leakage     Total
    ==================================  ========  ========  ========  ========  ========
    Slicer bank                             7251     1.731     1.109     0.003     2.842
    Symbol packer                           1541     0.379     0.425     0.000     0.804
    Erasure marker                          4279     0.784     0.114     0.002     0.900
    Erasure list buffer                      249     0.058     0.003     0.000     0.061
    Syndrome unit                           5783     1.802     0.847     0.001     2.649
    Key-equation solver                    30917     0.486     0.323     0.004     0.813
    Root counter                            9968     0.229     0.192     0.008     0.428
    Chien-Forney unit                       8273     1.291     0.679     0.001     1.971
    Output packer                            189     0.095     0.013     0.000     0.109
    Symbol buffer                           1299     0.294     0.146     0.000     0.440
    Ring node                               1870     0.292     0.008     0.000     0.299
    Decode control                           124     0.035     0.001     0.000     0.036
    Reset synchronizers                       12     0.003     0.000     0.000     0.003
    List bank 0                                1     0.120     0.000     0.129     0.249
    List bank 1                                1     0.120     0.000     0.129     0.249
    Symbol bank 0                              1     0.227     0.003     0.129     0.359
    Symbol bank 1                              1     0.227     0.003     0.129     0.359
    Symbol bank 2                              1     0.227     0.003     0.129     0.360
    Symbol bank 3                              1     0.227     0.001     0.129     0.358
    Clock tree buffers                      1139     2.297     1.742     0.005     4.045
    Repair and port buffers                 1596     0.122     0.362     0.000     0.484
    Scan lockups and scan port buffers        20     0.003     0.005     0.000     0.007
    Taps, end caps and fillers            110551     0.000     0.000     0.000     0.000
    Top-level glue logic                       3     0.000     0.000     0.000     0.000
    Fixed bank allowance (IR figures)                                             14.000
    Total                                 185070                                  31.827
    ==================================  ========  ========  ========  ========  ========

    Power by group, run full7 (mW).

    =============  ========
    Group          Power
    =============  ========
    Clock             4.074
    Sequential        5.284
    Combinational     6.535
    Macro            15.934
    Internal         11.049
    Switching         5.980
    Leakage           0.798
    Total            31.827
    =============  ========

Release run
===========

Commit cdd2ef6 is release 1.1. ``make signoff FLOW_CORES=8 THREADS=8
SIGNOFF_FLAGS=--release`` ran on a clean clone of it, with ``build/`` linked
to an empty folder, and rebuilt the block from synthesis. It took 9,786
seconds (163 minutes) at 8 threads; CI ran beside it for its first 31
minutes, and the slew repair's route again stopped on
``u_erasure_marker/drain[301]`` and routed on the retry, with the same
progress counts as full7. Its detailed router gave the same 417,472 um as
full7, and sign-off's figures equal full7's (setup +41.1 ps, hold +14.0 ps,
31.83 mW, cell area 10,377 um2). Sign-off said::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 217 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its project checks passed: Vt mix, port register skew and insertion,
reserved M7 tracks, scan shift (27 of 27), four-state, the abstract, the
late and early timing models, and the hand-off constraints. The log holds no
FAIL line, and make exited 0. CI (``.ci/run`` on a clean clone of cdd2ef6
with an empty HOME, 6 flow threads) passed 9 steps in 1,864 seconds.
The lock check passed (3 of 3) in run full7, in the project checkout.

Not done or not checked
=======================

- The slew repair's route stopped with DRT-1231 in every build of 1.1, on a
  flop that no change touched (full6: ``u_chien_forney/locator[58]``, which
  the Vt swap had given a new master; full7 and its release run:
  ``u_erasure_marker/drain[301]``, whose master is unchanged), and routed on
  the retry that takes off the data wires around it. Why the pin has no
  access point was not found, and the router's leftover markers (18 in
  full6, 56 in full7) were not traced one by one; sign-off's routing, DRC and
  LVS checks of the final database pass.
- The bank clocks spread more than aimed: on the routed block of full7 they
  arrive from 263.7 to 315.0 ps at the slow corner against the free branch's
  mean of 307.8 ps, so one bank is clocked after the registers instead of
  35 ps ahead. The placement estimate that chose the gate level and size
  differs from the routed wires; this was not investigated.
- The coefficient fanout buffering of the root counter was not changed.
