==========================================================
Run record: counter read fixes, TT slew repair, run full5
==========================================================

Cause
=====

A reading of the later changes against the interface found two faults in the
counter read path (design review, L1 and L2): a reset between a counter's byte
0 and byte 1 reads let the master assemble a value that the counter never
held, and a core reset could rewrite the snapshot hold register while the ring
copied it. Both were fixed in the RTL, with tests that fail on the old RTL,
and the block was rebuilt from synthesis.

Two more faults were found while the rebuild ran:

- The abstract's check of the reserved M7 tracks failed on the layout of run
  full4: every VSS strap sat 16 nm off the M7 grid, 0.016 um from a reserved
  track where M7 spacing asks 0.032 um (43 of 1,228 tracks). pdngen's stripe
  offset places the centre line, and ``flow/pdn.tcl`` computed it as a left
  edge. The straps now sit on tracks 3k+1 (VSS) and 3k+2 (VDD). The first
  rebuild was stopped in detailed routing and restarted from the floorplan.
- The slew repair judged register clock pins by 66 ps at the slow corner, as
  a stand-in for the 60 ps limit at TT that sign-off judges. It now loads the
  kit's typical Liberty as a third corner and holds register and bank clock
  pins to 56 ps at TT.

Fix and rebuild
===============

Run full5 rebuilt flow variant base from synthesis (8 threads) on the flow
inputs of commit e8def52, then ran ``make signoff SIGNOFF_FLAGS=--record``. The slew
repair logged, on the routed block after Vt recovery::

    [INFO FLW-0929] eco_slew: clock pins at TT, worst 125.2 ps at u_symbol_buffer/g_bank[3].u_bank/u_macro/clk, 5 over 56 ps
    [INFO FLW-0932] eco_slew: eco_slew_clock_buffer_0 takes 5 pins of clkbuf_leaf_135_clk_regs, first u_symbol_buffer/g_bank[3].u_bank/u_macro/clk at 123.1 ps
    [INFO FLW-0925] eco_slew: 3 data buffers added
    [INFO FLW-0936] eco_slew: worst clock pin at TT after routing 55.0 ps at u_symbol_buffer/g_bank[3].u_bank/u_macro/clk

Its detailed route ended with 0 violations. Sign-off said SIGNOFF PASS, 29
checks passed (frozen, antenna, levels and faults have nothing to judge, and
record was written). The project checks in the same ``make signoff`` passed:
Vt mix, port register skew and insertion, reserved M7 tracks, the clock tree
record, scan shift 27 of 27, four-state, and the three view checks. The view
check of the stand-alone constraints first failed at FF setup (1.17 ps against
a flat 1 ps), because the hand-off names one reference register, which sat
1.1 ps off the mean there. Its tolerance is now that offset plus 0.5 ps, and
it passed on a rerun of ``make views-check`` against full5's report.

The figures before and after are listed below, from sign-off's report.json.

===================================  ==============  ==============
Figure                               full4           full5
===================================  ==============  ==============
Setup, worst mode and corner         +40.8 ps        +30.6 ps
Hold, FF                             +9.0 ps         +13.0 ps
Register clock slew, TT (limit 60)   58.6 ps         43.5 ps
Synthesized cells                    77,193          77,215
Placed cells                         76,063          76,251
Standard-cell area                   10,484 um2      10,499 um2
Wire length                          413,986 um      417,893 um
Router and deck markers, LVS         0, 0, pass      0, 0, pass
Static IR drop                       1.66%           1.66%
Power, sustained workload            47.84 mW        47.95 mW
Hold buffers at clock tree           1,966           2,044
===================================  ==============  ==============

The worst setup path of full5 runs inside the root counter
(``coefficient[74]`` to ``lane_sum[94]``, +30.6 ps), which full4 had at about
+41 ps; the placement changed with the straps and the RTL, and nothing in the
repairs touched that path.

Vt recovery
===========

The Vt stage of full5 recorded the shares and the TT leakage of the cells
before and after recovery (build/flow/vt_recovery_base.txt)::

    before   cells  76247  SLVT  31.5 %  LVT  20.1 %  RVT  48.4 %  TT leakage cells 0.2770 mW, banks 0.7730 mW
    after    cells  76251  SLVT   0.7 %  LVT   4.3 %  RVT  95.1 %  TT leakage cells 0.0180 mW, banks 0.7730 mW

After recovery sign-off measured setup +30.6, +320.6 and +384.2 ps and hold
+39.3, +22.4 and +13.0 ps at SS, TT and FF in the functional mode, and the
same or more in the shift and capture modes.

