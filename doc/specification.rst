====================
fec_rx specification
====================

1 Design
========

fec_rx is the receive Reed-Solomon decoder of one port of a 10GBASE-T1
automotive Ethernet PHY. It slices the equalized soft samples of its port
into PAM4 decisions, packs them into RS(360,326) symbols over GF(2^10),
marks up to 16 unreliable symbols as erasures and decodes each codeword for
errors and erasures. Corrected symbols go to the PCS, six to a 60-bit word.

The PHY has four ports and holds one fec_rx instance per port. The four
instances are joined in a daisy chain by a 16-bit configuration ring. Each
instance is one flat ASAP7 block with six SRAM macros, and the SoC routes its
own buses over the block on M7.

The main figures of the design are listed below.

==========================  ===================================================
Item                        Value
==========================  ===================================================
Code                        RS(360,326), 34 parity symbols, GF(2^10)
Correction capacity         2 x errors + erasures <= 34, at most 16 erasures
Input                       six 8-bit samples per valid cycle, 15 valid cycles
                            in 16 (5.625 GBd)
Codeword period             300 valid cycles (320 cycles at 15 valid in 16)
Latency                     68 cycles from last sample to first word, constant
Core clock                  ``clk``, 1.0 GHz
Ring clock                  ``ring_clk``, 100 MHz, asynchronous to ``clk``
Memories                    four 128x64 symbol banks, two 64x21 list banks
Planned size                about 76,000 cells (section 2.1)
==========================  ===================================================

The ports, the reset rules and the ring protocol are specified in the fec_rx
interface. This document gives the function, the schedule, the clocking and
the floorplan.

2 Data flow
===========

2.1 Units
---------

One codeword is 1,800 PAM4 samples, which is 300 valid cycles of six
samples. Five valid cycles carry 30 samples, which make six RS symbols and one
60-bit buffer word, so a codeword fills 60 words. Symbols complete one per
valid cycle in four cycles out of five and two in the fifth, so every unit
behind the packer takes two symbols in one cycle.

The units are listed below in data-flow order, west to east, with the cell
counts planned before the RTL and those of the synthesized netlist at the
product value ``CHIEN_PAR`` = 2 (run record 2026-12-25-first-synthesis, flow
variant base). The first synthesis, at the planned ``CHIEN_PAR`` = 3, gave
79,196 cells. ``CHIEN_PAR`` was then set to 2, the accepted value that comes
nearest to the estimated size of about 52,000 cells, the planned size;
section 11.1 gives the bar that the synthesized netlist must meet.
Nothing was padded or cut to move the count.

=======================  =======  ===========  ===============  ========
Unit                     Planned  Synthesized  Pipeline         Function
=======================  =======  ===========  ===============  ========
``slicer_bank``          3,500    7,427        2 stages, LMS 3  six PAM4 slicers, four shared levels adapted by delayed LMS, 6-bit reliability
``symbol_packer``        1,500    1,729        1 stage          Gray decode of five decisions into one symbol, lowest reliability, 60-bit words
``erasure_marker``       3,500    4,878        1 stage          sorted list of the 16 least reliable candidates, drain register
``syndrome_unit``        5,000    6,137        1 stage          34 syndromes by Horner's rule, two symbols a cycle
``key_equation_solver``  27,000   33,459       load, 34 cycles  errors-and-erasures RiBM, 60 elements, one iteration a cycle
``root_counter``         12,000   10,095       20 cycles, sum   locator at ``ROOT_PAR`` positions a cycle, root count
``chien_forney``         9,000    8,549        cycles 43 to 67  locator and evaluator at ``CHIEN_PAR`` positions a cycle, inverse, correction
``output_packer``        500      199          1 stage          six symbols to a word with valid and uncorrectable flag
``symbol_buffer``        1,000    1,170        2-cycle read     four bank wrappers, rotation, addresses
``erasure_list_buffer``  300      225          1-cycle read     two bank wrappers
``ring_node``            1,200    2,125        1 ring cycle     ring protocol, registers, counters, both crossings
``decode_control``       500      129          none             fixed schedule of each codeword
Total                    65,000   76,170
=======================  =======  ===========  ===============  ========

The solver is above its plan because each of its 60 elements holds two
general GF(2^10) multipliers and the broadcast copies add about 1,400
flip-flops. The slicer's error and level adders are 18 to 25 bits wide, which
doubles its plan. The ring node holds three 32-bit counters in the core, their
snapshot and their ring-side copies, about 300 flip-flops.

Cell-specific instances sit behind wrappers: ``sram_128x64``
(fakeram7_128x64), ``sram_64x21`` (fakeram7_64x21), ``clock_gate``
(ICGx1_ASAP7_75t_R) and ``sync_2ff``.

2.2 Codeword framing
--------------------

A codeword starts in the valid cycle that carries the codeword-start marker
and holds 300 valid cycles, numbered v = 0 to 299. Sample s = 6v + n of the
codeword is lane n of valid cycle v. Valid cycles outside an open codeword are
not decoded, but they still adapt the slicer levels.

