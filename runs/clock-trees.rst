Clock trees of both levels
==========================

Both levels build their clock trees with the flow's tree builder and the project's hooks
around it (``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/sram_clock.tcl``). The stock
builder gave neither level a tree that sign-off or the top could use. The later trees were
held to the project's clock check (``flow/checks/clocks.tcl``), which in these runs read
every sink of both levels against 44.4 ps of skew and 270 ps of insertion delay. The check
now holds only the insertion at the top's port registers to 270 ps (specification, section
"Clocks") and reports the other figures.

First trees, up to run 11
-------------------------

The builder puts the SRAMs on a macro tree of their own, which clocks them well before the
registers, so the hooks take the SRAM clock pins off before the tree and put them back after
it. Hung on the nearest register leaf, a delay-buffer macro's two clock pins slowed that
leaf's edge to 74.8 ps at TT, against 60 ps, on 20 register clock pins of ``rs_decoder``.
Each SRAM now gets a leaf buffer of its own, in the partition's ECO stage and in the top's
tree step.

The builder also took the decoder clock gate at the top for a sink of the macro tree and
delayed every register of the top to match the partition's own tree of 285 ps at SS. It
inserted 59 delay buffers and put the mean arrival of ``clk`` at 581.6 ps, while ``axi_clk``
stayed at 213.0 ps. The hooks now hang the gate on the ``clk`` port's net after the tree.
Port and gate sit within 4 um of the partition's clock pin, so the partition's registers are
clocked about when the top's are.

A top built on the placed partition's views (``flow/views.tcl``) saw its whole unbuffered
clock net (1,151 fF) and a mean arrival of 8,972.7 ps, so the top reads only the routed
partition. Views with ideal clocks left out the partition's insertion delay
(``evt_codeword[2]`` at 49 ps after the clock pin in the fast view instead of 200 ps), and
the top's hold repair stopped at the buffer limit (RSZ-0060) with 5,412 buffers and -85.4 ps
left. With propagated clocks 3,326 hold misses remained, the worst -78.8 ps, at the deskew
SRAMs' write data, which needs about 50 ps of hold, and at the scan and AXI ports, whose
minimum input delay is 0. The platform bars every ``xp`` cell, so the tree step frees the
``HB*xp67`` delay cells for hold repair alone. Seven ``BUFx4`` at the ``axi_clk`` port took
its mean arrival at SS from 213.3 ps to 362.2 ps, against 364.9 ps on ``clk``, since the
crossings between the clocks are single-cycle paths.

==========================  ===============  ===================  ================================
top after the tree          stock builder,   gate on the port,    gate on the port,
                            ideal views      ideal views          propagated views, delay cells
==========================  ===============  ===================  ================================
mean arrival ``clk``, SS    581.6 ps         358.2 ps             364.9 ps
hold buffers                not reached      5,412, -85.4 ps      1,382, worst +11.9 ps
==========================  ===============  ===================  ================================

Designed trees, trials on runs 19 and 20
----------------------------------------

After run 19 the clock check still failed. The SLVT twins of the two clock buffers
(``CTS_BUF_LIST``), tried on run 19's placed database with placement parasitics at SS, took
42 ps off the partition's tree of six buffer levels, its mean insertion from 363.8 to 322.1
ps and its least from 346.7 to 311.0 ps, but its skew only from 69.6 to 68.6 ps. The clock
paths of run 22 at SS showed why. The partition's clock port sits at its north-west corner,
110 um and 150 um from the tree's two root buffers, and that wire gave them a 170 ps edge::

     2   20.5  168.8   79.3   79.3 ^ clk (in)
     2    2.7   21.4   50.2  129.5 ^ clkbuf_0_clk/Y (BUFx8_ASAP7_75t_L)

Each SRAM's leaf buffer was fed from the input net of the nearest register leaf and stood at
that leaf, so it added its own delay to a full tree and drove 52 fF through a long wire::

     2   52.3   97.8   56.9  343.2 ^ clkbuf_sram_0/Y (BUFx8_ASAP7_75t_L)
                93.8   28.7  371.8 ^ u_delay_buffer.memory_high/macro/rclk (fakeregfile_128x64)

The partition's registers alone spread over 39.1 ps at the tree step, and the SRAMs' four
pins made it 69.6 ps. At the top the registers behind each clock gate arrived together, but
the 47 gate groups of ``clk`` lay from 30 ps before to 18 ps after the mean of the free
tree.

Commit d8b48ec put a ``BUFx24`` beside each clock port to drive the root wire, with the
partition's clock gate still on the port's own net ahead of it. Each SRAM's leaf buffer, a
``BUFx12``, stands beside the macro's clock pins and is fed one level above the nearest
register leaf, so its own delay takes the place of the leaf's. At the top a gate step gives
each clock gate or SRAM leaf more than 16 ps early a ``BUFx2`` ahead of it and feeds one
more than 16 ps late one level higher. One step moves a branch about 30 ps, and a tolerance
of 10 ps swung for four rounds and left 68.5 ps of skew. The clock buffers are SLVT. Leaf
clusters of 30 sinks gave the partition 153 buffers instead of 479, but took only 5 ps off
its mean and widened its registers' spread from 39.1 to 53.5 ps, so they were not kept.

=============================================  =========  ================  =========
tree step, placement parasitics, SS            skew (ps)  latest sink (ps)  mean (ps)
=============================================  =========  ================  =========
partition, run 19 flow                         69.6       416.4             363.8
partition, port buffer and SRAM leaves         39.1       352.2             330.9
partition, the same and 30 sinks a leaf        60.7       357.1             325.4
partition, port buffer, SRAM leaves, SLVT      36.8       311.5             288.5
top ``clk``, run 20 flow                       91.6       435.8             368.7
top ``clk``, port buffer, SRAM leaves, SLVT    48.7       317.6             298.0
top ``clk``, the same and gates balanced       32.4       317.6             299.8
top ``axi_clk``, run 20 flow                   29.3       391.9             372.0
top ``axi_clk``, the same and gates balanced   21.2       300.1             285.6
=============================================  =========  ================  =========

