================
fec_rx interface
================

1 Overview
==========

fec_rx receives the equalized samples of one PHY port from the DSP on its west
edge and sends corrected RS(360,326) symbols to the PCS on its east edge. A
16-bit configuration ring on its north edge carries the erasure settings in and
the decoder counters out. The PHY has four instances on one ring, told apart by
a static node number.

This document specifies what is seen at the ports and registers. The slicer,
the symbol mapping, the erasure marking and the decoding rules that give the
symbol values are specified in the fec_rx specification, sections 3 to 5.

2 Ports
=======

The ports are listed below. Input and output delays are given as the maximum
of the external path, the minimum being 0. Every output is driven straight
from a flip-flop.

=====================  ===  =====  =====  ============  ==============
Port                   Dir  Width  Edge   Clock         Timing and use
=====================  ===  =====  =====  ============  ==============
``clk``                in   1      south  clock         core clock, 1.000 ns
``rst_n``              in   1      south  none          core reset, active low, asynchronous, low for at least 40 ns and four ring clock periods
``rx_sample``          in   48     west   ``clk``       0.40 ns input delay, lane n in bits [8n+7:8n], lane 0 earliest
``rx_valid``           in   1      west   ``clk``       0.40 ns input delay, the lanes carry samples
``rx_cw_start``        in   1      west   ``clk``       0.40 ns input delay, read only when ``rx_valid`` = 1
``pcs_data``           out  60     east   ``clk``       0.45 ns output delay, symbol s in bits [10s+9:10s]
``pcs_valid``          out  1      east   ``clk``       0.45 ns output delay
``pcs_uncorrectable``  out  1      east   ``clk``       0.45 ns output delay
``ring_clk``           in   1      north  clock         ring clock, 10.0 ns, asynchronous to ``clk``
``ring_rst_n``         in   1      north  none          ring reset, active low, asynchronous, low for at least 40 ns and four ring clock periods
``ring_node_id``       in   2      north  ``ring_clk``  static node number tied off by the SoC, timed as a 5 ns input
``ring_in``            in   16     north  ``ring_clk``  5 ns input delay
``ring_in_valid``      in   1      north  ``ring_clk``  5 ns input delay
``ring_out``           out  16     north  ``ring_clk``  5 ns output delay, output register without reset
``ring_out_valid``     out  1      north  ``ring_clk``  5 ns output delay, output register without reset
``scan_en``            in   1      south  none          constant in each mode
``scan_mode``          in   1      south  none          constant in each mode
``scan_in``            in   8      south  shift         5 ns input delay, scan shift only
``scan_out``           out  8      south  shift         5 ns output delay, scan shift only
=====================  ===  =====  =====  ============  ==============

In functional operation ``scan_en`` and ``scan_mode`` must be held at 0, and
``scan_out`` carries no information. Before scan insertion ``scan_out`` is 0.
The block does not detect either input being high outside the scan modes, and
its outputs are then not specified:

* ``scan_en`` = 1 turns every scan flip-flop into a shift register stage, so
  every register of the block is undefined. With ``scan_mode`` also at 1 it
  holds every clock gate open.
* ``scan_mode`` = 1 alone changes no clock gate from release 1.2 on, since the
  gates' test enable is ``scan_en`` AND ``scan_mode``. Up to release 1.1 it
  held every clock gate open, so the registers of the key-equation solver and
  the Chien-Forney unit loaded in every cycle, and words, flags and counter
  figures of codewords in those units were not defined.

After either input has been high in functional operation, a core reset and a
ring reset with both inputs at 0 return the block to the state of section 3.2.

3 Clocks and resets
===================

3.1 Clocks
----------

``clk`` and ``ring_clk`` are asynchronous to each other. Every reset is
synchronous inside the block, so both clocks must run while either reset is
asserted. Outside reset either clock may stop. The 1 us bounds of section 8
count only time in which both clocks run.

3.2 Reset of each domain
------------------------

