Integration notes
=================

``splitter_core`` is the down-converting core of the HDMI 2.1 splitter. It
takes one decoded 4:4:4 stream at 1.188 GHz on its west edge and drives eight
40-bit outputs, four on the north edge and four on the south edge. Each
output comes from one instance of the hardened partition ``output_channel``
(``u_channel0`` to ``u_channel7``). The DRAM controller's frame-buffer read
bus passes through the core from west to east on its own clock, with two
cycles of delay.

The behaviour at the ports is specified in the interface specification
(*Interface of the down-converting core*), and the structure, floorplan and
budgets in the plan (*Plan of the down-converting core*). The scan chains
and the BIST report are described for test in *Scan chains and BIST
results*. These notes cover what the chip needs to place and connect the
core.

Run 21 is release 1.0: both levels built from a clean checkout of commit
3cc9756, each passing the sign-off command with the release bars. Two own
checks across the levels are still open (see the README), so the core is
not signed off. The views and figures below are those of run 21, except the
core's pin table, which is read on run 22, the trial of release 1.1, whose
pin sides, scan timing and mode ``capture`` these notes describe. Release
1.1 is not yet recorded.

Outlines
--------

Both outlines are frozen since RTL freeze (plan, section Outlines at RTL
freeze). Coordinates in these notes are in um from the lower-left corner of
each level's die.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Level
     - Die
     - Placement
   * - core ``splitter_core``
     - 577.476 x 330.48 um
     - one instance in the chip
   * - partition ``output_channel``
     - 133.812 x 133.92 um (core 131.652 x 131.76 um inside a 1.08 um ring)
     - ``u_channelk`` at (6.048 + 143.856k, 190.35) in R0 for k = 0 to 3,
       ``u_channel(k+4)`` at (6.048 + 143.856k, 6.21) in MX

The partitions stand 10.044 um apart, and the spine between the two rows
runs from y = 140.13 to 190.35.

Hand-off views
--------------

``make handoff`` gathers every view from the routed databases and the
sign-off runs under ``build/`` into ``build/handoff``, and none is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - View
     - Levels
     - Content
   * - GDS
     - partition, assembled core
     - the routed layout, with the partition's GDS merged into the core's
   * - LEF
     - partition
     - abstract with pins, supply straps and blockages on M1 to M6
   * - Liberty
     - partition
     - timing models of the routed partition at SS, TT and FF
   * - Verilog netlist
     - partition, core
     - the final netlists with scan chains, SRAMs as ``fakeram_256x128``
   * - SPEF
     - partition, core
     - extracted parasitics for SS, TT and FF
   * - SDC
     - partition, core
     - one set of constraints per mode (``func``, ``mbist``, ``shift``,
       ``capture``), with the partition port budgets

No LEF or Liberty of the whole core is written. The chip places the core
from its GDS and the pin table below, and times it from the core's netlist
and SPEF, with the partition's Liberty views or its netlist and SPEF for
the eight instances.

Timing views and corners
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 30 38

   * - Corner
     - Conditions
     - Used for
     - Views
   * - SS
     - 0.63 V, 100 C
     - setup and hold, with 5% OCV
     - partition Liberty, SPEF of both levels
   * - TT
     - 0.70 V, 25 C
     - power, IR drop, clock-pin slew
     - partition Liberty, SPEF of both levels
   * - FF
     - 0.77 V, 0 C
     - hold, with 5% OCV
     - partition Liberty, SPEF of both levels
   * - SRAM, all corners
     - 0.70 V, 25 C only
     - every corner, arcs derated by 10%
     - the PDK's ``fakeram_256x128`` Liberty, typical only