A start marker that arrives while a codeword is open abandons that codeword.
Its partial syndromes, its erasure list and its buffer words are discarded,
it produces no output and no count, and the marker cycle starts a new codeword
in the same symbol bank. A codeword whose 300th valid cycle has passed is
complete and is decoded normally. Completed codewords therefore end at least
300 cycles apart, and the decoder schedule of section 6 never overlaps itself.
The port-level rules are given in the fec_rx interface, section 4.

3 Slicer bank and packer
========================

3.1 Delayed LMS slicer
----------------------

The six lanes share four level estimates, which adapt on the decided level
with step 2^-8 and truncation. Each update is applied three cycles after the
levels that it was computed from, so the loop closes at 1.0 GHz. The registers
below define the slicer bit-exactly. Every register is updated in every core
cycle n, l is the lane (0 to 5), k the threshold (0 to 2) and L the level
(0 to 3).
The operator ``>>>`` is an arithmetic right shift (rounding toward minus
infinity), and a comparison counts 1 when true.

::

    x[l](n+1)   = rx_sample[8l+7:8l] at cycle n
    iv(n+1)     = rx_valid(n)
    is(n+1)     = rx_cw_start(n) and rx_valid(n)

    thr[k](n+1) = (lev[k](n) + lev[k+1](n)) >>> 9
    dec[l](n+1) = (x[l](n) >= thr[0](n)) + (x[l](n) >= thr[1](n)) + (x[l](n) >= thr[2](n))
    rel[l](n+1) = min(63, min over k of |x[l](n) - thr[k](n)|)
    xd[l](n+1)  = x[l](n)
    dv(n+1)     = iv(n)
    ds(n+1)     = is(n)

    err[l](n+1) = dv(n) ? 256 * xd[l](n) - lev[dec[l](n)](n) : 0
    ed[l](n+1)  = dec[l](n)
    ev(n+1)     = dv(n)

    pa[L](n+1)  = sum over l = 0..2 of (ev(n) and ed[l](n) == L ? err[l](n) : 0)
    pb[L](n+1)  = sum over l = 3..5 of (ev(n) and ed[l](n) == L ? err[l](n) : 0)
    lev[L](n+1) = lev[L](n) + ((pa[L](n) + pb[L](n)) >>> 8)

The register formats and reset values are listed below.

==========  ===========================================  =========================
Register    Format                                       Reset value
==========  ===========================================  =========================
x, xd       8-bit two's complement                       none
thr         9-bit two's complement, integer              -64, 0, 64
dec, ed     2-bit level index, 0 = most negative         none
rel         6-bit unsigned                               none
err         17-bit two's complement, units of 1/256      zero when a reset ends
pa, pb      19-bit two's complement                      zero when a reset ends
lev         17-bit two's complement, 8 fraction bits     -24576, -8192, 8192, 24576
iv, is      flags                                        0
dv, ds, ev  flags                                        0
==========  ===========================================  =========================

The level reset values are -96, -32, 32 and 96 in sample units. The levels
carry one more integer bit than the samples need, because the delayed update
can overshoot -128 by a few 1/256 steps on a long run of -128 samples. The err, pa
and pb registers need no reset of their own, because the cleared valid flags
force them to zero within two cycles and a reset lasts longer. The slicer
hands dec, rel, dv and ds to the packer, two cycles after the samples were at
the ports. A core reset restores the levels and thresholds and clears the
flags.

3.2 Symbol packer
-----------------

Symbol i (0 to 359) of a codeword is made of samples 5i to 5i+4. Each decision
d gives two bits, Gray coded as listed below, and sample 5i gives bits [9:8]
of the symbol, sample 5i+1 bits [7:6], and so on down to sample 5i+4 in bits
[1:0].

=========================  ======  ======  ======  ======
Decision (level index)     0       1       2       3
=========================  ======  ======  ======  ======
Symbol bits                00      01      11      10
=========================  ======  ======  ======  ======

The reliability of a symbol is the lowest of its five sample reliabilities.
In valid cycle v of a codeword with g = v div 5, one symbol completes when
v mod 5 is 0 to 3 (symbols 6g to 6g+3) and two complete when v mod 5 is 4
(symbols 6g+4 and 6g+5). Buffer word w holds symbols 6w to 6w+5, with symbol
s of the word in bits [10s+9:10s], and completes in valid cycle 5w+4. The
packer gives each symbol its locator element X_i = alpha^(359-i), so no lookup
sits behind it.

4 Erasure marker
================

The marker uses an active configuration (threshold T, 6 bits, and enable E),
which it takes from the pending configuration of the ring crossing at the
first symbol of each codeword and holds for the whole codeword. The reset
value is T = 8 and E = 1.

Up to release 1.2 a symbol is a candidate when E = 1 and its reliability is
strictly below T, and with T = 0 no symbol is erased. From release 1.3 it is a
candidate when E = 1 and its reliability is at or below T (section 12.6), so
T = 0 erases symbols of reliability 0 and T = 63 makes every symbol a
candidate. With E = 0 no symbol is erased in either release. The list holds the 16 candidates of
lowest reliability, kept sorted by reliability and then by position. On equal
reliability the earlier position wins, so an arriving candidate never
displaces an entry of equal reliability. Two candidates can arrive in one
cycle (a, the earlier symbol, and b). The result is the same as inserting a
and then b. The hardware compares both against all 16 entries in one level and
shifts the list in one multiplexer level.

