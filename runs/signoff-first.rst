First full sign-off of rs_decoder
=================================

``rs_decoder`` was taken from placement through its clock tree, routing, fill and GDS by the
flow (run 8), then through the ECO stage (run 9), and judged by a whole ``signoff run`` on
the ECO database. Every check passed except ``ir``.

The first whole run, on the database before the ECO, failed three more checks. ``test_mode``
reaches the partition only so that its constraints can name the capture mode, and
``structure`` took it as an unread input until the configuration listed it. ``clocks`` found
20 register clock pins with 74.8 ps of slew at the typical corner, against 60 ps, on the leaf
that also carried a delay-buffer macro's two clock pins ("Clock trees of both levels"). The
ECO gave each macro a leaf buffer of its own and rerouted the 614 nets whose pins had moved,
with no router violation left. ``record`` needed its first row.

::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD_DEC: 1.6104 % (at most 0.5), 11.3 mV at u_delay_buffer.memory_high/macro (13.26, 34.8)
           fail drop/VSS: 1.575 % (at most 0.5), 11 mV at u_delay_buffer.memory_high/macro (13.26, 34.416)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL rs_decoder (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup slack, SS (ps)
     - 31.2
     - 22.4
   * - hold slack, FF (ps)
     - 13.0
     - 6.1
   * - clock-pin slew, TT (ps)
     - 74.8
     - 34.8
   * - clock skew at port registers (ps)
     - not read
     - 29.5
   * - IR drop, VDD_DEC
     - 1.61%
     - 1.61%
   * - power at the workload (mW)
     - 42.1
     - 42.1

The drop is three times the partition's share. The grid is fed only at its six ``VDD_DEC``
and seven ``VSS`` M8 pins, and reaches the delay-buffer macros' M4 pins through M5 straps at
a 5.4 um pitch and M7 and M8 straps at 10.8 um. The macros draw 1.2 mW each from one corner of
the partition, the worst point. The fix is a denser grid over the macros, with M6 and M7
straps at half the pitch and more M8 pins, which needs the partition's floorplan again. It is
listed in ``signoff/pending`` and not made in this pass.

Not judged by this run: flat timing across both levels, the scan shift simulation and the
four-state checks, which are the project's own (``make layout-checks`` and ``make
netlist-checks``).

The top
-------

``trig_slice`` was routed with the views of the partition's ECO database (run 11) and judged
by a whole ``signoff run``. Its timing passes in every mode at every corner, 72 items in all.
Flat timing across both levels (``flow/checks/flat_timing.tcl``, both final netlists with
sign-off's parasitics) passes in every mode, with +22.4 ps of setup at SS and +6.1 ps of
hold at FF, both inside the partition. The scan chains trace and shift on the final netlists
of both levels, eight chains at the top and four in the partition, with the decoder on and
off.

Three layout checks fail on one cause. The always-on M8 ``VSS`` straps were drawn 1 um past
the partition's edge, but its ``VSS`` pins start at its core margin, 1.08 um inside, so the
partition's ``VSS`` and the M9 straps over it stay a piece of their own (``grid``,
``macros``). Where the join enters the partition's outline it meets the partition's M8
obstruction (``routing``, one short). The join needs the partition's M8 pins to reach its
edge, a change to the partition's grid, and is listed in ``signoff/pending``.

::

   FAIL  grid         8 of 9 items passed
           fail connected/VSS: 27 pins and shapes are cut off: u_dec/VSS, M8 (158.922um, 3.384um) - (364.770um, 4.984um) ...
   FAIL  routing      4 of 5 items passed
           fail shorts: 1 shorts: VSS to the obstruction of u_dec on M8 at 158.342 68.984 um
   FAIL  electrical   21 of 25 items passed
           fail slew/dec_on/SS: 2 pins over; worst input473/A 0.3667 ns (at most 0.32), hold5400/Y 0.3647 ns (at most 0.32)
   PASS  slack        72 of 72 items passed
   FAIL  ir           0 of 3 items passed
           fail drop/VDD_AON: 7.6879 % (at most 1.9), 53.8 mV at u_lane_front/lane[2].fifo.fifo_memory/macro (132.052, 55.296)
           fail drop/VDD_DEC: 4.7539 % (at most 1.9), 33.3 mV at u_dec (261.846, 34.384)
   FAIL  gatesim      17 of 18 items passed
           fail final/test=power: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 6166: FEC strobe while the decoder is isolated and scan_en toggles

The same ground join leaves ``VSS`` open in ``lvs``. The top's drop is four times its share
on ``VDD_AON``. Each rail has three bumps over the always-on region, and the sources are one
point on each M9 strap crossing under a pad, on straps of 1.6 um at a 10.8 um pitch; the
deskew SRAMs in the north-east of the always-on region are the farthest from any bump. A
denser M9 mesh and more feed points under each pad come first; the bump pitch is the
requirements'.

The power run fails on the final top netlist from every start, and passes on the RTL and
the synthesised netlist. With the decoder isolated it toggles ``scan_en`` in functional use,
to show that the clamps hold, and expects no FEC or corrected strobe. In the scanned netlist
``scan_en`` shifts every always-on chain, so the trigger's registers take shifted data and
strobe. The clamps themselves are shown to hold by the scan shift simulation with the
decoder off, whose chains 4 to 7 read 0 in every cycle. The run's expectation needs to change
with the netlist in mind.