The partition's tree was built for run 23 without the gate step, since its skew already lay
within the reading. The gate step's tolerance was tried at 10 and 16 ps only, on placement
parasitics.

Routed trees, runs 23 to 25
---------------------------

Run 23 built the partition with these trees, and its ECO stage, run 24, split seven wide
nets, passed its gate and became the partition's final database, with a drop of 0.39% on
``VDD_DEC`` and 0.35% on ``VSS``. To save time, run 25 built the top from run 23's views,
before the ECO, which is not the order of ``make layout``, and its sign-off read run 24's
views and GDS. Run 24 passed all 27 checks, with its worst setup at the enable of a clock
gate in ``u_kes``, and run 25 failed two::

   setup/func/SS            0.015352 ns, u_kes/busy$_SDFF_PN0_/QN to u_kes/_45514_/ENA
   fail lef/rs_decoder: 14 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   fail drop/VDD_AON: 1.9313 % (at most 1.9), 13.5 mV at clkbuf_sram_5 (121.608, 70.47)

The first comes from the order of the runs. The abstract's obstructions start 0.949 um above
the partition's lower edge on run 23 and 0.877 um on run 24, and the only difference found
in that row, four filler cells from the ECO's fill, was not traced further. The second is a
design result. ``VDD_AON`` rose from 1.73% on run 20 to 1.93% at the new leaf buffer of a
deskew SRAM, 2.7 um from the die's north edge, and the top's power from 104.1 mW to 105.7 mW
with the SLVT clock buffers. How much of the rise is local to the leaf buffers was not
measured.

Five clock figures still failed at SS (table in the section on run 28), the top's ``clk``
skew by 1.1 ps. Routing brought the top's free tree 28 ps earlier than at the tree step and
left two ``u_lane_front`` gate groups 33 ps after its mean, beyond the gate step's 16 ps.
Flat timing and the scan shift, final-netlist, four-state and decoder-off checks passed, and
SLVT was 16.3% at the top, 28.0% in the partition and 23.6% together. The failing cases of
the project's checks were not run. The flow went back to the trees of runs 22 and 20 (commit
5be2de6), and the designed trees stayed in commit d8b48ec.

SRAM leaves at the top and the gate step, runs 26 and 27
---------------------------------------------------------

Runs 26 and 27 built the top with the designed trees on run 24's views, written after its
ECO as ``make layout`` does. Around ``clkbuf_sram_5``, a ``BUFx12`` in the 8 um channel
between two deskew SRAMs, the filler cells read 1.88% with no load of their own, so the grid
there is the weakest on the die. The top's leaf buffers are now ``BUFx6f`` held at least 8
um inside the core (``SRAM_LEAF_BUFFER``, ``SRAM_LEAF_EDGE_UM``), enough for two macro clock
pins of about 25 fF. The partition keeps its ``BUFx12``, since its drop was 0.39% of 0.5%.

Routing had moved four ``u_lane_front`` gates of run 25 from 14 ps to 37 ps late. Against
the free tree, its routed gates came 0 to 23 ps later than the placement estimate and 0 to
13 ps later than a global route, so the gate step now reads a global route. A second full
global route in one session routes over the first (GRT-0115, 215 s instead of 26 s), so each
later round reroutes only the nets it changed. Run 26 still fed a late gate one level
higher, which loaded that net and made the gate's neighbours late in turn. After its step 27
gates stood more than 23 ps late, most behind ``delaybuf_7_clk``, a ``BUFx8`` feeding 13
gates over 70 um. Run 26 also put a ``BUFx4`` ahead of the top's port buffer to centre the
free tree on the partition's registers, which would have widened the skew through both
levels, and it was stopped in detailed routing. Run 27 upsizes the buffer that feeds a late
gate one step a round (``BUFx8``, ``BUFx12``, ``BUFx16f``, ``BUFx24``) where it feeds only
gates and SRAM leaves, adds a ``BUFx2`` ahead of an early gate only where that brings it
nearer, and takes back a round that widens the spread. Its step ended after three rounds and
one taken back, and read afresh after the whole tree step the gates lay from -16.0 to 26.9
ps::

   post_cts: free tree means clk 315.7 ps, axi_clk 221.0 ps, gates and SRAM leaves -14.3 to 35.9 ps from them
   post_cts: 9 moves of the last round taken back

=======================================================  =============  =============  =============
top ``clk``, tree step, global route, SS                 run 25         run 26         run 27
=======================================================  =============  =============  =============
gates and SRAM leaves from the free tree's mean (ps)     -10.1 to 33.9  -7.9 to 49.0   -16.0 to 26.9
spread of all sinks, late arrivals (ps)                  46.8           59.6           47.2
=======================================================  =============  =============  =============

Run 27 routed with no violation and passed sign-off with all 29 checks. The same SRAM's leaf
buffer is still the worst point of ``VDD_AON``, 6.5 um lower::

   ir drop/VDD_AON 1.8699 % (at most 1.9), 13.1 mV at clkbuf_sram_5 (121.446, 63.99)
   ir drop/VSS 1.8387 % (at most 1.9), 12.9 mV at u_lane_front/lane[3].fifo.fifo_memory/macro (144.732, 54.912)
   SIGNOFF PASS trig_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the 20 gates still more than 12 ps late at its tree step, 19 lay behind buffers taken to
