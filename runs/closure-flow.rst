Partition with the flow after the freeze, run 31
================================================

Run 31 built ``rs_decoder`` from a clean clone of commit 2af7c31, at 8 threads, through its
ECO and views (later commits up to 46fef43 were taken in between steps and leave the
partition's flow unchanged), and was signed off whole. Against run 24 its flow differs in two ways. The
outline is a fixed figure, which gave the same floorplan. ``scan_en`` and ``test_mode`` have
no input delay in the flow, since every sign-off mode holds them by case analysis.

On run 23 the flow's setup repair had ended at the tree step on a clock gate's ``SE`` pin,
which no sign-off mode times, and at global route on another::

    final |  1 |  96 |  7 |  5 |  0 | +0.0% |  9.515 | -707.1 | 0.0 | 7 | u_kes/_45514_/SE
    final |  0 |  26 |  0 |  2 |  0 | +0.0% | 20.559 | -719.7 | 0.0 | 0 | u_chien_forney/_27255_/SE

Run 31's repair found no setup path to work on at either stage, and the routed level came
to its ECO with 29 ps more setup slack and no slew miss::

    eco: before setup 18.3 ps, hold 12.5 ps, slew violations 4      (run 23)
    eco: before setup 47.6 ps, hold 9.1 ps, slew violations 0       (run 31)
    eco check: setup 61.6 ps, hold 9.7 ps, slew violations 0, load violations 0

Sign-off passed 27 checks and failed ``record`` alone, on the setup slack that the change
moved::

    fail setup_slack_ns: 0.057591, recorded as 0.015352 (within 0.0178)

``signoff run --only slack,record --record`` then wrote run 31's slack figures into
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 31
   * - setup at SS (ps)
     - +15.4
     - +57.6
   * - hold at FF (ps)
     - +12.4
     - +9.6
   * - cell area (um2)
     - 6,835.5
     - 6,829.2
   * - wire length (um)
     - 288,347
     - 290,142
   * - power at the workload (mW)
     - 42.7
     - 42.7
   * - drop, VDD_DEC
     - 0.39%
     - 0.38%
   * - register clock arrival at SS, mean (ps)
     - 243.7
     - 237.9

The lock check found no locked copy beside the clone and was not applicable there. The
sign-off run used the bench of commit 46fef43, without the reset, drain and wrap cases
added after it, so its function figures are those of the earlier bench. The project's
netlist and layout checks have not run on run 31, since the top built on its views (run
32) had not finished.

Whole make signoff of commit 1fb94f9, runs 33 and 34
----------------------------------------------------

``make signoff`` ran on a clean clone of commit d8f93a6 inside the project's folder,
beside the locked limits, at the flow's 8 threads. While the partition was in detailed
routing the clone was fast-forwarded to commit 1fb94f9, whose only flow change is the
top's port-register subtree and ``axi_clk`` root balance in the tree step. The partition
had passed its own tree step by then, and that step skips both for a level without
``axi_clk`` or port-register subtree, so every file that the run read equals commit
1fb94f9. The partition (run 33) took 120 minutes to its views and the top (run 34) 112
minutes to its GDS, and the whole target ended after 285 minutes.

Run 33 repeated run 31 exactly. Its ECO gate and every sign-off figure equal run 31's, and
with the lock check beside the locked limits and the recorded figures of run 31 it gave
SIGNOFF PASS with 29 checks, and again under ``--release``::

    eco check: setup 61.6 ps, hold 9.7 ps, slew violations 0, load violations 0
    SIGNOFF PASS rs_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 34 repeated the tree step of trial 32b on run 32's placement and failed three sign-off
checks. Port skew failed at every corner of the functional modes, as
``runs/clock-trees.rst`` gives. ``VDD_AON`` read 1.914% against 1.9%, at the same buffer as
run 32. ``record`` failed on the one figure that the top's changes since run 28 moved beyond its
tolerance, the exception that ``dec_off`` gained when it began to hold the clamp enables at
the isolation register's output::

    fail exceptions: 12, recorded as 11 (within 0.02)
    SIGNOFF FAIL trig_slice (not signed off): 27 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The drop on ``VDD_AON`` is no local fault of either tree. Sign-off's voltages on run 32
show the always-on rails at about 10 mV, 1.4%, over a band from 80 to 140 um along the
north half of the die, where the lane front and its four deskew SRAMs (1.2 mW each) sit
between the ``VDD_AON`` bumps at 62 and 154 um on the north row and 111 um on the south
row. The SRAM leaf buffers, held 8 um inside the north edge, add about 3 mV where they
stand, and the worst node is the leaf of the lane 1 SRAM::

    clkbuf_sram_5,VDD,M1,121.4460,63.9900,0.686582

A fix needs more metal between those bumps and the band, for example wider M8 straps over
the always-on region, which carry only power, or the leaves moved to where the band is
lower. Neither has been tried, and the row stays in ``signoff/pending``.

The project's checks ran on runs 33 and 34 as ``make signoff`` orders them, and afterwards
on run 32 with the scripts of the present commit, each by its own make target. Flat timing
of run 34 missed hold in ``shift`` at an AXI input, since its ``axi_clk`` port registers came
earlier while the port budgets follow the clock's mean::

    FAIL  hold shift slow: WNS -16.4 ps, TNS -389.1 ps, limit 0, worst from axi_wdata[29] to u_registers/wdata_q[29]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - project check
     - run 32 with run 31
     - run 34 with run 33
   * - flat timing, setup SS and hold FF (ps)
     - +62.8, +9.9
     - fails, hold in ``shift`` -16.4
   * - SLVT share, utilization
     - pass
     - pass
   * - clock check, ``clk`` port registers at SS (ps)
     - 250.8 to 277.2, fails
     - 210.7 to 234.5, passes
   * - ``VDD_AON`` top share
     - 1.917%, fails
     - 1.914%, fails
   * - scan shift, four-state reset and decoder-off simulations
     - pass
     - pass
   * - hand-off views and their check
     - pass, 622 port slacks within 5.7 ps at SS and 6.4 ps at FF
     - pass, the same
   * - failing cases of every check
     - layout checks' refused
     - refused

The flow went back to run 32's subtree and root balance (commit a86367d), so the present
top is that of run 32, which was signed off with run 31's partition and failed the drop on
``VDD_AON``, ``levels`` and ``record``. Run 33 is the partition of the present commit,
since the change back touches the top's tree step alone. No whole ``make signoff`` of
commit a86367d has run, run 32 was signed off with the bench of commit 789d21a, and
``signoff run --release`` ran on the partition alone. On run 34 it was started beside the
plain run and stopped once that had failed, and on run 32 it was not run.

Whole make signoff of commit 98fad3f, runs 35 and 36
----------------------------------------------------

Two changes went into the top for this run. The SRAM leaf buffers now straddle the nearest
``VDD_AON`` M5 strap (``flow/leaf_strap.tcl``). On run 32's routed layout the leaf of the
lane 1 deskew SRAM stood 1.4 um from that strap, between the macro's halo and the strap,
and drew its current through M1 and M2 rail. Moved onto the strap in that same database,
it took the worst ``VDD_AON`` node from 13.42 mV to 12.31 mV, at the macro itself. The
second change gives the port-register subtree a root for every 12 branches at their
centre, chosen from the trials 36a to 36g of ``runs/clock-trees.rst``. The top's recorded
exceptions were set to 12 from run 32 (``--only exceptions,record --record``), since
``dec_off`` holds the clamp enables at the isolation register's output.

``make signoff`` ran on a clean clone of commit 0eed125 inside the project's folder, beside
the locked limits, at the flow's 8 threads. While the partition was in its ECO stage and
the top had only been synthesized, the clone was brought to commit 98fad3f, which changes
only ``flow/port_clock.tcl``. That file is read by the top's tree step alone, so every file
that the run read equals commit 98fad3f. The target ended after 246 minutes with exit
status 2, on the top's sign-off.

Run 35 repeated runs 31 and 33 exactly. Its tree-step and global-route databases carry the
same checksums as run 33's, and its ECO gate and sign-off figures are the same::

    eco check: setup 61.6 ps, hold 9.7 ps, slew violations 0, load violations 0
    SIGNOFF PASS rs_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run --release`` on run 35 gave the same verdict.

Run 36's placement and tree step carry the same checksums as run 32's placement and trial
36d's tree step. Every check passed except ``record``, on the one figure that the two
changes moved beyond its tolerance, since setup slack at SS had grown from 61.0 to 79.2 ps::

    fail setup_slack_ns: 0.079154, recorded as 0.061017 (within 0.0178)
    SIGNOFF FAIL trig_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run --only slack,record --record`` then wrote run 36's slack figures into
``runs/signoff.csv`` (commit 8ba9838), and ``signoff run`` and ``signoff run --release`` ran
again on the same build from that commit, each into a folder of its own. Both passed::

    SIGNOFF PASS trig_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drop and the clock readings moved as the trials had given. ``VDD_AON`` now peaks at the
lane 1 deskew macro, and the port registers of ``clk`` lie inside both windows::

    ok    VDD_AON top share: 1.757% (12.30 mV at u_lane_front/lane[1].fifo.fifo_memory/macro), limit 1.9% at the workload's power
    ok    trig_slice clk slow: port register insertion 257.0 ps at most, 246.2 ps mean, 238.2 ps least, over 184 port_register pins, limit 270.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 36
   * - setup SS, hold FF at the top (ps)
     - +62.8, +9.9
     - +79.2, +9.6
   * - ``VDD_AON`` and ``VSS`` top shares
     - 1.917%, 1.845%
     - 1.757%, 1.844%
   * - ``clk`` port registers at SS, project check (ps)
     - 250.8 to 277.2
     - 238.2 to 257.0
   * - ``clk`` mean arrival and port skew at SS (ps)
     - 279.8, 29.0
     - 278.7, 40.4
   * - ``axi_clk`` port registers at SS (ps)
     - 236.8 to 247.1
     - 241.8 to 248.1
   * - clock slew, sign-off (ps)
     - 26.1
     - 35.3
   * - power at the workload (mW)
     - 106.6
     - 106.5
   * - hold in ``shift`` at FF, flat (ps)
     - +10.5
     - +4.1

Every project check passed inside the run: flat timing in every mode and corner, the SLVT
share (18.4% top, 27.8% partition), utilization, the clock check, the IR check per rail and
the flat decoder drop, the scan shift, four-state reset, decoder-off and final-netlist
simulations, the hand-off views and their check (622 port slacks within 5.6 ps at SS and
6.3 ps at FF of flat timing). Each refused its failing cases.

The earliest ``clk`` port register leads the clock's mean by 40.4 ps, 3.9 ps inside
sign-off's 44.4 ps, which is less than the 8 ps that the trial's global route promised.
Routing moved the port registers down by 18.8 ps and the mean by 19.7 ps, where run 32's
had moved them by 11.0 and 15.8 ps. Hold in ``shift`` at FF fell from +10.5 to +4.1 ps in
flat timing, from ``axi_bready`` to the slave's ``aw_held`` register. The ``axi_clk`` root
now stands at the centre of its branches, but the path's clock arrivals were not read, so
the cause is not settled. No whole ``make signoff`` of commit 8ba9838 or later has run.

Layout and sign-off of release 1.1, runs 37 to 39
--------------------------------------------------

Release 1.1 changes three units of the always-on top (``trigger``, ``capture_buf`` and
``source_select``) and none of the partition. The sequence length now passes the register
that the step matches pass, capture's run and stop bits pass one register so that they meet
a beat with the ``TRIGGER_ARM`` of the same ``CONTROL`` value, a capture start clears its
state ahead of the beat written in its own cycle, and a switch to corrected stops waiting
for its first codeword eight cycles after that codeword would have left the decoder. The bench run ``reconfigure`` fails on release 1.0's RTL with 77 errors, 57 in
its first phase, 11 in its second and 9 in its third, and passes on release 1.1's.

The layout was built in steps on a clean clone under the project's folder, at 8 threads.
``make partition-layout`` ran at commit 5248b39, whose partition inputs equal release 1.1's
(run 37). Its tree step repeated with release 1.1's ``flow/post_cts.tcl`` gives the same
database checksum, ``ebdaa3e4f56d2c2b2777``, since the file's new steps act only on
``axi_clk`` and on port-register subtrees, which the partition has not. Its ECO gate gave run
35's figures::

    eco check: setup 61.6 ps, hold 9.7 ps, slew violations 0, load violations 0

The top was synthesized and placed at commit be1d636, which carries release 1.1's RTL, and
built to GDS as run 38. Run 38 failed sign-off's ``clocks`` and ``record``, as
``runs/clock-trees.rst`` gives, and every other check passed. Run 39 took run 38's
placement through the changed tree step at commit 7826592. On run 39,
``signoff run --only slack,clocks,record --record`` passed both checks and wrote the top's
slack figures (commit 8f465ed).

The sign-off steps of ``make signoff`` then ran on run 39 at commit 8f465ed. The partition's
sign-off passed, and the top's failed ``electrical`` alone, on one net at the fast corner::

    fail slew/dec_on/FF: 24 pins over; worst u_lane_front/_09045_/A2 0.3272 ns (at most 0.32), u_lane_front/_09152_/A2 0.3271 ns (at most 0.32)

All 24 pins hang on one net of 168 loads in the lane front, which a ``BUFx24_L`` from
placement drives. Run 38's routing had kept it under the limit. Its SLVT flavour took the
slew only to 325.5 ps, since the wire sets it (commit bc9a4e0, taken out in b03969a). The
top's layout now ends with its ECO stage, as the partition's does, and installs the result
(commit bff0b89). The stage split the net's loads into 8 groups, each with a buffer at its
centre, and routed the level again on its kept guides. That result is run 40::

    eco: before setup 25.4 ps, hold 8.2 ps, slew violations 24
    eco: u_lane_front/net2323, 168 loads at up to 327.2 ps, split into 8 groups
    eco check: setup 23.7 ps, hold 6.8 ps, slew violations 0, load violations 0

The sign-off steps then ran again on run 40, started at commit bff0b89 with the partition's
sign-off of the step before kept, since nothing that it reads had changed. The netlist checks
had started beside the two sign-offs, whose folders hold the final netlists that they read,
and failed on a missing netlist both times. They ran again by hand once the top's sign-off
had ended, and ``make signoff`` now orders them after it (commit 05aaeb9). Every step
passed::

    SIGNOFF PASS rs_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` passed on both levels, each into a folder of its own, the partition
on run 37 and the top on run 40.

.. list-table::
   :header-rows: 1

   * - figure at the top
     - run 36, release 1.0
     - run 40, release 1.1
   * - setup SS, hold FF, sign-off (ps)
     - +79.2, +9.6
     - +23.7, +6.8
   * - hold in ``shift`` at FF, flat (ps)
     - +4.1
     - +1.7
   * - ``clk`` port skew against 44.4 ps
     - 40.4 ps
     - 38.4 ps
   * - ``clk`` and ``axi_clk`` port registers at SS, project check (ps)
     - 238.2 to 257.0, 241.8 to 248.1
     - 252.5 to 263.2, 260.0 to 264.0
   * - ``VDD_AON`` and ``VSS`` top shares
     - 1.757%, 1.844%
     - 1.754%, 1.845%
   * - clock slew, worst slew at SS (ps)
     - 35.3, 283.7
     - 28.8, 275.2
   * - SLVT share, top
     - 18.4%
     - 19.8%
   * - power at the workload
     - 106.5 mW
     - 106.5 mW

Every project check passed: flat timing in every mode and corner, the SLVT share,
utilization, the clock check, the IR check per rail and the flat decoder drop, the scan
shift, four-state reset, decoder-off and final-netlist simulations, and the hand-off views
and their check (622 port slacks within 5.8 ps at SS and 6.8 ps at FF of flat timing). Each
refused its failing cases.

No whole ``make signoff`` of release 1.1 from a clean checkout has run. The layout was built
in the steps above, at commits whose layout inputs equal release 1.1's, and the sign-off
steps ran with the layout targets marked as made. Setup at SS fell from +52.1 ps on run 38
to +25.4 ps on run 39 on a path inside the trigger, and hold in ``shift`` at FF fell to
+1.7 ps, and neither path's clock arrivals were read.

Layout and sign-off of release 1.2, runs 41 and 42
--------------------------------------------------

Release 1.2 changes one unit of the always-on top, ``trigger``. A block beat that meets a
changed ``SEQUENCE`` value is judged from step 0, which takes 19 registers and an 18-bit
compare ahead of the step-match register. The bench run ``reconfigure`` now ends with both
cases of the fault, five times each. It fails on release 1.1's RTL with 10 errors, one a
case, and passes on release 1.2's, with ``+seed`` 2 to 9 as well. A copy with ``N_CMP`` = 12
gave the same two results. The mutant draw did not change and left the same survivors.

The top was built at commit d608581 on a clean clone, at 8 threads, with run 37's partition
files taken over, since no partition input changed (run 41). The tree step chose L roots and
L branches for the ``clk`` port registers::

    post_cts: clk port subtrees with L roots and L branches, 6.4 ps inside the port skew and 11.5 ps inside 270 ps
    post_cts: axi_clk port subtrees with SL roots and SL branches, 42.7 ps inside the port skew and 31.9 ps inside 270 ps

Global routing had no overflow, and the ECO stage found no slew miss and routed the level
again::

    final_repair: hold_buffers setup 62.1 ps, hold 15.0 ps, slew violations 0
    eco: before setup 47.3 ps, hold 7.8 ps, slew violations 0
    eco check: setup 68.8 ps, hold 7.9 ps, slew violations 0, load violations 0

Sign-off of run 41 at commit 57a2fcf failed only ``record``, on setup slack that had grown
from +25.4 to +68.8 ps, and ``--only slack,record --record`` wrote the new figures. The
project's clock check failed on the ``clk`` port registers::

    FAIL  trig_slice clk slow: port register insertion 271.5 ps at most, 256.7 ps mean, 248.6 ps least, over 184 port_register pins, limit 270.0 ps, latest lane_data_q[58]$_DFF_P_/CLK

The tree step's estimate had fallen 13.0 ps short for 13 ``lane_data`` registers under one
branch buffer, while the port skew came out 1.2 ps better than predicted
(``runs/clock-trees.rst``). The top's layout now ends with a port-register swap (commit
b533d1f). The nearest clock buffer above each port register later than 267 ps that is not
yet SLVT takes its SLVT flavour, except the buffers above the earliest port register of each
clock, so that no wire and no port skew changes. The flow's extraction gave the same arrivals
as sign-off's. One branch buffer was swapped, and that result is run 42::

    port_swap: clkbuf_port_branch_20 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for lane_data_q[37]$_DFF_P_/CLK at 270.0 ps
    port_swap: after clk port registers 248.6 to 265.7 ps, mean of all registers 285.4 ps, port skew 36.8 ps

The sign-off steps of ``make signoff`` ran on run 42 at commit 24d8308, with the partition's
sign-off of the step before kept, since nothing that it reads had changed. Both sign-offs
passed, with the new slack figures recorded::

    SIGNOFF PASS rs_decoder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trig_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` passed on both levels, each into a folder of its own, the
partition and the top on run 42, both started at commit 24d8308.

The layout checks failed once, on the flat decoder drop::

    FAIL  VDD_DEC flat drop from 104 bump points to the partition's cells: 16.943% (118.60 mV at clkbuf_sram_0), 21.179% at 1.25 times the workload's power, limit 3%

The checks and their failing cases had run side by side, and both write to one scratch
folder, so the check read the drop of its own one-bump case. Run alone on the same files it
read 1.687%. ``make signoff`` now runs each check's failing cases after the check (commit
62019b9), and the layout checks and their failing cases then passed on run 42. The netlist
checks, the hand-off views and their check passed in the steps (622 port slacks within
6.0 ps at SS and 6.5 ps at FF of flat timing), and each refused its failing cases.

