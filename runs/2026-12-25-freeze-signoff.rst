======================================================
Run record: RTL freeze, rebuild and sign-off run full2
======================================================

Change
======

Run full (runs record of the first sign-off runs) left only ``rtl`` open:
synthesis had taken unpacked register arrays for memories, widened some of
them into fewer, wider words and named their bits by word and flat index, so
the comparison with the RTL paired registers with the wrong bits (640 of
4,820 next states). The arrays that synthesis took for memories are now
packed, outside the slicer (design review, C7). On the changed RTL the model
tests, unit tests, four-state run and ``signoff run --only
lock,design,bench,coverage,mutants`` passed, and ``signoff run --only rtl``
on a copy of the configuration that points at the new floorplan database
passed all 7 items (259 s). RTL freeze was declared with that change, and the
outline fixed from the new synthesis (specification, section 10.1).

Runs
====

``make vt`` and then ``make signoff SIGNOFF_FLAGS=--record`` at commit
efce0aa, in the working checkout with the build cache of the earlier runs;
every stage from synthesis on reran, since the RTL had changed. Threads: 8.

==========================  ================================================
Stage                       Result
==========================  ================================================
Synthesis                   77,199 cells, 11,725 um2 with the banks; memories
                            only in the slicer, one word per element
Floorplan                   core 231.336 x 114.480 um, 46.0%
Placement (11 min)          76,049 cells, setup +137 ps slow, hold -12 ps fast
Clock tree                  1,966 hold buffers, hold +15.0 ps in the flow
Global route (6 min)        overflow 0 on every layer, setup +71 ps
Detailed route (37 min)     0 violations, 413.9 mm, 762,135 vias, 26 GB peak
Final                       setup +94.8 ps (flow extraction)
Vt recovery (10 min)        SLVT 31.5 -> 0.7%, RVT 48.4 -> 95.4% of 76,055;
                            TT cell leakage 0.277 -> 0.018 mW
Sign-off full2 (16 min)     SIGNOFF FAIL, three checks (below)
==========================  ================================================

The first ``make vt`` kept the Vt database of the earlier layout: the Vt
stage's stamp covered only its own script. The stamp now holds the route
stamp as well, and a second ``make vt`` rebuilt it.

Verdict
=======

SIGNOFF FAIL: 25 checks pass, and ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` (written, not compared) have nothing to
judge. The three that fail:

- ``rtl``: all items pass; only the two pending rows of the old naming fault
  failed, since nothing failed under them. They are removed. 767 of 16,718
  compare points rest on 20,000 random cycles, as the check notes.
- ``electrical``: slew at FF in every mode, 19 load pins of
  ``u_chien_forney/net3277`` at up to 0.331 ns against 0.32 ns. The net has
  97 loads behind one BUFx10; the driver's edge is 21 ps and the slope comes
  from the wire. The flow's own extraction gives the same 0.331 ns.
- ``clocks``: clock slew at TT, 60.9 ps against 60 ps, at
  ``u_syndrome_unit/syndromes[230]$_DFFE_PP_/CLK``, 29 um from its leaf
  buffer; 1 of 5,389 clock pins.

Both misses stand in the pending list with these figures.

Main figures
============

From report.json of run full2 (recorded in runs/signoff.csv).

=============================  ======================
Figure                         full2
=============================  ======================
Setup slack, worst             +40.7 ps (SS, func)
Hold slack, worst              +9.3 ps (FF)
Power, workload                47.8 mW
Leakage (cells and banks)      0.80 mW
Static IR drop                 1.66% (11.6 mV)
Clock skew                     33.7 ps
Port-register skew             15.6 ps
Clock slew                     60.9 ps
Placed cells                   76,055
Cell area                      10,483 um2
Utilization                    45.8%
Wire length                    413.9 mm
Router and deck markers        0 and 0
=============================  ======================

Project checks in the same ``make signoff``
===========================================

- tests/vt_mix.py: SLVT 0.7%, LVT 3.9%, RVT 95.4%; pass.
- tests/clock_report.py: clk port-register skew 14.0 / 9.4 / 7.1 ps
  (slow / typical / fast, bound 50), insertion 333 / 250 / 203 ps (bound 500);
  ring_clk 2.3 / 2.4 / 2.6 ps; pass.
- tests/check_reserved_tracks.py: 98 signal nets on M7, none on a reserved
  track; pass.
- tests/scan/scan_shift.py: 27 of 27, eight chains of 673 or 674 flops, four
  lockup latches; pass.
- tests/fourstate: pass after 400 checks.

CI
==

``.ci/run`` on a clean clone of commit 9804984, with an empty HOME and 6
flow threads: 9 steps passed in 26 min 20 s.