``BUFx16f``, whose step to ``BUFx24`` was taken back, and one behind a buffer that also
feeds registers. Splitting such a net was not tried, nor a smaller leaf buffer at the SRAM.

SLVT clock gates, run 28
------------------------

The 20 late gates of run 27 were all RVT ``ICGx1``, to which synthesis maps every clock
gate. Their SLVT twins, swapped in on run 27's tree step, took the spread of all sinks from
47.2 to 33.8 ps on a global route. The gate step now makes a late RVT gate SLVT before it
upsizes the buffer that feeds it (commit cfee7a7). Run 28 built the top from the same
placement, its step ended at -14.3 to 22.1 ps in four rounds, and a global route read the
sinks spread over 37.4 ps. It routed with no violation, passed sign-off with all 29 checks,
and its ``clk`` passes the skew reading::

   ok    trig_slice clk slow: skew 35.9 ps over 3604 register pins, 12 sram pins, limit 44.4 ps, earliest lane_data_q[43]$_DFF_P_/CLK, latest u_lane_front/lane[2].lock/out_word[29]$_DFFE_PP_/CLK
   FAIL  trig_slice clk slow: insertion 300.7 ps at most, 276.5 ps mean, 264.8 ps least, limit 270.0 ps
   FAIL  both levels clk slow (u_dec/clk at 52.0 ps): skew 50.6 ps over 3604 register pins, 12 sram pins, 3487 partition_register pins, 4 partition_sram pins, limit 44.4 ps, earliest lane_data_q[43]$_DFF_P_/CLK, latest u_dec/u_kes/swap$_DFFE_PP_/CLK
   FAIL  both levels clk slow (u_dec/clk at 52.0 ps): insertion 315.4 ps at most, 285.9 ps mean, 264.8 ps least, limit 270.0 ps

================================  ===========  ===========  ===========  ===========
clock check (ps)                  runs 22, 20  runs 24, 25  runs 24, 27  runs 24, 28
================================  ===========  ===========  ===========  ===========
partition ``clk`` skew, SS        59.8         34.8         34.8         34.8
partition ``clk`` insertion, SS   350.1        263.4        263.4        263.4
top ``clk`` skew, SS              72.2         45.5         45.0         35.9
top ``clk`` insertion, SS         393.2        311.2        308.9        300.7
top ``axi_clk`` skew, SS          28.6         15.8         17.8         17.5
top ``axi_clk`` insertion, SS     385.6        293.0        296.6        294.5
both levels skew, SS              173.1        49.9         51.5         50.6
both levels insertion, SS         494.0        315.6        315.4        315.4
top ``clk`` skew, FF              50.6         28.4         29.1         pass
both levels skew, FF              84.5         32.0         32.7         pass
both levels insertion, FF         271.5        202.5        202.4        pass
================================  ===========  ===========  ===========  ===========

=====================  =============  =============  ==========  =============  =============  =============
sign-off               run 22         run 24         run 20      run 25         run 27         run 28
=====================  =============  =============  ==========  =============  =============  =============
verdict                PASS           PASS           PASS        FAIL           PASS           PASS
setup at SS (ps)       45.3           15.4           11.5        55.7           64.0           61.0
hold at FF (ps)        12.7           12.4           10.5        10.3           9.8            9.2
worst slew (ps)        268.2          261.6          290.6       271.5          274.0          259.2
power (mW)             42.0           42.7           104.1       105.7          105.8          105.8
drop, worst rail       0.34% VDD_DEC  0.39% VDD_DEC  1.82% VSS   1.93% VDD_AON  1.87% VDD_AON  1.87% VDD_AON
=====================  =============  =============  ==========  =============  =============  =============

Read at the top's port registers alone, as the check now reads insertion, the ``clk`` port
registers of run 28 reach 283.3 ps and the ``axi_clk`` port registers 290.2 ps at SS, and
183.1 ps and 184.0 ps at FF. The clock-pin slew at TT is 41.2 ps on run 24, 25.6 ps on run
27 and 22.7 ps on run 28, and the top's SLVT share 16.4% on run 28. Flat timing on runs 24
and 28 gives +15.3 ps of setup at SS and +9.2 ps of hold at FF in every functional mode, and
the scan shift, final-netlist, four-state and decoder-off checks pass. Through both levels
the skew is set by the partition's latest register (``u_dec/u_kes/swap``), 50.6 ps after the
top's earliest. Its clock pin is reached 52.0 ps after the port, on the port's own net, so
the top cannot clock it earlier. The top's insertion is set by the strip, whose earliest
sink already arrives at 264.8 ps. The last round of run 28's gate step applied six moves
that were not read again, and the step was judged on run 25's routed result and on tree-step
databases only.

Cloned clock gates, runs 29 and 30
----------------------------------

The builder builds a subtree below each clock gate and delays the other branches to the
latest, so on runs 24 and 28 the top's earliest register sits behind two delay buffers and a
lone root buffer, about 80 ps in all. Most gates get two buffer levels. Four gates of about
340 registers in ``u_kes`` and ``u_chien_forney`` and one of 168 in ``u_transcoder`` get
three and held the latest sinks of their levels.

Runs 29 and 30 cloned every gate with more than 40 registers before the tree and shared its
registers among the clones in order of x (commit 130c2cd), making the partition's four gates
32 and giving the top 10 clones. The partition's first tree step came out later, since the
builder had repaired the root wire with two repeaters that the port buffer then drove, so
the tree step takes them off (commit 5cd4356) and run 30 started again.

==========================================  ========================  ========================
sink arrival at SS (ps)                     without clones            with clones
==========================================  ========================  ========================
partition, tree step, placement parasitics  163.5 to 207.1 (run 23)   163.5 to 192.2 (run 30)
partition, routed, the flow's extraction    243.3 to 282.5 (run 23)   244.0 to 283.3 (run 30)
top ``clk``, tree step, global route        305.1 to 342.5 (run 28)   280.5 to 313.3 (run 29)
==========================================  ========================  ========================