``rst_n`` resets the core domain, and ``ring_rst_n`` resets the ring domain.
Each may be asserted at any time, alone or together with the other. The ring
domain sees ``rst_n`` through a synchronizer of its own, called the ring view
of the core reset below. The effect of each reset is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset (``rst_n``)
     - Ring reset (``ring_rst_n``)
   * - Slicer levels, framing, syndromes, erasure list, decoder
     - Cleared. ``rx_*`` are ignored
     - Unaffected
   * - ``pcs_*`` outputs
     - 0 until the first word of a codeword that starts after the release
     - Unaffected
   * - Core configuration (pending and active)
     - T = 8, E = 1, then the ring's CONFIG once the ring has sent it again
     - Kept until the ring sends 0x88 again after the release
   * - Core counters
     - 0
     - Keep counting
   * - CONFIG register
     - Kept, and sent to the core again after the release
     - 0x88
   * - Ring copies of the counters and capture registers
     - 0 while the ring view of the core reset is active
     - 0
   * - Ring requests
     - Acted on. Counter byte 0 reads 0, bytes 1 to 3 are not served
       (section 7.3), CONFIG writes are stored
     - Forwarded unchanged, not acted on
   * - Configuration handshake
     - Core half cleared. The ring drops its request and marks a resend
     - Ring half cleared. The core completes its half
   * - Counter snapshot
     - Aborted, restarted after the release
     - Ring half cleared, restarted after the release

3.3 Reset timing
----------------

Each reset must be held low for at least 40 ns and for at least four ring
clock periods. A shorter pulse can reach one synchronizer and miss another, and is
not allowed.

Each reset passes two flip-flops in the clock of the domain. For a change of
a reset port, let E1 be the first edge of that clock that captures the new
level (setup met), and E2 and E3 the two edges after it. The rules at the ports
are listed below. A cycle is named by the edge that ends it, so the port values
sampled at E3 are those present between E2 and E3.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Rule
   * - ``rst_n`` falls
     - The synchronized reset is active from E2 of ``clk``. Every core
       register takes its reset value at E3. ``pcs_valid``, ``pcs_data`` and
       ``pcs_uncorrectable`` are 0 from E3 on, so a word launched at E2 can
       still appear. Port values sampled at E3 and later are ignored.
   * - ``rst_n`` rises
     - The synchronized reset is active up to E2 of ``clk``. Port values
       sampled at E3 are the first accepted, so a valid cycle with
       ``rx_cw_start`` = 1 sampled at E3 starts a codeword.
   * - ``rst_n``, ring view
     - The same rules apply on ``ring_clk`` edges. Counter reads sampled at
       E3 of the fall and later return 0 in byte 0 and leave bytes 1 to 3 not
       served (section 7.3), and every capture is cleared at E3. From E3 after
       the rise, reads are served again, and the ring sends CONFIG again and
       restarts the snapshots.
   * - ``ring_rst_n`` falls
     - The ring reset is active from E2 of ``ring_clk``. A word sampled at E2
       is still acted on. Words sampled at E3 and later are forwarded
       unchanged, and the ring registers take their reset values at E3.
   * - ``ring_rst_n`` rises
     - The ring reset is active up to E2 of ``ring_clk``. The word sampled at
       E3 is the first that the node acts on. Earlier words are forwarded
       unchanged.

At the minimum length every synchronizer holds its reset active for at least
three cycles of its clock, which clears the handshakes and the registers behind
the clock gates. ``pcs_valid``, ``pcs_uncorrectable`` and ``pcs_data`` are
known (0) from E3 of ``clk`` after a fall of ``rst_n``. ``ring_out`` and
``ring_out_valid`` have no reset and are known one ring cycle after ``ring_in``
and ``ring_in_valid`` are.

4 Input stream
==============

4.1 Samples
-----------

In each cycle with ``rx_valid`` = 1, ``rx_sample`` carries six 8-bit samples,
lane 0 first in time. In the product ``rx_valid`` is high 15 cycles in 16, but
the block counts valid cycles only and accepts any pattern, including
``rx_valid`` high in every cycle. A cycle with ``rx_valid`` = 0 has no effect.
Every valid cycle adapts the slicer levels, whether or not a codeword is open.

4.2 Codeword framing
--------------------

