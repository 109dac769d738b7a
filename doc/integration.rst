Integration of trig_slice
=========================

``trig_slice`` is delivered to the chip top as a hard block, with ``rs_decoder`` merged into
it. The chip carries four copies, one for each probed 100GBASE-R port. Each copy sits between
its lane front end to the north and the acquisition link to the south, takes its register
accesses from the west and its power control from the east. What is seen at the ports is
given in "Interface of trig_slice". These notes give what the chip top must provide and what
the block assumes of it.

Hand-off views
--------------

The Makefile builds every view from the routed databases of both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block with ``rs_decoder`` in place
   * - LEF abstract
     - outline, signal pins on their edges, power pins, and obstructions on M1 to M9
   * - Liberty timing model
     - one file for each corner, slow (SS, 0.63 V, 100 C), typical and fast, written one
       corner to a session, with the arcs of every port against ``clk`` or ``axi_clk``
   * - final netlist
     - Verilog of both levels after scan insertion and repair, with ``rs_decoder`` as a
       module of its own
   * - SPEF
     - parasitics for each corner, one file for each level, the partition's annotated under
       ``u_dec``
   * - SDC
     - the constraints of each mode (``dec_on``, ``dec_off``, ``shift``, ``capture``)
   * - UPF
     - the two power domains, the three supplies, the isolation of every ``rs_decoder``
       output and the two power states

Clocks
------

``clk`` and ``axi_clk`` come from the chip's clock tree. ``axi_clk`` must be a synchronous
divide-by-two of ``clk``, with its rising edges on every other rising edge of ``clk``. Which
of the two edges it takes is free.

The block times every path between the two clocks inside itself, as a synchronous path of one
``clk`` period. Those paths do not appear in the Liberty model, so the chip top cannot time
them. The block therefore assumes that each rising edge of ``axi_clk`` arrives at its pin
within 25 ps, earlier or later, of the coincident rising edge of ``clk`` at its pin, and its
SDC carries that window as extra uncertainty between the clocks. The chip top must balance
the two trees to that window at every corner, the divider's delay included.

In ``shift`` both clocks run at 100 MHz from the tester, so the divider must be bypassed or
both pins driven from the tester's clock.

Port delays and drivers
-----------------------

The block's SDC assumes the following delays outside each port, and a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load outside every port. The delays count from the clock's mean arrival at
the block's port registers, so the block's own clock insertion delay is not part of them,
and the Liberty model gives the arcs against the clock pins. The minimum delay is 0
everywhere, so the block keeps its own hold margin for data that changes at the clock edge.
The chip top must meet these delays on its side.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 17 17

   * - edge
     - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - north
     - ``lane_data``, ``lane_valid``
     - ``clk``
     - 360
     -
   * - south
     - ``trig_*``
     - ``clk``
     -
     - 400
   * - west
     - ``axi_aresetn``, ``axi_*``
     - ``axi_clk``
     - 890
     - 890
   * - east
     - ``dec_iso_en``, ``dec_rst_n``, ``dec_rail_good``
     - ``clk``
     - 450
     -
   * - any
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` outside ``shift``
     - ``clk``
     - 360
     - 400
   * - any
     - every port in ``shift``
     - ``clk`` or ``axi_clk``, 10 ns
     - 4,000
     - 4,000

``rst_n`` may be asynchronous, since it passes a synchronizer inside. ``axi_aresetn`` must be
synchronous to ``axi_clk`` and ``dec_rst_n`` to ``clk``. The minimum length of each reset is
given in "Interface of trig_slice", section "Resets".

Power-up and power-down
-----------------------

The chip's power controller drives the east ports in the order given in "Interface of
trig_slice", section "Source selection and power modes", for every switch of ``VDD_DEC``
while ``VDD_AON`` is up. The isolation register follows the east ports only while ``clk``
runs. From power-up the chip therefore keeps ``dec_iso_en`` high and
``dec_rst_n`` low until ``clk`` and ``axi_clk`` run and ``rst_n`` has been released, and then
switches the decoder on in that order if it is wanted. ``VDD_DEC`` may be up or down at
power-up. ``scan_en`` and ``test_mode`` are held low in functional use.

Bumps
-----

The block's supplies are reached by 16 bumps of 16 um on a 45 um grid, eight columns by two
rows, placed over its outline as "Specification of Alkalurops-FEC", section "Power", derives.
Each rail draws only on the bumps over its own region. ``VDD_AON`` and ``VSS`` alternate over
the always-on region, and ``VDD_DEC`` and ``VSS`` over the decoder, so each column holds one
supply bump and one ground bump, swapped from one column to the next. Every pad stays 2 um
clear of the boundary between the two regions. The ground of the two regions is joined in
metal inside the block.

The table below is generated from the routed top by ``make bumps`` (``flow/bumps.tcl``), which
also writes the feed points under each bump for sign-off. Coordinates are the bump centres
from the block's lower left corner, and points are the feed points on the M9 straps of the
bump's net under its pad.

.. csv-table::
   :file: bumps.csv
   :header-rows: 1

The block's IR-drop limit counts from its bumps. The drop in the package and in the chip's
own distribution up to the bumps is outside it.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 2 hold the
always-on registers of ``clk`` and chain 3 those of ``axi_clk``. Chains 4 to 7 run through
``rs_decoder`` and leave through its clamps, so they read 0 while the decoder is isolated, and
the always-on chains work with the decoder off. A chain's length and whether it inverts (the
kit's scan flip-flop has only an inverting output) are given in the scan script's report.

Shift needs ``scan_en`` and ``test_mode`` high, capture ``scan_en`` low and ``test_mode``
high. The isolation registers are not in any chain and follow ``dec_iso_en`` and
``dec_rail_good``, which the tester must hold steady through shift and capture. Testing
chains 4 to 7 needs the decoder on, with ``dec_iso_en`` low and ``dec_rail_good`` high.

Four slices on 4x100G breakouts
-------------------------------

A 400G port broken out as four 100G ports feeds one slice each. The slices share nothing
inside, so each keeps its own codeword numbering, trigger outputs and register window of
64 KiB (a 16-bit AXI address). One divider can serve all four copies, as long as each copy
sees its pair of clocks within the window above. Each copy has its own east ports and its own
``VDD_DEC`` bumps, so the board can switch each decoder alone. Where the four ``VDD_DEC``
rails are joined on the board, the power controller must take all four copies through the
switching order together. Each copy is placed R0 with its bumps on the chip's 45 um grid.
