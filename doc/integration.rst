=========================
fec_rx integration notes
=========================

1 Block
=======

fec_rx is the receive Reed-Solomon erasure decoder of one port of the PHY,
hardened as one flat ASAP7 block of 235.656 x 118.800 um with six SRAM macros
inside. It takes six equalized samples a cycle from the DSP on its west edge,
sends corrected 60-bit words to the PCS on its east edge, and carries its
configuration and counters on a 100 MHz register ring on its north edge. The
ports, registers and reset rules are specified in the fec_rx interface. The
views committed in views/ are those of run eco10, the layout of release 1.3
(section 13), which the release run of commit bb89e6b rebuilt equal, and
views/release-1.2 holds those of run full10, the layout of release 1.2,
which adds spare cells (section 13) to release 1.1. The margins of
section 11 and the clock test enable of section 10 are full10's; the other
figures below come from sign-off run full7, the layout of release 1.1, and
were not measured again for full10 unless stated. The figures of release 1.0
(run full5) are in its run record.

2 Views
=======

The views are built from the final routed database, after Vt recovery and the
slew repair, by ``make views`` into ``build/flow/views``. ``make signoff``
builds them too, and sign-off compares the committed abstract and timing
models with the ones just built. The views are listed below.

==============================  ===============================================  ==========
File                            Content                                          Committed
==============================  ===============================================  ==========
``fec_rx.gds``                  final filled stream, the one that sign-off       no
                                judged
``fec_rx.lef``                  abstract: size, signal pins, supply pins,        yes
                                obstructions on M1 to M7
``fec_rx_slow.lib``             timing model at SS, 0.63 V, 100 C                yes
``fec_rx_typical.lib``          timing model at TT, 0.70 V, 25 C                 yes
``fec_rx_fast.lib``             timing model at FF, 0.77 V, 0 C                  yes
``fec_rx_slow_early.lib``       early timing model at SS, for hold               yes
``fec_rx_typical_early.lib``    early timing model at TT, for hold               yes
``fec_rx_fast_early.lib``       early timing model at FF, for hold               yes
``fec_rx.v``                    routed netlist with fill, tap and decap cells    no
                                and supply connections, for timing and LVS
``fec_rx_nofill.v``             routed netlist without fill, tap, decap cells    no
                                and supply pins, for flows that need only logic
``fec_rx_slow.spef``,           parasitics of the final extraction, one for      no
``fec_rx_fast.spef``            each corner
``fec_rx_func.sdc``,            stand-alone constraints of each mode             no
``fec_rx_shift.sdc``,
``fec_rx_capture.sdc``
==============================  ===============================================  ==========

Each timing model gives the die area, the clocks ``clk`` and ``ring_clk``,
every port's arcs, and the leakage at its corner (0.967, 0.792 and 0.788 mW
at the slow, typical and fast corners). The kit has one set of extraction
rules, so the slow and fast parasitics are the same file under two names.
Each view is written in a session of its own, except that the late and early
models of a corner share one. Each timing model comes from a session with one
corner loaded and from the functional constraints without
``set_driving_cell``, so that no arc carries the driving cell of the clock
port.

The late model of a corner gives each output the latest clock-to-output
path. The early model of the same corner (library ``fec_rx_<corner>_early``,
cell ``fec_rx``) gives the earliest one, and is otherwise the same: pins,
capacitances, input setup and hold arcs, clock tree paths, area and leakage.
Its clock-to-output and transition tables hold the block's earliest arrival
and slew at the port, timed in the same session at each load of the table
with the output wire included. The table's load is the total on the pin, so
loads below the pin's own capacitance cannot occur, and those entries only
extend the line from the bare wire to the next load. The top reads both
models of a corner, the late one for setup and the early one for hold, for
example with ``read_liberty -max fec_rx_slow.lib`` and ``read_liberty -min
fec_rx_slow_early.lib``, or as the setup and hold libraries of its own flow.
The two models have different library names, so both can be loaded at once.
The early arcs are earlier than the late ones by up to the figures below,
at the loads of the table that lie above the pin's capacitance.

