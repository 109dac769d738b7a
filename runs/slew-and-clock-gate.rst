Slew repair in the partition and the partition's clock gate at the top
=====================================================================

Runs 14 and 15 rebuilt both levels from the frozen RTL to close the three misses of runs 12
and 13. Run 14 is ``rs_decoder`` from placement resizing onwards, run 15 is ``trig_slice``
from its floorplan onwards on the views of run 14.

Partition slew (run 14)
-----------------------

Run 12 failed sign-off's ``electrical`` check on one net of the syndrome unit::

   slew/func/SS  41 pins over; worst 0.3745 ns (at most 0.32), net u_syndrome/_00982_

An INVx13 drove 66 loads there. The partition's flow repaired against the libraries' own
limits, which placement parasitics met, while the routed wires did not. The ECO stage could
not add the buffers cleanly (``runs/eco-partition.rst``), so the flow now repairs 20% below
the slew and load limits, as the top's flow has done since run 13 (``SLEW_MARGIN`` and
``CAP_MARGIN`` of 20). Repair after placement found one slew violation and split its net
with three buffers, and repair after global routing added five buffers on four nets.
Detailed routing ended with no violation after eight iterations, at 45 minutes on 8
threads.

Sign-off passed every check (``SIGNOFF PASS rs_decoder: 27 passed``)::

   slew/func/SS       0 pins over; worst u_kes/_41305_/A1 0.3114 ns (at most 0.32)
   setup/func/SS      0.018016 ns, in_first$_SDFF_PN0_/QN to u_syndrome/partial[236]$_DFF_P_/D
   hold/func/FF       0.013757 ns
   drop/VDD_DEC       0.31586 % (at most 0.5)
   drop/VSS           0.36057 % (at most 0.5)

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - worst slew at SS (ps)
     - 374.5
     - 311.4
   * - pins over 320 ps
     - 41
     - 0
   * - setup at SS (ps)
     - 56.6
     - 18.0
   * - hold at FF (ps)
     - 11.7
     - 13.8
   * - cell area (um2)
     - 6,855
     - 6,863
   * - power (mW)
     - 42.0
     - 42.1
   * - drop VDD_DEC / VSS (%)
     - 0.27 / 0.40
     - 0.32 / 0.36

Setup fell by 38.6 ps on a path of the syndrome unit's input stage. The cause was not
traced. The routed worst slew stays within 2.7% of the limit, although the flow aimed 20%
below it on its estimates.

Partition clock gate and clock leaves at the top (run 15)
---------------------------------------------------------

Run 13 missed two checks at the top::

   output_setup/dec_on/SS  -0.002972 ns, u_dec/scan_out[2] to scan_out[6]
   slew/dec_on/TT          77.287 ps (at most 60), u_transcoder/block_data[4]$_DFFE_PP_/CLK; 26 of 4368 pins over

The scan-out path began at the partition's clock pin, which an ICGx1 drove through 20.9 fF
with 319 ps of slew at SS. The gate took 174 ps, and the partition's view gave 432 ps from
its clock to ``scan_out[2]`` at that slew. With the gate swapped to larger sizes on the run 13
database, a static estimate with the same parasitics gave:

.. list-table::
   :header-rows: 1

   * - gate
     - slew at u_dec/clk, SS (ps)
     - setup at SS (ps)
     - setup out of u_dec, SS (ps)
     - hold into u_dec, FF (ps)
   * - ICGx1
     - 319
     - -4.9
     - -4.9
     - 20.9
   * - ICGx2
     - 164
     - 23.6
     - 57.7
     - 46.3
   * - ICGx3
     - 114
     - 23.6
     - 74.0
     - 52.6
   * - ICGx4
     - 89
     - 23.6
     - 79.8
     - 54.6

Both setup and hold across the boundary gained, since the partition's input and output arcs
improve with a faster clock edge. The flow now swaps the gate to ICGx4 when it hangs it on
the clock port after the tree.

The clock leaf was a gated branch of the transcoder, built as an H-tree over 156 registers
spread across 83 um. The tree left its leaf buffers at the branch points, and one drove 20
registers from 30 um away through 10.5 fF of wire. Its output slew was 27 ps and the far
registers saw 75 to 77 ps at TT. After the tree, the flow now moves every leaf buffer that
stands more than 10 um from the centre of its registers to that centre (``LEAF_PULL_UM``),
ahead of timing repair and legalization. Nine buffers moved in run 15, and none stands
farther than 9.8 um from its registers.

Run 15 took 112 minutes on 12 threads, 92 of them in detailed routing, which ended with no
violation. Sign-off passed 28 checks and failed ``electrical``::

   output_setup/dec_on/SS  0.033848 ns, u_dec/scan_out[0] to scan_out[4]
   slew/dec_on/TT          38.347 ps (at most 60); 0 of 4368 pins over
   slew/dec_on/SS          4 pins over; worst _6810_/Y 0.3342 ns (at most 0.32),
                           u_lane_front/lane[1].lock/_1591_/A 0.3231 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - setup at SS (ps)
     - -3.0
     - 31.5
   * - hold at FF (ps)
     - 5.8
     - 11.0
   * - clock-pin slew at TT (ps)
     - 77.3
     - 38.3
   * - slew at u_dec/clk, SS (ps)
     - 319
     - 85
   * - data pins over 320 ps at SS
     - 0
     - 4
   * - cell area (um2)
     - 4,016
     - 4,007
   * - power (mW)
     - 104.3
     - 104.3
   * - drop VDD_AON / VSS / VDD_DEC (%)
     - 1.74 / 1.86 / 1.36
     - 1.74 / 1.85 / 1.36

