Partition chain ends and the four-state reset check
===================================================

The four-state reset check of the final netlists fails on runs 14 and 17::

   FAIL  netlist: clamp outputs known after reset: up to 4 of 150 unknown, in 1526 cycles from cycle 14

The four are the clamps on the partition's scan outputs. In functional mode a scan output
carries its chain's last register, and all four partition chains ended on registers that
the reset does not clear::

   chain ends: u_syndrome/partial[143]$_DFF_P_ u_chien_forney/inverse_q[15]$_DFF_P_
               u_kes/theta[25]$_DFFE_PP_ u_kes/theta[310]$_SDFFE_PP0P_

The last has a synchronous clear, but that clear is the solver's ``start``. The register's
kind therefore cannot choose the chain end.

Fix
---

The stitching script now takes the chain's serpentine order and moves to its end the last
register whose D pin is driven, within two gates, from a reset net (``SCAN_RESET`` in the
partition's configuration). The reset nets are the port ``rst_n`` and the nets that buffers,
inverters and the registers of a reset pipeline drive from it. A first version that took
only the port found no register in chain 2, since the partition's units take ``rst_n``
through a register. With the pipeline registers, 11 reset nets reach 209 of the 3,485 scan
registers.

The partition was placed by the new flow in a scratch checkout, on 3 threads::

   scan: chain 0 on clk, 872 registers, ending on u_chien_forney/root_count\[1\]$_SDFFE_PN0P_
   scan: chain 1 on clk, 872 registers, ending on u_chien_forney/root_q\[6\]$_SDFF_PN0_
   scan: chain 2 on clk, 872 registers, ending on u_chien_forney/root_q\[7\]$_SDFF_PN0_
   scan: chain 3 on clk, 869 registers, ending on u_kes/iteration\[4\]$_SDFFE_PP0P_

Its placed netlist, simulated with run 17's final top netlist, passes the check::

   pass  netlist: control outputs known after reset: every control output port known in all 1703 cycles
   pass  netlist: clamp outputs known after reset: 150 signals known in every cycle

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 partition
     - new flow, placed
   * - clamp outputs unknown after reset
     - 4 of 150
     - 0 of 150
   * - scan registers on a chain
     - 3,485 of 3,485
     - 3,485 of 3,485

The floorplan check passed on the placed partition and still failed on its bad case, and
``signoff --early`` passed its four checks. The scan shift simulation passed through all
eight chains with the placed partition and run 17's top, decoder on and off.

Routed levels
-------------

Run 19 built the partition with the new stitching to GDS, from the same synthesized netlist,
and gave the same chain ends as the placed run. Run 20 built the top from run 19's views.
The four-state check passed on both final netlists::

   pass  netlist: control outputs known after reset: every control output port known in all 1703 cycles
   pass  netlist: isolation registers known after reset: 6 signals known in every cycle
   pass  netlist: clamp outputs known after reset: 150 signals known in every cycle

The scan shift simulation passed through all eight chains of the final netlists, decoder on
and off. The chain trace found every scan register of both levels on a chain and no chain
ending on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 14 and 17
     - runs 19 and 20
   * - clamp outputs unknown after reset
     - 4 of 150
     - 0 of 150
   * - scan registers on a chain, both levels
     - 7,849 of 7,849
     - 7,849 of 7,849

Run 19's own sign-off then failed on one net's slew, which the record "Partition slew after
the rebuild, and split loads in the ECO" follows.
