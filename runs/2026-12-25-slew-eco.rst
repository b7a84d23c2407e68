=========================================================
Run record: slew repair on the routed block, runs full3-4
=========================================================

Cause
=====

Run full2 failed on two slews. At FF, 19 loads of ``u_chien_forney/net3277``
reached 0.331 ns against 0.32 ns. The net is the start strobe of the Chien
coefficient registers, 97 loads behind one BUFx10 in a region of about 24 x
13 um; the buffer's own edge is 21 ps, and the slope comes from the
resistance of the wire to the far loads. At TT the clock pin of
``u_syndrome_unit/syndromes[230]$_DFFE_PP_`` saw 60.9 ps against 60 ps, 29 um
from its leaf buffer, on a leaf that also clocks symbol bank 0. The flow's
extraction shows both (0.331 ns, and 72.4 ps at the slow corner).

Fix
===

``flow/eco_slew.tcl`` runs in ``make vt`` after the Vt recovery, on the
routed database:

- Data nets with a load over 90% of the limit at either corner have their
  loads halved along the longer side until each group has at most 24; the
  group nearest the driver stays, and each other group gets a BUFx4f at its
  centre. Three nets qualified (net3277 in 5 groups, net4706 in 4,
  ``u_syndrome_unit/_01363_`` in 2), so 8 buffers were added.
- Register clock pins over 66 ps at the slow corner, about 95% of the TT
  limit, get their leaf buffer swapped to SLVT, which keeps every wire
  (``clkbuf_leaf_189_clk_regs``, BUFx12).
- Only the new buffers are placed (every other cell locked, 0.8 um at most),
  their nets are routed by incremental global and detailed routing (0
  violations after 4 iterations), and the rows are filled again.

The script was first run in a scratch variant on a copy of the Vt database.
Its extraction afterwards read, at the slow and fast corners:

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
Worst data slew                  330.6 ps    284.7 ps
syndromes[230] clock slew, slow  72.4 ps     67.4 ps
Setup, slow                      +40.7 ps    +40.8 ps
===============================  ==========  ==========

Runs
====

``make vt`` (28 min) and ``make signoff`` at commit e7b83cd's content:

- full3: every check passes but two, which failed only because the pending
  rows of the two slews were still listed while nothing failed under them.
  The rows were removed, and the project checks all passed (Vt mix, clock
  report, reserved tracks, scan shift 27 of 27, four-state).
- full4: the same layout, with the empty pending list and ``--record``:
  SIGNOFF PASS, 28 checks passed, and frozen, antenna, rebuilt, levels,
  faults and record (written, not compared) with nothing to judge. The
  project checks of the same ``make signoff`` passed again.

Figures of full4 (report.json, equal to full3's): setup +40.8 ps, hold
+9.0 ps, clock slew 58.6 ps (limit 60), no slew, capacitance or fanout miss,
76,063 placed cells, wire 414.0 mm, 0 router and 0 deck markers, IR drop
1.66% and power 47.8 mW. The record check of full3 found the figures within
2% of full2's.

Release run
===========

``make signoff`` on a clean clone of commit f8e03c2 with an empty build
folder rebuilt the block from synthesis to GDS and ran the sign-off and the
project checks in 102 minutes at 8 threads. The detailed router gave the
same 413,924 um and 762,135 vias as the working build. Signoff said SIGNOFF
PASS with 29 checks passed, record among them, and its figures equal full4's
(setup +40.8 ps, hold +9.0 ps, 47.84 mW, 413,986 um). The project checks
passed. Its log printed one expected FAIL line, the Vt mix of the routed
block before recovery (SLVT 31.5%), which the Vt stage records for the
leakage comparison. The final Vt mix passed.