Routed, run 30 gained nothing. Its 34 gates needed a third level of the gates' own tree,
which took back the level saved below them, and each routed level cost 35 to 38 ps against
23 to 26 ps on placement parasitics::

   run 23   1    1.1   21.5   29.6  164.6 ^ u_kes/_45515_/GCLK (ICGx1_ASAP7_75t_R)
   run 30   1    1.0   20.5   33.4  216.9 ^ u_kes/_45515__clone3/GCLK (ICGx1_ASAP7_75t_R)

Run 30's setup at SS on the flow's extraction rose from +18.3 ps to +51.8 ps, since the
cloned gates' enables no longer bind. At the top, clones move the top's sinks earlier while
the partition's stay, and the skew through both levels would grow from 50.6 ps to about 75
ps, so run 29 was stopped in detailed routing. Run 30 was stopped before its ECO, the flow
went back to that of runs 24 and 28 (commit 8950ece), and their databases were restored
unchanged. Run 30 was not read with sign-off's extraction, run 29 only at its global route,
and other clone limits only at the tree step.

The earlier insertion reading through both levels needed the partition's registers within
218 ps of its clock pin, 45 ps less than on run 24, with that pin at one corner of a 208 um
wide partition, while the top's earliest sink could not come more than 44.4 ps before them.
That needs a tree that the builder does not make, such as a trunk on the upper layers from
the partition's pin to the centre of its registers, with the gates' subtrees below its taps.

Port registers on a subtree of their own, trials on run 28
----------------------------------------------------------

The specification (section Clocks) holds the insertion delay at the top's port
registers to 270 ps at every corner. On run 28 they reached 264.8 to 283.3 ps on ``clk``
and 279.0 to 290.2 ps on ``axi_clk`` at SS after routing. The trials below were judged at
the tree step, on a global route of run 28's placement, where the same registers read
about 18 ps later than after routing. The clock check (``flow/checks/clocks.tcl``) read
each database through a SPEF that ``estimate_parasitics -global_routing`` wrote from its
global route.

Cause
~~~~~

The port registers hang on the tree builder's free tree with every other register of
their clock. On ``clk`` a lane register sits nine buffers below the port, behind two delay
buffers and a lone buffer that the builder adds to match the gated branches, and the
east-port registers are clocked through the middle of the always-on region and back::

   clkbuf_leaf_111_clk_regs   BUFx8_ASAP7_75t_SL   out 322.5 ps  at 165.1 71.0
   clkbuf_5_30__f_clk_regs    BUFx8_ASAP7_75t_SL   out 287.0 ps  at 151.5 46.7
   clkbuf_3_7_0_clk_regs      BUFx12_ASAP7_75t_SL  out 247.1 ps  at 145.9 33.2
   clkbuf_1_1_0_clk_regs      BUFx12_ASAP7_75t_SL  out 212.3 ps  at 121.8 27.5
   clkbuf_0_clk_regs          BUFx8_ASAP7_75t_SL   out 176.1 ps  at  96.0 37.0

The global route put the whole ``clk`` tree at a mean of 293.9 ps, so the ``clk`` port
registers had to come in between 249.5 ps (44.4 ps before the mean, which sign-off's port
skew allows) and 270 ps, a window of about 20 ps. Sign-off allows 88.9 ps, 5% of its own
period, on ``axi_clk``.

Fix
~~~

``flow/port_clock.tcl`` gives each clock's port registers a subtree of three levels under
the net four levels above their leaves: a ``BUFx16f`` root beside that net's driver (the
output of ``clkbuf_0_clk_regs`` on ``clk``, of ``delaybuf_1_axi_clk`` on ``axi_clk``), a
``BUFx16f`` branch for every 24 registers within 40 um, placed 0.7 of the way to them, and a
``BUFx8`` leaf for every eight within 20 um. The builder's path below that net has four
levels, so the port registers lose one level, and the net takes a single extra load. The
gate step of ``flow/post_cts.tcl`` leaves them out of the free tree's mean. The step runs
ahead of the SDC's port budgets, so the reference register is chosen on the final tree.
``PORT_REGISTER_TREE`` in ``flow/trig_slice/config.mk`` turns it on::

   port_clock: 2 port register trees, 20 branches, 56 leaves, 1 idle clock buffers removed
   post_cts: free tree means clk 317.7 ps, axi_clk 222.1 ps, gates and SRAM leaves -15.3 to 19.0 ps from them
   post_cts: mean arrival clk 280.0 ps, axi_clk 276.9 ps

   ok    trig_slice clk slow: port register insertion 265.9 ps at most, 262.4 ps mean, 258.3 ps least, over 184 port_register pins, limit 270.0 ps, latest lane_valid_q[0]$_SDFF_PN0_/CLK
   ok    trig_slice axi_clk slow: port register insertion 249.4 ps at most, 247.1 ps mean, 244.4 ps least, over 114 port_register pins, limit 270.0 ps, latest u_registers/axi_rdata[22]$_SDFFE_PN0P_/CLK

Before and after
~~~~~~~~~~~~~~~~

Both columns are the tree step and global route of the current flow at 4 threads on run
28's placement. The baseline reproduces run 28's tree step (2,442 hold buffers against
2,443). Timing is given twice: as the stage sees it (its own ``5_1_grt.sdc``, both
corners) and with the SDC read afresh in mode ``dec_on``, as sign-off reads it.