In the cycle after the last insertion of a codeword (cycle 4 of section 6),
the list is copied into a drain register and cleared at the same clock edge.
A symbol of the next codeword that arrives in that cycle goes straight into
the empty list. The count f (0 to 16) is the number of valid entries. The drain
register writes its entries to the list banks in the format listed below.

=======  ======================================================
Bits     Field
=======  ======================================================
[20]     valid (entries beyond f are 0)
[19:10]  locator element X = alpha^(359-i) of position i
[9:4]    reliability
[3:0]    zero
=======  ======================================================

Entry j (0 to 15, in sorted order) is written to list bank j mod 2 at word
address {c mod 8, j div 2}, where c counts completed codewords. The write and
read cycles are given in section 7.

5 Reed-Solomon decoding
=======================

5.1 Field and syndromes
-----------------------

The field is GF(2^10) with p(x) = x^10 + x^3 + 1 and alpha = x (0x002). Bit 9
of a symbol is the coefficient of x^9. Symbol i has locator X_i = alpha^(359-i)
and the received polynomial is r(x) = sum of r_i x^(359-i), so symbol 0 is the
highest-degree term. The generator has the roots alpha^0 to alpha^33.

The syndromes are S_j = r(alpha^j) for j = 0 to 33, computed by Horner's rule
with symbol 0 first. With two symbols a and b in one cycle the update is
S_j <- S_j alpha^(2j) + r_a alpha^j + r_b. The syndromes are held from cycle 5
until the next codeword completes.

5.2 Key-equation solver
-----------------------

The solver runs the reformulated inversionless Berlekamp-Massey algorithm
(RiBM) with erasures on 60 processing elements, i = 0 to 59. Each element holds
delta_i and theta_i. The scalars gamma and k are common to the array. The
erasure entries are sorted valid first, so the first f iterations multiply in
the erasure factors (1 + X x) and the remaining 34 - f iterations are
Berlekamp-Massey steps. The load and the iterations are given below, with
delta_60 = theta_60 = 0.

::

    load:       delta_i = theta_i = S_i           i = 0..33
                delta_i = theta_i = 0             i = 34..58
                delta_59 = theta_59 = 1
                gamma = 1, k = 0

    iteration r = 1..34 uses list entry r-1 (valid bit, element X)

    erasure iteration (entry valid):
                delta_i <- delta_(i+1) + X * delta_i
                theta_i <- the new delta_i
                gamma and k unchanged

    Berlekamp-Massey iteration (entry not valid):
                delta_i <- gamma * delta_(i+1) + delta_0 * theta_i
                if delta_0 != 0 and k >= 0:
                    theta_i <- delta_(i+1)
                    gamma   <- delta_0
                    k       <- -k - 1
                else:
                    theta_i, gamma unchanged
                    k       <- k + 1

    result:     Lambda_j  = delta_(25+j)          j = 0..25
                Omega_h,j = delta_j               j = 0..24
                L = (34 + f - k) / 2

The largest correctable locator has degree 25 (16 erasures and 9 errors), so
the array keeps 26 locator and 25 evaluator coefficients. Each element has two
GF multipliers whose operands are switched between the two kinds of
iteration. Because theta equals delta during the erasure iterations and gamma
is still 1, an erasure iteration is a Berlekamp-Massey step with X in place of
delta_0. The update decision and the broadcast scalars (gamma, delta_0, X) are
registered in copies, one per group of eight elements, to keep the fan-out of
the loop short.

5.3 Decision
------------

The root counter evaluates Lambda at X_i^-1 = alpha^(i-359) for all 360
positions, ``ROOT_PAR`` positions a cycle, and counts the zeros. A codeword
fails when any of the following holds.

a. 2L > 34 + f, which is k < 0 at the end of the iterations.
b. The root count differs from deg(Lambda), the index of the highest non-zero
   of the 26 coefficients.
c. The root count differs from L.

Rule (c) catches a received word whose only non-zero syndrome is S_0. Its
locator is a non-zero constant with L = 1, so it has no roots and degree 0 and
passes rule (b).

5.4 Correction
--------------

In a codeword that passes, each position i with Lambda(X_i^-1) = 0 is
corrected by the error value

::

    e_i = X_i^-34 * Omega_h(X_i^-1) / Lambda_odd(X_i^-1)

where Lambda_odd is the sum of the odd-power terms of Lambda. The factor
X_i^-34 accounts for the high part of Lambda(x)S(x) that RiBM leaves in the
array. It is folded into the preload and step constants of the evaluator's
Chien registers, and the inversionless scaling cancels in the quotient.

A codeword that fails leaves as received, with the uncorrectable flag on all
60 words. A received word that lies within decoding distance of a wrong
codeword has a consistent locator, so it is corrected to that codeword without
a flag. The decoder cannot detect this case.

5.5 Status counts
-----------------

Each decoded codeword reports three figures to the ring node after its last
word. The corrected count is the number of positions with e_i != 0 in a
codeword that passes (0 to 25), and 0 in one that fails. The erasure count is
f (0 to 16), for passing and failing codewords alike. The failed flag is set
by the rules of section 5.3. The counters that accumulate them are described
in the fec_rx interface, section 7.