* The SRAM has only a typical view, so every figure that rests on an SRAM
  arc (the partition's SRAM paths, its hold at the SRAM pins and the
  SRAMs' share of power and IR drop) is an estimate.
* The kit has one set of extraction rules, so the three SPEF files carry
  the same wire resistance and capacitance (56.3 pF of wire at each corner
  in the top, run 21). Only the cells change with the corner.
* The partition's views are written from its routed database and SPEF, one
  corner per session. Their input setup and hold arcs include the 5% OCV
  derate. At FF each output arc takes its early arrival. The top applies its
  own derates to the output arcs.
* Beside each view, a budget file gives the early and late clock latency of
  the register from which the partition's port budgets count, from the
  clock pin driven by an ideal ramp at the promised slew. The top's tree
  reads it. Beside the slow and fast views, a driver file gives the same
  register's latency from the input of one BUFx12f_ASAP7_75t_L beside the
  clock pin, measured with the partition's parasitics behind that driver,
  at input slews from 2 to 60 ps. The top's repair counts the budgets from
  it, since the view lumps the partition's clock wire into the pin's
  capacitance and a driver reads slower into that than into the wire
  (3.4 ps at SS on run 22). A chip that times the partition from its views
  should drive each clock pin with that cell beside the pin and do the
  same.

Timing at sign-off
~~~~~~~~~~~~~~~~~~

.. include:: generated/integration_figures.rst
   :start-after: .. begin timing
   :end-before: .. end timing

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - To provide
   * - ``pix_clk``
     - 1.188 GHz (841.7 ps) in ``func`` and ``mbist``
   * - ``bus_clk``
     - the frame-buffer bus clock, 1.0 GHz, asynchronous to ``pix_clk``
   * - ``pix_rst_n``, ``bus_rst_n``
     - asynchronous, active low, each held low for at least the length in
       the interface specification, section Resets. They may be applied
       alone or together.
   * - ``mbist_en``
     - quasi-static. It is synchronized inside and may change at any time.
   * - ``test_mode``
     - static, 0 in ``func`` and ``mbist``, 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - 0 in ``func``, ``mbist`` and ``capture``, 1 in ``shift``. It changes
       between the last shift and the capture pulse, with 30% of the tester
       period (3 ns) outside the core.
   * - ``scan_in``, ``scan_out``
     - scan data at the tester's clock, in ``shift`` and ``capture``, with
       30% of its period (3 ns) outside the core

In ``shift`` and ``capture`` both clock ports carry the tester's 100 MHz
clock, from one source, and they are timed together. The constraints assume a setup
uncertainty of 3% of the period and 8 ps for hold. The jitter of each clock
source, and in ``shift`` the skew between the two clock pins, must fit within
them.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port budgets (plan, section Timing budgets) count from the mean clock
arrival at the top's registers on each port's own clock. The chip's tree
must therefore treat each clock pin as a sink with that insertion delay.

The top's tree levels each partition's clock pin so that the register from
which the partition's port budgets count is clocked with the top's own
registers (its latency is written beside the partition's views).

.. include:: generated/integration_figures.rst
   :start-after: .. begin clock arrival
   :end-before: .. end clock arrival

Pins
----

Every pin of the core is a signal pin on the die edge except the supplies,
which are the M9 straps (see Power). Pin shapes are 0.024 x 0.192 um on M5,
0.192 x 0.024 um on M4 and 0.192 x 0.032 um on M6
(``flow/scripts/top_pins.tcl``).

.. list-table:: Core pins (run 22, pin centres from ``doc/tools/pin_ranges.tcl``)
   :header-rows: 1
   :widths: 14 40 14 24 8

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Pins
   * - west
     - ``pix_clk``, ``bus_clk``, ``pix_rst_n``, ``bus_rst_n``, ``rx_*``,
       ``mbist_en``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
     - M4 and M6
     - y 162.636 to 167.82
     - 47
   * - west
     - ``scan_in`` and ``scan_out`` bits 4p+4 to 4p+7 of the northern
       partitions (p = 0 to 3), ``scan_in`` of each partition below its
       ``scan_out``
     - M4 and M6
     - y 167.952 to 171.28
     - 32
   * - west
     - the same of the southern partitions (p = 4 to 7)
     - M4 and M6
     - y 158.992 to 162.444
     - 32
   * - west
     - ``fb_in_data[287:0]`` (bit 0 to the south), ``fb_in_valid``
     - M4 and M6
     - y 143.244 to 187.212
     - 289
   * - east
     - ``fb_out_data[287:0]``, ``fb_out_valid``
     - M4 and M6
     - y 148.496 to 180.108
     - 289
   * - east
     - ``sts_data[15:0]``, ``sts_valid``, ``sts_ready``
     - M4 and M6
     - y 180.24 to 182.032
     - 18
   * - north
     - ``txk_data[39:0]``, ``txk_valid`` for k = 0 to 3
     - M5
     - x 67.548 to 81.036, plus 143.856k
     - 164
   * - south
     - ``tx4_*`` to ``tx7_*``, each below its partition
     - M5
     - as the north row
     - 164

The west and east pins lie within the spine's span, y 140.13 to 190.35,
on the slots of M4 and M6 nearest its centre. Each output's pins stand over
(or under) the partition pins that drive them. The partitions' scan wires
run along the spine from the west edge, up to about 560 um, which the
tester's clock allows, since the scan ports are timed only in ``shift`` and
``capture``.

The partition's signal pins, in R0 (``flow/scripts/channel_pins.tcl``, read
on run 21's routed partition), are all on M5:

.. list-table:: Partition pins (run 21, R0, pin centres)
   :header-rows: 1
   :widths: 16 44 24 16

   * - Edge
     - Ports
     - Position (um)
     - Pins
   * - south (spine side)
     - ``pix_clk``, ``pix_rst``, ``vin_*``, ``cfg_*``, ``mbist_*``,
       ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - x 49.788 to 90.492
     - 119
   * - north (far side)
     - ``vout_data[39:0]``, ``vout_valid``
     - x 61.5 to 74.988
     - 41
   * - supplies
     - ``VDD`` and ``VSS``, 25 horizontal M6 straps each, 0.288 um wide, from
       x 1.08 to 132.732, every 5.4 um from y 1.833 (VDD) and 1.449 (VSS)
     -
     -

Power
-----

The core has one supply, VDD, and ground, VSS. Supplies enter only through
the top's M9. The M8 and M9 mesh (1.6 um straps every 8 um on each layer,
M9 running north-south) reaches the M7 straps over the whole die, and those
reach each partition's M6 straps, which are the partition's supply pins.

Supply bumps
~~~~~~~~~~~~

The chip must land one bump of each rail on each site below, on the M9
strap of that rail. These are the sites that the top's IR-drop analysis
feeds (``signoff/bumps.py`` writes them), each modelled as 5 points across
a 16 um pad. Each rail's bumps are 40 um apart in x and y, and the two rails
form a checkerboard offset by about 20 um in both.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Rail
     - Sites
     - Pad centre x (um)
     - Pad centre y (um)
   * - VDD
     - 120 (15 x 8)
     - 10.28 + 40i, i = 0 to 14
     - 15.08 + 40j, j = 0 to 7
   * - VSS
     - 112 (14 x 8)
     - 31.08 + 40i, i = 0 to 13
     - 35.08 + 40j, j = 0 to 7

The 40 um pitch is a requirement on the chip, not a margin. In run 17 the
top's drop was 1.57% with bumps 50 um apart and 1.55% at 45 um, both over
its 1.5% share, and 1.39% at 40 um. A coarser or partly populated bump
array must be analysed again. The drop in the package and above the bumps
is outside these limits.

IR drop
~~~~~~~

The static drop limit is 2% per rail from the bump to any cell. It is
shared between the levels, 1.5% in the top and 0.5% in the partitions,
because their drops add.

.. include:: generated/integration_figures.rst
   :start-after: .. begin static drop
   :end-before: .. end static drop

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

.. include:: generated/integration_figures.rst
   :start-after: .. begin power
   :end-before: .. end power

The workload behind these figures is the following:

* Activity from the testbench's ``workload`` run (seed 1), without cell
  delays, so glitch power is left out: 3,800 ``pix_clk`` cycles at
  0.842 ns, a 16 x 8 picture of random pixels in a 24 x 12 raster (DE high
  in 44% of the cycles), the eight outputs in different formats and
  settings and reprogrammed once, ``sts_ready`` high in 60% of the cycles,
  and frame-buffer words of random data valid in 75% of the ``bus_clk``
  cycles.

A 4K120 raster keeps DE high in about 84% of its cycles, so the data-path
share will be higher in use than in this workload.

Scan and BIST
-------------

The core has 36 scan chains, shifted at 100 MHz with ``test_mode`` and
``scan_en`` high: four of the top's own on ``scan_in[3:0]`` and
``scan_out[3:0]``, and four per partition on ``scan_in`` and ``scan_out``
bits 4p+4 to 4p+7, all at the west edge. ``mbist_en`` rising starts a March C- test of all 32
SRAMs together, whose report of 32 status words arrives within 2,640
cycles. The chain table, the polarity of the flops, the static pins, the
run time, the macro numbering and the result word are given in *Scan chains
and BIST results*. The outputs carry no video from BIST entry until the
first steady output frame after ``mbist_en`` falls, so the chip should not
expect video during a run.
