Integration notes
=================

``splitter_core`` is the down-converting core of the HDMI 2.1 splitter. It
takes one decoded 4:4:4 stream at 1.188 GHz on its west edge and drives eight
40-bit outputs, four on the north edge and four on the south edge. Each
output comes from one instance of the hardened partition ``output_channel``
(``u_channel0`` to ``u_channel7``). The DRAM controller's frame-buffer read
bus passes through the core from west to east on its own clock, with two
cycles of delay. The die is about 594 x 332 um. That figure is recomputed
from the first placed partition and fixed at RTL freeze.

The behaviour at the ports is specified in the interface specification
(*Interface of the down-converting core*), and the structure, floorplan and
budgets in the plan (*Plan of the down-converting core*). These notes cover
what the chip needs to place and connect the core.

Both levels are routed with their scan chains stitched and signed off: the
partition in run 15, the top in run 19 after its ECO stage. The views below
are those of these runs.

Hand-off views
--------------

``make handoff`` gathers every view from the routed databases and the
sign-off runs under ``build/`` into ``build/handoff``, and none is kept in
the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Content
   * - GDS
     - partition, assembled core
     - the routed layout, with the partition's GDS merged into the core's
   * - LEF
     - partition, core
     - abstract with pins and blockages. The partition blocks M1 to M6, the
       core M1 to M7 and its M8 and M9 power mesh
   * - Liberty
     - partition, core
     - timing models from the routed design with extracted parasitics, at
       SS (0.63 V, 100 C) and FF
   * - Verilog netlist
     - partition, core
     - the final netlists with scan chains, SRAMs as ``fakeram_256x128``
   * - SPEF
     - partition, core
     - extracted parasitics, maximum RC for SS and minimum RC for FF
   * - SDC
     - partition, core
     - one set of constraints per mode (``func``, ``mbist``, ``shift``),
       with the partition port budgets

The SRAM has only a typical view, so its arcs carry a 10% derate in every
corner. Timing figures that rest on it are estimates.

Clocks, resets and test pins
----------------------------

.. list-table::
   :header-rows: 1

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
   * - ``test_mode``, ``scan_en``
     - static, 0 in ``func`` and ``mbist``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - scan data, in ``shift`` only

