===========================================================================
Run record: release 1.3, the erasure candidate rule as a metal-only change
===========================================================================

Change
======

Release 1.3 makes a symbol an erasure candidate when E = 1 and its
reliability is at or below the threshold T, instead of strictly below it
(specification, section 12.6; interface, section 7.2). The frozen RTL,
bench and model stay as they are; ``eco/`` holds the patches, which
``make eco-sources`` applies to copies under ``build/eco``. The layout
change is made on the final database of release 1.2 (run full10) by
``make eco`` (``flow/eco.mk``), by the procedure of specification section
12.4, and signed off by ``signoff/fec_rx_eco.toml``, which includes the
locked limits, freezes the base layers, placement, ports, pins, pin order,
outline and every M7 shape against release 1.2's database, and sets the
goal ``cells_added`` = 0.

Run eco10
=========

Run eco10 ran ``make eco-sources eco-synth eco`` and then
``make eco-views eco-paths`` in the build folder of run full10 (4 threads),
beside full10's own sign-off. The layout steps took 21 minutes, from the
copy of the start to the GDS:

=============================================  ===========
Step                                           Time
=============================================  ===========
Find the compare and pick the spares           28 s
Edit (reconnect the spares)                    3 s
Simulate the edited logic against the patch    25 s
Route, check, keep out (four sessions)         15 min 24 s
Compare with the start shape by shape          23 s
Report and GDS                                 4 min 40 s
=============================================  ===========

The finder traced the marker's inputs to 34 registers and simulated 3,732
of its cells on 4,096 random words a register. The edited logic matched the
patched function on every register input: 0 register inputs differ from the
patched rule, and 544 change against the start, as the rule does.

Spares used
-----------

All spares came from cluster 18, the nearest to the compare inputs. The
distance is the Manhattan distance from the spare to the centre of the pins
that it joins, and to the farthest of them (``eco_spares.txt``).

=========  ====================  ================  ========  ========  =====================================
Kind       Spare                 Place (um)        Centre    Farthest  Output net
=========  ====================  ================  ========  ========  =====================================
INVx1      spare_18_inv_0        46.47, 58.99      4.2       11.8      eco_candidate_sym_first
AO22x1     spare_18_ao22_1       45.44, 59.80      9.2       12.9      eco_candidate_threshold_inverted_0
INVx1      spare_18_inv_1        47.12, 59.53      11.7      12.0      eco_candidate_one
AOI22x1    spare_18_aoi22_0      45.74, 58.99      4.4       11.4      eco_candidate_threshold_0
NOR2x1     spare_18_nor2_0       46.66, 60.08      13.2      21.4      eco_candidate_rel_a_0
NOR2x1     spare_18_nor2_1       48.17, 59.27      13.5      24.0      eco_candidate_rel_b_0
=========  ====================  ================  ========  ========  =====================================

Two pins of the marker (``u_erasure_marker/_4695_/A`` and ``_4742_/A``) moved
to cluster 18's tie net as a constant 0. No cell was added, removed, moved or
resized.

Route
-----

The 16 touched nets were routed on M2 to M6 with every other net held as
special wires. The router checks no corner spacing against special wires,
so each route was spliced into the edited database and checked with
``drt::check_drc`` beside the start in the same box:

::

    held_route: attempt 1, wires checked in (33.12, 25.31, 50.37, 62.03) um: 29 markers at the start, 33 after, 4 new
    held_route: attempt 2 routed 16 nets, 1 router markers
    held_route: 1 held nets in the markers are routed again: u_ring_node/u_config/net4045
    held_route: attempt 3, wires checked in (33.12, 25.31, 86.47, 90.11) um: 161 markers at the start, 162 after, 1 new
    held_route: attempt 4, wires checked in (33.12, 25.31, 86.47, 90.11) um: 161 markers at the start, 161 after, 0 new
    held_route: wires of 16 nets spliced, 5 keep-out boxes used