======================  ===========  ===========  ===========
Late minus early, ps    slow         typical      fast
======================  ===========  ===========  ===========
Clock to output         40.5         26.7         18.0
======================  ===========  ===========  ===========

The project's constraints take their port budgets from a procedure of the
sign-off installation, which counts each budget from the clock pin of the
register nearest the mean clock arrival at each corner. Several registers lie
within a few hundredths of a picosecond of the mean, and their early and late
arrivals differ by up to about 2 ps under the derates, so the hand-off
constraints cannot simply name one of them. For each clock they name one
reference register for the inputs and one for the outputs by
``-reference_pin``, and raise every ``-max`` delay and lower every ``-min``
delay by a margin, rounded up to 0.1 ps, that makes the budget at least as
tight as from any register that the procedure could pick at any corner. The
registers and margins are given in each file's header. The reference pin keeps
the budgets right at every corner, which one plain number could not do (the
mean arrival of ``clk`` is about 307 ps at the slow corner and 176 ps at the
fast one).

Each view has a check of its own (``make views-check``): the abstract's pins
against section 4 and the reserved tracks against section 5, the timing
models' port arcs against the routed block timed at the same corner (within
0.5 ps, and the late clock-to-output also within the output wire's delay,
which the late model leaves out), the early models' clock-to-output and
transition against the block's earliest output paths at every load of the
table (within 0.5 ps), and the stand-alone constraints against sign-off. The
last check times each mode and corner twice, with the hand-off constraints and
with the project's constraints counted from the register that sign-off
recorded, and compares the setup and hold slack at every port. It fails where
the hand-off constraints are kinder than sign-off by more than 0.5 ps, or
tighter by more than 5 ps. In run full10 they were at most 0.00 ps kinder
and at most 1.91 ps tighter (full9: 0.00 and 2.14 ps), and on the layout of
release 1.1 (run full7) at most
0.00 ps kinder and 2.13 ps tighter. The constraints of release 1.1 itself were
up to 1.92 ps kinder at the slow corner.

The timing models have the following limits, which the top must allow for:

* The arcs are nominal. The top applies its own 5% OCV derate and clock
  uncertainty, including a derate on the setup and hold arcs.
* The late clock-to-output leaves out the resistance of the output wire,
  which matters on the long ``scan_out`` wires at large loads. Over the
  loads of the table, the late arc of an output is up to 69.7 ps earlier
  than the block's earliest path at the fast corner (19.0 ps at the slow
  one), so setup to ``scan_out`` at a large load must keep that margin. The
  early models include the wire.
* ``rst_n`` and ``ring_rst_n`` get setup arcs from their synchronizers' first
  stages. The top treats them as asynchronous, as the block's constraints do.
* Leakage is almost all the banks', from their typical-only views.

3 Placement in the PHY
======================

The PHY has four instances, one for each port. Each instance sits between the
DSP of its port on the west and the PCS on the east, so that samples enter
and words leave on opposite edges with short wires: the budgets of section 9
give the DSP 400 ps and the PCS 450 ps of the 1 ns cycle, and the block the
rest. The ring pins of the
four instances face one channel on their north edges, where the ring is
chained from one instance to the next.

The allowed orientations are R0 and MX. Both keep the west and east edges and
the M7 track positions. MX moves the ring pins to the south edge and the
clock, reset and scan pins to the north. MY and R180 are not allowed: they
swap the sample and data edges and move the reserved M7 tracks off the top's
grid, so the abstract has no ``SYMMETRY`` statement.

The block's origin must lie on the top's M7 track grid with the same phase
(section 5). A halo of 2 um on every side is kept free of the top's cells so
that the top's router reaches the pins on M4 and M5 at the edges. The block
keeps its own 2.16 um margin between the die edge and its rows.

4 Pins
======

Every signal pin is 0.024 um wide and reaches 0.240 um into the die from its
edge. The pins by edge and layer are listed below.

=====  =====  =====  ===========================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ===========================================================
West   M4     50     ``rx_sample``, ``rx_valid``, ``rx_cw_start``
East   M4     62     ``pcs_data``, ``pcs_valid``, ``pcs_uncorrectable``
North  M5     38     ``ring_clk``, ``ring_rst_n``, ``ring_node_id``, ``ring_in``,
                     ``ring_in_valid``, ``ring_out``, ``ring_out_valid``