In ``shift`` both clock ports carry the tester's 100 MHz clock, from one
source, and they are timed together. The constraints assume a setup
uncertainty of 3% of the period and 8 ps for hold. The jitter of each clock
source, and in ``shift`` the skew between the two clock pins, must fit within
them.

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``pix_clk``, ``bus_clk``, ``pix_rst_n``, ``bus_rst_n``
     - 4
   * - west
     - ``rx_data[29:0]``, ``rx_de``, ``rx_hsync``, ``rx_vsync``, ``rx_pkt``
     - 34
   * - west
     - ``fb_in_data[287:0]``, ``fb_in_valid``
     - 289
   * - west
     - ``test_mode``, ``scan_en``, ``mbist_en``, ``scan_in[3:0]``,
       ``scan_out[3:0]`` (the top's own chains)
     - 11
   * - north
     - ``tx0_*`` to ``tx3_*`` (``txk_data[39:0]``, ``txk_valid``), each
       above its partition, 0 to 3 from west to east
     - 164
   * - north, M7
     - ``scan_in`` and ``scan_out`` bits 4p+4 to 4p+7 of partitions 0 to 3,
       each above its partition's scan pin
     - 32
   * - south
     - ``tx4_*`` to ``tx7_*``, each below its partition, 4 to 7 from west to
       east
     - 164
   * - south, M7
     - the same for partitions 4 to 7, below their partitions
     - 32
   * - east
     - ``sts_data[15:0]``, ``sts_valid``, ``sts_ready``
     - 18
   * - east
     - ``fb_out_data[287:0]``, ``fb_out_valid``
     - 289

The west and east pins lie within the spine's 50 um span where possible. At
one pin every second track that span offers about 900 sites on M4 and M6,
for 338 pins on the west edge and 307 on the east. The port budgets (input
and output delays against the mean arrival of each port's own clock) are in
the plan, section Timing budgets, and in the SDC.

Power
-----

The core has one supply, VDD, and ground, VSS. Supplies enter only through
the top's M9. The M8 and M9 mesh (1.6 um straps every 8 um on each layer)
is fed at bump sites on M9 40 um apart for each rail, in a checkerboard of
120 VDD and 112 VSS sites whose coordinates ``signoff/bumps.py`` writes. The mesh reaches the M7 straps over the whole die, and those reach each
partition's M6 straps, which are the partition's supply pins.

The static drop limit is 2% per rail from the bump to any cell, 1.5% in the
top and 0.5% in the partitions. The top's share is analysed with each bump
modelled as feed points across a 16 um pad, so the chip's bumps must land on
these sites. The drop in the package and above the bumps is outside these
2%. The pitch was tightened from about 50 um to 40 um for the drop, and the
chip team must place the bumps on these sites.

Scan chain order
----------------

The core has 36 scan chains, shifted at 100 MHz with ``test_mode`` and
``scan_en`` high. Each chain has its own ``scan_in`` and ``scan_out`` bit:
the top's four chains on the west edge, and each partition's four on M7 on
the north or south edge, right above or below that partition's scan pins,
whose wires cross the partition on M7. (From the west edge, the wire to the
far partitions was 560 um long and missed the scan ports' 30% budget in
the functional modes.)

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Chain
     - Clocks in the chain
   * - 0 to 3
     - the top's own chains 0 to 3
     - ``pix_clk`` and ``bus_clk``
   * - 4p+4 to 4p+7
     - chains 0 to 3 of partition p (``u_channelp``), so bit 4p+4+c is
       partition chain c
     - ``pix_clk``

* Chains are stitched by location after placement. The order of the flops
  in each chain is written to the chain list with the netlist.
* Every chain is within 10% of the longest chain at its level. A load takes
  as many shift cycles as the longest of the 36 chains, expected to be a
  partition chain of about 1,000 flops (an estimate until stitching).
* The ASAP7 scan flop has only a QN output, so every flop inverts the bit
  it passes on. The flop at position i from ``scan_in`` (counting from 1)
  holds the shifted-in bit inverted i-1 times, and a chain of n flops
  inverts from ``scan_in`` to ``scan_out`` when n is odd. The chain list
  gives each flop's polarity for pattern generation.
* Each top chain starts on ``pix_clk`` flops and passes, through a lockup
  latch that is transparent while ``pix_clk`` is low, to ``bus_clk`` flops,
  on which it ends, so ``scan_out[3:0]`` are timed against ``bus_clk``. The
  latch does not invert. Partition chains have one clock and no lockup
  latch.
* In ``test_mode`` the SRAMs are disabled and bypassed, and the clock gates
  are open.

BIST result format
------------------

``mbist_en`` rising starts a March C- test of all 32 SRAMs together. The
timing of a run and the bit layout of the result words are given in the
interface specification, sections BIST and Status stream.

The report is 32 result words (status words with [15:14] = 01), one per
macro, in macro order. The macro number is

    macro = 4 x output + bank

where output k is the partition ``u_channelk`` that drives ``txk_*``, and
bank b is SRAM b of that partition's line buffer (0 to 3). Macros 0 to 15
are therefore in the north row and 16 to 31 in the south row. The address
in a failing word is the 8-bit word address inside that SRAM at which the
first failing read of the run occurred. Because two March elements run
downwards, it is not always the lowest failing address.

To read a report:

1. Take status words until 32 result words have arrived. Measurement,
   packet error and lost-measurement words may come before the report, and
   are not part of it.
2. If an event word with the BIST abort bit (event kind 01, bit 2) came
   before the result words, the run was left before the March ended. The
   report then marks every macro without a latched failure as failed at
   address 8'hFF, and the whole run must be repeated.
3. Otherwise a word with the fail bit clear means the macro passed, and a
   word with it set gives the first failing address.

The run passes when all 32 words have the fail bit clear and no abort event
came before them. Some example words:

.. list-table::
   :header-rows: 1

   * - Word
     - Meaning
   * - 16'h4000
     - macro 0 (output 0, bank 0) passed
   * - 16'h4B17
     - macro 5 (output 1, bank 1) failed, first at address 8'h17
   * - 16'h7E00
     - macro 31 (output 7, bank 3) passed
   * - 16'h1004
     - event word, BIST run aborted

Outputs are disabled from entry until the first steady output frame after
``mbist_en`` falls, so the chip should not expect video during a run.
