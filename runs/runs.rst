Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
locked uncertainty, scan flops and clock gates in. Runs 1 to 8 stop at placement with
ideal clocks and placement parasitics. Runs 9 to 17, 19, 20, 24, 25, 27, 28 and 31 to 42 give sign-off's figures on
the extracted layout (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 1895da8
     - rs_decoder
     - placement
     - -17.2
     - -63.9
     - 10.8
     - not run
     - not run
     - not kept
     -
   * - 2
     - 1895da8
     - rs_decoder
     - placement
     - 18.9
     - 0
     - 11.5
     - not run
     - not run
     - not kept
     -
   * - 3
     - 1895da8
     - trig_slice
     - placement
     - -180.2
     - -385.2
     - 7.5
     - not run
     - not run
     - not kept
     - east-band
   * - 4
     - 115196b
     - rs_decoder
     - placement
     - 64.9
     - 0
     - 11.6
     - not run
     - not run
     - 6,641
     - east-band
   * - 5
     - 115196b
     - trig_slice
     - placement
     - 125.6
     - 0
     - 7.7
     - not run
     - not run
     - 3,436
     - east-band
   * - 6
     - 5596883
     - rs_decoder
     - placement
     - -21.1
     - -41.8
     - 10.9
     - not run
     - not run
     - 7,270 with macros
     - rst-port
   * - 7
     - 9b6afdc
     - trig_slice
     - placement
     - 104.4
     - 0
     - 8.2
     - not run
     - not run
     - not kept
     -
   * - 8
     - 245165a
     - rs_decoder
     - placement
     - 165.8
     - 0
     - 11.7
     - not run
     - not run
     - not kept
     - rst-port
   * - 9
     - 3a37223, final report 7f22d63
     - rs_decoder
     - GDS
     - 31.2
     - 0
     - 13.0
     - 0
     - 0
     - not kept
     - signoff-first
   * - 10
     - 89babd0
     - rs_decoder
     - ECO on run 9
     - 22.4
     - 0
     - 6.1
     - 0
     - 0
     - 6,888
     - signoff-first
   * - 11
     - 89babd0
     - trig_slice
     - GDS
     - 28.3
     - 0
     - 7.0
     - 0
     - 0
     - not kept
     - signoff-first, clock-trees
   * - 12
     - 5b79c6f
     - rs_decoder
     - GDS
     - 56.6
     - 0
     - 11.7
     - 0
     - 0
     - 6,855
     - power-grid, eco-partition
   * - 13
     - 82da4e3
     - trig_slice
     - GDS
     - -3.0
     - -3.0
     - 5.8
     - 0
     - 0
     - 4,016
     - power-grid
   * - 14
     - 78f6163
     - rs_decoder
     - GDS
     - 18.0
     - 0
     - 13.8
     - 0
     - 0
     - 6,863
     - slew-and-clock-gate
   * - 15
     - 78f6163
     - trig_slice
     - GDS
     - 31.5
     - 0
     - 11.0
     - 0
     - 0
     - 4,007
     - slew-and-clock-gate
   * - 16
     - b38cadd
     - trig_slice
     - GDS
     - 23.8
     - 0
     - 9.6
     - 0
     - 0
     - 4,011
     - final-repair
   * - 17
     - 8af7e39
     - trig_slice
     - GDS
     - 19.5
     - 0
     - 5.6
     - 0
     - 0
     - 4,031
     - always-on-utilization
   * - 18
     - 8188c5d
     - trig_slice
     - ECO
     - 17.3
     - not read
     - 5.6
     - not run
     - 0
     - 4,031
     - eco-route

   * - 19
     - bede7e4
     - rs_decoder
     - GDS
     - 54.3
     - 0
     - 12.8
     - 0
     - 0
     - 6,863
     - chain-ends, wide-net-split
   * - 20
     - bede7e4
     - trig_slice
     - GDS
     - 11.5
     - 0
     - 10.5
     - 0
     - 0
     - 4,009
     - chain-ends
   * - 21
     - 6040feb
     - rs_decoder
     - ECO
     - 16.6
     - not read
     - 10.8
     - not run
     - 0
     - not read
     - wide-net-split
   * - 22
     - 9888ed9
     - rs_decoder
     - ECO
     - 45.3
     - 0
     - 12.7
     - not run
     - 0
     - 6,866
     - wide-net-split
   * - 23
     - d8b48ec
     - rs_decoder
     - GDS
     - 18.3
     - not read
     - 12.5
     - 0
     - 0
     - not read
     - clock-trees
   * - 24
     - d8b48ec
     - rs_decoder
     - ECO
     - 15.4
     - 0
     - 12.4
     - not run
     - 0
     - 6,836
     - clock-trees
   * - 25
     - d8b48ec
     - trig_slice
     - GDS
     - 55.7
     - 0
     - 10.3
     - 0
     - 0
     - 3,966
     - clock-trees
   * - 26
     - a059e72
     - trig_slice
     - detailed route, stopped
     - -42.5
     - not read
     - 15.0
     - 0
     - not run
     - not read
     - clock-trees
   * - 27
     - ae10e60
     - trig_slice
     - GDS
     - 64.0
     - 0
     - 9.8
     - 0
     - 0
     - 3,960
     - clock-trees
   * - 28
     - cfee7a7
     - trig_slice
     - GDS
     - 61.0
     - 0
     - 9.2
     - 0
     - 0
     - 3,959
     - clock-trees
   * - 29
     - 130c2cd
     - trig_slice
     - detailed route, stopped
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - clock-trees
   * - 30
     - 5cd4356
     - rs_decoder
     - routed, stopped before ECO
     - 51.8
     - 0
     - not read
     - 0
     - 0
     - not read
     - clock-trees
   * - 31
     - 2af7c31
     - rs_decoder
     - GDS, ECO
     - 57.6
     - 0
     - 9.6
     - 0
     - 0
     - 6,829
     - closure-flow
   * - 31d
     - 2af7c31
     - rs_decoder
     - global route, density 0.55
     - 38.3
     - 0
     - not read
     - 0
     - not run
     - not read
     - placement-density
   * - 32
     - 789d21a
     - trig_slice
     - GDS
     - 62.8
     - 0
     - 9.9
     - 0
     - 0
     - 3,966
     - clock-trees
   * - 32a
     - 1fb94f9
     - trig_slice
     - global route on run 32's placement, two levels up
     - 51.5
     - 0
     - 13.3
     - 0
     - not run
     - not read
     - clock-trees
   * - 32b
     - 1fb94f9
     - trig_slice
     - global route on run 32's placement, balance fix
     - 56.5
     - 0
     - 13.4
     - 0
     - not run
     - not read
     - clock-trees
   * - 33
     - 1fb94f9
     - rs_decoder
     - GDS, ECO, whole ``make signoff``
     - 57.6
     - 0
     - 9.6
     - 0
     - 0
     - 6,829
     - closure-flow
   * - 34
     - 1fb94f9
     - trig_slice
     - GDS, whole ``make signoff``
     - 77.2
     - 0
     - 10.7
     - 0
     - 0
     - 3,981
     - closure-flow
   * - 35
     - 98fad3f
     - rs_decoder
     - GDS, whole ``make signoff``
     - 57.6
     - 0
     - 9.6
     - 0
     - 0
     - 6,829
     - closure-flow
   * - 36
     - 98fad3f
     - trig_slice
     - GDS, whole ``make signoff``
     - 79.2
     - 0
     - 9.6
     - 0
     - 0
     - 3,961
     - closure-flow
   * - 36a
     - 0eed125
     - trig_slice
     - global route on run 32's placement, two port roots beside the tap
     - 71.4
     - 0
     - 13.8
     - 0
     - not run
     - not read
     - clock-trees
   * - 36d
     - 98fad3f
     - trig_slice
     - global route on run 32's placement, port roots at their branches' centre
     - 66.7
     - 0
     - 12.1
     - 0
     - not run
     - not read
     - clock-trees
   * - 37
     - 5248b39
     - rs_decoder
     - GDS, sign-off in ``make signoff`` at 8f465ed
     - 57.6
     - 0
     - 9.6
     - 0
     - 0
     - 6,829
     - closure-flow
   * - 38
     - be1d636
     - trig_slice
     - GDS on release 1.1's RTL
     - 52.1
     - 0
     - 9.3
     - 0
     - 0
     - 3,970
     - clock-trees
   * - 39
     - 7826592
     - trig_slice
     - GDS from run 38's placement
     - 25.4
     - 0
     - 8.2
     - 0
     - 0
     - not read
     - clock-trees
   * - 40
     - bff0b89
     - trig_slice
     - ECO stage on run 39, sign-off in ``make signoff`` at bff0b89
     - 23.7
     - 0
     - 6.8
     - 0
     - 0
     - 3,974
     - closure-flow
   * - 41
     - d608581
     - trig_slice
     - GDS and the ECO stage on release 1.2's RTL, sign-off at 57a2fcf
     - 68.8
     - 0
     - 7.9
     - 0
     - 0
     - 4,001
     - closure-flow
   * - 42
     - b533d1f
     - trig_slice
     - port-register swap on run 41, sign-off in ``make signoff`` at 24d8308
     - 68.8
     - 0
     - 7.9
     - 0
     - 0
     - 4,001
     - closure-flow

Run 18 is the ECO stage on run 17, and runs 21 and 22 are the ECO stage on run 19. The
figures of runs 18 and 21 come from the ECO's own gate, not from sign-off. Run 18 left 46
pins over the slew limit and run 21 left 25. Run 22 passed its gate and was installed as the
partition's final database, and its row gives sign-off's figures. Run 20's row gives its
sign-off with run 22's views.

Runs 23 to 25 tried designed clock trees (commit d8b48ec, ``runs/clock-trees.rst``). Run 23's
figures come from the ECO's reading before its edits, and run 24 is the ECO stage on run 23.
Run 25 was built from run 23's views and signed off with run 24's, and failed sign-off on the
partition's abstract and on the ``VDD_AON`` drop, 1.93% against 1.9%. The flow then went back
to the trees of runs 22 and 20.

Runs 26 and 27 built the top again on run 24's views, written after the partition's ECO.
Run 26's figures are the flow's own at the end of global routing, and it was
stopped in detailed routing once its tree step read worse than run 27's. Run 27 passed
sign-off with all 29 checks. Run 28 made the top's late clock gates SLVT, passed sign-off
with all 29 checks and the top's skew reading, and runs 24 and 28 are now the signed-off
pair.

Runs 29 and 30 cloned the large clock gates before the tree. Run 29 built the top on run
24's views with clones set on the command line, and was stopped in detailed routing. Run 30
rebuilt the partition from run 23's placement, and its setup figure is the flow's own
extraction at SS in the functional mode before any ECO, against +18.3 ps on run 23 read
the same way. Neither result was kept, since run 30's clock arrived no earlier than run
23's.

Runs 24 and 28 were signed off again with the bench of commit cf64194. A first top run,
started beside the partition's, failed on ``levels`` and read 63.1 mW instead of 105.8 mW,
since the partition's run had emptied its folder and had not yet judged its GDS or given
its power. Run after the partition's, as ``make signoff`` does, the top passed with the
figures of run 28.

Runs 1 to 3 were made on the RTL of that commit with the clock gate's instance renamed, which
the next commits carry. Run 4 used the decoder RTL before the change to whole-codeword events.

The test command (``make ci`` through ``.ci/run``) was run on a clean clone of cf64194,
with an empty home and at a lowered priority beside the sign-off runs. It passed in 73
minutes: the model tests, the unit checks, the bench with its mutants at both levels (both
bars met, 7 survivors at the top and 6 in the partition), ``rs_decoder`` through global
placement with its scan chains (4 chains, 3,485 registers), the early sign-off of both
levels and the floorplan check, which also failed as it must on its bad case. The reset-port
miss of run 6 is listed in the pending list with its figure.

Run 31 rebuilt the partition with the flow after the RTL freeze's review and gives
sign-off's figures; run 31d is its placement at a lower density, taken to global route only.
Run 32 built the top on run 31's views with the AXI slave of commit 96ea11f and the port
registers' clock subtree. A first attempt was stopped in detailed routing, since the AXI
reset then counted every configuration register as a port register. The second attempt was
routed and signed off with run 31's partition. Sign-off failed on three checks: the
``VDD_AON`` drop read 1.917% against 1.9% beside the deskew SRAMs, ``levels`` read the
partition's failed ``record``, and ``record`` found 12 exceptions against the recorded 11,
since ``dec_off`` now holds the clamp enables at the isolation register's output. The
other 26 checks passed. Runs 32a and 32b took run 32's placement through the tree step and
global route with the port registers two levels up (``runs/clock-trees.rst``). Their
timing figures are those of the top alone with the partition's model on global-route
parasitics, and run 32b's changes went into the whole ``make signoff``.

Runs 33 and 34 are one whole ``make signoff`` of commit 1fb94f9 on a clean clone. Run 33
repeated run 31 and passed sign-off with all 29 checks. Run 34 failed sign-off's port skew,
the ``VDD_AON`` drop and ``record``, and the flow went back to run 32's tree step, so run 32
was the top of commit a86367d.

Runs 35 and 36 are one whole ``make signoff`` of commit 98fad3f on a clean clone, with the
SRAM leaf buffers of the top on their supply straps and the port-register roots at the
centre of their branches. Run 35 repeated run 33 and passed sign-off with all 29 checks.
Run 36 failed only ``record``, on setup slack that had grown by 18.1 ps, and passed once the
figure was recorded. Every project check passed. Trials 36a and 36d, and five others kept
only in ``runs/clock-trees.rst``, took run 32's placement through the tree step and global
route to place the port-register roots.

Run 37 is the partition of release 1.1, built at commit 5248b39, whose partition inputs
equal release 1.1's, and it repeated run 35. Run 38 laid out the top of release 1.1 with
release 1.0's tree step and failed sign-off's port skew and ``record``. Run 39 took its
placement through the tree step of commit 7826592 and failed only the slew limit at FF on
one net. Run 40 is the top's ECO stage on run 39, installed as the top's final database.

Run 41 laid out the top of release 1.2 with the partition of run 37, whose files were taken
over unchanged, and failed only ``record`` in sign-off and the project's clock check. Run 42
is the top's port-register swap on run 41, installed as the top's final database. A whole
``make signoff`` of commit 4f22fab on a clean clone repeated run 37's routed and ECO
databases bit for bit and run 41's placement and tree step, and was stopped in the top's
detailed routing once the swap stage was added. Its partition sign-off had passed.
