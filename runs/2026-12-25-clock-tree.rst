=================================================
Run record: clock tree and global route, CHIEN_PAR 2
=================================================

Runs
====

Two clock trees were built on the placed database of flow variant base
(``make cts``, 8 threads), and global routing followed on the second.

First tree
==========

The stock tree with the post-tree hook (``clock_tree_built`` set, the
constraints read again, repair at both corners with a hold margin, then
legalization) met setup at the slow corner with +97 ps and hold at the fast
corner with +14.8 ps, but the hold repair added 4,088 buffers. The tree
builder had put the six SRAM clock pins on a macro tree of their own, clocked
well ahead of the registers that feed the banks, and the platform's clock-wire
estimate of 51 ohm/um made the trunk slow.

Fix
===

``flow/cts_pre.tcl`` takes the banks' clock pins off the net before the tree
is built and sets the clock-wire resistance from M5, where the trunk is
routed. ``flow/cts_post.tcl`` hangs each bank on the nearest leaf of the
free-running register tree. Clock buffers are BUFx12.

=============================  ===========  ============
Figure                         First tree   Banks on tree
=============================  ===========  ============
Setup WNS, slow (ps)           +97          +128
Hold WNS, fast (ps)            +14.8        +15.0
Hold buffers added             4,088        1,991
Insertion delay, clk (ps)      up to 400    292 to 393
Insertion delay, ring_clk (ps) \-           117 to 142
=============================  ===========  ============

Global route
============

Global routing of the second tree had no overflow on any layer. Usage was
M2 38%, M3 31%, M4 14%, M5 7%, M6 5% and M7 0.5%, with M7's capacity reduced
to 314k by the blocked reserved tracks. Repair after global routing added two
slew buffers and 54 hold buffers. Setup WNS at the slow corner was +79 ps with
TNS 0, hold WNS at the fast corner +15.0 ps. The block held 78,525 standard
cells with 10,495 um2 of cell area, 46% of the core with the macros.

The Vt shares after the tree were SLVT 31.5%, LVT 19.8% and RVT 48.7%, still
over the SLVT cap before recovery. These are the flow's own figures with its
parasitic estimates, not sign-off figures.
