Integration of trig_slice
=========================

``trig_slice`` is delivered to the chip top as a hard block, with ``rs_decoder`` merged into
it. The chip carries four copies, one for each probed 100GBASE-R port. Each copy sits between
its lane front end to the north and the acquisition link to the south, takes its register
accesses from the west and its power control from the east. What is seen at the ports is
given in "Interface of trig_slice". These notes give what the chip top must provide, what
the block assumes of it and how far its views can be trusted. Every figure below comes from
runs 37 (``rs_decoder``) and 40 (``trig_slice``) of release 1.1 and from the sign-off steps
of ``make signoff`` at commit bff0b89, unless a sentence names another run. Both levels pass
their sign-off.

Hand-off views
--------------

``make layout`` builds both levels to their final databases, and ``make handoff`` then
writes the views from those databases into ``build/handoff`` (``HANDOFF=DIR`` writes them
elsewhere). The target fails when any view cannot be written or read back. It also writes
``MANIFEST.sha256`` with a checksum of every view.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - view
     - file
     - content and source
   * - GDS
     - ``trig_slice.gds``
     - the top's final GDS as sign-off read it, 114.9 MB. The target holds its cell
       ``rs_decoder`` to the partition's final GDS (477,611 shapes, 661,698 instances) and
       to the place of ``u_dec`` in the routed top.
   * - LEF abstract
     - ``trig_slice.lef``
     - outline, signal pins on their edges and layers, supply pins under the bumps and
       obstructions over the whole outline on M1 to M9, from the routed top
   * - timing model
     - ``trig_slice_slow.lib``, ``trig_slice_typical.lib``, ``trig_slice_fast.lib``
     - Liberty of mode ``dec_on`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from both final netlists and their
       parasitics, with propagated clocks and without outside drivers
   * - netlists
     - ``trig_slice.v``, ``rs_decoder.v``
     - final netlists of both levels with scan, ``rs_decoder`` as the module of ``u_dec``
   * - parasitics
     - ``trig_slice.spef``, ``rs_decoder.spef``
     - one SPEF for each level, which serves every corner (see below). The partition's is
       read under ``u_dec``.
   * - constraints
     - ``trig_slice_dec_on.sdc``, ``trig_slice_dec_off.sdc``, ``trig_slice_shift.sdc``,
       ``trig_slice_capture.sdc``
     - each mode's SDC as written from ``flow/trig_slice.sdc`` on the routed top with its
       parasitics, port budgets and clock window included
   * - power intent
     - ``trig_slice.upf``
     - domains, supplies, isolation and power states, named as in the final netlist
   * - bumps
     - ``bumps.csv``
     - the bump assignment of ``make bumps``, generated again from the routed top and
       compared with the committed table

``make handoff-check`` holds the views to the routed database and to flat timing of both
final netlists and reads the UPF again, and ``make handoff-check-bad`` shows that it
refuses a model with one arc 20 ps late, a LEF with one pin on the wrong edge, a GDS of the
wrong cell and a UPF with a wrong instance, supply port or option. The
partition's own views, which the top's flow reads, come from ``make rs_decoder-views``.

ASAP7 has one set of extraction rules, a single corner of OpenRCX, so the flow extracts
each level once and sign-off's slow, typical and fast parasitics are the same file. The
corners therefore differ only in the cells' libraries (voltage, temperature and transistor
models). The two SRAM macros have a typical view only and take twice the derate.

Placement
---------

The block is 371.25 by 73.17 um and is placed R0, so that its pins face their neighbours.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - edge
     - layer
     - pins
     - position (um from the corner)
   * - north
     - M5
     - ``lane_data``, ``lane_valid``, ``rst_n``, ``clk``
     - x 59.9 to 97.8, ``clk`` at 162.1
   * - south
     - M5
     - ``trig_*``
     - x 37.3 to 157.6
   * - west
     - M4
     - AXI4-Lite, ``axi_clk``, ``scan_*``, ``test_mode``
     - y 1.4 to 72.3
   * - east
     - M6
     - ``dec_iso_en``, ``dec_rst_n``, ``dec_rail_good``
     - y 71.3 to 71.8

The lane front end abuts the north edge and the acquisition link the south edge. The east
pins enter above the partition and run in its north band to the always-on registers. The
abstract blocks every layer over the whole outline, so the chip routes nothing over the
block. The technology LEF has no antenna rules, so the pins carry no antenna figures.

The views name the trigger cause output ``trig_cause``, a single bit, where the RTL declares
it ``[0:0]``.

Clocks
------

``clk`` and ``axi_clk`` come from the chip's clock tree. ``axi_clk`` must be a synchronous
divide-by-two of ``clk``, with its rising edges on every other rising edge of ``clk``.
Which of the two edges it takes is free.

The block times every path between the two clocks inside itself, as a synchronous path of
one ``clk`` period. Those paths do not appear in the timing model, so the chip top cannot
time them. The block therefore assumes that each rising edge of ``axi_clk`` arrives at its
pin within 25 ps, earlier or later, of the coincident rising edge of ``clk`` at its pin, and
its SDC carries that window as extra uncertainty between the clocks. The chip top must
balance the two trees to that window at every corner, the divider's delay included.

The block's own trees start at its pins. The timing model gives their earliest and latest
arrival at the block's registers as clock tree paths, which a clock tree builder reads as
the pins' insertion delay. The registers at the ports lie within this range.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - arrival
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - earliest
     - 225.3
     - 175.8
     - 149.1
   * - ``clk``
     - latest
     - 289.2
     - 227.2
     - 194.2
   * - ``axi_clk``
     - earliest
     - 251.2
     - 187.8
     - 153.0
   * - ``axi_clk``
     - latest
     - 310.1
     - 231.1
     - 190.1

A chip register that exchanges data with the block is budgeted as if it were clocked with
the block's port registers. The chip's tree must therefore reach the block's clock pins
earlier than such registers by the block's insertion delay at its port registers, about
257 ps for ``clk`` and 263 ps for ``axi_clk`` at SS, and must treat each pin as a sink with
that delay. The clock pins load the chip's tree with 4.9 fF (``clk``) and 0.7 fF (``axi_clk``) at SS. The model
assumes an ideal edge at the clock pins, so the transition of the chip's driver adds to the
insertion delay. With a ``BUFx2`` driving the pins this was about 10 ps on ``clk`` and 4 ps
on ``axi_clk`` at SS on runs 24 and 28, whose clock pin loads were within 0.1 fF of these.

In ``shift`` both clocks run at 100 MHz from the tester, so the divider must be bypassed or
both pins driven from the tester's clock.

Port budgets, drivers and loads
-------------------------------

The block's SDC assumes the following delays outside each port, and a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load outside every port. The delays count from the clock's mean arrival at
the block's port registers, so the block's own insertion delay is not part of them. The
minimum delay is 0 everywhere, so the block keeps its own hold margin for data that
changes at the clock edge. The chip top must meet these delays on its side.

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
   * - west
     - ``scan_in``, ``scan_out`` outside ``shift``
     - ``clk``, ``axi_clk`` for chain 3
     - 360
     - 400
   * - any
     - every timed port in ``shift``
     - ``clk`` or ``axi_clk``, 10 ns
     - 4,000
     - 4,000

``rst_n`` is asynchronous and passes a synchronizer inside. The SDC bounds it by one
``clk`` period up to the synchronizer and gives it no hold check, and the chip must treat
it the same way. ``axi_aresetn`` must be synchronous to ``axi_clk`` and ``dec_rst_n`` to
``clk``. ``scan_en`` and ``test_mode`` are held by case analysis in every mode.

In the hand-off SDCs each port delay names its clock and a ``-reference_pin``, the register
whose clock arrival is nearest the mean at every corner, which is how sign-off reads the
budgets. A chip top that times the block by its model counts the budget from the middle
of the clock arrival range above instead.

Most inputs load the chip's driver with about 1 fF. The east inputs, whose wires run over
the partition to a repeater in its north band, load it with 12.7 fF (``dec_iso_en``),
8.7 fF (``dec_rail_good``) and 14.5 fF (``dec_rst_n``), and ``scan_in`` with up to 8.4 fF,
at SS. The model assumes an ideal edge at every input, so the chip's driver must be sized
for these loads.

Timing model
------------

The model is of mode ``dec_on``. It was written from both final netlists read flat with
their parasitics, so the paths into and out of ``rs_decoder`` are its real ones. On runs 24
and 28, reading the partition by its own model instead missed the scan paths through it by
up to 57 ps, because that model assumes an ideal edge at the partition's pins.
``write_timing_model`` sets the SDC's derates, port delays and loads aside, so the arcs are
nominal delays.

``make handoff-check`` compares every port's setup and hold slack from the model, placed in
a wrapper with the ``dec_on`` budgets, with flat timing of both final netlists. All 622
slacks agree within 5.8 ps at SS and 6.8 ps at FF, against a tolerance of 10 ps that the
specification derives. Three things are left out of the model by its kind, and the chip top
must allow for them:

- The setup and hold arcs at the inputs carry no derate. On run 32, flat timing with the 5%
  derates had up to 37.3 ps less setup and 25.8 ps less hold slack at an input at SS (21.9 and
  16.0 ps at FF). The chip top keeps that margin at the block's inputs.
- Each output has one clock-to-output arc, its latest arrival, which also serves for hold.
  On run 32 an output's earliest arrival was up to 21.0 ps earlier at SS and 10.6 ps at FF, and on
  ``scan_out``, where the clamps add a second path, 46.8 and 30.9 ps. The chip's hold
  checks on the block's outputs must keep that margin.
- ``rst_n`` gets a setup arc against ``clk`` from the maximum delay that bounds it, which
  is not a budget (see above).

Unused inputs (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``) and outputs that are always 0
(bit 0 of ``axi_bresp`` and ``axi_rresp``) have no arcs.

Power-up and power-down
-----------------------

The chip's power controller drives the east ports, for every switch of ``VDD_DEC`` while
``VDD_AON`` is up, in the order that "Interface of trig_slice", section "Source selection
and power modes", gives. The isolation register follows the east ports only while ``clk``
runs, and the clamps close two ``clk`` cycles after a port changes.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - switching the decoder off
     - minimum time after the step before
   * - 1
     - raise ``dec_iso_en``
     -
   * - 2
     - pull ``dec_rst_n`` low
     - 4 ``clk`` cycles (3.6 ns)
   * - 3
     - switch ``VDD_DEC`` off, ``dec_rail_good`` falls
     - none

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - switching the decoder on
     - minimum time after the step before
   * - 1
     - switch ``VDD_DEC`` on and wait for ``dec_rail_good``
     -
   * - 2
     - release ``dec_rst_n``
     - 8 ``clk`` cycles (7.1 ns)
   * - 3
     - lower ``dec_iso_en``
     - 4 ``clk`` cycles (3.6 ns)

A decoder reset alone lasts at least 8 ``clk`` cycles, ``rst_n`` at least 8 ``clk`` cycles
and ``axi_aresetn`` at least 4 ``axi_clk`` cycles ("Interface of trig_slice", section
"Resets"). From power-up the chip keeps ``dec_iso_en`` high and ``dec_rst_n`` low until
``clk`` and ``axi_clk`` run and ``rst_n`` has been released, and then switches the decoder
on in the order above if it is wanted. ``VDD_DEC`` may be up or down at power-up.
``scan_en`` and ``test_mode`` are held low in functional use.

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
from the block's lower left corner, the region is the rail's domain, and points are the feed
points on the M9 straps of the bump's net under its pad.

.. csv-table::
   :file: bumps.csv
   :header-rows: 1

The abstract's supply pins are the pieces of each net's M9 straps under that net's pads, 13
for ``VDD_AON``, 13 for ``VDD_DEC`` and 26 for ``VSS``, so a bump lands only on its own rail.
The GDS keeps the database's supply labels, on the M9 straps and at the rail ends of the
east edge. The block's IR-drop limit counts from its bumps. The drop in the package and in
the chip's own distribution up to the bumps is outside it.

Power intent
------------

The UPF states two domains, ``PD_AON`` for the block and ``PD_DEC`` for ``u_dec``, the three
supplies ``VDD_AON``, ``VDD_DEC`` and ``VSS`` with their supply sets, the isolation
``ISO_DEC`` of every ``rs_decoder`` output with a clamp to 0 in the parent, and the power
states ``DECODER_ON`` and ``DECODER_OFF``. The clamps are AND gates already in the netlist, so
no tool inserts cells for it. The project's UPF names the isolation signal of the RTL, which
the final netlist lacks, so the hand-off copy names the isolation register's output
``u_isolation.isolation_hold_clamp$_DFF_P_/QN``, which is active low.

``make handoff`` reads the hand-off UPF with OpenROAD's ``read_upf`` on the final netlist.
OpenROAD reads the domains and the isolation. It has no commands for the supply network of
UPF 2.1, so the hand-off script reads those and holds every supply port to a supply pin of
the abstract, every supply set to declared nets of the right kind, and every power state to
declared ports and states. An unknown command or option, or a name that the netlist or the
abstract lacks, stops the target.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - mode
     - condition
     - SDC
   * - ``dec_on``
     - functional clocks, ``scan_en`` and ``test_mode`` low
     - ``trig_slice_dec_on.sdc``
   * - ``dec_off``
     - as ``dec_on`` with ``dec_iso_en`` high and the clamp enable held at the isolation
       register's output
     - ``trig_slice_dec_off.sdc``
   * - ``shift``
     - both clocks at 100 MHz, ``scan_en`` and ``test_mode`` high
     - ``trig_slice_shift.sdc``
   * - ``capture``
     - functional clocks, ``scan_en`` low and ``test_mode`` high
     - ``trig_slice_capture.sdc``

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 2 hold the
always-on registers of ``clk`` and chain 3 those of ``axi_clk``. Chains 4 to 7 run through
``rs_decoder`` and leave through its clamps, so they read 0 while the decoder is isolated, and
the always-on chains work with the decoder off. A chain's length and whether it inverts (the
kit's scan flip-flop has only an inverting output) are given in the scan script's report.

The isolation registers are not in any chain and follow ``dec_iso_en`` and
``dec_rail_good``, which the tester must hold steady through shift and capture. Testing
chains 4 to 7 needs the decoder on, with ``dec_iso_en`` low and ``dec_rail_good`` high.

Arcs of the ports
-----------------

The table below is generated from the three timing models by ``make handoff-arcs``
(``flow/handoff/arcs.tcl``), one row for each port and arc with the range over its bits.
A setup or hold value is the model's margin at the block's pin, relative to the rising edge
of the clock at its pin. A clock-to-output value is at the SDC's 4 fF load. Each value is
the larger of the rise and fall arcs, and the clock rows give the rising edge.
``make handoff`` writes the same arcs for every bit
into ``trig_slice_arcs.csv``.

.. generated by flow/handoff/arcs.tcl from the timing models, do not edit

.. list-table::
   :header-rows: 1
   :widths: 24 20 12 16 16 16

   * - port
     - arc
     - clock
     - slow (ps)
     - typical (ps)
     - fast (ps)
   * - ``axi_araddr[15:0]``
     - hold
     - ``axi_clk``
     - 128.6 to 146.3
     - 104.5 to 116.2
     - 92.5 to 100.5
   * - ``axi_araddr[15:0]``
     - setup
     - ``axi_clk``
     - -96.1 to -81.3
     - -87.1 to -76.0
     - -79.6 to -72.0
   * - ``axi_aresetn``
     - hold
     - ``axi_clk``
     - 166.2
     - 133.7
     - 118.2
   * - ``axi_aresetn``
     - setup
     - ``axi_clk``
     - 343.0
     - 227.3
     - 162.1
   * - ``axi_arready``
     - clock to output
     - ``axi_clk``
     - 487.7
     - 344.0
     - 264.2
   * - ``axi_arvalid``
     - hold
     - ``axi_clk``
     - 142.5
     - 113.5
     - 98.5
   * - ``axi_arvalid``
     - setup
     - ``axi_clk``
     - -92.2
     - -84.6
     - -77.7
   * - ``axi_awaddr[15:0]``
     - hold
     - ``axi_clk``
     - 141.0 to 147.2
     - 113.2 to 116.9
     - 98.3 to 100.9
   * - ``axi_awaddr[15:0]``
     - setup
     - ``axi_clk``
     - -96.8 to -91.2
     - -87.5 to -84.1
     - -80.1 to -77.5
   * - ``axi_awready``
     - clock to output
     - ``axi_clk``
     - 476.8
     - 336.7
     - 259.5
   * - ``axi_awvalid``
     - hold
     - ``axi_clk``
     - 146.3
     - 116.1
     - 100.2
   * - ``axi_awvalid``
     - setup
     - ``axi_clk``
     - -96.1
     - -87.0
     - -79.4
   * - ``axi_bready``
     - hold
     - ``axi_clk``
     - 189.7
     - 144.4
     - 123.3
   * - ``axi_bready``
     - setup
     - ``axi_clk``
     - -127.2
     - -104.6
     - -91.0
   * - ``axi_bresp[1:0]``
     - clock to output
     - ``axi_clk``
     - 366.4
     - 266.8
     - 211.4
   * - ``axi_bvalid``
     - clock to output
     - ``axi_clk``
     - 397.8
     - 289.1
     - 228.9
   * - ``axi_clk``
     - latest clock arrival
     - 
     - 297.6
     - 225.1
     - 186.2
   * - ``axi_clk``
     - earliest clock arrival
     - 
     - 231.4
     - 172.7
     - 140.4
   * - ``axi_rdata[31:0]``
     - clock to output
     - ``axi_clk``
     - 399.4 to 466.9
     - 289.3 to 335.9
     - 227.3 to 261.7
   * - ``axi_rready``
     - hold
     - ``axi_clk``
     - 181.5
     - 138.9
     - 119.0
   * - ``axi_rready``
     - setup
     - ``axi_clk``
     - -126.3
     - -103.7
     - -90.1
   * - ``axi_rresp[1:0]``
     - clock to output
     - ``axi_clk``
     - 402.0
     - 290.2
     - 227.7
   * - ``axi_rvalid``
     - clock to output
     - ``axi_clk``
     - 412.1
     - 297.6
     - 233.7
   * - ``axi_wdata[31:0]``
     - hold
     - ``axi_clk``
     - 128.5 to 147.1
     - 102.7 to 115.8
     - 89.0 to 100.2
   * - ``axi_wdata[31:0]``
     - setup
     - ``axi_clk``
     - -97.4 to -78.7
     - -87.3 to -72.1
     - -79.3 to -69.2
   * - ``axi_wready``
     - clock to output
     - ``axi_clk``
     - 478.6
     - 338.0
     - 260.4
   * - ``axi_wstrb[3:0]``
     - hold
     - ``axi_clk``
     - 139.8 to 145.6
     - 112.0 to 115.8
     - 96.9 to 100.2
   * - ``axi_wstrb[3:0]``
     - setup
     - ``axi_clk``
     - -95.2 to -89.8
     - -86.4 to -83.1
     - -79.3 to -76.8
   * - ``axi_wvalid``
     - hold
     - ``axi_clk``
     - 146.6
     - 116.4
     - 100.5
   * - ``axi_wvalid``
     - setup
     - ``axi_clk``
     - -96.5
     - -87.3
     - -79.7
   * - ``clk``
     - latest clock arrival
     - 
     - 282.7
     - 223.4
     - 191.7
   * - ``clk``
     - earliest clock arrival
     - 
     - 221.1
     - 172.7
     - 146.6
   * - ``dec_iso_en``
     - hold
     - ``clk``
     - 163.0
     - 112.3
     - 89.2
   * - ``dec_iso_en``
     - setup
     - ``clk``
     - -118.0
     - -81.5
     - -62.5
   * - ``dec_rail_good``
     - hold
     - ``clk``
     - 182.2
     - 130.9
     - 105.2
   * - ``dec_rail_good``
     - setup
     - ``clk``
     - -134.3
     - -97.8
     - -77.2
   * - ``dec_rst_n``
     - hold
     - ``clk``
     - 128.2
     - 94.2
     - 80.9
   * - ``dec_rst_n``
     - setup
     - ``clk``
     - -84.5
     - -68.2
     - -59.2
   * - ``lane_data[127:0]``
     - hold
     - ``clk``
     - 110.0 to 147.5
     - 98.1 to 127.0
     - 92.3 to 117.3
   * - ``lane_data[127:0]``
     - setup
     - ``clk``
     - -97.3 to -62.1
     - -97.6 to -68.9
     - -96.0 to -72.5
   * - ``lane_valid[3:0]``
     - hold
     - ``clk``
     - 88.9 to 102.6
     - 83.9 to 94.8
     - 83.0 to 92.4
   * - ``lane_valid[3:0]``
     - setup
     - ``clk``
     - -50.6 to -38.5
     - -64.4 to -54.2
     - -71.0 to -62.3
   * - ``rst_n``
     - setup
     - ``clk``
     - -222.1
     - -177.0
     - -153.2
   * - ``scan_en``
     - none
     - 
     - 
     - 
     - 
   * - ``scan_in[7:0]``
     - hold
     - ``axi_clk``
     - 149.3
     - 114.2
     - 98.8
   * - ``scan_in[7:0]``
     - hold
     - ``clk``
     - -26.0 to 186.5
     - -18.0 to 148.0
     - -6.4 to 127.3
   * - ``scan_in[7:0]``
     - setup
     - ``axi_clk``
     - -97.1
     - -84.4
     - -77.0
   * - ``scan_in[7:0]``
     - setup
     - ``clk``
     - -149.1 to 70.0
     - -120.5 to 55.9
     - -105.7 to 38.1
   * - ``scan_out[7:0]``
     - clock to output
     - ``axi_clk``
     - 351.7
     - 256.8
     - 204.5
   * - ``scan_out[7:0]``
     - clock to output
     - ``clk``
     - 339.7 to 615.5
     - 256.8 to 462.1
     - 211.4 to 378.0
   * - ``test_mode``
     - none
     - 
     - 
     - 
     - 
   * - ``trig_block[6:0]``
     - clock to output
     - ``clk``
     - 352.3 to 398.9
     - 264.9 to 294.4
     - 217.5 to 237.5
   * - ``trig_cause``
     - clock to output
     - ``clk``
     - 408.9
     - 302.4
     - 242.5
   * - ``trig_fec_cause[1:0]``
     - clock to output
     - ``clk``
     - 397.6 to 404.9
     - 292.7 to 297.4
     - 236.0 to 239.3
   * - ``trig_fec_count[4:0]``
     - clock to output
     - ``clk``
     - 348.5 to 358.0
     - 260.9 to 267.4
     - 213.2 to 218.4
   * - ``trig_fec_stamp[15:0]``
     - clock to output
     - ``clk``
     - 387.2 to 398.7
     - 287.7 to 295.1
     - 233.4 to 238.6
   * - ``trig_fec_strobe``
     - clock to output
     - ``clk``
     - 494.2
     - 358.8
     - 283.3
   * - ``trig_stamp[15:0]``
     - clock to output
     - ``clk``
     - 385.7 to 405.1
     - 286.9 to 299.6
     - 232.4 to 241.8
   * - ``trig_strobe``
     - clock to output
     - ``clk``
     - 486.4
     - 355.5
     - 282.7

.. end of the generated table

Four slices on 4x100G breakouts
-------------------------------

A 400G port broken out as four 100G ports feeds one slice each. The slices share nothing
inside, so each keeps its own codeword numbering, trigger outputs and register window of
64 KiB (a 16-bit AXI address). One divider can serve all four copies, as long as each copy
sees its pair of clocks within the window above. Each copy has its own east ports and its own
``VDD_DEC`` bumps, so the board can switch each decoder alone. Where the four ``VDD_DEC``
rails are joined on the board, the power controller must take all four copies through the
switching order together. Each copy is placed R0 with its bumps on the chip's 45 um grid.

Open items
----------

- The model leaves out the derates inside the block at its inputs and the earliest arrival
  at its outputs, with the margins given under "Timing model". A chip top that needs them
  exactly times the block flat from its netlists and parasitics.
- The model assumes an ideal edge at every pin, so the transition of each chip driver adds
  to the block's delays, as given under "Clocks" for the clock pins.
- OpenROAD reads only the domains and isolation of the UPF. The supply network is checked
  by the project's own script, and no tool checks on the netlist that every ``rs_decoder``
  output passes a clamp.
- The port registers of ``clk`` arrive between 252.5 and 263.2 ps at SS, as the project's
  clock check reads them, and the mean of all ``clk`` registers is 290.8 ps. Sign-off's port
  skew holds them within 44.4 ps of that mean, so the earliest has 6.0 ps to spare and the
  latest lies 6.8 ps under 270 ps, and a change to the block's tree must be read against
  both figures.