6 Schedule of one codeword
==========================

The schedule is fixed, so the latency is the same for every codeword,
whatever its erasure count. Cycle 0 of codeword k is the core cycle in which
its last sample is at the ports. The steps are listed below.

=============  =============================================================
Cycle          Step
=============  =============================================================
1              input register
2              slicer decision and reliability registers
3              packer beat with symbols 358 and 359 and buffer word 59
4              last syndrome update and last marker insertion done
5              syndromes held, list copied to the drain register
6 + j          list entry j written (j = 0 to 15)
7 + j          list entry j read
8              solver load, entry 0 at the list bank output
8 + r          solver iteration r (r = 1 to 34, cycles 9 to 42), using
               entry r-1 registered at the end of cycle 7 + r
43             Lambda and Omega_h ready, root counter and Chien start
44 to 63       root count, 18 positions a cycle
67             pass or fail decision registered
68             first word at ``pcs_data`` (latency 68 cycles)
=============  =============================================================

Read-out then takes 360 / ``CHIEN_PAR`` cycles. The word cycles for each
accepted ``CHIEN_PAR`` are given in the fec_rx interface, section 5. At the
product value of 2 the last word leaves in cycle 245, well before the next
codeword's first word, which leaves in cycle 368 or later.

The solver works in cycles 8 to 42 and the Chien and Forney array in cycles
43 to the end of read-out. Both sit behind clock gates whose enable is the
busy signal of the unit ORed with the core reset. The root counter's
coefficient, lane and group registers sit behind a third gate, open from the
start pulse to the last count (cycles 43 to 66) and in reset.

7 Memories
==========

The block holds six single-port macros. Each is reached through a wrapper, and
read data appears after the clock edge that takes the read. Their use is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Macro (size)
     - Count
     - Use
   * - fakeram7_128x64 (16.72 x 21.60 um)
     - 4
     - Symbol banks. Codeword c is written to bank c mod 4, word w at
       address w, one word per five valid cycles, bits [63:60] zero. The bank
       is read once, during the read-out of codeword c, with data registered
       two cycles after the address. An abandoned codeword restarts at word 0
       of the same bank.
   * - fakeram7_64x21 (5.51 x 11.20 um)
     - 2
     - Erasure list banks. Entry j is written to bank j mod 2 in cycle 6 + j
       and read back in cycle 7 + j. The entry address is {c mod 8, j div 2}.

No bank is written and read in the same cycle. A symbol bank is read only
during the read-out of its own codeword, while the next three codewords use
the other banks. In each of cycles 7 to 21 one list bank is written and the
other read.

Each bank is clocked through a clock gate of its own whose enable is the
bank's chip enable, so a bank sees a clock edge only in a cycle that writes or
reads it. A symbol bank is accessed in 120 of every 1,280 cycles (60 writes
and 60 reads per four codeword periods) and a list bank in 16 of every 320.

The kit's model of the 128x64 macro is an empty stub and its 64x21 model ORs a
write into the old word, so the project has its own simulation models of
both. A write stores the data as given, and a cycle with the enable low holds
the read data. Both macros have a typical-only Liberty model, so their timing
is an estimate and carries a 10% derate.

8 Clocks, resets and crossings
==============================

The block has two clock domains. The core domain runs on ``clk`` at 1.0 GHz
and the ring domain on ``ring_clk`` at 100 MHz. The two are asynchronous. The
core tree has nine gated branches, each behind a ``clock_gate`` instance whose
test enable is ``scan_en`` AND ``scan_mode`` (section 9). They are listed below with the reason for each.
The power figures are sign-off's workload run at TT on the release 1.0 layout
(run record of 2026-12-25, power by unit), and the bank figures rest on the
typical-only macro views, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Gated registers
     - Enable
     - Reason
   * - Key-equation solver
     - solver busy or core reset
     - works in cycles 8 to 42 of 320
   * - Chien and Forney array
     - start, evaluation window or core reset
     - works from cycle 43 to the end of read-out
   * - Root counter coefficient, lane and group registers (449)
     - start, running, sums valid, counts valid or core reset
     - works in cycles 43 to 66 of 320, and its registers took 0.6 mW of 47.9 mW
       clocked on every edge
   * - Symbol bank 0 to 3, one gate each
     - the bank's chip enable
     - the clock pin takes 1.345 pJ an edge, 2.69 mW per bank clocked on every
       edge, for 120 accesses in 1,280 cycles
   * - List bank 0 and 1, one gate each
     - the bank's chip enable
     - 2.69 mW per bank clocked on every edge, for 16 accesses in 320 cycles

The other units work on every valid cycle (slicer, packer, marker, syndrome
unit) or are too small for a gate to pay for itself (output packer, decode
control, ring node).

Every flip-flop has a synchronous reset or none, because the scan flip-flops
of the kit have no asynchronous reset. Each reset port passes a ``sync_2ff``
in its own domain, and ``rst_n`` passes a second ``sync_2ff`` in the ring
domain, so the ring node sees the core reset too. The synchronized core reset
is ORed into the enable of the solver, Chien and Forney and root counter gates,
so their registers see the reset. The bank gates do not take the reset,
because the banks have none. A bank's chip enable is low from the second
cycle of a reset, so a bank gets at most one edge, an access already under
way, after the reset arrives. The minimum reset length (40 ns and four ring
clock periods) covers the ring-domain synchronizer of ``rst_n``, the clock
gates and one more edge.

