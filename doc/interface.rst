Interface of trig_slice
=======================

``trig_slice`` takes one 100GBASE-R port as four RS(544,514) FEC lanes, corrects each
codeword in ``rs_decoder``, rebuilds the 66-bit blocks and raises a strobe when a block
sequence or an FEC event matches. This document gives what is seen at the ports and in the
registers, fully enough to verify the block from. Sizes and the floorplan are in the
specification.

Ports
-----

Every input port drives a register directly and every output comes straight from a
register. Signals named ``*_n`` are active low.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - none
     - core reset, asynchronous, passes a two-stage synchronizer
   * - ``lane_data[127:0]``
     - in
     - ``clk``
     - FEC lane words, lane ``l`` on bits ``32l+31`` to ``32l``
   * - ``lane_valid[3:0]``
     - in
     - ``clk``
     - lane ``l`` carries a word in this cycle
   * - ``trig_strobe``
     - out
     - ``clk``
     - block trigger, one cycle high per match
   * - ``trig_stamp[15:0]``
     - out
     - ``clk``
     - codeword number of the block that completed the sequence
   * - ``trig_block[6:0]``
     - out
     - ``clk``
     - index of that block within its codeword (0 to 79)
   * - ``trig_cause[0]``
     - out
     - ``clk``
     - 1 when the block came from the raw (uncorrected) stream
   * - ``trig_fec_strobe``
     - out
     - ``clk``
     - FEC-event trigger, one cycle high per event
   * - ``trig_fec_stamp[15:0]``
     - out
     - ``clk``
     - codeword number of the event
   * - ``trig_fec_cause[1:0]``
     - out
     - ``clk``
     - bit 0 corrected-symbol count at threshold, bit 1 uncorrectable
   * - ``trig_fec_count[4:0]``
     - out
     - ``clk``
     - symbols corrected in the codeword
   * - ``axi_clk``
     - in
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges on every other ``clk`` edge
   * - ``axi_aresetn``
     - in
     - ``axi_clk``
     - AXI reset, synchronous
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - ``axi_clk``
     - AXI4-Lite slave, 16-bit address (``awaddr``, ``araddr``), 32-bit data, ``wstrb[3:0]``, 2-bit responses
   * - ``dec_iso_en``
     - in
     - ``clk``
     - closes the clamps on every ``rs_decoder`` output
   * - ``dec_rst_n``
     - in
     - ``clk``
     - decoder reset, synchronous
   * - ``dec_rail_good``
     - in
     - ``clk``
     - the VDD_DEC rail is up
   * - ``scan_en``, ``test_mode``
     - in
     - none
     - scan shift enable and test mode, static in functional use (both 0)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift clock
     - scan chains, of which chains 4 to 7 run through ``rs_decoder``, with ``scan_out`` defined in shift only