=============================================  ======================  ======================
global route, tree step                        baseline                port subtree
=============================================  ======================  ======================
``clk`` port registers, SS (ps)                282.3 to 301.8          258.3 to 265.9
``clk`` port registers, mean, SS (ps)          290.6                   262.4
``axi_clk`` port registers, SS (ps)            290.6 to 302.5          244.4 to 249.4
``axi_clk`` port registers, mean, SS (ps)      298.7                   247.1
``clk`` port registers, FF (ps)                179.6 to 194.5          168.7 to 175.3
``axi_clk`` port registers, FF (ps)            178.7 to 191.4          152.3 to 157.2
``clk`` sinks, mean and latest, SS (ps)        293.9, 317.9            293.7, 317.4
``axi_clk`` sinks, mean and latest, SS (ps)    292.0, 305.4            284.6, 304.4
``clk`` port registers from the mean, SS (ps)  -11.6 to +7.9           -35.4 to -27.8
``axi_clk`` port registers from the mean (ps)  -1.4 to +10.5           -40.2 to -35.2
setup, stage's view (ps)                       +42.1                   +42.5
hold, stage's view (ps)                        +15.0                   +15.0
setup at SS, ``dec_on`` (ps)                   +54.1                   +54.6
hold at SS, ``dec_on`` (ps)                    +31.0                   +30.3
hold at FF, ``dec_on`` (ps)                    +13.9                   +11.5
hold at FF, trigger and AXI outputs (ps)       +48.6, +59.8            +36.8, +28.9
hold at FF, lane and AXI inputs (ps)           +22.3, +18.4            +31.6, +26.5
hold buffers, tree step and global route       2,442 and 336           2,394 and 328
=============================================  ======================  ======================

TNS is 0 in every column. The ``clk`` skew that the check notes grows from 36.0 to
59.1 ps, since the port registers now lead by design. The worst hold at FF read afresh is
one core path, ``u_registers/corrected_count[14]`` to ``corrected_sum[15]``, whose capture
clock passes the gate ``u_registers/_8759_`` that the gate step balances. The stage itself
read +15.0 ps there, the margin its hold repair aims at. The output ports lose hold at FF
and the inputs gain, as expected of registers clocked earlier. A tree-step run of the
repository's files gave a database identical to the trial's.

What failed
~~~~~~~~~~~

Feeding each port register's leaf one level up, as each SRAM's leaf is fed, brought the
``clk`` port registers only to 260.8 to 281.6 ps and the ``axi_clk`` ones to 271.4 to
284.6 ps on a prototype global route, and the leaves it hung on the level-3 nets made the
other registers later. Leaves two levels up were early enough, but put up to 26 loads on
the level-1 nets and made the rest of the tree 5 to 10 ps later.

Trial 1 gave each group under a level-1 net a branch of its own, placed halfway. It passed
both clocks (``clk`` 253.4 to 266.5 ps), but the twelve branches on the level-1 nets made
the other free ``clk`` registers 7 ps later, the mean rose to 296.5 ps, and the earliest
``clk`` port register came 43.1 ps before it. Turning a late part of at most eight
registers into a single ``BUFx4`` level was tried on prototypes only. It moved the east
registers by 10 to 20 ps, too far either way.

Trial 2 had the present subtree but left the port registers in the gate step's free tree
mean. The ``axi_clk`` free tree is 114 port registers out of 196, so its mean fell from
221 to 190 ps, 104 of 120 gates moved and a round was taken back. The ``axi_clk`` root
buffers then overshot (269.1 to 293.2 ps against 279.9 ps), and the loop put a ``BUFx4``
at the ``clk`` root, which took every ``clk`` sink 12.8 ps later. The trial was stopped in
its tree step.

What went unchecked
~~~~~~~~~~~~~~~~~~~

The change was judged at the global route of the tree step only. It was not routed, and
sign-off's port skew, slack and drop were not run on it. Eight more ``BUFx8`` leaves stand
within 8 um of the north edge, where run 28 left ``VDD_AON`` at 1.87% of 1.9%. The margin to
270 ps on ``clk`` is 4.1 ps at the global route. Prototype global routes of one database
moved the other registers' mean by 4.4 ps between runs that differed only below the port
roots. The trials
used run 28's netlist and placement, so the AXI slave change of the RTL after run 28 is not
in them, and the tap four levels above the leaves assumes a tree of the same depth. The
``axi_clk`` root loop can still overshoot, since one ``BUFx4`` moves the mean by about 24 ps
against a 10 ps window. The difference between the stage's own setup figure and the one
read afresh (+42.1 against +54.1 ps on the baseline) was not traced.

Run 32, the subtree on the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 32 built the top on run 31's partition with the AXI slave of commit 96ea11f. In its
first attempt the AXI reset, which now gates the slave's write, made all 707 ``axi_clk``
configuration registers port registers. They left the free tree, the ``axi_clk`` root
balance overshot and put a ``BUFx4`` at the ``clk`` root, and the port registers read 273.8
to 302.1 ps on ``clk`` and up to 331.8 ps on ``axi_clk`` at the global route::

    post_cts: mean arrival clk 282.1 ps, axi_clk 271.6 ps
    post_cts: mean arrival clk 282.1 ps, axi_clk 295.7 ps
    post_cts: mean arrival clk 295.0 ps, axi_clk 295.7 ps

The AXI reset is now left out of the port registers in the step and in the check (commit
789d21a), and the second attempt's global route read the ``axi_clk`` port registers at
245.0 to 253.3 ps and the ``clk`` ones at 261.8 to 291.7 ps at SS (180.6 ps mean at FF).
The late ones are the east group, the isolation and decoder-reset registers at 290 ps and
the trigger's stamp registers at 283 to 286 ps, between 140 and 170 um from the west edge,
whose branch runs from a root beside the tree's first buffer at 96 um::

    LATE 291.7 u_isolation.isolation_hold_rail$_DFF_P_ at 168156 71550 leaf clkbuf_port_leaf_59
    LATE 289.9 u_isolation.reset_port$_DFF_P_ at 161784 46440 leaf clkbuf_port_leaf_58
    LATE 285.7 u_trigger.trig_fec_stamp\[5\]$_SDFFE_PN0P_ at 152280 19980 leaf clkbuf_port_leaf_52

