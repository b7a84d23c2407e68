==============================
fec_rx erasure threshold ECO
==============================

1 Change
========

Release 1.3 of fec_rx changes one rule of the erasure marker, as a metal-only
ECO on the routed database of release 1.2. A symbol is an erasure candidate
when E = 1 and its reliability is at or below the threshold T, where release
1.2 required it to be strictly below T. The rest of the marker is unchanged.
The list keeps the 16 least reliable candidates with ties to the earlier
position, the marker takes the pending configuration at the first symbol of
each codeword, and CONFIG resets to 0x88 (T = 8, E = 1).

The symbols that each setting makes candidates are listed below.

===============  ======================  ==================================
Setting          Release 1.2             Release 1.3
===============  ======================  ==================================
E = 0            none                    none
E = 1, T = 0     none                    reliability 0
E = 1, T = 8     reliability 0 to 7      reliability 0 to 8
E = 1, T = 63    reliability 0 to 62     every symbol
===============  ======================  ==================================

2 Patches
=========

The RTL, testbench and model of release 1.2 are not edited, so make still
rebuilds its database. The change is held in three unified diffs against the
committed files, listed below.

===============  ============================  ==================================
Patch            Files                         Change
===============  ============================  ==================================
rtl.patch        rtl/erasure_marker.sv         compare of lanes a and b becomes
                                               ``rel <= threshold_now``
bench.patch      tb/fec_rx_tb.sv               reference list rule, threshold
                                               codewords and their counts in the
                                               config_corners run
model.patch      model/marker.py,              ``is_candidate`` and its tests at
                 model/tests/test_marker.py    T = 0, T = 63 and symbol 0
===============  ============================  ==================================

3 Build
=======

``make eco-sources`` copies rtl/, tb/ and model/ to build/eco/src/ and applies
the patches there with ``patch -p1`` and no fuzz, so a patch that no longer
fits the committed files fails the target. It then writes
build/eco/design.json, which is design.json with the copied files' paths
moved to build/eco/src/. The target reruns when the content of a patch, of
eco/eco.mk, of design.json or of a copied file changes.

``make eco-model-test`` runs the model tests on the patched copy. The ECO is
signed off with signoff/fec_rx_eco.toml, which reads build/eco/design.json,
holds the limits of release 1.2 and keeps the cells, pins and outline of its
final database and every M7 shape.

4 Verification
==============

Each configuration that the config_corners run writes is followed by
codewords with symbols at reliability T - 1, T and T + 1 in both candidate
lanes. Lane b carries symbol 6g + 5 of a pair beat, and lane a every other
symbol. The cases are listed below.

=================  ==================  ======================================
Configuration      Reliabilities       Codewords
=================  ==================  ======================================
E = 1, T = 0 or 1  T - 1, T, T + 1     wrong symbols at T - 1 (T = 1 only)
                                       and T, right ones at T + 1, and clean
                                       errors that bring 2e + f to exactly 34
E = 0, T = 0, 20   T - 1, T, T + 1     the same codeword, flagged
                                       uncorrectable
E = 1, T = 62, 63  61, 62, 63          all-zero codewords on the rail with
                                       fifteen right symbols at 61 or 62
E = 0, T = 63      62, 63              the same codewords
=================  ==================  ======================================

The first codeword after each write has symbol 0 at T, so the marker judges
it by the pending value while the active value is still that of the codeword
before. Symbol 0 is always in lane a.

A sample at -128 has reliability 63 only while threshold 0 stays at -65 or
above. Before the rail codewords, level 1 is therefore moved to 2 in two
steps that keep its samples below threshold 1, and it is moved back after
them. At T = 63 the list then holds the fifteen symbols below 63 and the
first symbol at 63, so only the ERASURES counter shows that symbol.

The run fails when a case is not reached. Against the marker of release 1.2
the patched testbench fails config_corners, and also config_reset and
reset_random, whose band codewords hold symbols at the threshold.