The configuration crosses from the ring into the core by a four-phase request
and acknowledge that is low on both sides when idle. The core applies a new
value only at a codeword start. The counters cross from the core to the ring
by a snapshot that the ring requests continuously, with its own four-phase
handshake. Every crossing signal passes a ``sync_2ff`` or is qualified by one.
In the constraints, the crossings carry a maximum delay of 1.0 ns and no hold
check. The behaviour of each reset, the handshakes and their outcomes at the
ports are specified in the fec_rx interface, sections 3 and 8.

The constraints have three modes, listed below. The clock names are ``clk``
and ``ring_clk`` in each mode.

=========  ==============================  ===========  =============
Mode       Clocks                          scan_en      scan_mode
=========  ==============================  ===========  =============
func       1.0 ns and 10.0 ns              0            0
shift      both 10.0 ns                    1            1
capture    1.0 ns and 10.0 ns              0            1
=========  ==============================  ===========  =============

The clock uncertainty is 30 ps for setup on ``clk``, 200 ps for setup on
``ring_clk`` and 8 ps for hold. Setup is checked at SS, 0.63 V and 100 C, and
hold at SS and FF, each with 5% OCV.

9 Scan
======

After synthesis the flip-flops are swapped to SDFHx1 and stitched into eight
balanced chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, first by
location after global placement. Once the clock tree is built the chains are
stitched again: each takes the leaves of one eighth of the die by x, leaves in
order of clock arrival, latest first, so that a shift path runs from a later
to an earlier clock and needs no hold buffer. Each ``scan_in`` port then
drives a buffer of its own, and each ``scan_out`` port is driven by one, so
that no port meets a flip-flop's pin. A chain that
changes clock domain does so only through a DLLx1 lockup latch, and no chain
ends on the first stage of a synchronizer. In shift mode the tester drives
``clk`` and ``ring_clk`` in phase at 10 ns, so the constraints of that mode time
the two clocks as one synchronous pair, and the lockup latches hold the half
cycle where a chain passes from one to the other.

The test enable of every clock gate is ``scan_en`` AND ``scan_mode``. In shift
both are 1 and every gate is open, so each chain gets an edge in every shift
cycle. In capture ``scan_en`` is 0 and each gate follows its functional
enable, so a stuck-at fault on an enable is seen in the captured state, and
the capture mode's constraints time the enables. In functional operation
``scan_mode`` is 0 and holds the test enable low whatever ``scan_en`` does.
Release 1.1 and earlier used ``scan_mode`` alone, which held every gate open
throughout capture (design review, G6).

In the RTL ``scan_out`` is driven 0 and ``scan_in`` is unused, so that the RTL,
the netlists and the abstract have the same ports. Spare flip-flops (section
12) join no chain.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle of about 2:1, sized from the cell estimate at 46%
starting utilization, where utilization is the area of all instances, macros
included, over the core area. The outline is fixed at RTL freeze from the
synthesized area and does not change afterwards. The units lie west to east in
data-flow order, as placed below.

RTL freeze is declared with the commit that fixes the outline below. From
then on an RTL change needs a reason from a report, a review or a failing
test, named with the change. The outline comes from the synthesis of the
frozen RTL in flow variant base (77,193 cells and the six banks). Its
instances, after the scan swap and with the banks, cover 12,194.6 um2, so
46% starting utilization
gives a core of 26,484 um2, 230.15 x 115.07 um at 2:1. The height is rounded
to the nearest multiple of 2.16 um (8 rows and 45 M4 tracks, so that a bank
flush with the north edge has its pins on tracks), and the width to the
placement site that keeps the area.

=====================  =========================================
Item                   Fixed at RTL freeze
=====================  =========================================
Core                   231.336 x 114.480 um, origin (2.16, 2.16)
Die                    235.656 x 118.800 um, core margin 2.16 um
Starting utilization   46.0%
Aspect, width:height   1.98:1
=====================  =========================================

.. include:: floorplan_units.txt
   :literal:

The map above is drawn from the placed frozen block, one character for each
bin of the die, by the unit that has the most cell area there. The table gives
the middle 80% of each unit's cells in x and y. The slicer bank, packer and
marker lie on the west third next to the sample pins, the solver array spans
the middle, and the root counter, Chien-Forney unit, symbol buffer and output
packer share the east third with the four symbol banks. The ring node lies
under the ring pins on the north edge.

10.2 Macros
-----------

The four symbol banks (B0 to B3) sit flush with the north and south edges in
the east third, two on each edge, so that the Chien array routes between the
pairs and read data reaches the corrector in one short hop. Their pins face
west (orientation R0), with a channel of 8 to 10 um on the pin side for the
wrapper registers and hold buffers. The two list banks (L0, L1) sit on the
south edge beside the marker. Macros keep R0 or MY and are placed on the
placement grid by query. The write bus from the packer crosses the solver
region on M5 and M6. The region of each unit is checked against the placed
density and the congestion map and is moved by the floorplan script.

10.3 Pins
---------