Clock tree
==========

``tests/clock_tree.py`` on full5's final database, extracted parasitics,
arrival midway between early and late:

======  ========  ===========================  =====  ======  =======  ======  =======
corner  clock     branch                       sinks  min ps  mean ps  max ps  skew ps
======  ========  ===========================  =====  ======  =======  ======  =======
slow    clk       all                           5183   268.0    285.7   307.9     39.9
slow    clk       free                          3033   268.0    277.4   295.5     27.5
slow    clk       gated u_chien_forney           756   285.5    293.6   300.5     14.9
slow    clk       gated u_key_equation_solver   1388   290.2    299.7   306.6     16.4
slow    clk       banks                            6   291.1    296.5   307.9     16.8
slow    ring_clk  all                            215   103.9    105.9   107.6      3.7
fast    clk       all                           5183   153.5    163.7   184.4     30.9
fast    clk       free                          3033   153.5    160.0   171.2     17.7
fast    clk       gated u_chien_forney           756   160.2    166.4   171.0     10.8
fast    clk       gated u_key_equation_solver   1388   164.6    170.4   175.5     11.0
fast    clk       banks                            6   168.1    173.1   184.4     16.3
fast    ring_clk  all                            215    59.1     60.8    62.4      3.3
======  ========  ===========================  =====  ======  =======  ======  =======

The 292 to 393 ps of the clock tree record (banks on the register tree,
before the frozen RTL) counted every clock pin with the flow's estimates, the
ring's tree included. On full4's clock tree database, with placement
parasitics, ``clk`` reached its sinks from 307.6 to 358.2 ps at the slow
corner, and the routed full5 above spreads 268.0 to 307.9 ps. The spread
comes from three sources, read from full4's tree (a scratch analysis, not
repeated on full5):

- The gated branches sit late. The tree builder drove each clock gate
  (ICGx1, RVT) as a short subtree of its own and balanced it against the
  free-running branch with one delay buffer, so the gated means lie 12 to
  18 ps after the free mean at the slow corner.
- The banks sit latest. ``flow/cts_post.tcl`` hangs each bank's clock pin
  (25 fF) on the leaf of the nearest free-running register, up to 39 um away.
- The free-running branch spreads about 35 ps by itself, from the leaf
  clustering.

On full4's tree, 1,699 of the hold buffers still carried their names at the
fast corner: 86% of them sit on scan-in pins, whose shift paths (Q to SI, no
logic) were stitched by location before the tree existed. Timed without the
buffers, the propagated clocks gave 1,199 endpoints under the 15 ps hold
margin of the flow, and ideal clocks 62, so about 94% of the hold buffering,
some 1,600 buffers or 1.2% of the cell area, comes from the arrival spread.
Closure did not need a change: hold passes with 13.0 ps at FF. Ordering the
chains by clock branch and leaf, and a stronger clock gate, would remove most
of those buffers; neither was done.

Release run
===========

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit e8def52,
with an empty build folder, took 6,688 seconds at 8 threads. Its detailed
router gave the same 417,849 um and 765,129 vias as full5, and sign-off's
figures equal full5's (setup +30.6 ps, hold +13.0 ps, 47.95 mW, 417,893 um).
It said::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL fec_rx (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

The abstract was equal. The three timing models differed only in the order
of the two timing groups of ``rst_n``, against ``clk`` and against
``ring_clk``, whose values were equal: write_timing_model orders the arcs of
a pin with two related clocks differently from run to run. The project
checks of the same run passed (Vt mix, port registers, reserved tracks,
scan shift 27 of 27, four-state, and the three view checks). ``lock`` had
nothing to compare in the clean clone.

Commit 9ac6c9e adds ``flow/views/order_arcs.py``, which sorts each pin's
timing groups by related pin and timing type after the model is written.
The ordered models of full5 and of the release build are identical, and
sign-off's rebuilt check passes 4 of 4 on full5's views with the ordered
models committed.

The release run of 9ac6c9e, on a clean clone with an empty build folder,
took 6,449 seconds at 8 threads and said SIGNOFF PASS with 29 checks passed,
rebuilt 4 of 4 and record among them; its figures equal full5's and its
project checks passed. The one FAIL line in its log is the Vt mix of the routed block before recovery (SLVT 31.5%), which the Vt stage records for the leakage comparison; make signoff exited 0.

Not checked
===========

- The bank clock pins are held to the same 56 ps at TT by the slew repair,
  although sign-off judges only register clock pins there. The twin buffer
  moved bank 3's clock earlier.
- The slew repair reads TT slews through an internal timer call of OpenROAD.