On run 28 routed figures came about 18 ps earlier than those of the global route, which
would leave the east group near the limit. A root of its own under a tree net nearer to
that group would take its wire off the path, but was not tried.

Port registers two levels up, trial on run 32's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 32's routed top, read with the flow's parasitics at SS, showed the cause of the
late east group. The ``clk`` port stands at 162 um on the north edge, beside the
partition. The tree builder's trunk runs 70 um west through two delay buffers, which
balance the top against the partition's insertion, to the net that the subtree taps at
96 um. The single root there drove 17 branches over 120 um, and the branch back east to
the isolation registers took 65 ps::

    clkbuf_port_clk         48.0 ps  (161.5, 70.2)
    delaybuf_12_clk         92.7 ps  (130.4, 61.0)
    delaybuf_13_clk        119.3 ps  (121.2, 48.9)
    clkbuf_regs_0_clk      145.9 ps  (95.7, 36.5)
    clkbuf_0_clk_regs      174.8 ps  (92.4, 36.7)
    clkbuf_port_root_1     207.2 ps  (93.5, 37.0)   17 branches
    clkbuf_port_branch_25  271.8 ps  (150.1, 55.4)
    isolation_hold_rail    298.7 ps  (168.2, 71.6)

Every ``clk`` port register came out between 269.7 and 298.7 ps, so moving the east group
alone would not have been enough. Every path that starts or ends at a port register had
at least 187 ps of setup slack at SS, so the subtree now taps the net five levels above
the leaves instead of four, and gives every 48 registers within 80 um a root of its own.
The first trial of that (run 32a) overshot the ``axi_clk`` root balance by 11.9 ps, and the
loop then put a ``BUFx4`` at the root of ``clk``, which made every ``clk`` sink and the
partition's pin 13 ps later. The loop now takes, at each step, the flavour of ``BUFx4``
that leaves the smaller gap, and stops when none narrows it (run 32b)::

    post_cts: mean arrival clk 293.6 ps, axi_clk 279.9 ps
    post_cts: mean arrival clk 293.6 ps, axi_clk 300.5 ps

Both trials ran the tree step and global route at four threads on run 32's placement and
run 31's partition views. The figures below are the project's clock check on global-route
parasitics at SS, and timing of ``dec_on`` at the top alone with the partition's model and
a 5% derate.

.. list-table::
   :header-rows: 1

   * - global route, SS
     - run 32
     - run 32a, two levels up
     - run 32b, with the balance fix
   * - ``clk`` port registers, min to max (ps)
     - 261.8 to 291.7
     - 231.8 to 252.0
     - 219.6 to 239.8
   * - ``axi_clk`` port registers, min to max (ps)
     - 245.0 to 253.3
     - 239.6 to 256.0
     - 234.3 to 250.7
   * - ``clk`` registers, mean (ps)
     - 295.6
     - 321.9
     - 307.0
   * - ``u_dec/clk`` (ps)
     - 56.1
     - 67.1
     - 56.1
   * - setup SS, hold FF (ps)
     - +64.6, +13.8
     - +51.5, +13.3
     - +56.5, +13.4
   * - hold buffers of the tree step
     - 2,495
     - not read
     - 2,615

The roots load the trunk, so the other ``clk`` registers arrive about 11 ps later than on
run 32. That moves the paths from the top's registers into the partition by the same
amount, which flat timing covers.

Run 34, the top of the whole ``make signoff`` of commit 1fb94f9, repeated run 32b's tree
step exactly and was routed and signed off. Sign-off's port skew then failed in every
functional mode at every corner. It holds each port register within 5% of the period,
44.4 ps, of the mean arrival of all registers of its clock, and two levels up put the
``clk`` port registers up to 80.6 ps before that mean::

    fail port_skew/dec_on/SS/clk: 0.080647 ns (at most 0.044444), lane_data_q[95]$_DFF_P_/CLK at 0.2107, mean 0.2913; 184 of 189 port registers over
    fail port_skew/dec_on/FF/clk: 0.048118 ns (at most 0.044444), lane_data_q[95]$_DFF_P_/CLK at 0.1388, mean 0.1869; 31 of 189 port registers over

The step had been judged on the project's clock check alone, which reads the port
registers against their own mean, and the sign-off window was not read before routing.
With the one-level subtree, run 32 passed port skew at 29.0 ps, with the clock's mean at
279.8 ps at SS. The tree builder balances the top's registers to the partition's
insertion, so that mean is set by the partition, and only port registers between about
235 and 270 ps meet both the sign-off window and the project's 270 ps. The one-level
subtree spreads them over about 30 ps above that band, and the two-level one over about
30 ps below it. The flow went back to run 32's subtree and root balance (commit a86367d),
and the ``clock_insertion`` row stays in ``signoff/pending``. A shorter partition tree,
such as the trunk below, would lower the mean and widen the band.

.. list-table::
   :header-rows: 1

   * - sign-off, SS
     - run 32, one level
     - run 34, two levels
   * - ``clk`` mean arrival, all registers (ps)
     - 279.8
     - 291.3
   * - ``clk`` port skew against that mean (ps)
     - 29.0, pass
     - 80.6, fail
   * - ``VDD_AON`` drop
     - 1.917%
     - 1.914%

Partition clock trunk, trials on run 24's netlist
-------------------------------------------------