The pins are placed by interface, one edge each, as listed below.

=====  ==================================================================
Edge   Pins
=====  ==================================================================
West   ``rx_sample``, ``rx_valid``, ``rx_cw_start`` (50)
East   ``pcs_data``, ``pcs_valid``, ``pcs_uncorrectable`` (62)
North  ``ring_*`` and ``ring_node_id`` (38)
South  ``clk``, ``rst_n`` (centre), ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out`` (20)
=====  ==================================================================

10.4 Layers and power grid
--------------------------

Signals route on M1 to M7. Every third M7 track over the block is reserved for
the SoC buses. The flow blocks those tracks before global routing, which then
counts them as lost capacity, so M7 enters global routing derated by a third
without a further layer adjustment. M8 and M9 carry the top's grid and are not
used by the block.

The power grid has M1 rails, M5 and M6 straps, straps over the macros down to
their M4 supply pins, and M7 straps on unreserved tracks, which are the block's
supply pins. The top's M8 and M9 grid feeds the M7 straps, so the IR analysis
feeds each M7 strap over its whole length, which stands for an M8 grid that
crosses every strap densely. The M7 straps are centred on tracks 3k+1 (VSS)
and 3k+2 (VDD), next to the reserved tracks at M7 spacing.

11 Sizes and margins
====================

11.1 Area
---------

The area is derived from the planned cell count as follows.

=============================  ==============================  ==============
Item                           Derivation                      Value
=============================  ==============================  ==============
Symbol banks                   4 x 16.72 x 21.60 um2           1,444.6 um2
List banks                     2 x 5.51 x 11.20 um2            123.4 um2
Standard cells after scan      65,000 cells, about 0.13 um2    8,600 um2
                               each
Core area                      (8,600 + 1,568) / 0.46          22,100 um2
Core outline                   2:1 rectangle                   210 x 105 um
=============================  ==============================  ==============

The estimated size of about 52,000 cells did not count the root counter. The
specification's limit on cells allows 1.5 times that figure: at most 78,000
logic cells in the synthesized netlist, buffers and ties not counted. The
outline itself was fixed at RTL freeze from the synthesized area (section
10.1).

11.2 Latency
------------

The latency from the last sample to the first word is the sum of the steps of
section 6, listed below.

=====================================  ========  ==========
Step                                   Cycles    Ends at
=====================================  ========  ==========
Input, slicer, packer                  3         3
Last syndrome and marker update        1         4
Drain, list write, read, solver load   4         8
Solver iterations                      34        42
Root count, Chien, Forney, decision    25        67
Output register                        1         68
Limit                                            70
Margin                                 2
=====================================  ========  ==========

11.3 Solver loop
----------------

The solver iteration is the longest loop. At the slow corner a cycle leaves
1,000 ps less 30 ps of uncertainty, which is 970 ps, and the 5% late derate
reduces that to about 925 ps of path delay. As a rough figure the loop is a
register, one GF multiply (one AND level and a tree of about five XOR levels),
one addition, the update select and the next register, about eight levels,
which leaves about 115 ps per level, register overhead included.

The erasure input takes two such cycles. In the first the list bank's output
passes the bank select to the eight copy registers. In the second the copies
drive their eight elements, which multiply and update as above. The
placed timing replaces these estimates.

11.4 IR drop
------------

The static drop is limited to 2% per rail at the typical corner, which is
14 mV at 0.70 V, at the power of the sustained workload plus 3 mW for each
128x64 bank and 1 mW for each 64x21 bank (14 mW in all). The limit is the
block's share, measured from its M7 supply pins.

11.5 Measured results
---------------------

The measured column is filled in by the runs that produce each figure, at
``CHIEN_PAR`` = 2 and on the frozen RTL: the synthesis and placement of flow
variant base (the runs table in runs/), sign-off run full5 of the routed
block after Vt recovery and slew repair, and the bench's workload run. No
figure is entered before its run. Timing is closed first, and the cells are
then brought to the Vt mix while setup and hold still hold at every corner.

===============================  ==========================  =================
Figure                           Target or plan              Measured
===============================  ==========================  =================
Cells after synthesis            at most 78,000 logic cells  77,215, all cells
Standard-cell area, placed       8,600 um2 (plan)            10,251 um2
Core outline                     about 210 x 105 um          231.336 x 114.480 um
Starting utilization             46%                         46.0%, 44.6% placed
Setup WNS, slow corner, placed   >= 0                        +144 ps (ideal clocks)
Setup WNS, routed, every mode    >= 0                        +31 ps (run full5)
Hold WNS, slow and fast corners  >= 0                        +13 ps (run full5)
SLVT share of cells              at most 28%                 31.5% before, 0.7% after recovery
RVT share of cells               at least 30%                48.4% before, 95.1% after recovery
Static IR drop per rail          at most 2%                  1.66% (run full5)
Cycles per codeword, sustained   at most 320                 320
Latency, cycles                  68 (limit 70), constant     68, constant
TT leakage before Vt recovery    recorded                    0.277 mW of cells, 0.773 mW of banks
TT leakage after Vt recovery     recorded                    0.018 mW of cells, 0.773 mW of banks
===============================  ==========================  =================

12 Spare cells and metal-only changes
=====================================

