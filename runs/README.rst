===========
fec_rx runs
===========

Each run that decided something is listed below with the stage it reached.
WNS and TNS are setup at the slow corner, hold is the worst hold slack at the
fast corner, overflow is global-routing overflow and DRC the detailed
router's count. A dash marks a stage that the run did not reach.

==========  ======================  ================  ========  ===  =====  ========  ======  ==========  ==========================
Date        Run                     Stage             WNS (ps)  TNS  Hold   Overflow  DRC     Area (um2)  Record
==========  ======================  ================  ========  ===  =====  ========  ======  ==========  ==========================
2026-12-25  base, CHIEN_PAR 3       placement         +140.4    0    -12.3  \-        \-      10,623      2026-12-25-first-synthesis
2026-12-25  base, CHIEN_PAR 2       placement         +143.3    0    -11.8  \-        \-      10,163      2026-12-25-first-synthesis
2026-12-25  base, first tree        clock tree        +97       0    +14.8  \-        \-      \-          2026-12-25-clock-tree
2026-12-25  base, banks on tree     clock tree        +128      0    +15.0  \-        \-      10,491      2026-12-25-clock-tree
2026-12-25  base                    global route      +79       0    +15.0  0         \-      10,495      2026-12-25-clock-tree
2026-12-25  base, sign-off base1    GDS, sign-off     +108      0    -121   0         0       10,405      2026-12-25-signoff
2026-12-25  base_vt, sign-off vt1   Vt ECO, sign-off  +41       0    +14    0         22,916  10,405      2026-12-25-signoff
2026-12-25  rebuild, run full       Vt ECO, sign-off  +43       0    +14    0         0       10,405      2026-12-25-signoff
2026-12-25  frozen RTL, run full2   Vt ECO, sign-off  +41       0    +9     0         0       10,483      2026-12-25-freeze-signoff
2026-12-25  slew ECO, run full4     slew ECO, PASS    +41       0    +9     0         0       10,484      2026-12-25-slew-eco
2026-12-25  clean clone, release    GDS, PASS         +41       0    +9     0         0       10,484      2026-12-25-slew-eco
2026-12-25  counter fixes, full5    slew ECO, PASS    +31       0    +13    0         0       10,499      2026-12-25-release
2026-12-25  release run, e8def52    GDS, FAIL         +31       0    +13    0         0       10,499      2026-12-25-release
2026-12-25  release run, 9ac6c9e    GDS, PASS         +31       0    +13    0         0       10,499      2026-12-25-release
2026-12-26  gates, full6            slew ECO, FAIL    +41       0    +12    0         0       10,376      2026-12-26-release-1.1
2026-12-26  scan_in buffers, full7  slew ECO, FAIL    +41       0    +14    0         0       10,377      2026-12-26-release-1.1
2026-12-26  release run, cdd2ef6    GDS, PASS         +41       0    +14    0         0       10,377      2026-12-26-release-1.1
2026-12-26  spares, full8           slew ECO, FAIL    \-        \-   \-     0         0       \-          2026-12-26-release-1.2
2026-12-26  spares, full9           slew ECO, FAIL    +40       0    +14    0         0       10,511      2026-12-26-release-1.2
2026-12-26  narrow spares, full10   slew ECO, FAIL    +40       0    +14    0         0       10,517      2026-12-26-release-1.2
2026-12-26  release run, 3b64a5b    GDS, PASS         +40       0    +14    0         0       10,517      2026-12-26-release-1.2
2026-12-26  erasure rule, eco10     metal ECO, PASS   +4        0    +14    0         0       10,517      2026-12-26-release-1.3
2026-12-27  release run, bb89e6b    GDS, ECO, PASS    +4        0    +14    0         0       10,517      2026-12-26-release-1.3
==========  ======================  ================  ========  ===  =====  ========  ======  ==========  ==========================

The area column gives the standard-cell area without the macros (1,568 um2).
From the sign-off runs on, WNS and hold are sign-off's worst over every mode
and corner (base1's hold miss is in shift mode; its worst functional hold is
+4.8 ps at FF), and DRC is the layout deck's count.