The new markers were all corner spacing on M2 and M3, each between a
rerouted net and a held one. The 29 and 161 markers that the check finds in
the start, in wires that nothing touched, are not found by sign-off's
routing check of the same database, which reads the nets again from a DEF
on its own gcell grid; they are the reason the check compares with the
start. The router's peak memory was 3.7 GB.

Seventeen nets were routed (``eco_routed_nets.txt``): ``cfg_threshold[0]``,
``rel_a[0]``, ``rel_b[0]``, the six ``eco_candidate_*`` outputs,
``spare_18_low``, ``u_erasure_marker/_0360_`` and ``_1013_``,
``u_ring_node/u_config/_007_`` and ``net4045``, and
``u_symbol_packer/_0010_``, ``_0056_`` and ``_0061_``. The comparison with
the start found 17 nets changed, none outside the list, no cell moved or
changed, and the changed nets' wire went from 170.1 to 310.6 um (140.5 um
added), on M2 (338 shapes changed), M3 (306), M4 (59), M5 (6) and M6 (2)
with their vias; nothing on M7.

Changed paths
-------------

``make eco-paths`` times the 900 endpoints in the fan-out of the routed
nets, one corner a session, with sign-off's functional constraints on the
views' extraction, on the start and on the changed block (ps):

=========  ================  ================  ================  ================
Corner     Setup before      Setup after       Hold before       Hold after
=========  ================  ================  ================  ================
slow       +42.6             +4.4              +44.5             +63.0
typical    +301.5            +301.4            +26.9             +42.1
fast       +428.8            +428.7            +17.6             +27.4
=========  ================  ================  ================  ================

The worst setup endpoints after the change are ``u_erasure_marker/drain[137]``
and ``drain[145]`` (+4.4 ps); sign-off names the path from
``u_symbol_packer/rel_a[0]`` through the spare NOR2 of lane a (21.4 um from
its farthest pin) to ``drain[137]``. On run full9's block, in a scratch
folder, where the route needed one keep-out and no released net, the same
change had +11.8 ps (from ``sym_first``).

Spare check
-----------

``tests/check_spares.py --used eco_spares.txt`` on the changed block passed:
the six used spares are in their cluster and drive a net, every other spare
is untouched, and the reach of the released block holds. The reach that
the unused spares leave for a later change is 27.0 um for AOI22, 26.1 um
for INV, 26.6 um for NOR2 and 18.0 um for AO22 (over the plan's 24 um for
the first three, since cluster 18 has none of them left). Without
``--used`` the check fails on the changed block, as it must (the tie net
reaches two marker pins, and six spare outputs drive nets).

Sign-off
========

``make signoff-eco THREADS=4 SIGNOFF_FLAGS=--record`` on run eco10, with
run eco10's views committed in views/, gave::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  routing      6 of 6 items passed, 1145 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fec_rx_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` wrote the configuration's figures to runs/signoff.csv. Every
frozen item had 0 changes (base layers, placement, ports, pins, pin order,
outline, M7), and ``cells_added`` was 0. Equivalence against the synthesis
of the patched RTL, rtl, gatesim, the patched bench (16 of 16), coverage
(100% of lines and branches) and mutants (30 of 30, 18 of 20) passed.

=====================================  ==============  ==============  ==================
Figure                                 full10 (1.2)    eco10 (1.3)     Target of 1.3
=====================================  ==============  ==============  ==================
Setup, worst mode and corner           +40.3 ps        +4.4 ps         at least 0
Hold, FF, every mode                   +14.1 ps        +14.1 ps        at least 0
Hold buffers added                     \-              none            none
Power, sustained workload, TT          31.81 mW        31.81 mW        at most 32.5 mW
Standard-cell area                     10,517 um2      10,517 um2      unchanged
Wire length                            413,764 um      413,902 um
Synthesized cells (of its own RTL)     77,089          77,242
Logic cells (size check)               70,218          70,365          at most 78,000
Spare cells                            1,050           1,050, 6 used   unchanged count
Base layers against 1.2                \-              unchanged       [frozen] passes
ECO route                              \-              clean           clean
=====================================  ==============  ==============  ==================

