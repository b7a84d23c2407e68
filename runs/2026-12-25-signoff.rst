=============================================
Run record: first sign-off runs, routed block
=============================================

Runs
====

Detailed routing of flow variant base (``make route``, 8 threads, 41 minutes,
peak 25 GB) ended with no router violations after 64 iterations at most. Two
whole sign-off runs followed, with ``signoff run signoff/fec_rx.toml -j 8``
(the second with ``-j 6 --record``), at commit cd68894 plus the working
changes committed in dca8692:

- base1, on the routed GDS as the flow wrote it, before Vt recovery;
- vt1, on the same layout after the Vt recovery ECO (``make vt``).

Both say SIGNOFF FAIL. In both, lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, placement, macros, grid, parasitics,
corners, clocks, sdc, constrained, exceptions and goals pass. The other checks
are listed below.

===========  ======================  =====================
Check        base1                   vt1
===========  ======================  =====================
routing      pass                    fail, 31,865 markers
drc          pass                    fail, 22,916 markers
lvs          pass                    fail, 8 wires
slack        fail, hold in shift     pass
power, ir    error, workload name    pass
electrical   fail, scan_out buffers  fail, scan_out buffers, 19 slews
crossings    fail, rst_n stage 1     fail, rst_n stage 1
rtl          fail                    fail
===========  ======================  =====================

Main figures
============

The figures of the two runs are listed below (report.json of each run).

=============================  =============  =============
Figure                         base1          vt1
=============================  =============  =============
Setup slack, worst (ps)        +108 (SS)      +41 (SS)
Hold slack, worst (ps)         -121 (shift)   +14 (FF)
Power, workload (mW)           \-             47.8
Leakage at TT (mW)             \-             0.80
Static IR drop                 \-             1.64% (11.5 mV)
Clock skew (ps)                39             39
Port-register skew (ps)        15             15
Clock slew (ps)                54             54
Placed cells                   75,427         75,427
Utilization                    46.0%          46.0%
=============================  =============  =============

Causes and fixes
================

- Hold in shift (base1): the functional crossing registers' D inputs were timed
  for hold from the other clock, although scan_en holds every scan flop on SI
  in that mode. The shift constraints now drop only that hold check, on those
  D pins. Run vt1 passes slack in every mode.
- Power and IR (base1): the workload was named without its seed; vt1 passes,
  with 47.8 mW and 1.64% drop.
- Crossings (both): the stitcher put a lockup latch behind the first stage of
  the ring-side synchronizer of ``rst_n``. ``flow/scan_stitch.tcl`` now keeps
  each first stage next to its second; a rebuilt placement of it passes the
  scan-shift simulation (27 checks), but it has not reached sign-off.
- Port buffers (both): the stitcher removed the tie-off buffers of
  ``scan_out[0..6]``; fixed in the same script, not yet signed off.
- Routing, DRC and LVS (vt1): the ECO ran ``extract_parasitics``, which drops
  the router's patches, and then wrote the database; 23,273 M2 minimum-area
  markers followed. ``flow/eco_vt.tcl`` now reads the final report's
  extraction of the unchanged wires instead.
- Slew (vt1): 19 pins over the 0.32 ns limit after the swap to RVT, worst
  0.358 ns in the root counter. ``flow/eco_vt.tcl`` now gives the flavour back
  to the drivers of any pin within 10% of the limit; not yet run to sign-off.
- RTL (both): 640 of 4,820 register next states reported different and three
  list-bank address pins unproved. 576 RTL registers have no partner in the
  netlist, because synthesis merged or renamed them. Gate simulation of all 12
  bench runs from four starts and the equivalence of the final and synthesized
  netlists pass, so the netlist is believed right, but the cause has not been
  found and the item stays open.

Vt recovery
===========

The ECO measured the Vt shares and the TT leakage with ``tests/vt_mix.py``,
before and after, listed below (leakage of the standard cells; the six banks
add 0.773 mW).

=============  ========  ========
Figure         Before    After
=============  ========  ========
SLVT share     31.5%     0.7%
LVT share      19.8%     4.3%
RVT share      48.7%     95.0%
TT leakage     0.277 mW  0.018 mW
Setup, SS      +108 ps   +41 ps
Hold, FF       +5 ps     +14 ps
=============  ========  ========

ECO check
=========

The corrected ECO (``flow/eco_vt.tcl`` of commit 5df6fa4) was run again on
the base1 layout, in a scratch variant, and only ``signoff run --only
routing,electrical`` followed, with a copy of the configuration that points
at that database. Routing passed with no marker and no pin was over its slew
limit; the ECO gave back nine drivers of slow edges and ended with the same
shares (SLVT 0.7%, RVT 95.0%), setup +41 ps at SS and hold +14 ps at FF.
Only the scan_out port buffers still failed. That database has no GDS and
no whole sign-off run, so the pending rows of vt1 stay.

Not checked
===========

The rebuilt layout with the stitching fixes and the corrected ECO had not
reached sign-off when this record was written. The layout scripts
``tests/clock_report.py`` and ``tests/check_reserved_tracks.py`` passed on the
vt1 database; the scan-shift simulation ran on the rebuilt placement only.

Rebuild and run full
====================

The layout was rebuilt from placement with the stitching fixes and the
corrected ECO (``make vt``), and a whole sign-off run (full) followed. It says
SIGNOFF OPEN: every check passes but ``rtl``, which stands in the pending
list. Setup slack is +43 ps and hold +14 ps over every mode and corner, with
no router or deck marker, IR drop 1.64% and power 47.8 mW. The Vt shares after
recovery are SLVT 0.8% and RVT 94.6%, with TT cell leakage 0.277 mW before and
0.020 mW after. The ``rtl`` items come from register names: the synthesized
netlist names the bits of unpacked arrays by a flattened index, so registers
pair with the wrong RTL bits, while equiv and gatesim pass.
