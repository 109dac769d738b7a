Partition slew after the rebuild, and split loads in the ECO
============================================================

Run 19 built ``rs_decoder`` again with the chain ends of commit bede7e4, from the same
synthesized netlist as run 14. It took 74 minutes on 8 threads, of which detailed routing
took 50 and ended with no violation. Sign-off passed 26 checks and failed ``electrical`` at
the fast corner::

   fail slew/func/FF: 7 pins over; worst u_syndrome/place3448/A 0.33 ns (at most 0.32), u_syndrome/place3442/A 0.3294 ns (at most 0.32)
   slew/func/SS: 0 pins over; worst u_syndrome/place3448/A 0.318 ns (at most 0.32)

All seven pins are loads of one net, ``u_syndrome/_00982_``, which an ``INVx13`` drives
into 86 loads spread over the syndrome unit's XOR arrays. Its slew comes from the wire, so
it is about the same at every corner. Run 14 routed the same netlist with other chains and
read 311.4 ps there, so the partition's routing moves this net by about 20 ps from run to
run.

ECO as it was
-------------

Run 21 was the ECO stage on run 19. It read the seven misses from the flow's parasitics,
and ``repair_design`` inserted 10 buffers in 10 nets. On ``_00982_`` it put a ``BUFx16f``
beside the driver, which left 72 loads on one net. The whole level routed clean again in
84 minutes on 6 threads, shared with the top's run, but the gate failed::

   eco check: setup 16.6 ps, hold 10.8 ps, slew violations 25, load violations 0
   u_syndrome/place3448/A                320.00  380.97  -60.97 (VIOLATED)

The result was not installed, and it is not kept.

Fix
---

A repair that sees a net as one Steiner tree cannot tell that its loads lie in several
places. The ECO now splits such a net before ``repair_design``. Any signal net with more
than 24 loads (``ECO_GROUP``) and a routed slew above 80% of the limit has its loads halved
along the longer side of their box until each group holds at most 24. Each group gets a
``BUFx6f`` at its centre. On run 19 that split eight nets::

   eco: u_kes/net4004, 41 loads at up to 270.3 ps, split into 2 groups
   eco: u_kes/net4071, 47 loads at up to 276.1 ps, split into 2 groups
   eco: u_syndrome/_00982_, 86 loads at up to 330.0 ps, split into 4 groups
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: 30 nets routed again

Run 22
------

Run 22 was the ECO stage with the split, on run 19. Legalization moved no new cell more than
1.1 um. The level routed clean after seven passes in 51 minutes on 10 threads, and the gate
passed::

   eco route: 0 violations left
   eco check: setup 45.3 ps, hold 12.7 ps, slew violations 0, load violations 0

The result was installed as the partition's final database, its views were written again,
and the top's GDS was merged again with it.Sign-off passed all 27 applicable checks on it::

   slew/func/SS: 0 pins over; worst u_kes/_39948_/A1 0.2682 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst u_kes/_39948_/A1 0.2616 ns (at most 0.32)
   SIGNOFF PASS rs_decoder: 27 passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 21, ECO as it was
     - run 22, ECO with split loads
   * - worst slew, either corner (ps)
     - 330.0
     - 381.0 by the gate
     - 268.2
   * - pins over 320 ps
     - 7
     - 25
     - 0
   * - setup at SS (ps)
     - 54.3
     - 16.6 by the gate
     - 45.3
   * - hold at FF (ps)
     - 12.8
     - 10.8 by the gate
     - 12.7
   * - cell area (um2)
     - 6,863.0
     - not read
     - 6,865.8
   * - router violations
     - 0
     - 0
     - 0

The gate reads both corners in one session with the flow's extraction, and sign-off reads
each corner alone with its own, so the two differ by a few picoseconds. The split used a
fixed group of 24 loads and a fixed ``BUFx6f``, which were not varied. The top's ECO stage
has not run with the split, and the failing cases of the project's own checks were not run
again on these runs.