From release 1.2 the block carries spare cells, so that a late functional fix
can be made in the metal layers alone. Release 1.3 makes one such change, the
erasure candidate rule of section 12.6, on the routed database of release 1.2.

12.1 Count and mix
------------------

The count is sized to the logic, and the mix to the changes that a decoder of
this kind is likely to need. The units of release 1.1 (run full7) hold 71,755
logic cells, besides 2,758 clock tree, repair and scan cells at the top level.
The solver, root counter, Chien and Forney array and syndrome unit are 76% of
them and are mostly XNOR2 and NOR2 of the field multipliers, which a metal fix
cannot rebuild beyond a few bits. The changes that can be foreseen lie in the
control paths of every unit: a compare against a threshold or a length, a
counter bit or a flag, a select between two values, an inversion, and at times
one more register. A 6-bit equality takes six XNOR2, two NAND3 and a NOR2, a
2-to-1 select an AO22 or AOI22, a counter bit an XOR2 and a flip-flop. One
cluster holds the XNOR2 of a whole 6-bit equality, since a compare is the most
likely change and its bits should not come from two clusters.

Each cluster therefore holds the 23 spares below, all RVT, with the two tie
cells that tie their inputs. Gates are x1, the smallest that the flow may
use, since a spare gate drives one or two short nets. The buffer is x4, so
that a patch can drive the loads of an existing control net. RVT keeps the
leakage of unused spares low and adds to the RVT share of section 11.5.

=============  =====  ==========================================
Cell           Count  Use
=============  =====  ==========================================
XNOR2x1        6      equality and compare bits
XOR2x1         1      counter and parity bits
NAND2x1        2      general logic
NOR2x1         2      general logic
NAND3x1        2      AND trees of a compare
NOR3x1         1      AND trees of inverted terms
AOI21x1        1      flag set and clear
OAI21x1        1      flag set and clear
AO22x1         2      2-to-1 select
AOI22x1        1      2-to-1 select, inverted
INVx1          2      polarity
BUFx4f         1      a patch output with many loads
SDFHx1         1      one more register
TIELOx1        1      ties every spare input of the cluster
TIEHIx1        1      a constant 1, output open
=============  =====  ==========================================

There are 42 clusters, 966 spares (1.35% of the logic cells) and 84 tie cells,
1,050 cells in all. Their cell area is 3.35 um2 a cluster, 140.8 um2 in all,
which is 1.4% of the standard-cell area of release 1.1. A cluster's TIELO
drives 56 inputs, about 55 fF. The kit's tie cells carry no capacitance limit,
and a tie net never switches.

12.2 Placement
--------------

The clusters lie on a staggered lattice over the whole core, found by query of
the core box. Five rows lie at heights of 0.1, 0.3, 0.5, 0.7 and 0.9 of the
core. The first, third and fifth rows hold eight clusters at x of 1/16, 3/16
and so on up to 15/16 of the core width. The second and fourth rows hold nine,
at x of 0, 1/8, and so on up to 1 of the width, the two end clusters 3 um
inside the core. A lattice point where its cluster would not fit on rows
moves to the nearest place where it fits. The pin channels west of symbol
banks 1 and 3, where the bank clock gates and wrapper registers sit, are 9 um
wide and hold about 5 um of rows between the keep-outs, too narrow for the
usual cluster of three rows (about 6 um wide). A cluster may therefore also
take a narrow shape of six rows (about 3 um wide), tried beside the usual one
at each step of the search; the nearest place where either fits is taken, the
usual shape first at equal distance. The lattice points on symbol banks 1 and
3 and on the erasure list banks then find room in the channels or beside the
banks with the narrow shape (five clusters on the block of release 1.2).
With the usual shape alone, the two clusters of the symbol banks sat beside
the banks' inner corners, and the logic at the north end of the channel
between banks 2 and 3 was up to 24.7 um from some kinds (run full9). On this core (231.3 x 114.5 um)
neighbouring clusters are 25.6 to 28.9 um apart. No point of the core is more than 16 um from a lattice
point, except along the north and south edges, where the worst is 18.4 um.

The cells of a cluster are laid in three rows (six in the narrow shape),
widest first into the shortest row, around their lattice point, two sites
apart, and legalized by the flow's detailed placement with one free
site on each side of each spare, so that a later route can reach every pin.
No logic cell may be more than 24 um, centre to centre, from a spare of each
kind of the mix. This leaves 8 um over the lattice for the spread of a
cluster and its legalization (5.6 um along the north and south edges). The
spare check of the placed and of the final block measures this distance for
every kind, and fails when one cluster is taken out.

A patch gate 24 um from the logic it joins has up to about 34 um of
Manhattan wire on each side. At the signal wire's 0.032 kOhm and 0.173 fF a
micron, 34 um is 1.1 kOhm and 5.9 fF, and adds 3 to 7 ps of RC delay. The
gate is the larger part. From the kit's slow-corner tables, an x1 RVT gate
driving 34 um takes 58 to 65 ps with a sharp input and 79 to 94 ps at the
110 to 120 ps slew that such a stage hands on. A chain of five such stages at
the full reach therefore costs 330 to 490 ps with the 5% derate, and a tap on
an existing net adds 7 to 15 fF to its driver, 30 to 90 ps on an x1 driver.
A patch takes its spares well inside the reach where its path has little
slack, puts its longest chain beside the existing path rather than in series
with it, and ends in the x4 buffer where it drives many loads. The run of a
change records the slack of the changed paths before and after.

