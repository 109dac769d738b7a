Clock trees of both levels
==========================

The stock tree builder gave neither level a tree that sign-off or the top could use. Four
causes were found in the runs of this record, and each fix went into the flow's hooks before
the clock tree step (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/sram_clock.tcl``) or
into the partition's views (``flow/views.tcl``).

SRAM clock pins
---------------

The builder puts the SRAMs on a macro tree of their own, which clocks them well before the
registers. The hooks take the SRAM clock pins off before the tree is built and put them back
after it. Hung on the nearest register leaf, the two clock pins of a delay-buffer macro
slowed that leaf's edge to 74.8 ps at the typical corner, against the 60 ps that sign-off
allows, on 20 register clock pins of ``rs_decoder``. Each SRAM now gets a leaf buffer of its
own, fed from the net that feeds the nearest register leaf. The partition had been routed
by then, so its database took the same change in the ECO stage (``flow/eco.tcl``), and the
top took it in the tree step.

The partition's insertion delay at the top
------------------------------------------

``rs_decoder`` is a hardened block with a clock tree of 285 ps at the slow corner and 181 ps
at the fast one. Its clock comes through the decoder clock gate at the top, which the
builder treats as a sink of the macro tree. The builder then balanced every register of the
top against the partition's internal registers by delaying them all. It inserted 59 delay
buffers and put the top's mean arrival at 581.6 ps, while ``axi_clk``, with no such block,
stayed at 213.0 ps. The hooks now take the gate off before the tree and hang it on the
``clk`` port's net afterwards. The port and the gate sit within 4 um of each other next to
the partition's clock pin, so the partition's registers are clocked about when the top's
are.

A first top run read the views of the placed partition, whose clock pin still carried the
whole unbuffered clock net (1,151 fF). The top's mean arrival on ``clk`` came out at
8,972.7 ps. The top is built only from the views of the routed partition.

Views with propagated clocks
----------------------------

The partition's timing views were written with ideal clocks, so their arcs left out its
insertion delay. ``evt_codeword[2]`` changed 49 ps after the clock pin in the fast view
instead of 200 ps. The top's hold repair then chased misses that do not exist, inserted
5,412 buffers and stopped at the buffer limit (RSZ-0060) with -85.4 ps left. The views of
the routed partition are now written with propagated clocks.

Hold at the top
---------------

With the corrected views, the top still had 3,326 hold misses after its tree, the worst
-78.8 ps at the write data of the deskew SRAMs, which need about 50 ps of hold at every
corner, and at the scan and AXI ports, whose minimum input delay is 0. The platform bars
every ``xp`` cell, the hold delay cells among them, so each miss took several plain buffers.
The tree step now frees the ``HB*xp67`` delay cells for hold repair alone.

``axi_clk`` and ``clk`` are balanced at their roots after the tree, since the crossings
between them are timed as single-cycle paths. Seven ``BUFx4`` at the ``axi_clk`` port brought
its mean arrival from 213.3 ps to 362.2 ps against 364.9 ps on ``clk`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - top, after the tree
     - stock builder, ideal-clock views
     - gate on the port, ideal-clock views
     - gate on the port, propagated views, delay cells
   * - mean arrival ``clk`` (ps, slow)
     - 581.6
     - 358.2
     - 364.9
   * - hold buffers
     - not reached
     - 5,412, stopped at -85.4 ps
     - 1,382, worst +11.9 ps

Faster clock buffers
--------------------

The project's clock check still fails on skew and insertion delay. The tree step of run 19
was run once more on its placed database with the SLVT twins of the two clock buffers
(``CTS_BUF_LIST``), and both trees were read with placement parasitics at the slow corner
(``flow/checks/clocks.tcl --partition-spef estimate``).

.. list-table::
   :header-rows: 1

   * - partition ``clk``, slow corner
     - LVT buffers (run 19)
     - SLVT buffers
   * - skew (ps)
     - 69.6
     - 68.6
   * - mean insertion (ps)
     - 363.8
     - 322.1
   * - least insertion (ps)
     - 346.7
     - 311.0

The faster cells take 42 ps off a tree of six buffer levels but leave its spread, and
neither figure comes near the 44.4 ps and 270 ps that the check holds. The 115 ps that the
partition's clock port spends in the constraint's driving cell, into 27 fF, count into its
insertion figure alone. The trees need another structure, which no run has tried, so the
flow keeps the LVT buffers.