.. list-table::
   :header-rows: 1

   * - figure at the top
     - run 40, release 1.1
     - run 42, release 1.2
   * - setup SS, hold FF, sign-off (ps)
     - +23.7, +6.8
     - +68.8, +7.9
   * - hold in ``shift`` at FF, flat (ps)
     - +1.7
     - +11.2
   * - ``clk`` port skew against 44.4 ps
     - 38.4 ps
     - 36.8 ps
   * - ``clk`` and ``axi_clk`` port registers at SS, project check (ps)
     - 252.5 to 263.2, 260.0 to 264.0
     - 248.6 to 265.7, 241.3 to 252.0
   * - ``VDD_AON`` and ``VSS`` top shares
     - 1.754%, 1.845%
     - 1.752%, 1.843%
   * - clock slew, worst slew at SS (ps)
     - 28.8, 275.2
     - 35.2, 249.7
   * - SLVT share, top
     - 19.8%
     - 19.7%
   * - power at the workload
     - 106.5 mW
     - 106.6 mW

Setup at SS came back to +68.8 ps, on a path from the deskew BIST engine into a deskew SRAM,
and the trigger path that had read +23.7 ps on run 40 no longer binds. Why it had fallen on
run 39 is still not settled. No whole ``make signoff`` of release 1.2 from a clean checkout
has run to its end. The one started at commit 4f22fab repeated run 37 and run 41's tree
step bit for bit, and was stopped when the swap stage was added.