South  M5     20     ``clk``, ``rst_n`` (centre), ``scan_en``, ``scan_mode``,
                     ``scan_in``, ``scan_out``
=====  =====  =====  ===========================================================

5 Reserved M7 tracks
====================

Every third M7 track over the block belongs to the top's buses. The reserved
tracks lie at x = 0.016 + 0.192 k um from the die's left edge (k = 0 to 1227),
on the M7 pitch of 0.064 um, and run the full height of the die. The block has
no wire on them, and the abstract leaves each one open as a window of 0.096 um
(the wire and its spacing on both sides) over the full height. The abstract
also leaves M8 and M9 open. Its obstructions cover the rest of M1 to M7.

6 Power
=======

The block has one supply, VDD at 0.70 V (0.63 V at the slow corner and 0.77 V
at the fast one), and VSS. Its supply pins are the M7 straps: 43 pairs, each a
VSS strap on track 3k+1 and a VDD strap on track 3k+2, 0.032 um wide, at a pair
pitch of 5.376 um, the first VSS strap at x = 3.328 um, from y = 2.151 um to
116.649 um. The top's M8 and M9 grid must reach every strap. The block's static
drop of 0.54% (limit 2% for each rail) was analysed with each strap fed
over its whole length, which stands for an M8 grid that crosses every strap
densely. The drop from the top's bumps to the M7 straps comes on top of it.

On the sustained workload the block takes 31.8 mW at the typical corner,
of which the six banks take 15.9 mW from their Liberty views and the
configured figures (14 mW of it a fixed allowance). Each bank's clock
passes a clock gate that opens only in the cycles in which the bank is
accessed. The cells leak 0.019 mW at the typical corner after Vt recovery,
and the banks 0.773 mW.

7 Clocks and resets
===================