12.3 Ties, clock and test
-------------------------

Every input of a spare gate and of the spare flip-flop (D, SI, SE and CLK) is
tied to the TIELO output of its own cluster. Spare outputs have no net. The
gates, the tie cells and the tie nets are dont_touch, so that no repair,
resizing or buffering touches them. The spare flip-flop is not dont_touch,
because the tree builder stops on a dont_touch register (ODB-0370). Its clock
is tied low, so it is not a sink of any clock, and it is left out of the scan
chains. A change that uses it connects its clock to the nearest leaf net of
its domain and its scan pins into a chain, in metal.

Every flow step finds the spares by their names, ``spare_<cluster>_<kind>_<n>``
and ``spare_<cluster>_tielo`` or ``_tiehi``, never by a list. The scan stitch
and the stitch after the tree skip them, the Vt recovery and the slew repair
leave them as placed, and the hold repair cannot reach them. Their padding is
set again before every later legalization, since the legalizer keeps it only
for one session, and the distance check runs on the final database as well as
on the placed one.

The spares count in the cell counts, the standard-cell area and the Vt mix,
which are given with and without them. The Vt limits must hold on both
figures, so that 1,050 RVT cells cannot hide a miss of the logic. Their
leakage is in the power figure, about 0.1 uW at TT, and their inputs never
switch.

12.4 A metal-only change
------------------------

A change is first made in the RTL, the testbench and the reference model, as
patches applied to copies of the frozen files, so that the frozen files still
rebuild the base release. The patched RTL is synthesized, and the change is
then made on the base release's final database by a script of its own (a flow
variant), which proceeds as follows:

1. It finds the logic to change by function, not by name. Register names hold
   from synthesis to layout, gate and net names do not. The script starts
   from the registers that feed the changed logic and from the loads that it
   drives, and picks the existing nets whose values equal the RTL signals
   that the patch needs, by simulating the unit's gates with every feeding
   register random and independent, so that cases such as a first symbol
   with a pending threshold unlike the active one are driven. A signal that
   no net carries is built from spares too, and counted in the patch.
2. It builds the patch from spares only. For each patch gate it takes the free
   spare of that kind nearest to the centre of the pins that the gate joins,
   and stays within the reach of section 12.2.
3. It clears dont_touch on the used spares and their tie nets, disconnects
   the used inputs from the tie net, connects the patch and sets dont_touch
   again. No cell is added, removed, moved or resized.
4. It destroys the wires of the touched nets only, and routes them again on
   M2 to M6 with the rest of the block held in place, so that the base
   layers, the other nets' wires and every M7 shape (the straps and the
   reserved tracks) stay unchanged. The frozen comparison holds M7, and the
   reserved-track check of the routed block runs on the changed database too.
   The other nets are held as special wires, against which the router checks
   no corner spacing, so the routed wires are spliced into the database and
   checked with the router's rules there, beside the start in the same box;
   a marker that the start lacks gets a keep-out box in the next routing
   session, and a held net whose marker comes back is routed too.
5. It writes the database, the GDS and the views, and the change is signed off
   by its own configuration: equivalence against the synthesis of the patched
   RTL, the patched bench, coverage and mutants on the patched RTL, timing in
   every mode and corner, and a frozen comparison with the base release that
   allows no added cell and no change below the metal.

12.5 Release 1.2
----------------

Release 1.2 is release 1.1 with the spares of this section and the clock gates'
test enable of section 9. Its function is unchanged.

12.6 Release 1.3: erasure candidate rule
----------------------------------------

In release 1.3 a symbol is a candidate when E = 1 and its reliability is at or
below T. T = 0 then erases symbols of reliability 0, T = 63 makes every symbol
a candidate (the list still keeps the 16 of lowest reliability), and E = 0
erases none. The reset value of CONFIG stays 0x88. Releases up to 1.2 keep the
rule of section 4 (strictly below T).

The synthesized marker has no single net for either candidate: the list
logic reads 35 nets inside the two compares as well as their outputs, so a
patch at the candidates would not cover every use. The change is therefore
made at bit 0 of the compares' inputs, where it is exact. The compares are fed
a threshold T' with bit 0 set and reliabilities r' with bit 0 cleared when T
is odd. For an even T, r < T' is r < T + 1, which is r <= T. For an odd T
(63 included), T' = T and r' is even, so r' < T exactly when r <= T. The
selected threshold's bit 0 and each lane's r' take an AOI22 and an AO22 for
the select and a NOR2 for each lane, and ten existing pins move to them or
to a constant. A spare INVx1 makes ``sym_first`` from its register's own
output, since the existing copy drives 33 loads and made the select 44 ps
late, and the constant 1 comes from a spare INVx1 whose input stays on the
tie net: sign-off counts a spare as an added cell once a pin of it is
connected, and the TIEHI has none before the change. The next state of the active threshold
register keeps its old function through the AO22. Equivalence against the
synthesis of the patched RTL proves the change, and the patched bench tests
it.