On run 24 the partition's latest register was clocked 263.4 ps after its pin at SS. The
pin sat at the north-west corner, and about 100 ps passed before the first branching
buffer: the pin wire, the port's ``BUFx24``, 147 um of root wire to a ``BUFx8`` root near the
middle, and that root driving the far end. Six levels of 25 to 33 ps followed, with the
four large clock gates of ``u_kes`` and ``u_chien_forney`` (317 to 337 registers each, spread
over most of the east two thirds) at the fourth::

    clkbuf_port_clk (1.2, 66.7)   BUFx24 SL  24.4 ps, then 32.6 ps of root wire
    clkbuf_0_clk (114.5, 32.4)    BUFx8 SL   34.8 ps, out at 100.4 ps
    u_kes/_45515_                 ICGx1 R    25.2 ps, out at 152.9 ps
    clkbuf_leaf_6_u_kes/_23077_   BUFx8 SL   33.1 ps, 263.4 ps at the register

The trials put the clock pin at the middle of the west edge and a trunk on M6 and M7 along
the partition's long axis, a ``BUFx24`` at the pin driving taps along it, with the tree
builder building each tap's and each gate's subtree (``-clk_nets``). They were judged on
the global route of the tree step at SS. Taps alone (t1 to t3) took the latest register
to 216 to 234 ps but spread the registers over 73 to 94 ps, since the west taps came 50 ps
early and the small gates a level late, and the tree step's hold repair started at -131
ps. Balancing each branch on its global-route arrival with ``BUFx2`` ahead of the early ones
(t6), and then the gates behind one tap of their own so that gated and free branches have
the same levels (t8), brought the spread back to that of run 24.

The last trial (t9) ran on a placement made with the present SDC, since the earlier
placements carried run 24's written SDC with the old input delay on ``scan_en``, which made
the tree step's hold repair work on every ``SE`` pin.

.. list-table::
   :header-rows: 1

   * - global route of the tree step, SS
     - run 24
     - trunk, t9
     - trunk, last balancing
   * - register clock arrival, min, mean and max (ps)
     - 245.4, 259.9, 278.2
     - 169.1, 184.5, 200.9
     - 175.6, 188.8, 207.5
   * - spread at SS and at FF (ps)
     - 32.8, not read
     - 31.8, 25.8
     - 31.9, 25.6
   * - setup, ``func`` at SS (ps)
     - +28.4
     - +20.1
     - +34.0
   * - hold, ``func`` at FF (ps)
     - +15.0
     - +15.0
     - +15.0
   * - endpoints under the setup margin, tree step and global route
     - 569 and 1,048
     - 0 and 0
     - 0 and 7

The last column comes from the trunk's scripts run as a flow from floorplan to global
route on a clean clone, with the pin at the middle of the west edge, six taps, each large
gate driving its first level as an ``ICGx4``, and ten ``BUFx2`` delay buffers balancing the
early branches on global-route arrivals. The project's clock check reads the same database
with placement parasitics, which charge the trunk's M6 and M7 wire at 51 ohm/um, and gives
80.5 ps of skew at SS against 36.8 ps for run 24, so only a routed extraction can settle the
spread.

The worst setup path of t9 runs from a register on the westmost tap to one on the
easternmost, where the 5% derate on the unshared branches costs about 17 ps, since the
branches share only the pin and the trunk's driver. The trunk was not routed, not put
into the flow (its scripts are kept outside the repository until a routed run), and not
read at the top, where it would bring the partition's registers
about 70 ps before the top's and move the paths between the levels, which flat timing
would have to pass.

Port-register roots by place, trials 36a to 36g
-----------------------------------------------

On run 32 the ``clk`` port registers read 250.8 to 277.2 ps at SS, routed. Sign-off's
port skew needs them at or above 235.4 ps, 44.4 ps below the clock's mean of 279.8 ps,
and the project's check at or below 270 ps, so the 26.4 ps spread had to shrink. The one
root of ``clk`` stood beside the tap net's driver at x = 93 um and drove 16 branches over
130 um. With two roots of eight branches there (trial 36a), the wire to a far branch still
added about 25 ps to the branch's own delay on the global route::

    clkbuf_port_root_2/Y     1074.1   8 branches
    clkbuf_port_branch_18/Y  1098.7   24.6 ps, 12 um from the root
    clkbuf_port_branch_25/Y  1124.9   50.8 ps, 75 um from the root

Each trial ran the tree step and global route at three or four threads on run 32's
placement and run 31's partition views, and the project's clock check read it with
global-route parasitics. The window columns give the earliest port register's distance
inside sign-off's window and the latest one's distance below 270 ps, both at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - roots
     - ``clk`` port registers (ps)
     - ``clk`` mean (ps)
     - window, low and high (ps)
   * - run 32
     - one, beside the tap's driver
     - 261.8 to 291.7
     - 295.6
     - +10.6, -21.7
   * - 36a
     - two of at most 12 branches, beside the driver
     - 249.1 to 281.9
     - 295.8
     - -2.3, -11.9
   * - 36b
     - two, halfway to their branches' centre
     - 252.0 to 276.6
     - 296.6
     - -0.2, -6.6
   * - 36c
     - two, 0.8 of the way
     - 255.0 to 271.6
     - 297.0
     - +2.4, -1.6
   * - 36d
     - two, at the centre
     - 257.0 to 274.7
     - 298.4
     - +3.0, -4.7
   * - 36e
     - as 36c, ``BUFx12f`` branches
     - 252.7 to 269.0
     - 296.3
     - +0.8, +1.0
   * - 36f
     - as 36c, ``BUFx12f`` roots
     - 253.2 to 271.3
     - 297.0
     - +0.6, -1.3
   * - 36g
     - four of at most 5 branches, 0.8 of the way
     - 254.5 to 264.9
     - 303.4
     - -4.5, +5.1

