Specification of Alkalurops-FEC
===============================

Alkalurops-FEC is the FEC-aware Ethernet trigger slice of an oscilloscope trigger ASIC. One
slice takes one 100GBASE-R port with RS(544,514) FEC as four FEC lanes, locks to the
alignment markers, deskews the lanes, corrects every codeword, turns the message back into
66-bit blocks and raises a trigger strobe when a sequence of blocks or an FEC event matches.
It keeps the last 256 block beats in a capture buffer that is read over AXI4-Lite. The
decoder sits on a rail of its own that the board switches off when the scope triggers on raw
data, and the slice then triggers on the uncorrected blocks.

The slice is built in ASAP7 at 1.125 GHz. It is planned at about 52,000 cells and 10 SRAM
macros. What is seen at the ports and in the registers is given in "Interface of trig_slice",
and this document does not repeat it.

Levels and names
----------------

The design has two levels. ``rs_decoder`` is a hardened partition that holds the whole
switched domain, and ``trig_slice`` is the top and the hand-off block. The top holds
everything else, always on, and places ``rs_decoder`` as a macro.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - names
   * - levels
     - ``trig_slice`` (top), ``rs_decoder`` (partition, instance ``u_dec``)
   * - clocks
     - ``clk`` 1.125 GHz (888.9 ps), ``axi_clk`` 562.5 MHz (1777.8 ps)
   * - modes of ``trig_slice``
     - ``dec_on``, ``dec_off``, ``shift``, ``capture``
   * - modes of ``rs_decoder``
     - ``func``, ``shift``, ``capture``
   * - power domains
     - ``PD_AON`` (``trig_slice``), ``PD_DEC`` (``u_dec``)
   * - supplies
     - ``VDD_AON``, ``VDD_DEC``, ``VSS``, all at the same voltage
   * - parameter
     - ``N_CMP``, the number of block comparators, 8 planned, 4 to 12 accepted

Clocks
------

``clk`` clocks the whole datapath. ``axi_clk`` clocks the AXI4-Lite slave and the
configuration registers. It is made outside the block by a synchronous divide-by-two of
``clk`` and enters through its own port, so that the AXI port has its own clock at the
boundary. Its rising edges coincide with every other rising edge of ``clk``.

Both clocks are created in the SDC with the same time origin, and the paths between them
are timed as ordinary synchronous paths of one ``clk`` period. There are no synchronizers
between them. A one-cycle ``clk`` pulse is seen in the ``axi_clk`` domain only if it is held
for two ``clk`` cycles, and a level from the ``axi_clk`` domain lasts two ``clk`` cycles.

The divider's delay at the chip top moves ``axi_clk`` against ``clk`` at the pins, and the
block's timing model cannot show the chip top the crossing paths, which lie entirely inside
the block. The integration notes therefore give an arrival window of 25 ps either way, and
the SDC adds 25 ps of uncertainty, setup and hold, to every path between the two clocks.
Such a path then carries 52 ps of setup and 33 ps of hold uncertainty, against 27 ps and
8 ps within one clock.

The clock trees are built by the flow's tree builder from SLVT buffers, with these changes
of the project's. A ``BUFx24`` beside each clock port drives the wire to the tree's root.
The SRAMs' clock pins are taken off before the tree, and each SRAM then gets a leaf buffer
of its own beside its clock pins, fed one level above the nearest register leaf, so that
it is clocked with the registers. At the top these are ``BUFx6f`` held 8 um inside the
core, away from the weakly fed rails by the north edge, and in the partition ``BUFx12``.
The decoder clock gate is an ICGx4 and hangs on the ``clk`` port's own net, ahead of the
port buffer and within 4 um of the port and the partition's clock pin, so the partition's
tree does not delay the top's. The partition's tree reaches its registers 243.7 ps after
its pin on average at SS, and they are clocked about 17 ps after the top's registers,
which flat timing covers. At the top, each clock gate and SRAM leaf whose registers arrive
more than 18 ps before or 12 ps after the mean of their clock's free tree, read on a
global route, is moved toward it: an early one gets a ``BUFx2`` ahead of it, and a late one
becomes SLVT or has the buffer that feeds it upsized. A leaf buffer that the tree leaves more than 10 um
from its registers is moved to their centre. The ``axi_clk`` tree is shorter than that of
``clk`` and gets buffers at its root until their mean arrivals at the registers lie within
10 ps at SS, each a ``BUFx4`` of the flavour that leaves the smaller gap. The top's port
registers of each clock hang on a subtree of their own, a root buffer under the net four
levels above their leaves, a branch for every 24 registers and a leaf for every eight, so
that they arrive one buffer level ahead of the other registers. The gate step leaves them
out of the free tree's mean. The roots and branches of each clock's subtrees then take the
flavour that leaves the larger of two margins at SS, against sign-off's port skew (5% of
the clock's period) and against the insertion figure below, judged with the port registers
35 ps later and the mean 3 ps earlier than the tree step's estimate, as routing placed
them on run 38. "Clock trees of both levels" and "Slew repair in the partition and the
partition's clock gate at the top" in the run records give the reasons and figures.

