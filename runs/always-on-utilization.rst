Always-on utilization at the freeze
===================================

Run 17 rebuilt ``trig_slice`` from its floorplan with a longer strip, so that the frozen
RTL's always-on content starts at 53% within a point. The partition was not rebuilt. Its
run 14 database, views and outline stand.

Cause
-----

The RTL changes of the freeze added cells to the always-on region after the outline had
been fixed from the first synthesis. Run 16's floorplan read::

   floorplan: 6194 um2 of always-on cells and macros in 11356 um2, 54.5%

and the project's utilization check failed at the start::

   FAIL  always-on start: 54.5%, target 53% within 1 point, 3571 um2 of cells and 2624 um2
         of macros over 11366 um2 of core, 2_floorplan.odb

At 53% the content needs 6,194 / 0.53 = 11,687 um2, about 330 um2 more than the 5:1 strip
of 365.85 by 73.17 um gives. The partition's own start was 53.2% and within the target.

Fix
---

The die height stays, because it sets the partition's outline. The top's floorplan now
lengthens the strip in steps of 5.4 um until the always-on content fits at 53%. The step is
the pitch of the top's M7 and M9 straps, so the partition, which stands against the east
edge, moves east by whole strap pitches and keeps its place on the top's grid, and the bump
plan moves east with it. One step of 5.4 um by 71.01 um of core height adds 383 um2::

   floorplan: 6194 um2 of always-on cells and macros in 11740 um2, 52.8%
   floorplan: die 0 0 371.250 73.170, core 1.080 1.080 370.170 72.090
   bumps: 16 bumps in 8 columns from x = 18.2 um

The SRAM channels, which the macro script spreads evenly between the AXI region and the
partition, widen by 1.08 um each. The floorplan check allows the strip to be up to one step
longer than 5:1.

Result
------

Sign-off passed every check (``SIGNOFF PASS trig_slice: 29 passed``)::

   slew/dec_on/SS          0 pins over; worst u_lane_front/lane[2].lock/_1567_/A 0.2642 ns (at most 0.32)
   slew/dec_on/TT          49.651 ps (at most 60), u_transcoder/block_data[46]$_DFFE_PP_/CLK; 0 of 4368 pins over
   setup/dec_on/SS         0.03688 ns, u_bist.u_deskew_engine.element[1]$_SDFFE_PP0P_/QN to
                           u_lane_front/lane[3].fifo.fifo_memory/macro/wdata_in[30]
   output_setup/dec_on/SS  0.019545 ns, u_dec/scan_out[0] to scan_out[4]
   hold/dec_on/FF          0.005557 ns, u_capture.stop$_SDFF_PN0_/QN to u_registers/control[1]$_SDFFE_PN0P_/D
   drop/VDD_AON            1.7364 % (at most 1.9)
   drop/VSS                1.8806 % (at most 1.9), 13.2 mV at clkbuf_sram_7
   drop/VDD_DEC            1.3597 % (at most 1.9)

``dec_off`` and ``capture`` give the same worst paths. In ``shift`` hold is the same, and
setup is 5,592.6 ps and the scan-out setup 5,530.7 ps at SS. The scan-out output is now the
least slack of the level. Its output delay counts from a leaf of the register tree::

   0.5935 ^ u_dec/scan_out[0] (rs_decoder)
   0.6946 ^ _3997_/Y (AND2x2_ASAP7_75t_R)
   0.7872 ^ wire1996/Y (BUFx16f_ASAP7_75t_R)
   0.8007 ^ scan_out[4] (out)
   1.2472 ^ u_lane_front/lane[2].lock/previous_word[8]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
  -0.4000    output external delay
   0.0195    slack (MET)

The utilization check now passes::

   ok    always-on start: 52.7%, target 53% within 1 point, 3571 um2 of cells and 2624 um2
         of macros over 11750 um2 of core, 2_floorplan.odb

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - die (um)
     - 365.85 x 73.17
     - 371.25 x 73.17
   * - die area (um2)
     - 26,769
     - 27,164
   * - always-on utilization, start and end
     - 54.5% and 58.4%
     - 52.7% and 56.6%
   * - register setup at SS (ps)
     - 23.8
     - 36.9
   * - scan-out setup at SS (ps)
     - 40.9
     - 19.5
   * - hold at FF (ps)
     - 9.6
     - 5.6
   * - worst data-pin slew at SS (ps)
     - 262.0
     - 264.2
   * - clock-pin slew at TT (ps)
     - 39.3
     - 49.7
   * - cell area (um2)
     - 4,011
     - 4,031
   * - wire length (um)
     - 174,330
     - 175,729
   * - power (mW)
     - 104.3
     - 104.3
   * - drop VDD_AON / VSS / VDD_DEC (%)
     - 1.74 / 1.86 / 1.36
     - 1.74 / 1.88 / 1.36
   * - detailed routing on 12 threads
     - 93 min, 0 violations
     - 89 min, 0 violations

The run took 117 minutes from the floorplan to the bump table on 12 threads. The tree is a
new one, so its figures moved. Hold at FF lost 4 ps, now at ``u_registers/control[1]``, and
the ``VSS`` drop now stands 0.02 points under its limit, at a tree buffer of the SRAM
clocks. The clock check still fails, with the top's ``clk`` at 80.0 ps of skew and 388.3 ps
of insertion at SS, against 68.5 ps and 373.3 ps on run 16.

The four-state reset check still fails on the partition's scan outputs, since the partition
was not rebuilt. The ECO stage ran on this database (``runs/eco-route.rst``).