Routing moved run 32's ``clk`` mean down by 15.8 ps, its earliest port register by 11.0 ps
and its latest by 14.5 ps, so a routed trial gains about 5 ps at the low end and 14.5 ps
at the high end of these figures. Trial 36d then leaves about 8 ps at the low end and 10 ps
at the high end, the most even of the seven. Four roots (36g) loaded the tap net, whose
``BUFx8`` feeds the whole ``clk`` register tree, and moved the mean 6 ps later. A root
now serves at most 12 branches and stands at their centre (commit 98fad3f), which leaves
``axi_clk`` with one root. Timing of ``dec_on`` at the top alone on 36d's global route was
+66.7 ps setup at SS and +12.1 ps hold at FF, against +71.4 ps and +13.8 ps on 36a.

Port-register flavours and the root balance, runs 38 and 39
-----------------------------------------------------------

Run 38 laid out the top on the RTL of release 1.1 with the tree step of release 1.0. The
``axi_clk`` root balance added ``BUFx4`` buffers of about 24 ps each. From 278.1 ps the
fifth took ``axi_clk`` to 302.2 ps, 11.4 ps past ``clk``'s 290.8 ps, and a buffer at the root
of ``clk`` then made every ``clk`` register 12.8 ps later. Sign-off failed the ``clk`` port
skew, and the ``axi_clk`` port registers came within 0.5 ps of the project's 270 ps::

    fail port_skew/dec_on/SS/clk: 0.046497 ns (at most 0.044444), lane_valid_q[1]$_SDFF_PN0_/CLK at 0.2543, mean 0.3008; 30 of 190 port registers over
    ok    trig_slice axi_clk slow: port register insertion 269.5 ps at most, 268.4 ps mean, 265.8 ps least, over 109 port_register pins, limit 270.0 ps

The root balance now takes, for each buffer, the ``BUFx4`` flavour that leaves the smaller
gap, as commit 1fb94f9 had done before it was reverted with the two-level subtree. A step
then gives the roots and branches of each clock's port-register subtrees the flavour (SL, L
or R) that leaves the larger of two margins, to sign-off's port skew and to 270 ps.

Its first form judged the tree step's own estimate, which puts clock wires on M5, and chose
R roots and R branches for ``clk``. Run 38's tree-step database, read with each of the nine
choices, showed why. On that estimate the ``clk`` port registers stood 33.5 to 36.7 ps
earlier than routing later put them, and the mean 3.2 ps later. R and R would have put the
latest port register about 3 ps over 270 ps once routed, so that run was stopped in
detailed routing. The step now counts the port registers 35 ps later and the mean 3 ps
earlier than the estimate, and takes 5% of each clock's period as its port skew limit::

    post_cts: clk port subtrees with SL roots and SL branches would leave 2.0 ps inside the port skew and 18.3 ps inside 270 ps
    post_cts: clk port subtrees with L roots and L branches would leave 9.2 ps inside the port skew and 10.0 ps inside 270 ps
    post_cts: clk port subtrees with R roots and R branches would leave 22.7 ps inside the port skew and -5.0 ps inside 270 ps
    post_cts: clk port subtrees with L roots and L branches, 9.2 ps inside the port skew and 10.0 ps inside 270 ps

Run 39 took the same placement through the changed tree step. ``axi_clk`` ended its balance
at 297.2 ps against 290.8 ps, with no buffer at the root of ``clk``, and its subtrees kept SL.

.. list-table::
   :header-rows: 1

   * - figure at SS, sign-off and project check
     - run 38
     - run 39
   * - ``clk`` port skew against 44.4 ps
     - 46.5 ps
     - 37.3 ps
   * - ``clk`` mean arrival
     - 300.8 ps
     - 290.5 ps
   * - ``clk`` port registers against 270 ps
     - 254.3 to 264.1 ps
     - 253.2 to 264.1 ps
   * - ``axi_clk`` port registers against 270 ps
     - 265.8 to 269.5 ps
     - 260.4 to 264.2 ps
   * - setup at SS, hold at FF
     - +52.1 ps, +9.3 ps
     - +25.4 ps, +8.2 ps

Routing left the ``clk`` port skew 7.1 ps inside its limit, 2.1 ps less than the step
predicted, and the latest port register 5.9 ps under 270 ps, 4.1 ps less. The offsets come
from one run, so both margins must be read again after any change to either tree. Setup at
SS fell from +52.1 to +25.4 ps, on a path inside the trigger from the transcoder's block
register to a step-match register, which is not a port path. Its clock arrivals were not
read, so why it fell is not settled.

Run 41, on release 1.2's RTL, took its own placement through the same step, which chose L
roots and L branches for ``clk`` and SL for ``axi_clk``. Routing left the ``clk`` port skew
7.6 ps inside its limit, 1.2 ps more than the step predicted, but the 13 port registers under
``clkbuf_port_branch_20`` reached 271.5 ps, 13.0 ps later than predicted. The fixed offset
therefore misses single branches by more than the margin that it leaves, and the cause of
that branch's delay was not read. The top's layout now ends with a port-register swap that
takes such a branch to its SLVT flavour on the routed database (``runs/closure-flow.rst``).

.. list-table::
   :header-rows: 1

   * - figure at SS, sign-off and project check
     - run 41
     - run 42, after the swap
   * - ``clk`` port skew against 44.4 ps
     - 36.8 ps
     - 36.8 ps
   * - ``clk`` port registers against 270 ps
     - 248.6 to 271.5 ps
     - 248.6 to 265.7 ps
   * - ``axi_clk`` port registers against 270 ps
     - 241.3 to 252.0 ps
     - 241.3 to 252.0 ps