The requirements give the trees no figure. Inside each level, every register pair is
timed with propagated clocks and with the 5% derate below its common point, so skew and
insertion delay within a level cost nothing that timing does not already count. The skew
at the port registers is held by sign-off's port budgets, and the skew between the two
levels is timed by flat timing through both netlists. None of these needs a figure of
its own, and the project's clock check reports them without judging them.

What the insertion delay does cost lies outside the block. The chip top balances the
insertion at the block's port registers against the lane front end, the acquisition link
and the register fabric, so the interface paths between them share only the chip's clock
root. The block's insertion and the chip's branch of the same length to the neighbour
then carry the 5% early and late derates, 10% of the insertion, which must stay within
the 27 ps setup uncertainty. The insertion at the port registers of ``trig_slice`` is
therefore held to 270 ps at every corner. This is the figure of the earlier reading,
which held every sink of both levels to it. Inside the block that charged the derate a
second time, so the figure now applies only at the port registers. The earlier reading
also held every sink to 44.4 ps of skew, 5% of the ``clk`` period, which is the bound
that sign-off applies to port registers and is left to it.

The chip top builds its tree at each corner from the insertion that the block's timing
model gives for that corner, so the spread from the slow to the fast corner is balanced
corner by corner and is given, with each corner's figure, in the integration notes. A plain
chain of SLVT ``BUFx12f`` goes from 187.2 ps at SS to 111.4 ps at FF, a ratio of 0.595.
A chip tree that is balanced at SS alone tracks the block only to the difference between
that ratio and the block's own, so the notes give the block's ratio as well.

Modes
-----

Every mode is timed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV for setup, and at the
slow and fast corners for hold.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - level
     - mode
     - condition
   * - top
     - ``dec_on``
     - functional clocks, ``scan_en`` and ``test_mode`` low, decoder active
   * - top
     - ``dec_off``
     - as ``dec_on`` with the decoder isolated, so every clamp output is constant and no
       path from ``rs_decoder`` is timed
   * - top
     - ``shift``
     - both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high
   * - top
     - ``capture``
     - functional clocks, ``scan_en`` low and ``test_mode`` high (at-speed capture)
   * - partition
     - ``func``
     - functional clock, ``scan_en`` and ``test_mode`` low
   * - partition
     - ``shift``
     - ``clk`` at 100 MHz, ``scan_en`` and ``test_mode`` high
   * - partition
     - ``capture``
     - functional clock, ``scan_en`` low and ``test_mode`` high

Data flow
---------

The four lane words enter at the north edge and are registered at the port. ``lane_front``
locks each lane to its markers, writes it into a deskew FIFO and, once every lane holds a
whole codeword, sends the codeword as 55 beats of ten 10-bit symbols on 55 consecutive
cycles. The beats go to ``rs_decoder`` and, as the raw stream, to ``source_select``. The
decoder returns corrected beats through the clamps, and ``source_select`` passes one of the
two streams, switching only at a codeword boundary. ``transcoder`` removes the marker blocks,
descrambles the 257-bit payload and rebuilds the 66-bit blocks two at a time. The block
beats go to the comparators, the sequencer and the capture buffer, and the decoder's
per-codeword events go to the FEC-event trigger.

