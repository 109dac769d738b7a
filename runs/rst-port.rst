Decoder reset port
==================

Placing ``rs_decoder`` with the RTL that raises events only for codewords received whole
turned its slack from +64.9 ps (run 4) to -21.1 ps (run 6). The worst path is not in the
new logic. It starts at the ``rst_n`` port, whose budget leaves 444 ps inside, and fans out
through a buffer tree to the synchronous resets of every register.

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_bist.fail[1]
                        444.44  444.44 v input external delay
    39   46.80   40.16   33.43  591.73 v place5350/Y (BUFx10_ASAP7_75t_L)
    16   13.02   80.17  182.37  774.11 v _1686_/Y (AND2x2_ASAP7_75t_R)
     1    0.66   20.66   84.56  858.67 v _1698_/Y (OA211x2_ASAP7_75t_R)
                                -21.06   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 6
   * - WNS, func and capture
     - +64.9 ps
     - -21.1 ps
   * - TNS
     - 0
     - -41.8 ps
   * - hold (ideal clocks)
     - +11.6 ps
     - +10.9 ps

The miss is within the 44 ps allowed at placement. The fix is a register on ``rst_n`` at the
partition's port, from which the reset tree then has a whole period; the plan already states
that every partition input goes straight into a register, and this port is the exception.

The register was added in 245165a. Only the units take it; the input and output registers
keep the port's reset, so the ports behave as before and the bench and its mutants pass
unchanged. Placed again (run 8), the partition has +165.8 ps in ``func`` and ``capture``,
and the reset port is no longer among the worst paths.