A codeword starts in a valid cycle with ``rx_cw_start`` = 1. That cycle is
valid cycle v = 0 of the codeword, which holds valid cycles 0 to 299, or 1,800
samples with sample s = 6v + n in lane n of valid cycle v. Cycle 0 of the
codeword, the reference of section 5, is the cycle in which valid cycle 299 is
at the ports. After valid cycle 299 the codeword is complete, and the next one
needs a new marker. Valid cycles while no codeword is open are not decoded.

A marker in a valid cycle while a codeword is open (valid cycles 1 to 299
would be next) abandons the open codeword and starts a new one in the same
cycle. The abandoned codeword gives no output word and adds nothing to the
counters. A codeword that is already complete is decoded and sent normally,
whatever markers follow it. ``rx_cw_start`` in a cycle with ``rx_valid`` = 0
is ignored.

4.3 Symbols
-----------

Symbol i (0 to 359) of a codeword is made of samples 5i to 5i+4, sample 5i in
the most significant bits, after slicing and Gray decoding as specified in the
fec_rx specification, section 3. Symbol 0 is the highest-degree coefficient of
the received polynomial. The code is RS(360,326) over GF(2^10) with
p(x) = x^10 + x^3 + 1 and generator roots alpha^0 to alpha^33.

5 Output stream
===============

5.1 Words
---------

Each complete codeword gives 60 words, word 0 first, in the order in which
the codewords completed. Word w holds symbols 6w to 6w+5, symbol 6w+s in bits
[10s+9:10s] of ``pcs_data``. ``pcs_data`` and ``pcs_uncorrectable`` are 0 in
every cycle with ``pcs_valid`` = 0.

In a codeword that passes, the words carry the corrected symbols and
``pcs_uncorrectable`` = 0. In a codeword that fails by the rules of the fec_rx
specification, section 5.3, all 60 words carry the received symbols and
``pcs_uncorrectable`` = 1 on every word. The timing is the same in both cases.

5.2 Timing
----------

Word 0 of a codeword is at the ports in cycle 68 after cycle 0 of the
codeword, whatever its erasure count or outcome. The later words follow in a
fixed pattern set by the parameter ``CHIEN_PAR``, as listed below. ``pcs_valid``
is high only in these 60 cycles of each codeword. The block is built with
``CHIEN_PAR`` = 2, the value that the fec_rx specification, section 2.1,
derives from the first synthesis. The RTL also accepts 3 and 4.

===========  ====================  ===================  ==========  ==========
CHIEN_PAR    Cycle of word w       Gap between words    Last word   Counters
===========  ====================  ===================  ==========  ==========
2 (product)  68 + 3w               3                    245         246
3            68 + 2w               2                    186         187
4            68 + floor(3w / 2)    1, 2, 1, 2, ...      156         157
===========  ====================  ===================  ==========  ==========

The counter column gives the cycle in which the core counters add the
codeword's figures. Codewords complete at least 300 cycles apart, so the words
of two codewords never interleave.

6 Ring protocol
===============

6.1 Words
---------

A ring word is 16 bits, qualified by ``ring_in_valid``, with the fields listed
below.

=======  ========  ===================================================
Bits     Field     Values
=======  ========  ===================================================
[15:14]  op        00 idle, 01 write request, 10 read request,
                   11 response
[13:12]  node      node number of the addressed instance
[11:8]   address   register address (section 7)
[7:0]    data      write data, or the register value in a response
=======  ========  ===================================================

6.2 Node behaviour
------------------

The node registers every word and sends it on one ring cycle later, so
``ring_out`` and ``ring_out_valid`` in ring cycle n+1 carry the word taken
from ``ring_in`` and ``ring_in_valid`` in cycle n. This holds in every cycle,
in ring reset too.

The node acts on a word only when ``ring_in_valid`` = 1, op is 01 or 10, the
node field equals ``ring_node_id``, the ring domain is not in reset, and the
word is not a counter byte 1 to 3 read without a valid capture (section 7.3). It
then sends the word on with op = 11 and the data field replaced by the
register's value, after the write for a write request. The node and address
fields are never changed. Every other word is sent on unchanged, including
idle words, invalid words, responses and requests for other nodes.

A request is answered in its own slot, one ring cycle after it arrived. The
node never waits and never holds a word back, so a master can send a word in
every ring cycle and have any number of words in flight.

6.3 Four instances
------------------

