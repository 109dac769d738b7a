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