A beat holds 100 bits, so the slice carries 112.5 Gb/s of beats against 106.25 Gb/s on the
line (four lanes at 26.5625 Gb/s). A codeword of 5,440 bits fills 55 beats, the last one in
part, so the slice takes a codeword every 55 cycles. The line delivers one every 51.2 ns,
which is 57.6 cycles. Of every 57.6 cycles, 2.6 (4.5% of the slice's capacity) are therefore
spare, the slice never needs back-pressure, and the deskew FIFOs absorb the difference.

The descrambler must come before the reverse transcoder, because the transcoder rebuilds the
dropped half of a control block's type field from descrambled bits. The payload is not
scrambled again.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 52 22

   * - unit
     - level
     - function
     - estimate (cells)
   * - ``lane_front``
     - top
     - marker lock per lane, deskew FIFO per lane in one 128x64 two-port SRAM, crossbar to
       beats in transmit order
     - 4,000
   * - ``syndrome``
     - dec
     - 30 syndromes, ten symbols a cycle, Horner's rule over 55 beats
     - 9,000
   * - ``kes``
     - dec
     - reformulated inversionless Berlekamp-Massey, one iteration a cycle, locator and
       evaluator
     - 14,000 (2t+1 elements) to 21,000 (3t+1)
   * - ``chien_forney``
     - dec
     - root search over ten positions a cycle, ten Forney error values a cycle
     - 13,000
   * - ``delay_buffer``
     - dec
     - codeword delay in two 128x64 two-port SRAMs side by side, 128 bits wide
     - 2 SRAMs
   * - ``iso_clamp``
     - top
     - an AND gate on every ``rs_decoder`` output (instance ``u_clamp``)
     - 300
   * - ``source_select``
     - top
     - raw or corrected beats, switched at codeword boundaries
     - 300
   * - ``transcoder``
     - top
     - marker removal, descrambler (x^58 + x^39 + 1), 257-bit blocks to four 66-bit blocks
     - 3,000
   * - ``trigger``
     - top
     - ``N_CMP`` masked comparators, sequencer, FEC-event trigger, strobe and stamp outputs
     - 8,000
   * - ``capture_buf``
     - top
     - last 256 block beats in four 256x34 SRAMs
     - 1,000
   * - ``axi_regs``, ``bist``
     - top
     - AXI4-Lite slave, registers, counters, March C- BIST of the eight always-on macros
     - 3,000
   * - ``isolation_control``
     - top
     - east-port registers, isolation register, decoder clock enable and reset
     - under 100

A GF(2^10) general multiplier with its reduction is about 200 cells, and the solver has 62
(2t+1) or 92 (3t+1) of them. The decoder is therefore estimated at 36,000 to 43,000 cells,
and the slice at 58,000 to 65,000 with ``N_CMP`` at 8. The first synthesis replaces every
figure in the table. ``N_CMP`` is then set within its range to come nearest 52,000 cells as
placed, and where that is still off, the planned size is corrected rather than the function
cut.

The first synthesis gave 44,300 cells for the decoder (syndromes 6,600, solver 21,700, root
search and Forney 14,500, the rest 1,500) and about 28,000 for the always-on part with eight
comparators, of which the register file is 7,700. Four comparators come nearest the plan, so
``N_CMP`` is 4. Placed with scan, ties counted and taps left out, the decoder holds 46,063
cells and the top 24,557 (runs 37 and 41), 70,620 in all, 36% over the planned 52,000. The
difference lies mainly in the solver, whose 46 processing elements each hold two GF(2^10)
multipliers by constant-scaled broadcasts, and in the marker search at 32 bit offsets on
each lane. Neither is cut, so the planned size is corrected to 70,000 cells.

A block beat holds two 66-bit blocks and four flag bits, 136 bits, which is exactly one word
of the four capture SRAMs. Each comparator therefore checks two block positions a cycle, and
the sequencer evaluates position 0 before position 1, so it can take two steps in one cycle.

The solver is the critical unit. Its update loop cannot be pipelined across iterations, and
30 iterations with load and unload must finish well inside the 55-cycle codeword period. A
classic inversionless Berlekamp-Massey puts two multiplies and a 16-input adder tree in the
loop, which does not fit the clock at the slow corner. The reformulated form leaves one
GF(2^10) multiply, one addition and the broadcast of the discrepancy in the loop.

Uncorrectable codewords
~~~~~~~~~~~~~~~~~~~~~~~

A codeword is found uncorrectable only when the root search has covered all 544 positions,
which is after most of its beats have left the decoder. Holding the output for the decision
would add 55 cycles and break the latency target, and a separate root search fast enough to
finish first (at least 22 positions a cycle) would add about 11,000 cells. Neither is done.
The corrections that the search found are applied, and the event follows with the codeword
number, as "Interface of trig_slice", section "Decoding", states.

Latency
-------

The latency from a codeword's last deskewed beat to the strobe for its last block is
constant by construction and does not depend on the number of errors. Its target is at most
125 cycles. Latency figures count the ``clk`` edges from the one that loads a step's input
register to the one that loads its result, so a step of one register is one cycle.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - step
     - cycles
   * - last beat into ``rs_decoder`` to final syndromes
     - 2
   * - syndromes to solver
     - 2
   * - solver, 30 iterations with load and unload
     - 36
   * - solver to root search
     - 2
   * - root search and Forney pipeline
     - 8
   * - correction and output register
     - 1
   * - beats 0 to 51 (the last message block ends in beat 51)
     - 51
   * - clamp, source select, transcoder, descrambler, comparator, sequencer, strobe
     - 9
   * - total
     - 111

This leaves 14 cycles in the plan. The RTL does better. The decoder holds every beat for a
constant 95 cycles (3 for the syndromes, 32 for the solver with load and unload, 5 for the
root search to its first beat, 54 for the remaining beats and 1 for the output register),
and the event of a codeword follows its last corrected beat by one cycle. The bench measures
100 cycles from the last deskewed beat to the strobe for the last block, in every run, so
25 cycles remain. The raw path in ``dec_off`` has its own constant latency, 95 cycles
shorter.

Memories
--------

Every SRAM stands behind a wrapper, and the wrappers use two macros of the kit.

.. list-table::
   :header-rows: 1
   :widths: 22 26 10 16 26

   * - wrapper
     - macro
     - count
     - size (um)
     - use
   * - ``sram_2p_128x64``
     - ``fakeregfile_128x64``
     - 4 + 2
     - 8.36 x 33.6
     - deskew FIFOs, delay buffer
   * - ``sram_1p_256x34``
     - ``fakeram7_256x34``
     - 4
     - 8.93 x 42.0
     - capture buffer

The two-port macro has separate read and write ports, and its read data appear one cycle
after the read enable. A deskew FIFO stores two lane words an entry, so its 128 entries hold
256 words, 308 ns at the lane rate. It takes words only while it holds fewer than 252, since
its room is compared a cycle late and a word write rewrites both halves of its entry.

A codeword is sent only when every lane holds all of it, so the FIFO of the lane that leads
by the skew limit and runs its full lead ahead of its schedule holds the most. The table
adds up the words that it holds at its peak, at the end of the readout of the codeword that
the last lane has just completed, each at its bound from "Interface of trig_slice". The sum
equals the room, so the lead of 40 words is the largest that the FIFO absorbs by this
count.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - words in the leading lane's FIFO
     - words
   * - skew limit between the schedules
     - 150
   * - lead ahead of the lane's own schedule
     - 40
   * - the codeword, 42.5 words, spread over at most 44 whole words
     - 44
   * - words taken in the 5 cycles before beat 0
     - 5
   * - words taken in the 55 beats of the readout, less the 42.5 that the readout frees
     - 13
   * - total
     - 252

The last two rows count a burst in full, although a burst also raises the lead, so the count
bounds the peak from above. The four words that the read side holds in its queue are not
counted either.

After an overflow, deskew waits for lane 0's middle again and takes the first middle whose
first word (the first lane 0 word of the codeword ``AM_SPACING/2`` after a marker) is on
``lane_data`` no earlier than the cycle in which the drained codeword's last beat leaves. A
middle one cycle earlier is passed over, and the lanes then start one marker period later.

The kit's simulation models do not fit these macros. The two-port macro's model has a single
port, and every model ORs new data into the stored word, so a March step that writes 0 over 1
fails and the delay buffer returns the OR of two beats after one wrap. The project therefore
has its own models with the kit's pin names and plain overwrite, used in RTL simulation,
gate-level simulation and sign-off, never in synthesis.

Ports and budgets
-----------------

Every input port drives a register directly and every output comes straight from a
register. Outside each port the SDC models a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.
The budget inside the block counts from the mean clock arrival at the port registers. For an
input it is the period less the input delay, the setup uncertainty and the register's setup
time (37 ps for ``SDFHx1`` at SS). For an output it is the period less the output delay, the
setup uncertainty and the register's clock-to-output time (105 ps). The lane inputs, for
example, keep 888.9 - 360 - 27 - 37 = 465 ps. The 5% derate then applies to the buffers and
wire that use the budget.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 14 14

   * - edge
     - ports
     - clock
     - delay outside (ps)
     - budget inside (ps)
   * - north
     - ``lane_data``, ``lane_valid``
     - ``clk``
     - 360 in
     - 465
   * - south
     - ``trig_*``
     - ``clk``
     - 400 out
     - 357
   * - east
     - ``dec_iso_en``, ``dec_rst_n``, ``dec_rail_good``
     - ``clk``
     - 450 in
     - 375
   * - west
     - ``axi_*`` inputs
     - ``axi_clk``
     - 890 in
     - 824
   * - west
     - ``axi_*`` outputs
     - ``axi_clk``
     - 890 out
     - 756

In ``shift`` every port has 4 ns of input and output delay on the 10 ns clock, which leaves
the tester half the period.

``rst_n`` is asynchronous and passes a two-stage synchronizer, whose output resets every
``clk`` register, those of ``rs_decoder`` included. ``axi_aresetn`` and ``dec_rst_n`` are
synchronous inputs of their clocks. The decoder's reset is the synchronized ``rst_n`` and
``dec_rst_n`` as registered at the east edge, so either one resets the decoder.

Both sides of every partition port are registers, so a path across the boundary holds only
wire, buffers and, on the way out of the decoder, a clamp. Each level is given half the
period of such a path.

Floorplan
---------

The block is a 5:1 strip squeezed between the lane front end to the north and the
acquisition link to the south. Its size follows from the cell area and the macro area at the
starting utilization of 53%. At the planned 52,000 cells (about 7,150 um2, 0.1375 um2 a cell)
and 3,185 um2 of macros (six two-port macros of 281 um2 and four single-port macros of
375 um2), the core is (7,150 + 3,185) / 0.53 = 19,500 um2, which is 312 by 62.5 um. At the
estimated 58,000 to 65,000 cells it grows to about 325 by 65 um or 338 by 68 um. The outline
is fixed after the first synthesis.

The partition is sized from its own content at the same 53%, so that the dense XOR arrays of
the decoder do not start fuller than the rest. At 36,000 to 43,000 cells and two macros it
needs 10,400 to 12,200 um2, about 160 to 180 um of the strip's length, roughly its eastern
half. The partition reaches the east edge. An always-on strip east of it could have no bump
of its own on the 45 um grid and no always-on strap across the partition, so its rails would
be an island.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - from the west
     - domain
     - contents
   * - first 30 um
     - always on
     - AXI slave, registers, BIST controller, next to the west pins
   * - up to the partition
     - always on
     - capture SRAMs and trigger along the south edge, deskew SRAMs and marker lock along
       the north edge under the lane pins, crossbar, transcoder, and against the partition
       the clamps, the isolation registers and the east-port registers
   * - to the east edge
     - ``rs_decoder``
     - delay-buffer SRAMs on its west edge, syndrome unit in the south-west, solver in the
       east half, root search and Forney in the north-west

The data flow is U-shaped. Lanes enter from the north, and the decoder takes the beats at
its west edge and returns them there, while the syndromes turn through the solver in its east
half and come back as locator and evaluator to the root search. The trigger drives the south
edge. The capture SRAMs sit toward the west, near the AXI slave that
reads them, and the deskew SRAMs toward the east, near the decoder that takes their beats.
The two kinds never share an x range, because a capture SRAM (42 um) and a deskew SRAM
(33.6 um) are together taller than the strip. Every SRAM is placed R0 or MY, with its pin edge
(M4) facing the logic that uses it.

Only the three east-port nets cross the decoder. No always-on cell may sit in the decoder
region, and an unbuffered net over the partition would leave the port's driver about 190 um
of wire, 36 fF and 200 ps, which the 375 ps left inside the east budget cannot take. The
partition therefore stops four rows (1.08 um) short of the north core edge. Those rows
continue the always-on rows to the west, so their rails are fed from there, and the east pins
enter on M6 inside them. One repeater per net sits in the band, and the registers sit at its
west end against the partition.

The first synthesis replaced the plan's sizes. The always-on content is 6,050 um2 with its
eight macros and the partition's is 7,320 um2 with its two. At 53% the top is 365.85 by
73.17 um (271 rows, 5:1), and the partition 208.12 by 69.88 um from the core's south edge to
the band. The derivation is kept beside the flow settings.

The RTL is frozen. Its always-on content is 6,194 um2 with the eight macros, which needs
11,687 um2 at 53%, while the 365.85 um strip leaves it 11,356 um2. The top's floorplan
therefore lengthens the strip in steps of 5.4 um, the pitch of the M7 and M9 straps, so that
the partition keeps its place on the top's grid. One step gives the die outline at the
freeze, 371.25 by 73.17 um, an area of 27,164 um2, with the always-on region starting at
52.7% and the partition, whose outline is unchanged, at 53.2%. After the freeze an RTL
change needs a reason from a report, a review or a failing test.

Signals use M1 to M7 at both levels. Power uses M8 and M9 over the standard-cell rails on M1
and M2.

Power
-----

The block has three supplies at one voltage. ``VDD_AON`` feeds the top, ``VDD_DEC`` feeds
``rs_decoder`` and ``VSS`` is common. The board switches ``VDD_DEC``, so the block contains
no power switch. ``rs_decoder`` has its own ``VDD_DEC`` and ``VSS`` grid with pins on M8. The
top has M8 and M9 straps over the always-on area and M9 over the partition. The ground of the
two grids is joined in metal.

Both grids have M5 and M6 straps every 2.7 um and M7 straps every 5.4 um for each net,
twice the kit's density, and M5 straps every 1.08 um over every SRAM, whose supply pins are
on M4. The partition's M8 straps are its pins. They come every 5.4 um for each net and run
to its edges. The top's M8 straps are 2.0 um wide every 10.8 um, and its M9 straps 1.6 um
wide every 5.4 um. The run record "Power grid for the drop limits" gives the estimates that
set these pitches.

The top's M8 straps stand in line with every other pair of the partition's M8 pins, and
each always-on ``VSS`` strap runs 1 um on into the partition's ``VSS`` pin beside it, which
joins the two grounds in metal. The partition's abstract leaves that strip, west of its core,
free of its M8 obstruction. The partition's M8 pins reach the top's M9 straps over the
partition, which carry ``VDD_DEC`` and ``VSS`` and are the top's ``VDD_DEC`` pin.

Bumps of 16 um sit on a 45 um grid in two rows, centred on the die's height at 14.1 and
59.1 um. The 371.25 um strip takes eight columns. Of the plans with eight columns, the one
used puts four over the always-on region, which draws about 60% of the power, with every pad
2 um clear of the partition's west edge, and lies nearest the die's centre. Each rail draws
only on the bumps over its own region. ``VDD_AON`` and ``VSS`` alternate over the always-on
region, ``VDD_DEC`` and ``VSS`` over the decoder, both ways, which gives four bumps to each of
the four. A pad feeds every M9 strap of its net beneath it at points 2 um apart.
"Integration of trig_slice" lists them.

The static IR drop may reach 3% on each rail at 1.25 times peak power. Static drop is
proportional to current, so at peak power the limit is 3% / 1.25 = 2.4%. The drop of the
partition adds to the drop of the top at its pins, so the limit is shared out. The top takes
1.9%, from the bumps to the cell rails and to the partition's pins, and the partition 0.5%,
from its pins to its cells.

Peak power is that of the sustained line rate with 15 symbol errors in every codeword and
every comparator armed. The power workload is at least that peak. It sends codewords back
to back at one per 55 cycles with 15 errors each, and runs with every comparator and both
FEC-event conditions armed and capture running. A drop figure measured at a smaller load
would pass the limit while failing it at peak. Each two-port macro counts 1.2 mW and each
256x34 macro 1.0 mW.

The power modes and the order of the east ports are given in "Interface of trig_slice",
section "Source selection and power modes". The clamps take the isolation register, which is
``dec_iso_en`` or not ``dec_rail_good`` as registered at the east edge, so they close on
whichever comes first. The decoder's clock passes an always-on clock gate that is closed while
the rail is down. The UPF states the two domains, the three supplies, the isolation of every
``rs_decoder`` output and the two power states. The clamps are ordinary AND gates in the RTL,
so no tool inserts isolation cells.

Test
----

Both levels are full scan, except the registers from ``dec_iso_en`` and ``dec_rail_good`` up
to the clamps. Shifting through those would open or close the clamps in test, and with the
decoder off could open them to an unpowered domain. Their instance names contain
``isolation_hold``, and the scan script leaves them out by that pattern. Their inputs are
ports held steady in test.

The kit's scan flip-flop (``SDFHx1``, with an inverting output only) is swapped in after
synthesis, and the chains are stitched by the project's own script. A chain never mixes
clocks, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - ports
     - registers
   * - 0 to 2
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - always-on registers of ``clk``
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - always-on registers of ``axi_clk``
   * - 4 to 7
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - ``rs_decoder``, through its ``scan_in[3:0]`` and ``scan_out[3:0]`` and the clamps

Because the decoder's chains leave through the clamps, the always-on chains work with the
decoder off, and chains 4 to 7 then read 0. Every clock gate has its test enable on
``scan_en``, including the decoder's, so every register is clocked in shift. With every
register scanned, pattern generation and fault grading treat the logic as combinational,
which is the case that parallel-pattern fault simulation serves best ("What is the Path to
Fast Fault Simulation?", ITC 1988, section 2).

Memory BIST runs March C- on all ten macros, started and read over AXI. The eight always-on
macros share one engine in ``bist``, and the decoder's two macros have their own engine in
``rs_decoder``, which is not started while the decoder is inactive.

Verification
------------

A Python reference model is the executable form of the interface document. It computes
the lane streams, the decoder's syndromes, locator and corrections, and the transcoder's
blocks, and it has its own tests. The self-checking
top-level testbench is written from the interface document, apart from the RTL, and checks
the outputs and registers against the expected results. Its runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it covers
   * - bench ``+test=workload``
     - the peak-power workload, the throughput figure ``codeword_cycles`` (at most 55) and
       the activity for power
   * - other bench runs
     - control blocks, uncorrectable codewords, source switching, trigger sequences, capture
       starts and stops, BIST, resets and the latency of both paths
   * - solver unit check
     - the solver against the model, and its cycle count against the latency budget
   * - decoder unit check
     - ``rs_decoder`` against the model, and its delay
   * - ``signoff`` at each level
     - bench on RTL and netlists, coverage, mutants, equivalence, crossings, timing in
       every mode and corner, layout, power grid and IR drop, DRC and LVS
   * - project scripts
     - SLVT share, utilization, clock skew and insertion delay, solver cycles, latency, flat
       timing across the levels, scan shift, four-state reset, decoder-off simulation,
       floorplan and scan targets
   * - view check
     - the hand-off LEF, GDS, UPF and timing model against the routed databases and
       flat timing

``signoff`` runs on the partition first and then on the top, each with its own configuration
and locked limits. The gate-level simulations are the bench's runs on the final netlist. In
the decoder-off simulation the decoder's outputs are forced unknown, and no unknown may reach
an always-on register or an output while raw triggering goes on. The design is signed off when
one full run gives SIGNOFF PASS at both levels and the project's scripts pass.

The timing model of ``trig_slice`` is held to flat timing of both final netlists with
their parasitics (``make handoff-check``). Both sides read the ``dec_on`` port budgets
without outside drivers or derates, as the model is written, and an output's hold is
taken from its latest arrival, which is the only clock-to-output arc that the model has.
The two then differ in one way. The model puts an output's outside load at the output's
driver, where the flat netlist puts it at the end of the port's wire, so the model misses
that wire's resistance times the load. The most resistive port wire, to ``scan_out[5]``,
has 2.36 kΩ, which with the SDC's 4 fF gives 9.4 ps. Every port's setup and hold slack
from the model must therefore agree with flat timing within 10 ps at the slow and fast
corners. Inputs agree within 0.5 ps. On ``rs_decoder`` run 24 and ``trig_slice`` run 28 the
largest difference is 5.8 ps at SS and 6.1 ps at FF, and a model with one clock-to-output
arc 20 ps late is refused by 17 ps.