The SoC ties ``ring_node_id`` of the four instances to 0, 1, 2 and 3 and
chains ``ring_out`` of each instance to ``ring_in`` of the next. Each instance
adds one ring cycle, so a word returns to the master four ring cycles after it
left, plus the master's own registers. A request is answered by the instance
whose node number it carries, wherever it sits on the chain, and the response
passes the other instances unchanged, whether they are in reset or not. A
request whose instance is in ring reset, and a counter byte 1 to 3 read
without a valid capture, return with op still 01 or 10, which tells the master
that the request was not served. The node numbers must differ. With
two equal numbers only the first instance on the chain would act.

7 Registers
===========

7.1 Register map
----------------

Each instance has 16 byte-wide registers, listed below.

=========  ==================  ========  =======  ===========================
Address    Name                Access    Reset    Content
=========  ==================  ========  =======  ===========================
0x0        CONFIG              rw        0x88     erasure enable and threshold
0x1 - 0x3  reserved            ro        0x00     reads 0
0x4 - 0x7  CORRECTED byte 0-3  ro        0x00     corrected symbols
0x8 - 0xB  ERASURES byte 0-3   ro        0x00     erasures in decoded codewords
0xC - 0xF  FAILED byte 0-3     ro        0x00     failed codewords
=========  ==================  ========  =======  ===========================

A write to a read-only or reserved address changes no configuration or
counter register and is answered like a read of that address, and a write to
byte 0 of a counter captures like a read (section 7.3).

7.2 CONFIG
----------

The fields of CONFIG are listed below.

======  ===============  ======  ==========================================
Bits    Field            Reset   Use
======  ===============  ======  ==========================================
[7]     erasure enable   1       1 marks erasures
[6]     reserved         0       reads 0, a written 1 is stored as 0
[5:0]   threshold        8       a symbol with reliability at or below it
                                 is a candidate (up to release 1.2: below
                                 it)
======  ===============  ======  ==========================================

With the enable at 0 no symbol is erased. From release 1.3, a threshold of 0
erases symbols of reliability 0, and a threshold of 63 makes every symbol a
candidate, of which the list keeps the 16 least reliable. Up to release 1.2 a
threshold of 0 erases no symbol. The reset value is 0x88 in every release. The
value is applied to the core as described in section 8.1.

7.3 Counters
------------

The three counters are 32 bits wide and wrap. Each decoded codeword adds its
figures once, in the cycle given in section 5.2. CORRECTED adds the number of
symbols changed (0 to 25, and 0 for a failed codeword). ERASURES adds the
erasure count f (0 to 16) of every decoded codeword, failed ones included.
FAILED adds 1 for a failed codeword. Abandoned codewords and codewords cut by
a core reset add nothing.

Reads are answered from copies of the counters in the ring domain. A read of
byte 0 of a counter (0x4, 0x8 or 0xC) captures all 32 bits of that counter's
copy into its own capture register, marks that capture valid and returns
byte 0. A read of byte 1, 2 or 3 returns that byte of the capture register, so
a master reads byte 0 first and then bytes 1 to 3 to get one consistent value.
The capture registers are cleared, and every capture is marked not valid, by
the ring reset and by the ring view of the core reset (section 3.3 gives the
edges). While the ring view of the core reset is active no capture is valid.

A read of byte 1, 2 or 3 whose capture is not valid is not served: the word
goes on unchanged, with op still 10 (01 for a write to that address), like a
request in ring reset. A reset between the byte 0 read and a byte 1 to 3 read
therefore never returns bytes of two different values. The master tells the
unserved word by its op and starts the read again at byte 0. Byte 1 to 3 reads
repeated after one byte 0 read return the same capture.

8 Crossings
===========

8.1 Configuration
-----------------

The ring sends CONFIG to the core by a four-phase request and acknowledge. The
core copies the value into its pending configuration, and the erasure marker
takes the pending value as its active value at the first symbol of each
codeword. A configuration write therefore takes effect at the next codeword
start after the handshake has delivered it, never within a codeword.

For a testbench the timing is bounded as follows. A codeword that starts
before the write request reaches the node uses an older value. A codeword
whose start marker comes 1 us or more after the write request reached the node
uses the new value. A codeword that starts in between uses one or the other.
After a reset the same bound applies to the value that the ring reads back,
counted from E3 of ``ring_clk`` after the release of the later reset, the ring
view of ``rst_n`` included.

