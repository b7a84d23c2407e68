=====================================================================
Run record: release 1.1 candidate, clock gates and scan order, full6
=====================================================================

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
``flow/scan_order.tcl``, was not made in this session, and the item is in
signoff/pending.

The figures of both runs are listed below, from sign-off's report.json.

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

Not done or not checked
=======================

- Release 1.1 is not released: sign-off fails on the scan_in port buffers,
  and no release run (``--release`` on a clean clone) was made.
- The slew repair's route needed a retry around one flop that the Vt swap
  had given a new master (``u_chien_forney/locator[58]``); why that master
  has no access point among the old wires was not found.
- The bank clocks spread more than aimed: on the routed block they arrive
  from 264.0 to 314.1 ps at the slow corner against the free branch's mean
  of 307.8 ps, so one bank is clocked after the registers instead of 35 ps
  ahead. The placement estimate that chose the gate level and size differs
  from the routed wires; this was not investigated.
- The coefficient fanout buffering of the root counter was not changed.