``clk`` enters on the south edge and drives a tree with one free-running
branch, three gated branches (key-equation solver, Chien-Forney unit and root
counter) and six bank clock gates, each of which drives one bank clock pin
and hangs on the free branch above its leaves. ``ring_clk`` enters on the north edge. The insertion delays
from the clock pins to the sinks are listed below, from the timing models
(nominal, without the clock port's driving cell). The top balances its tree
against the range at the port registers.

==============================  ===============  ===============  ===============
Insertion delay, ps             slow             typical          fast
==============================  ===============  ===============  ===============
``clk``, all sinks              208.1 - 280.8    157.5 - 213.8    129.1 - 175.5
``clk``, port registers         231.4 - 276.0    174.8 - 210.1    142.2 - 172.4
``ring_clk``, all sinks         81.3 - 89.7      61.0 - 67.4      49.4 - 54.9
``ring_clk``, port registers    81.6 - 89.7      61.1 - 67.4      49.5 - 54.9
==============================  ===============  ===============  ===============

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each must be held
low for at least 40 ns and for at least four ring clock periods. Each passes a
two-flip-flop synchronizer in each domain that it reaches, so it needs no
timing at the top beyond that length.

8 Ring
======

The four instances are chained on one ring: ``ring_out`` and
``ring_out_valid`` of each instance drive ``ring_in`` and ``ring_in_valid`` of
the next, the master drives the first and reads the last. ``ring_node_id`` of
the four instances is tied to 0, 1, 2 and 3, each to a different value. Each
instance adds one ring cycle to the loop. A node in ring reset still forwards
every word, so the other instances stay reachable. The protocol, the register
map and the counter read rules are in the fec_rx interface, sections 6 and 7.

9 Port budgets
==============

The port budgets by mode are listed below, as maximum external delays with a
minimum of 0, each counted from the clock arrival at the reference register
of section 2. The hand-off constraints carry the margins of section 2 on top
of them (for example 400.0 and -0.2 ps for ``rx_*`` and 450.4 and -1.1 ps for
``pcs_*`` in run full10's views).

==================================  ============  ============  ============
Ports                               func          capture       shift
==================================  ============  ============  ============
``rx_*`` input                      400 ps        400 ps        400 ps
``pcs_*`` output                    450 ps        450 ps        450 ps
``ring_in*``, ``ring_node_id``      5 ns          5 ns          5 ns
``ring_out*`` output                5 ns          5 ns          5 ns
``scan_in`` input                   400 ps        400 ps        5 ns
``scan_out`` output                 450 ps        450 ps        5 ns
==================================  ============  ============  ============

10 Scan
=======

The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, of 673 or 674 flip-flops, with four DLLx1 lockup latches
where a chain passes between ``clk`` and ``ring_clk``. Each scan flip-flop
inverts (it has only QN), so the even chains (673 flip-flops) invert and the
odd ones (674) do not, which the test program allows for. Each ``scan_in``
port drives one buffer of its own. The chains are ordered by clock arrival
once the clock tree is built, so their order follows the layout. Shift runs
at 100 MHz with ``scan_en`` = 1 and ``scan_mode`` = 1, both clocks driven in
phase. Capture runs at the functional clock periods with ``scan_en`` = 0 and
``scan_mode`` = 1. The clock gates are open in shift and follow their enables
in capture, since their test enable is ``scan_en`` AND ``scan_mode``. In functional operation
both must be held at 0 (fec_rx interface, section 2).

11 Timing margins
=================

The block closes setup with 40.3 ps of slack at the slow corner and hold with
14.1 ps at the fast corner, in every mode, with the clock uncertainty and 5%
OCV of the specification (run full10; release 1.1: 41.1 and 14.0 ps).
Hold paths inside a block timed flat with the top have read 4 to 6 ps worse
than the block alone in this kit, so flat timing of the top should keep at
least that much hold margin inside the block and treat a smaller figure as a
miss to be repaired at the top.

12 Estimates
============

The six banks have one typical timing view each, which serves every corner
with a 10% derate on its delays. Their timing, their leakage and their share
of the power are estimates, and so are the figures above that include them.

13 Spare cells and metal changes
================================

From release 1.2 the block carries 42 clusters of spare cells, so that a late
functional fix can be made in the metal layers alone. Each cluster holds six
XNOR2, an XOR2, two NAND2, two NOR2, two NAND3, a NOR3, an AOI21, an OAI21,
two AO22, an AOI22, two INV, a BUFx4f and an SDFHx1, all RVT, with a TIELO
that ties every input and a TIEHI whose output is open. The clusters lie on
a staggered lattice over the whole core, five rows of eight and nine, and
every logic cell lies within 24 um of a spare of each kind (19.0 um at
worst in run full10; specification, section 12). Five clusters, beside or
between the banks, have six rows rather than three. Their instances
are named ``spare_<cluster>_<kind>_<n>``, and the map of the clusters is the
placement of these names in the abstract's database.

The spares take 1,050 cells and 140.8 um2 and leak about 0.1 uW at TT. They
add no arc to the timing models, since no spare output is connected. The
abstract of release 1.2 equals that of release 1.1, and its timing models
differ with the new placement and route.

A metal-only change is asked for as an RTL change of the frozen release
with its reason. It is made in the block's metal layers below M7 on the
released database, by the procedure of the specification's section 12.4,
and comes back with its own sign-off against the same limits, a frozen
comparison that allows no added, moved or resized cell and no change on M7,
and new views. The top's M7 tracks, pins and outline do not change, so the
block's place and the top's wiring over it stay as they are; only the
timing models and the netlist of the block are taken again.

Release 1.3 is such a change: the erasure candidate rule becomes "at or
below the threshold" (interface, section 7.2; the reset value of CONFIG
stays 0x88, and software that wrote T for "below T" now writes T - 1). It
uses six spares of cluster 18, near the erasure marker, and reroutes 17
nets on M2 to M6 (run eco10). Its abstract equals release 1.2's; its timing
models and netlists are new, and views/ holds them, with release 1.2's in
views/release-1.2. The block's setup margin at the slow corner falls to
that of the changed paths (+4.4 ps in run eco10, from ``rel_a[0]`` through
a spare NOR2), and hold and power stay as in release 1.2 (+14.1 ps at the
fast corner, 31.81 mW).