The new slew misses are on two nets. An INVx1 (``_6810_``) drives the partition's
``bist_start`` pin 90 um away, and a hold buffer (``hold3270``, HB4xp67) drives a scan input
and a lock-unit inverter 14 and 21 um apart. At global route both already
stood above the flow's aim, after its timing repair (``runs/final-repair.rst``).

ECO on the routed top (stopped)
-------------------------------

The ECO stage (``make trig_slice-eco``) now repairs 20% below the slew and load limits, as
the flow does. On run 15 it found ten nets under that aim, resized six cells and added three
buffers on five nets, and its setup repair worked on the flow's own miss at the partition
clock gate's ``SE`` pin, which exists only while the flow leaves ``scan_en`` free and which
no sign-off mode times. 35 nets lost their wires. Detailed routing then stopped on a pin
without an access point::

   [ERROR DRT-1231] Pin lane_data_q\[121\]$_DFF_P_/SE does not have access point

The retry removed the wires of that pin's net, the scan-enable net, and routed again. Its
first pass stood at 20% with 351 violations after 11 minutes on 4 threads, and the run was
stopped, since it could not end in time for a sign-off run. As in the partition's ECO on
run 12, the scan-enable net is the one that the retry reroutes. A second attempt held ``scan_en`` and ``test_mode`` at 0 by case analysis
(``ECO_HOLD_TEST``). The ECO then read setup at +31.4 ps and hold at +11.0 ps, as sign-off
did, found no timing to repair, and routed 30 nets again after the same slew repair. The
router still stopped twice on scan-enable pins that the ECO had not touched::

   [ERROR DRT-1231] Pin lane_data_q\[121\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_registers/unit_low\[0\]\[2\]$_SDFFCE_PN0P_/SE does not have access point

Each retry removed a scan-enable net's wires, and the third route's first pass stood at 30%
with 1,260 violations after 4 minutes on 14 threads when it was stopped for time. So the
missing access points do not come from the timing repair. Pins of this kind lose their
access in the ECO's session while the flow's router reached them, which points at a
difference in the router's setup between the two sessions. That was not traced further.

Worst paths per mode
--------------------

Sign-off's worst setup path at SS and hold path at FF in each mode, run 14 (``rs_decoder``)::

   setup/func/SS            0.018016 ns, in_first$_SDFF_PN0_/QN to u_syndrome/partial[236]$_DFF_P_/D
   output_setup/func/SS     0.19131 ns, evt_uncorrectable$_SDFF_PP0_/QN to evt_uncorrectable
   hold/func/FF             0.013757 ns, u_chien_forney/error_pattern[8]$_SDFF_PN0_/QN to u_chien_forney/numerator_qqq[75]$_DFF_P_/SI
   setup/shift/SS           5.6233 ns, din_data[28] to in_data[28]$_DFF_P_/D
   output_setup/shift/SS    5.7469 ns, evt_uncorrectable$_SDFF_PP0_/QN to evt_uncorrectable
   hold/shift/FF            0.013757 ns, u_chien_forney/error_pattern[8]$_SDFF_PN0_/QN to u_chien_forney/numerator_qqq[75]$_DFF_P_/SI
   setup/capture/SS         0.018016 ns, in_first$_SDFF_PN0_/QN to u_syndrome/partial[236]$_DFF_P_/D
   output_setup/capture/SS  0.19131 ns, evt_uncorrectable$_SDFF_PP0_/QN to evt_uncorrectable
   hold/capture/FF          0.013757 ns, u_chien_forney/error_pattern[8]$_SDFF_PN0_/QN to u_chien_forney/numerator_qqq[75]$_DFF_P_/SI

and run 15 (``trig_slice``)::

   setup/dec_on/SS          0.03145 ns, u_transcoder/block_data[66]$_DFFE_PP_/QN to u_trigger.step_match_1[0]$_DFF_P_/D
   output_setup/dec_on/SS   0.033848 ns, u_dec/scan_out[0] to scan_out[4]
   hold/dec_on/FF           0.010966 ns, u_lane_front/lane[2].lock/previous_word[2]$_SDFFE_PN0P_/QN to u_lane_front/lane[2].lock/out_word[2]$_DFFE_PP_/D
   setup/dec_off/SS         0.03145 ns, u_transcoder/block_data[66]$_DFFE_PP_/QN to u_trigger.step_match_1[0]$_DFF_P_/D
   output_setup/dec_off/SS  0.033848 ns, u_dec/scan_out[0] to scan_out[4]
   hold/dec_off/FF          0.010966 ns, u_lane_front/lane[2].lock/previous_word[2]$_SDFFE_PN0P_/QN to u_lane_front/lane[2].lock/out_word[2]$_DFFE_PP_/D
   setup/shift/SS           5.6319 ns, axi_araddr[8] to u_registers/araddr_q[8]$_DFF_P_/D
   output_setup/shift/SS    5.545 ns, u_dec/scan_out[0] to scan_out[4]
   hold/shift/FF            0.010966 ns, u_lane_front/lane[2].lock/previous_word[2]$_SDFFE_PN0P_/QN to u_lane_front/lane[2].lock/out_word[2]$_DFFE_PP_/D
   setup/capture/SS         0.03145 ns, u_transcoder/block_data[66]$_DFFE_PP_/QN to u_trigger.step_match_1[0]$_DFF_P_/D
   output_setup/capture/SS  0.033848 ns, u_dec/scan_out[0] to scan_out[4]
   hold/capture/FF          0.010966 ns, u_lane_front/lane[2].lock/previous_word[2]$_SDFFE_PN0P_/QN to u_lane_front/lane[2].lock/out_word[2]$_DFFE_PP_/D

The ECO was not completed, so the top's four slew misses stood until run 16
(``runs/final-repair.rst``).
The cause of the partition's setup loss from run 12 to run 14 was not traced.
