ECO route on the kept guides
============================

The ECO stage (``make trig_slice-eco``) ran on run 17's routed database. It repairs on the
extracted parasitics of both corners, legalizes with every unchanged cell locked, and global
routes the changed nets incrementally. The detailed route now runs in a session of its
own, with every signal wire removed, on the guides that the ECO's global route kept.

Cause
-----

On runs 15 and 16 the stage routed the changed nets in place, on the routed database. The
router lost the access point of a pin on a net that the ECO had not touched::

   [ERROR DRT-1231] Pin lane_data_q\[121\]$_DFF_P_/SE does not have access point

It did so with every edit taken out as well. The stage then took that net's wires off and
routed again in the same session. That second route started from the first one's count of
301 violations and doubled it, and the third stood at 1,576 violations after three passes.
A route that follows a failed one in one session keeps the failed one's state.

A fresh session on run 16's ECO database, with only the four changed nets unrouted, lost the
same pin at 30% of its first pass::

       Completing 30% with 301 violations.
   [ERROR DRT-1231] Pin lane_data_q\[121\]$_DFF_P_/SE does not have access point

So routing a routed database in place is not usable on this design, in any session. The
global-route guides stay in the database, for 29,294 of the 29,298 signal nets of run 16's
final database.

Fix
---

``flow/eco.tcl`` now ends after the incremental global route and writes the database.
``flow/eco_route.tcl`` reads it in a new session, removes the wires of every signal net,
routes the level on the kept guides with the flow's own settings, and fails if the router
leaves a violation. It then places the fill cells again. The stock final report and GDS
steps follow, as the flow variant ``eco``. The same route on run 16's ECO database passed
the point of the error and ended its first pass with 12,208 violations, as a full route
does; it was stopped there to free the machine for run 17.

Result
------

On run 17 the stage read setup at 17.8 ps and hold at 5.6 ps, where sign-off read 19.5 ps and
5.6 ps, and repaired the two nets that stood above its aim of 20% under the slew limit::

   eco: before setup 17.8 ps, hold 5.6 ps, slew violations 0
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   max displacement            2.8 u
   eco: 2 nets routed again
   eco route: wires of 29497 nets removed

The route of the whole level then ran on 12 threads, shared for its first hour with the
project's checks, and ended clean after seven passes in 119 minutes::

   [INFO DRT-0199]   Number of violations = 11835.
   [INFO DRT-0199]   Number of violations = 2009.
   [INFO DRT-0199]   Number of violations = 1673.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   eco route: 0 violations left

The stock final report and GDS steps of the flow variant ``eco`` followed in 2 minutes.
Timing of both databases was read the same way as the ECO reads it, in OpenROAD with the
flow's extraction at both corners and the test controls at 0::

   base  TIMING setup 17.8 ps, hold 5.6 ps, slew violations 0
   eco   TIMING setup 17.3 ps, hold 5.6 ps, slew violations 46

   u_transcoder/_5552_/A                 320.00  345.18  -25.18 (VIOLATED)
   u_transcoder/_6764_/A1                320.00  345.01  -25.01 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - after the ECO
   * - setup at SS (ps)
     - 17.8
     - 17.3
   * - hold at FF (ps)
     - 5.6
     - 5.6
   * - pins over the 320 ps slew limit at SS
     - 0
     - 46, up to 345.2 ps
   * - router violations
     - 0
     - 0

The stage now finishes its route, but routing the whole level again raised slews in
``u_transcoder`` above the limit, where run 17's own route had kept every pin under 264.2 ps.
The stage repaired before it routed and checked no slew after the route, so it let them
through. Run 17's database stands, and no sign-off ran on the ECO's result.

The 46 pins
-----------

All 46 pins are loads of one net, ``u_transcoder/net2509``, which a ``BUFx10`` drives into
133 loads and 100 fF. The new route keeps the net's wire capacitance (15.8 fF against
16.3 fF) and its summed resistance (9.6 kOhm against 10.1 kOhm), but its tree runs in
another order, and the wire delay to the far loads rose from 67 ps to 103 ps::

   run 17  u_transcoder/place2514/Y  slew 114.6   u_transcoder/_5552_/A  slew 219.3  wire 67.3
   ECO     u_transcoder/place2514/Y  slew 104.7   u_transcoder/_5552_/A  slew 315.5  wire 103.2

A repair before the route cannot see such a change. The stage therefore now ends with a
gate, ``flow/eco_check.tcl``, which reads the routed and extracted result at both corners as
the repair reads it and fails on any setup or hold miss and any slew or load violation.
Fanout is left to sign-off, since OpenSTA's fanout count crashed on this design. The gate
failed on run 17's ECO result and passed on run 17::

   eco check: setup 17.3 ps, hold 5.6 ps, slew violations 46, load violations 0
   Error: eco_check.tcl, 40 eco check: the routed result misses its limits
   eco check: setup 17.8 ps, hold 5.6 ps, slew violations 0, load violations 0

An ECO that changes no net now keeps the route and only places the fill cells again.

Routing in place once more
--------------------------

A fresh session on run 17's ECO database routed in place with the four changed nets
unrouted. It lost the access point of another scan flop's enable pin, half-way through its
first pass::

   [ERROR DRT-1231] Pin u_transcoder/plain\[10\]$_DFF_P_/SE does not have access point

A second fresh session took that pin's net off too and passed the point, but its first
pass ended with 693 violations, and its second still had 629 at 70% after 45 minutes. It
was stopped there to free the machine for the rebuild of both levels. Routing in place
therefore costs about as much as the route of the whole level on this design.

The stage still cannot mend a miss that its own route raises. A second round on the
routed result would repair from the extracted parasitics and route the level again, about
two more hours at the top. The stage later gained a split of wide nets before its repair,
and on the partition it then closed run 19's last slew misses and passed sign-off (record
"Partition slew after the rebuild, and split loads in the ECO"). The top's stage has not run
with the split.