8.2 Counter snapshot
--------------------

The ring requests snapshots continuously. The core copies its three counters
into a hold register in one core cycle, and the ring then copies the hold
register into its counter copies. A read returns a value that the counter held
at one instant no more than 1 us before the read request reached the node,
except after a reset (section 9). The three counters of one snapshot belong to
the same core cycle, but each byte-0 read captures the copy current at that
read.

The core copies its counters into the hold register only outside the core
reset. The hold register therefore keeps its value from the acknowledge until
the ring drops the request, also when a core reset clears the acknowledge in
between, so the ring never copies a hold register that is changing.

9 Outcome of colliding requests
===============================

The outcome of each case in which requests can meet on one register or
resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - CONFIG write during a counter snapshot
     - Independent. The write and the snapshot use different registers and
       handshakes.
   * - Two or more CONFIG writes within one transfer
     - The open transfer completes with the value that it carries. The last
       written value is then sent. Codewords that start in between may use
       the intermediate value. The final value is always the last written.
   * - CONFIG write followed by a CONFIG read
     - The read returns the written value at once, before the core has it.
   * - CONFIG write while a codeword is open
     - The open codeword keeps its active value. The new value applies from
       a later codeword start (section 8.1).
   * - Core reset during a configuration transfer
     - The core returns to T = 8, E = 1. The ring drops the request and sends
       CONFIG again after the release, so the core ends with the value that
       the ring reads back.
   * - Ring reset during a configuration transfer
     - CONFIG returns to 0x88. The core keeps its pending value, completes its
       half of the handshake and receives 0x88 after the release.
   * - CONFIG write while the ring view of the core reset is active
     - CONFIG is stored and answered normally, and is sent to the core after
       the release.
   * - Counter read while the counter updates
     - The read returns the value before or after the update, never a mix of
       the two, because all 32 bits are captured in one ring cycle.
   * - Counter read during a core reset
     - Byte 0 reads 0 and bytes 1 to 3 are not served in reads sampled at E3
       of the ring view of the fall and later. After E3 of the ring view of
       the rise, a read from byte 0 returns 0 in every byte until a codeword
       decoded after the release is counted.
   * - Core reset or ring reset between a byte 0 read and a byte 1 to 3 read
     - The reset clears the capture and marks it not valid. The byte 1 to 3
       read is not served (op unchanged), and the master starts again at
       byte 0. No read returns bytes of two different values.
   * - Core reset while the ring copies the snapshot
     - The hold register does not change in the core reset, so the copy is
       the value captured before it. The ring view of the reset then clears
       the copies.
   * - Counter read soon after a ring reset alone
     - Bytes read 0 until the first snapshot after the release has arrived,
       within 1 us. Reads then return the core counters, which kept counting
       through the ring reset.
   * - Request during a ring reset
     - Forwarded unchanged and not acted on.
   * - Request in the first ring cycle after a ring reset
     - Acted on (section 3.3).
   * - Early codeword-start marker
     - The open codeword is abandoned without output or count, and a new
       codeword starts in the marker cycle. A complete codeword is not
       affected.
   * - Core reset during read-out
     - No further word of that codeword appears after E3 of the fall. The
       next word is word 0 of a codeword that starts after the release.
       Nothing is counted for the codeword that was cut.
   * - Ring reset during read-out
     - The output is not affected.
   * - Valid cycle in the first cycle after a core reset
     - Accepted. With ``rx_cw_start`` = 1 it starts a codeword.
   * - Both resets together
     - Each domain behaves as under its own reset. After both releases the
       core runs with T = 8, E = 1 and the counters read 0.

10 Scan
=======

The modes are set by ``scan_en`` and ``scan_mode`` as listed below.

=========  =========  ===========  ============================================
Mode       scan_en    scan_mode    Use
=========  =========  ===========  ============================================
func       0          0            functional operation
shift      1          1            both clocks at 10 ns, eight chains
capture    0          1            clocks at their functional periods, clock
                                   gates follow their enables (up to
                                   release 1.1: held open)
=========  =========  ===========  ============================================