The project checks of the change ran in the same target: the Vt mix with
and without spares, no signal wire on a reserved M7 track, the spares with
the used ones named, four-state on the patched RTL, and the view checks
(abstract, late and early timing models, hand-off constraints) passed. The
scan check failed there only because the target named a chain report of
the change's own folder, which the change does not write; the target now
names the base's report, and the check run so on the changed block passed
27 of 27.

Size check
==========

The locked limits plan 52,000 cells, and sign-off's size check allows 1.5
times that in the synthesized netlist, buffers and ties aside: 78,000 logic
cells. ``signoff run signoff/fec_rx.toml --only size`` ran on the synthesis
of the release run's clone of commit bb89e6b, and
``signoff run signoff/fec_rx_eco.toml --only size`` on ``make eco-sources
eco-synth`` of the same commit (each with its own ``--out``). Each printed
``PASS  size  2 of 2 items passed``; the item ``cells`` of each report.json
reads::

    fec_rx      70218 cells (at most 78000), buffers and ties aside; 52000 planned
    fec_rx_eco  70365 cells (at most 78000), buffers and ties aside; 52000 planned

The base synthesizes 77,089 cells in all (70,218 logic cells) and the
patched RTL 77,242 (70,365): both are within the bar.

Release run
===========

Commit bb89e6b is release 1.3. ``make signoff FLOW_CORES=8 THREADS=8
SIGNOFF_FLAGS=--release`` ran on a clean clone of it, with ``build/`` linked
to an empty folder. It rebuilt the base from synthesis, applied the change
and signed off both configurations in 14,182 seconds (236 minutes) at 8
threads; CI ran beside it for its first 75 minutes. Times from the files'
dates: the base's final database after 2 h 0 min, the change's after 2 h
37 min, the base's sign-off report after 3 h 10 min and the change's after
3 h 44 min.

The change's route took the same four sessions as eco10 (4 new markers
after the first, a router marker on the held net
``u_ring_node/u_config/net4045`` after the second, 1 new after the third,
none after the fourth; 5 keep-out boxes), with the same six spares, 17
nets and 170.1 um of wire before and 310.6 um after. ``make eco-paths`` gave
the same worst slack of the 900 changed endpoints at the slow corner
(setup 4.4 ps, hold 63.0 ps). Sign-off said::

    PASS  rebuilt      7 of 7 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx: 29 passed; not applicable: lock, frozen, antenna, levels, faults

    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_rx_eco: 30 passed; not applicable: lock, antenna, levels, faults

lock is not applicable in a clone, which has no locked copy; CI's lock check
passed on the same commit. The figures equal those of full10 and eco10:

==============================  ===========  ===========
Figure                          fec_rx       fec_rx_eco
==============================  ===========  ===========
Setup, worst mode and corner    +40.3 ps     +4.4 ps
Hold, FF, every mode            +14.1 ps     +14.1 ps
Power, sustained workload, TT   31.81 mW     31.81 mW
Static IR drop                  0.54%        0.54%
Standard-cell area              10,517 um2   10,517 um2
Wire length                     413,764 um   413,902 um
Logic cells (size check)        70,218       70,365
cells_added, nets_rerouted      \-           0, 17
==============================  ===========  ===========

The project checks of both configurations passed: Vt mix with and without
spares, port register skew and insertion (base), reserved M7 tracks, spares
(the six used ones named in the change), scan shift 27 of 27, four-state
(on the patched RTL for the change), the abstract, the late and early
timing models and the hand-off constraints. The log holds no FAIL line, and
make exited 0. CI (``.ci/run`` on a clean clone of bb89e6b with an empty
HOME, 6 flow threads) passed 12 steps in 2,073 seconds.

Not done
========

- The setup margin of the changed paths stays +4.4 ps (target at least 0).
