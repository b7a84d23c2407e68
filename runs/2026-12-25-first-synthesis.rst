=====================================================
Run record: first synthesis and placement, CHIEN_PAR 3
=====================================================

Run
===

Synthesis, floorplan and global and detailed placement of the full RTL with
``CHIEN_PAR`` = 3 (``make place``, flow variant ``base``, 8 threads), at RTL
commit f941079 with the packer of commit bc41f94. Vt set LVT, RVT and SLVT,
LVT primary.

Result
======

The synthesized cell count per unit is listed below, from the hierarchical
statistics of the synthesis report (flip-flops before the scan swap).

=======================  ======  ========
Unit                     Cells   Planned
=======================  ======  ========
key_equation_solver      33,459  27,000
chien_forney             11,504  9,000
root_counter             10,182  12,000
slicer_bank              7,427   3,500
syndrome_unit            6,137   5,000
erasure_marker           4,878   3,500
symbol_packer            1,713   1,500
ring_node                597     1,200
symbol_buffer            1,170   1,000
erasure_list_buffer      225     300
output_packer            199     500
decode_control           129     500
Total                    79,196  65,000
=======================  ======  ========

The placement summary (``3_place_summary.txt``) read::

    die             237.17 x 120.96 um
    core            232.85 x 116.64 um
    cells           79010 (10622.7 um2)
    utilization     44.9 %
    setup wns slow  140.4 ps
    hold wns fast   -12.3 ps

The worst setup path at the slow corner ran from ``u_symbol_packer`` (``rel_a``)
to the marker's drain register, 14 levels and 792 ps. The fast-corner hold
miss is before the clock tree and is left to the post-tree repair. The Vt
shares after placement were SLVT 32.9%, LVT 20.3% and RVT 46.9%.

Decision
========

The count is 52% above the requirement's estimate of 52,000 cells and 22%
above the plan. The solver alone is 33,000 cells: its 60 elements each hold
two general GF(2^10) multipliers, as the plan fixes, and the broadcast copies
add about 1,400 flip-flops. The
slicer is twice its plan, because its delayed-LMS error and level adders are
17 to 25 bits wide. ``CHIEN_PAR`` = 2 gives the smallest Chien array and so
comes nearest to 52,000 cells; it became the product value. Nothing was cut
or padded. The SLVT share is over its 28% cap and is left to Vt recovery
after timing closes.