The AXI4-Lite ports are ``axi_awaddr[15:0]``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_araddr[15:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``.
There are no protection inputs.

Lane input format
-----------------

A codeword has 544 ten-bit symbols, numbered 0 to 543 in transmit order. Symbols 0 to 513
carry the message and 514 to 543 the parity. Message bit ``n`` (0 to 5139) is bit ``n mod
10`` of symbol ``n div 10``. The codeword polynomial is ``c(x) = sum c_k x^(543-k)`` over
GF(2^10) with the field polynomial x^10 + x^3 + 1, and the generator has the roots alpha^0
to alpha^29 (alpha = x).

FEC lane ``l`` carries the symbols ``k`` with ``k mod 4 = l`` in increasing order, each
least significant bit first, and the codewords follow one another without a gap. A lane
therefore carries 136 symbols, 1,360 bits, of each codeword. The lane's bits are packed
into words in order, the earliest in bit 0. The bit position of a codeword boundary within
a word is arbitrary and found by the alignment-marker lock.

A word is taken whenever its ``lane_valid`` bit is high. The line rate is 26.5625 Gb/s a
lane against 36 Gb/s that the port accepts, so valid is high in about 74% of cycles, in
any pattern. Each lane's words keep to a schedule at the line rate, which they may run
ahead of but never fall behind. The schedules of the four lanes may be skewed against each
other by at most 150 words (4,800 bits, 180.7 ns at the line rate), the skew limit. A lane
may run ahead of its schedule by at most 40 words, its lead, which the deskew FIFO absorbs
at the skew limit (specification, section "Memories"). While ``AM_SPACING`` is below 10
the lead is smaller (section "Alignment markers").

Alignment markers
-----------------

Every ``AM_SPACING``-th codeword carries the marker group in its first 1,285 message bits.
The group holds twenty 64-bit markers followed by five zero bits. Marker ``m`` fills
message bits ``64m`` to ``64m+63``, as eight bytes, each least significant bit first:
``M0, M1, M2, 0x00, ~M0, ~M1, ~M2, 0xFF``.

.. list-table::
   :header-rows: 1

   * - m
     - M0 M1 M2
     - m
     - M0 M1 M2
   * - 0
     - C1 68 21
     - 10
     - FD 6C 99
   * - 1
     - 9D 71 8E
     - 11
     - B9 91 55
   * - 2
     - 59 4B E8
     - 12
     - 5C B9 B2
   * - 3
     - 4D 95 7B
     - 13
     - 1A F8 BD
   * - 4
     - F5 07 09
     - 14
     - 83 C7 CA
   * - 5
     - DD 14 C2
     - 15
     - 35 36 CD
   * - 6
     - 9A 4A 26
     - 16
     - C4 31 4C
   * - 7
     - 7B 45 66
     - 17
     - AD D6 B7
   * - 8
     - A0 24 76
     - 18
     - 5F 66 2A
   * - 9
     - 68 C9 FB
     - 19
     - C0 F0 E5

The lock pattern of lane ``l`` is the first 32 bits that the lane carries of a marker
codeword. Each lane is locked on its own:

* In hunt, the pattern is compared at every bit position of the stream. A match moves the
  lane to confirm.
* In confirm, the pattern must match again exactly ``AM_SPACING`` x 1,360 bits later. A
  match locks the lane, a mismatch returns it to hunt.
* When locked, the pattern is checked at every expected position. Three mismatches in a row
  return the lane to hunt. A single mismatch keeps the lock.

A lane also returns to hunt when ``AM_SPACING`` is written, when BIST runs and while
``rst_n`` is low. ``AM_SPACING`` must be at least 8. Deskew measures half a marker period as
``AM_SPACING/2`` codewords, rounded down (section "Deskew and beats"), which is 170 words at
8 and 9 and at least 212.5 words from 10 on. The skew limit and the lead together must stay
below it, so the lead is cut to 19 words while ``AM_SPACING`` is 8 or 9, and the full lead
holds from 10 on. A lane locks one marker period after the first marker whose lock pattern
it receives whole after it returned to hunt. Symbol errors in the first 16 symbols of a
marker codeword can break the pattern and delay the lock by a period.

Deskew and beats
----------------

Deskew takes lane 0 as its reference. When all four lanes are locked, it waits until lane 0
is in the middle of a marker period (``AM_SPACING/2`` codewords after its marker), and every
lane then starts to store at its next marker. The skew and the lead together stay below half
a marker period, so the four FIFOs start on the same codeword. That codeword is numbered 0,
and the number grows by one per codeword, modulo 2^16. A codeword is sent on as soon as
every lane holds all 136 of its symbols, as 55 beats in 55 consecutive cycles. Beat 0 leaves
5 cycles after the lane word that completes the codeword on the last lane is on
``lane_data``, or right after the previous codeword's last beat when that is later. Idle
cycles therefore fall only between codewords. A beat carries ten symbols (symbols ``10b`` to
``10b+9`` in beat ``b``); the last beat carries symbols 540 to 543 and zeros.

When a lane loses lock, or a FIFO would overflow because the skew or the lead exceeds its
limit, the codeword being sent is finished, no further codeword is sent, the sticky status
bit ``DESKEW_ERROR`` is set for an overflow, and deskew starts again once all lanes are
locked. Codeword numbers restart at 0.

Decoding
--------

``rs_decoder`` computes the 30 syndromes ``S_j = c(alpha^j)``, solves the key equation with
the reformulated inversionless Berlekamp-Massey algorithm (30 iterations), searches the
locator's roots over all 544 positions and corrects each root's symbol by the Forney value.
The solver gives the locator ``Lambda_i`` (i = 0 to 15) and the evaluator ``Omega_i`` (i = 0
to 14). Symbol ``k`` is a root when ``Lambda(z) = 0`` for ``z = alpha^(k-543)``, and its error
value is ``z^30 Omega(z) / Lambda_odd(z)``, where ``Lambda_odd`` keeps the odd terms of the
locator. The factor ``z^30`` appears because this evaluator is the part of ``Lambda(x) S(x)``
from x^30 to x^44. Where the denominator is zero the error value is zero, and the root still
counts.

A codeword is uncorrectable when the number of roots found differs from the locator's
degree. The decision is known only after the search has covered every position, which is
after the codeword's message beats have left the decoder. The corrections that the search
found are applied regardless, and the uncorrectable event follows with the codeword's
number. Every block strobe carries the codeword number, so a match from a codeword that is
later reported uncorrectable can be discarded. Capture entries of that codeword that are
written after its event reaches the capture buffer carry the uncorrectable mark.

The decoder decodes, delivers and reports only a codeword that it received whole, from
its first to its last beat in 55 consecutive cycles after its reset ended. A partial or cut
codeword gives no output beat and no event.

Every beat waits a fixed time in the decoder, independent of the number of errors, and the
FEC event of a codeword leaves at a fixed time after its last corrected beat.

Transcoder
----------

The message of each codeword is cut into 257-bit blocks, block ``g`` holding message bits
``257g`` to ``257g+256`` (``g`` = 0 to 19). In a marker codeword blocks 0 to 4 hold the
marker group and are dropped unread. The bits of all other blocks form one continuous
stream that is descrambled by x^58 + x^39 + 1 (``d[n] = s[n] xor s[n-39] xor s[n-58]``).
The descrambled block is then turned back into four 66-bit blocks:

* Header bit 0 set: four data blocks. Block ``i`` is sync header ``01`` (in transmit order)
  and payload bits ``64i+1`` to ``64i+64``.
* Header bit 0 clear: bits 1 to 4 flag each block ``i`` as data (1) or control (0). The
  remaining 252 bits are the four payloads in order, with bits 4 to 7 (the upper half of
  the type field) of the first control block left out. They are rebuilt from its lower
  half by the table below, and are 0 for any other lower half. Control blocks get sync
  header ``10``. When all four flags are set, which only corrupt data can give, the payloads
  are read from bit 5 and the four missing bits are 0.

.. list-table::
   :header-rows: 1

   * - lower half
     - E
     - 8
     - B
     - 7
     - 9
     - A
     - 4
     - C
     - 2
     - 1
     - F
   * - type
     - 1E
     - 78
     - 4B
     - 87
     - 99
     - AA
     - B4
     - CC
     - D2
     - E1
     - FF

A 66-bit block is stored as ``b[65:0]`` in transmit order: ``b[1:0]`` is the sync header
(``b[1:0] = 2'b10`` for data, ``2'b01`` for control) and ``b[65:2]`` the payload, ``b[2]``
first. The 66-bit block ``4g+i`` of a codeword has index ``4g+i`` (0 to 79, 20 to 79 in a
marker codeword). Blocks travel in pairs, the block beat, with the even index in position
0.

The descrambler history is broken at each start of the beat stream, at each switch of
source and wherever the delivered stream skips a codeword. The first 257-bit block after
each break is used only to fill the descrambler and is not delivered, so the first block
delivered then has index 4, or 24 in a marker codeword.

Block trigger
-------------

Each of the ``N_CMP`` comparators matches a block when every bit that its mask selects
equals its pattern and its bit in ``COMPARE_ENABLE`` is set. The sequencer steps through up
to four comparators in block order. In each block beat it evaluates position 0 and then
position 1, so it can take two steps in one cycle, and a block advances it by at most one
step. A block advances it only when it matches the comparator of the current step, and
other blocks leave it where it is. A step that names a comparator at or above ``N_CMP``
never matches. When the last step matches, the strobe is raised with that block's codeword
number and index, and the sequencer starts again at step 0. A sequence of length 1 is a
plain comparator trigger. When both blocks of one block beat complete the sequence, one
strobe is raised for the block at position 0 and both completions set the capture entry's
trigger bit. The sequencer keeps its state across a switch of source. A write to
``SEQUENCE`` acts on whole block beats, so each beat meets either the old length and steps
or the new ones. A write that changes ``SEQUENCE`` starts the sequence again at step 0 with
the first block beat that meets the new value, and a write of the same value leaves the
sequencer where it is.

While ``TRIGGER_ARM`` is clear the sequencer is held at step 0 and no strobe of either kind
is raised. A write to ``CONTROL`` acts from the ``clk`` edge that raises its ``axi_bvalid``,
so a strobe seen in the first cycle of ``axi_bvalid`` can still follow the old value. The
trigger and the capture buffer judge each block beat by the same ``CONTROL`` value.

The strobe leaves a fixed number of cycles after the block beat leaves the transcoder, and
the block beats of a 257-bit group leave a fixed number of cycles after the beat that
completed the group. The latency therefore differs between the raw and corrected paths only
by the decoder's delay. At the ports, the strobe for a codeword's last block is high 160
``clk`` cycles after the cycle in which the lane word that completes the codeword is on
``lane_data``, and 65 cycles after it on the raw path.

FEC-event trigger
-----------------

For each codeword out of the decoder, ``trig_fec_strobe`` is raised when ``TRIGGER_ARM`` is
set and either ``COUNT_ENABLE`` is set and the corrected-symbol count is at least
``COUNT_THRESHOLD``, or ``UNCORRECTABLE_ENABLE`` is set and the codeword is uncorrectable.
An event leaves for every codeword that the decoder received whole once the clamps are
open, including a codeword whose blocks were delivered raw because it entered the decoder
before the source switched. ``trig_fec_cause`` gives both conditions as they hold, whether or not each is enabled, and
``trig_fec_count`` the number of roots found, which is at most 15. The FEC strobe has its own outputs, so it can fall
in the same cycle as a block strobe for another codeword. With the decoder off there are no
FEC events.

Source selection and power modes
--------------------------------

The corrected stream is used while the decoder is active, and the raw stream otherwise. The
decoder is active while ``dec_iso_en`` is low, ``dec_rail_good`` is high and ``dec_rst_n``
is high, each as registered at the east edge. The source changes only at codeword
boundaries, and both streams carry the codeword number.

* Corrected to raw: when the decoder stops being active, the clamps close two cycles after
  the port changes. The corrected codeword that is cut is dropped from the point where it is
  cut, and raw delivery starts at the next raw codeword. The codewords that were inside the
  decoder are lost, which is a gap of two or three codewords.
* Raw to corrected: the first codeword that starts entering the decoder after it became
  active is numbered ``n0``. Raw delivery ends after codeword ``n0-1``, and corrected
  delivery starts with ``n0`` when it leaves the decoder. No codeword is lost or delivered
  twice, and stamps never go back; the gap is the decoder's delay.
* A switch in progress when ``n0`` cannot leave: ``n0`` leaves the decoder a fixed time
  after it entered or not at all, as when a BIST start or a cut in the stream drops it
  inside the decoder. Once that time has passed, corrected delivery starts with the next
  codeword that leaves the decoder, whatever its number. After a BIST start this is
  codeword 0 of the deskew run that follows BIST, which is then delivered corrected from
  its first block as after any deskew start.

The power controller switches the decoder off by raising ``dec_iso_en``, then pulling
``dec_rst_n`` low at least 4 cycles later, then switching the rail off, which lowers
``dec_rail_good``. It switches the decoder on by switching the rail on, waiting for
``dec_rail_good``, releasing ``dec_rst_n`` at least 8 cycles later, and lowering
``dec_iso_en`` at least 4 cycles after that. The decoder's clock is gated off while
``dec_rail_good`` is low. The clamps close on ``dec_iso_en`` or on ``dec_rail_good`` low,
whichever comes first.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 50 16

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n``
     - every ``clk`` register: lane lock and deskew, the decoder, source selection,
       transcoder, trigger and capture state, counters and BIST. Configuration registers
       keep their values.
     - 8 ``clk`` cycles
   * - ``axi_aresetn``
     - the AXI slave and every configuration register, which take their reset values. A
       transaction in progress is dropped.
     - 4 ``axi_clk`` cycles
   * - ``dec_rst_n``
     - the decoder alone. Codewords inside it are lost as in a switch to raw, and a BIST
       run of its memories ends as not run.
     - 8 ``clk`` cycles

No port accepts a transfer while the logic behind it is in reset. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low while either ``axi_aresetn`` or the synchronized
``rst_n`` is low. Lane words are ignored while ``rst_n`` is low, and beats are not taken by
the decoder while it is in reset.

The slave executes a write at the second ``axi_clk`` edge after the last of its address and
data handshakes, which is also the edge that raises ``axi_bvalid``. From the first
``axi_clk`` edge at which ``axi_aresetn`` is low until the reset ends, the slave executes no
transfer and holds ``axi_bvalid`` and ``axi_rvalid`` low. An ``axi_aresetn`` first seen low
at or before a write's executing edge therefore drops the write and the command that it
carries (a BIST start, a counter clear, the lane restart of an ``AM_SPACING`` write). A write
executed at an earlier edge is complete even if the reset takes its response. The
configuration registers take their reset values in the ``clk`` cycle of the second edge with
``axi_aresetn`` low, and a command that a write carries into the core is lost if it arrives
while the synchronized ``rst_n`` is low.

AXI4-Lite
---------

The slave accepts one write and one read at a time. Write address and data may come in
either order. A write and a read that are both pending in the same cycle are served write
first, so a read of the same address returns the new value. Every register write other
than to ``CONTROL`` takes effect within 8 ``clk`` cycles of its write response.

Byte strobes apply to configuration registers and to bit 8 of ``STATUS`` and bit 0 of
``BIST_CONTROL``. A write to a counter clears it, and a write to ``AM_SPACING`` sends the
lanes to hunt, whatever its strobes. Other writes to read-only registers are ignored with
``OKAY``. Reserved bits read 0 and ignore writes, and ``BIST_CONTROL`` reads 0. Accesses to
unmapped addresses complete with ``SLVERR``; reads return 0 and writes change nothing.
Registers are 32-bit words, so the two lowest address bits are not decoded, and the
responses are ``OKAY`` or ``SLVERR`` only, so bit 0 of ``axi_bresp`` and ``axi_rresp`` is
always 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xFEC1_00 ``N_CMP``
     - bits 7:0 the number of comparators
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``TRIGGER_ARM``, 1 ``CAPTURE_RUN``, 2 ``CAPTURE_STOP_ON_TRIGGER``
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - 3:0 lane locked, 4 deskewed, 5 corrected source, 6 clamps closed, 7 capture
       running, 8 ``DESKEW_ERROR`` (sticky, cleared by writing 1 to bit 8)
   * - 0x000C
     - ``AM_SPACING``
     - RW
     - 4096
     - 15:0 codewords from one marker codeword to the next
   * - 0x0010
     - ``SEQUENCE``
     - RW
     - 0
     - 1:0 length minus one, 7:4 step 0, 11:8 step 1, 15:12 step 2, 19:16 step 3 (comparator
       numbers)
   * - 0x0014
     - ``EVENT_CONTROL``
     - RW
     - 0x0800
     - 0 ``COUNT_ENABLE``, 1 ``UNCORRECTABLE_ENABLE``, 12:8 ``COUNT_THRESHOLD``
   * - 0x0018
     - ``COMPARE_ENABLE``
     - RW
     - 0
     - one bit per comparator
   * - 0x001C
     - ``POST_TRIGGER``
     - RW
     - 128
     - 7:0 entries written after the trigger entry before capture stops
   * - 0x0020
     - ``CODEWORD_COUNT``
     - RC
     - 0
     - codewords delivered downstream of source selection, each counted at its first
       delivered beat
   * - 0x0024
     - ``CORRECTED_COUNT``
     - RC
     - 0
     - symbols corrected, the ``trig_fec_count`` of every codeword out of the decoder,
       uncorrectable ones included
   * - 0x0028
     - ``UNCORRECTABLE_COUNT``
     - RC
     - 0
     - codewords found uncorrectable
   * - 0x002C
     - ``TRIGGER_COUNT``
     - RC
     - 0
     - block strobes raised
   * - 0x0030
     - ``EVENT_COUNT``
     - RC
     - 0
     - FEC strobes raised
   * - 0x0034
     - ``CAPTURE_POINTER``
     - RO
     - 0
     - 7:0 next entry, 8 wrapped, 9 stopped by trigger, 23:16 trigger entry
   * - 0x0040
     - ``BIST_CONTROL``
     - WO
     -
     - writing 1 to bit 0 starts BIST of all ten macros, unless it is running
   * - 0x0044
     - ``BIST_STATUS``
     - RO
     - 0
     - 0 busy, 1 done, 11:2 fail per macro, 21:12 pass per macro. A macro's pass or fail
       bit is set when its test ends.
   * - 0x0100 + 0x20 i
     - ``PATTERN_i``
     - RW
     - 0
     - three words: +0x0 bits 31:0, +0x4 bits 63:32, +0x8 bits 65:64 of comparator ``i``
   * - 0x010C + 0x20 i
     - ``MASK_i``
     - RW
     - 0
     - three words as for the pattern; a set bit is compared
   * - 0x4000 + 0x20 e + 4 w
     - ``CAPTURE``
     - RO
     -
     - word ``w`` (0 to 4) of capture entry ``e`` (0 to 255); words 5 to 7 read 0

RC counters are 32 bits wide, wrap and are cleared by ``rst_n`` as well as by a write. A
count in the cycle of a clearing write is lost.

Capture buffer
--------------

While ``CAPTURE_RUN`` is set, each block beat is written to the entry that
``CAPTURE_POINTER`` names, and the pointer moves on, wrapping after 255. An entry holds 136
bits: block ``[65:0]`` at position 0, block ``[131:66]`` at position 1, bit 132 first pair
delivered of a codeword, bit 133 raw stream, bit 134 uncorrectable mark, bit 135 the entry
completed a block trigger. Word ``w`` of an entry is bits ``32w+31`` to ``32w``. When a
codeword's first 257-bit block only fills the descrambler, bit 132 marks blocks 4 and 5, or
24 and 25 in a marker codeword.

When ``CAPTURE_STOP_ON_TRIGGER`` is set and a block strobe is raised, the trigger entry is
recorded, ``POST_TRIGGER`` more entries are written, and then ``CAPTURE_RUN`` clears and the
stopped bit is set. A further block strobe during those entries is ignored. A write that
changes ``CAPTURE_RUN`` from 0 to 1 clears the stopped and wrapped bits and keeps the
pointer. The first beat written under the new value counts like any other, so it can wrap
the pointer or be the trigger entry.

A capture read may meet a capture write. The read then waits for the first cycle without a
write, and returns the entry as it stands in that cycle. Each codeword leaves at least 15
cycles free of block beats, so the wait is bounded. A capture read during BIST waits until
BIST ends, and its data are undefined.

Memory BIST
-----------

BIST runs a March C- test with solid and checkerboard backgrounds on all ten macros. Macros
0 to 3 are the deskew FIFOs of lanes 0 to 3, 4 to 7 the capture macros, and 8 and 9 the
decoder's delay buffer. While BIST runs, lane lock, deskew and capture are stopped, and
after it lane lock starts from hunt. The decoder's macros have their own engine inside
``rs_decoder``. It is not started while the decoder is inactive, and isolation or a decoder
reset during its run ends it; its macros then report neither pass nor fail. ``done`` is set
when every engine has finished or been ended.

A BIST start with the decoder active cuts the corrected stream. The codeword leaving the
decoder is dropped from that point without an event, and the codewords inside the decoder
are lost with their events.
