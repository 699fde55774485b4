Plan of the down-converting core
================================

The core takes the decoded stream of an HDMI 2.1 receiver, one 30-bit 4:4:4
pixel per cycle at 1.188 GHz, and drives eight outputs from it. Every output
converts the stream to its own format with a colour matrix, chroma
subsampling to 4:2:2 or 4:2:0, dither to 8 bits and TMDS encoding (or FRL
bypass), and delivers one 40-bit word with valid per cycle. All eight outputs
have the same latency in every mode, one line period plus 26 cycles, so the
displays of a video wall stay aligned.

The design has two levels. The top level ``splitter_core`` captures the
input, tracks the raster, parses configuration packets, runs the memory BIST
and returns status. It broadcasts the pixel, the raster flags, configuration
writes and BIST commands to eight copies of the hardened partition
``output_channel``, one per output. Each partition contains the whole
conversion pipeline and a one-line buffer built from four SRAMs.

Data enters at the west edge and runs east along a spine through the middle
of the die. Each partition takes its inputs on the edge facing the spine and
drives its output on the far edge, north for outputs 0 to 3 and south for
outputs 4 to 7. The DRAM controller's 288-bit frame-buffer read bus also
crosses the die from west to east on its own clock, through two register
stations in the top. It has no logical connection to the video path.

The ports and registers of both levels, cycle by cycle, are specified in the
interface specification (*Interface of the down-converting core*). This plan
gives the structure, the floorplan and the budgets behind it.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - top
     - ``splitter_core``
     - 1
     - about 10,000 of its own
     - none
   * - partition
     - ``output_channel``
     - ``u_channel0`` to ``u_channel7``
     - about 23,000 each
     - four ``fakeram_256x128``

The core has about 33,000 unique cells and about 194,000 cells as placed,
with 32 SRAMs. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``sram_256x128``, ``clock_gate`` and the synchronizer
wrapper. No flop has an asynchronous reset, because ASAP7 has no scan flop
with one.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - ``pix_clk``
     - ``pix_clk``
     - 841.7 ps (1.188 GHz)
     - all video, configuration, status and BIST logic, both levels
   * - ``bus_clk``
     - ``bus_clk``
     - 1.000 ns, asynchronous to ``pix_clk``
     - the two bus stations only
   * - tester
     - both ports
     - 10 ns (100 MHz)
     - every scan flop, in scan shift and capture

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST select
     - Timed
   * - ``func``
     - 0
     - 0
     - 0
     - video, configuration, status and bus paths
   * - ``mbist``
     - 0
     - 0
     - 1
     - the same, with the SRAM pins driven by the BIST collars
   * - ``shift``
     - 1
     - 1
     - 0
     - scan chains, with both clock ports carrying the tester's clock
   * - ``capture``
     - 1
     - 0
     - 0
     - one capture pulse of the tester's clock on both ports: every
       functional path, with the SRAMs bypassed and the clock gates open,
       and ``scan_en`` from its pin

Setup uncertainty is 3% of the period (25.25 ps on ``pix_clk``, 30 ps on
``bus_clk``, 300 ps in ``shift`` and ``capture``) and hold uncertainty is
8 ps. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The SRAM
has only a typical view, so its arcs carry a 10% derate.

No data crosses between ``pix_clk`` and ``bus_clk``, and the two are
declared asynchronous. The asynchronous inputs are the two resets and
``mbist_en``, each behind a two-flop synchronizer, and the static test pins.

The BIST select is left free in ``func`` and ``mbist``. Each partition
registers it at its pin, so its change is timed as one register to the next,
and the section Memory BIST below explains how the collars make that change
safe. In ``capture`` the patterns hold ``mbist_en`` and the select
registers low. The registers are scan cells, so no case value can state
that, and paths from them are timed with either value.

``capture`` times the pulse that captures a stuck-at pattern, with the
collars' bypass registers in place of the SRAM read data and the clock gates
held open by ``test_mode``. Hold at that pulse decides whether the patterns
pass on a tester, so it is signed off at FF like every other hold check.
The ASAP7 scan flop has setup and hold arcs on D and SI whatever ``scan_en``
is, so ``shift`` times those paths as well, at the same clock. What only
``capture`` times is ``scan_en`` itself, from its pin to every scan flop's
SE pin, which must settle between the last shift and the capture pulse.

The scan ports carry data only at the tester's clock, in ``shift`` and
``capture``, and their budgets are set there (30% of the tester period
outside at the top, and 65% outside and 35% inside at the partition, as for
every partition pin). In
``func`` and ``mbist`` ``scan_en`` is held low, so no scan input is captured
and nothing observes a scan output. Their pixel-clock budgets would have no
requirement behind them, so both levels bound those paths by one tester
period with no hold check instead. A false path would not serve, because it
would leave the first flop of each chain without a check.

Resets
------

``pix_rst_n`` and ``bus_rst_n`` are asynchronous, active-low pins. Each
passes a synchronizer wrapper in its own domain and is then distributed as a
synchronous reset through a pipelined tree:

* ``pix_rst_n`` goes through one register for the top's logic and one per
  partition, which drives the partition's ``pix_rst`` port (active high), and
  then through one more register inside the partition.
* ``bus_rst_n`` goes through one register per bus station and clears only
  the stations' valid bits.

A reset of one domain leaves the other running. A ``pix_rst_n`` pulse stops
video, configuration, status and BIST while the bus keeps flowing. While a
domain is in reset its outputs show no valid word and its inputs are ignored.
Because the reset passes a synchronizer and a pipeline, it takes effect and
ends some cycles after the pin. The latency at each port, the first accepted
transfer and the minimum reset length are given in the interface
specification, section Resets.

Top level
---------

The top's units lie along the spine from west to east:

* ``rx_capture`` registers the input at the west edge.
* ``raster_tracker`` measures the line period, active width, lines per frame
  and active lines from the syncs, and marks frame start, line start and the
  pixel and line parity. No raster size is programmed, so a 16 x 8 test frame
  wraps in a few hundred cycles. It also builds the read timing (the input
  timing one line period earlier) and flags an active width over 4,096 pixels
  or a change of raster.
* ``packet_parser`` reads configuration packets, checks them and writes each
  output's shadow registers over the configuration bus. Errors are reported
  on the status stream.
* ``pixel_broadcast`` is a pipeline tree of equal depth to all eight
  partitions, with one station at a quarter and one at three quarters of the
  spine. It carries the pixel, the raster flags, the configuration bus and
  the BIST commands with the select.
* ``mbist_controller`` is one March C- sequencer for all 32 SRAMs.
* ``status_stream`` is an 8-entry FIFO of 16-bit words on a valid/ready
  output at the east edge. It carries the BIST report, packet errors, raster
  events and measurements.
* ``bus_station`` (two instances) holds the 289-bit bus word (data and
  valid) on ``bus_clk`` at about a quarter and three quarters of the die
  width. The west and east segments then get about half a period and the
  middle one a full period.

When the raster flag is raised, the line buffer's write address stops at its
last word and the outputs stay invalid until one whole frame of a steady
raster has been seen.

Partition
---------

Every partition input and output is registered inside the partition next to
its pin, except the clock, the scan pins and the static test pins
``test_mode`` and ``scan_en``. The BIST select ``mbist_en`` has its pin
register too. The units in data-flow order:

1. Input registers next to the spine-side pins.
2. ``csc_matrix`` is the programmable 3x3 RGB-to-YCbCr matrix with
   ``COEF_WIDTH`` signed coefficients (10 to 14 bits), offsets, rounding and
   clamping. The multiplies are pipelined over four stages.
3. ``chroma_halfband`` is the 7-tap half-band filter on Cb and Cr that
   decimates to 4:2:2. Y is delayed to match.
4. ``line_buffer`` holds one active line of up to 4,096 pixels, four 30-bit
   pixels per 128-bit word over the four SRAMs (1,024 words). Writes follow
   the live DE and reads follow the read timing from the top, which also gives
   the output DE and syncs. A word is read and then written in the same
   four-cycle slot, so the stored line comes out exactly one line period after
   it went in. The last active line of a frame is read out during the first
   blanking line. Each SRAM sits behind ``sram_256x128`` and ``sram_collar``,
   which contains the BIST multiplexers, the registered compare, the fail and
   first-failing-address registers, the functional read-data flop and the
   scan bypass.
5. ``chroma_vertical`` forms the two-line chroma average to 4:2:0 over the
   line pairs (2k, 2k+1), at the read-before-write point where the stored
   line meets the live line. Output line 2k takes its Cb average there. When
   line 2k+1 is written, its chroma slot is written back with the finished Cr
   average of the pair, which output line 2k+1 reads a line later.
6. ``ordered_dither`` reduces each component to 8 bits with a 4 x 4 ordered
   dither from the pixel and line position.
7. The pairing register and the lane mapping put the three bytes of a word
   on lanes 0 to 2. In 4:2:0 they join the pixels 2n and 2n+1 into one word
   (C, Y0, Y1). The register is present in every format, to keep the depth
   equal.
8. ``tmds_encoder`` runs three lanes with transition minimization, running
   disparity and scrambling, and is bypassed for FRL sinks. The disparity
   loop holds only a sign compare, a multiplexer and a 5-bit add, because the
   two candidates are formed a stage earlier.
9. ``output_format`` builds the 40-bit word and ``vout_valid`` in the output
   register next to the far-edge pins.

Pairing sits before the encoder, so in 4:2:0 the encoder and the scramblers
advance once per output word, as a sink expects. Every format, both bypasses
and dither on or off keep the same pipeline depth.

Latency
-------

The latency beyond one line period is counted per stage. The limit is 28
cycles.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Cycles
   * - top
     - ``rx_capture``
     - 1
   * - top
     - two broadcast stations
     - 2
   * - partition
     - input register
     - 1
   * - partition
     - ``csc_matrix``
     - 4
   * - partition
     - ``chroma_halfband``
     - 5
   * - partition
     - word packing and read
     - 6
   * - partition
     - ``chroma_vertical``
     - 1
   * - partition
     - ``ordered_dither``
     - 1
   * - partition
     - pairing
     - 1
   * - partition
     - ``tmds_encoder``
     - 3
   * - partition
     - output register
     - 1
   * -
     - total (top 3, partition 23)
     - 26

This leaves 2 cycles under the limit. The testbench measures the figure on
every output and requires the spread between outputs to be zero.

Configuration
-------------

Configuration registers live in the partitions. Each output has a shadow
set, written by the parser, and an active set that the pipeline uses. The
top pulses ``cfg_load`` at every input frame start, in the same cycle for all
partitions, and a partition copies its shadow set only when it is marked
pending.

The parser holds a packet until it has passed its check, so a rejected
packet changes nothing. It then writes the 13 registers in order and
finishes with COMMIT. The first shadow write clears the output's pending
mark and COMMIT sets it. A set that is still being written at a frame start
is therefore not copied, and it takes effect at the next frame start. A
second packet for an output that is already pending replaces the first
without mixing with it.

Each pipeline stage switches to the new active set at the frame start as
that stage sees it, so one frame is processed under one register set from
input to output.

The parser never waits for the status stream. Packet errors are kept per
output as a sticky flag, the last error code and a saturating count, outside
the FIFO, so a stalled status reader neither loses an error nor holds up the
parser.

Memory BIST
-----------

``mbist_en`` is a quasi-static test pin. The top synchronizes it once and
applies entry and exit as soon as it is synchronized, whether or not video
is present and wherever the raster is. The synchronized select goes down the
broadcast tree as one registered signal to every partition's ``mbist_en``
port, where a pin register takes it in step with the BIST operations and
drives the collar multiplexers.

A run proceeds as follows:

* Entry disables the outputs and gives the SRAM pins to the collars.
* Every SRAM is held disabled for 16 cycles after each change of the select
  at the partition. The controller sends only idle operations meanwhile.
* The result registers are cleared in one cycle.
* The controller runs March C- on all 32 SRAMs at once, one operation per
  cycle (operation, address, background) down the broadcast tree, so every
  macro sees the same sequence. The elements are up(w0), up(r0, w1),
  up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), with a background of
  all zeros or all ones. That is 10 operations per address.
* Each collar compares its read data in a registered compare and latches the
  fail flag and the first failing address.
* Results stay in the collars until the status stream has taken them, so a
  stalled reader delays the report and not the test.
* On exit the select returns to video. Outputs stay disabled until the first
  output frame start after the exit at which the raster is steady.

The 16 disabled cycles make the select change safe: with the chip enable
held low, no SRAM samples its pins while the multiplexers switch. An
assertion in the collar checks that no SRAM is enabled within 16 cycles of a
change of the registered select. Every path of the select is one register to
the next: the broadcast register to each partition's pin register, and that
register to the collars and the change detector. No mode holds the select
by case analysis, so each of these paths is timed in every mode at both
levels. (Up to run 20 the pin drove the collars directly and the select was
held by case analysis, so the cycle of its change was timed in no mode; the
flat analysis of that cycle missed setup by 140.7 ps.)

The BIST time runs from the cycle in which ``mbist_en`` is synchronized to
the cycle in which the last collar latches its result:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - SRAMs disabled after the select change
     - 16
   * - clear results
     - 1
   * - March C-, 10 operations x 256 addresses
     - 2,560
   * - commands to the collars through the broadcast tree, read, compare and
       result latch
     - about 10
   * - total
     - about 2,590

The specification's limit is under 3,000 cycles. The interface specification
states a bound of 2,620, which leaves 30 cycles for the pipeline figure above
to grow. The report format is given in the interface specification, sections
BIST and Status stream.

The SRAM simulation model corrupts a chosen bit of a chosen macro when a
plusarg asks for it, and the testbench checks the report against it.

Scan test
---------

Each partition has four scan chains and the top has four of its own. The 36
chains are numbered at the top:

.. list-table::
   :header-rows: 1

   * - Top chain
     - Flops
     - Clocks
   * - 0 to 3
     - the top's own
     - ``pix_clk`` and ``bus_clk``
   * - 4p+4 to 4p+7
     - chains 0 to 3 of partition p
     - ``pix_clk``

Every chain is within 10% of the longest chain at its level. Chains are
stitched by location after placement, so the order follows the layout and
the wires stay short. Where a top chain passes from flops of one clock to
flops of the other, a lockup latch (``DLLx1``, transparent while its clock
is low) holds the bit for half a cycle, because the two clock trees have
different insertion delays even when both ports carry the tester's clock.

The ASAP7 scan flop (``SDFHx1``) has only a QN output, so every flop in a
chain inverts. The polarity of each bit depends on its position, and the
chain list records it for pattern generation.

In ``test_mode`` the SRAMs are disabled and the collar's bypass register
stands in for each SRAM's read data, so the logic around the macros is
observed and controlled through the chains. The clock gates are open in
``test_mode``.

In the RTL the chains are not stitched. ``scan_out`` is driven low and
``scan_in`` is unread until the chains are inserted in the layout database.

Clock gates
-----------

Clock gates are the ASAP7 ICG behind the ``clock_gate`` wrapper, with the
test enable driven from ``test_mode``. A gate stops only registers that are
idle in the current mode:

* the collars' compare and fail registers outside BIST;
* the half-band's arithmetic when the output is 4:4:4;
* the TMDS candidate, disparity and scrambler registers in FRL bypass.

The functional read-data flop in each collar and every register that keeps
the pipeline depth stay on the free-running clock. Gating a delay line
would freeze or skip cycles (5 in the half-band, 3 in the encoder), and the
outputs would then differ in latency.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The utilization target is 52% (cells, taps and macros over the core area) on
the routed partition, so we size the outline from the expected routed cell
area rather than the synthesized area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - four SRAMs, 4 x 16.72 x 84 um
     - 5,618
   * - synthesized cells (the plan's estimate; the first placement measured
       2,780, see below)
     - 3,000
   * - scan flops, about 4,000 flops x (0.3645 - 0.2916) for ``SDFHx1``
       against ``DFFHQNx1``
     - 290
   * - repair and clock tree, 8 to 24% of 3,290
     - 263 to 790
   * - hold buffers at the SRAM pins
     - 200
   * - total
     - 9,371 to 9,898

At 52% this needs 18,020 to 19,030 um2 of core. We take the middle of the
repair range (16%, 9,634 um2, 18,530 um2 of core), which gives an outline of
about 138 x 135 um (18,630 um2).

The height holds the upright macros (84 um) with a band of about 25 um on
each side. The width holds the four macros (66.9 um) and two pin channels of
at least 14 um, which leaves about 43 um between the two middle macros.

Die
~~~

The die holds two rows of four partitions on either side of the spine:

* width: 4 x 138 + 3 x 10 (channels) + 2 x 6 (edge margins) = 594 um;
* height: 2 x 135 + 50 (spine) + 2 x 6 (edge margins) = 332 um.

The aspect ratio is 1.79:1. The channels are 10 um, under the specification's
12 um. We recompute both outlines from the first placed partition and fix
them at RTL freeze.

Outlines from the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placed partition measured 2,780 um2 of cells and 80 um2 of taps,
and reached only 45.5% in the planned outline. With 12% growth to routing
and 200 um2 of hold buffers, 2,780 x 1.12 + 200 + 80 + 5,618 = 9,012 um2
needs 17,330 um2 of core at 52%. The partition is therefore a core of
131.652 x 131.76 um (die 133.812 x 133.92 um) with 20 um collar channels.
The top follows with a partition pitch of 143.856 um (10.04 um channels,
rounded to sites and M5 tracks): a die of 577.476 x 330.48 um (1.75:1). The
run records *Partition outline from the first placement* and *Top level:
first placement with eight partitions* give the figures. Both outlines are
fixed at RTL freeze.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the state of commit 0eb002b (both levels). Its
synthesized logic is that of commit 522263f; 0eb002b changed only a
simulation assertion in the SRAM collar, after the top's gate-level runs
failed on it. The partition built from it (run 15) has, once routed,
3,295.8 um2 of standard cells (tree, repair and hold buffers included),
78.6 um2 of taps and 5,617.9 um2 of SRAMs, 8,992.3 um2 in all. At the
utilization target of 52% that needs 8,992.3 / 0.52 = 17,293 um2 of core.
The core of 131.652 x 131.76 um (2,438 sites of 0.054 um by 488 rows of
0.27 um, 17,346.5 um2) is 0.3% above that, holds the four upright SRAMs
(84 um) with their collar channels, and gives 51.8%; with the 1.08 um ring
on each side the partition die is 133.812 x 133.92 um.

The die follows from that outline with the channels at most 12 um:

* pitch of the partitions: 133.812 + 10.0 = 143.812 um, rounded up to
  whole M5 tracks and sites (0.432 um), 143.856 um, which leaves channels of
  10.044 um;
* width: 6.048 + 3 x 143.856 + 133.812 + 6.048 = 577.476 um;
* height: 6.21 + 2 x 133.92 + 50.22 (spine) + 6.21 = 330.48 um (1.75:1).

Both outlines are fixed from RTL freeze on. A later RTL change needs a
reason from a report, a review or a failing test, and is recorded in the
run records with that reason.

Size
~~~~

The first ORFS synthesis with ``COEF_WIDTH`` = 12 gave 21,217 cells (SRAMs
and clock gates included) and 22,603 placed instances with taps. Each two
coefficient bits add about 900 cells, so we set ``COEF_WIDTH`` to 14, the
value nearest 23,000 placed cells: 21,969 cells at synthesis and 20,655
standard cells at placement (taps not counted).


Placement
~~~~~~~~~

* Partitions 0 to 3 form the north row from west to east and 4 to 7 the
  south row. Partition k+4 is placed mirrored (MX) below partition k, so the
  same abstract has its inputs toward the spine in both rows.
* Inside the partition the SRAMs stand upright in a band across the middle.
  In R0 the macro's pins are on its west edge with read data at the bottom.
  We use MX and R180 to put read data toward the far edge and to make the pin
  edges face each other in pairs across the two channels, which hold the
  collars and hold buffers. The outer macros sit flush with the partition's
  west and east core edges.
* The matrix, filter and write packing sit in the band on the spine side.
  The read path, vertical average, dither, pairing, TMDS and output
  registers sit in the band on the far side.
* The spine holds the top's logic and every long route: the bus, the
  broadcast trunk, the BIST commands and results, configuration and scan.
  The top's cells use a small part of its area, so the spine is sized by its
  wires (below).

Pins
~~~~

Each partition's inputs are in the middle of its spine edge and its outputs
in the middle of its far edge, on M5. At the top the specification's sides
hold:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - video input, bus input, clocks, resets, ``test_mode``, ``scan_en``,
       ``mbist_en`` and every scan pin, ``scan_in[35:0]`` and
       ``scan_out[35:0]``
   * - east
     - status and bus output
   * - north
     - ``tx0`` to ``tx3``, each directly over its partition's output pins
   * - south
     - ``tx4`` to ``tx7``, each directly under its partition's output pins

The west and east pins alternate between M4 and M6 from the spine's centre
outward, so they lie within the spine's span. The partitions' chains run to
the west edge along the spine, the chains of the northern partitions on the
north side of the other west pins and those of the southern partitions on
the south side. Each scan wire is up to about 560 um long, which the
tester's clock allows, because scan ports are timed only in ``shift`` and
``capture``. Up to release 1.0 the partitions' scan pins stood at the north
and south edges over their partitions, against the specification, to meet
a pixel-clock budget that those ports do not need.

Spine tracks
~~~~~~~~~~~~

Long spine routes run east-west on M4 and M6. From the technology LEF the M4
pitch is 0.048 um and the M6 pitch is 0.064 um, so a 50 um spine has 1,041
M4 tracks and 781 M6 tracks, 1,822 in all. The signals along the spine:

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - frame-buffer bus (288 data and valid)
     - 289
   * - broadcast trunk, two branches of 83 (pixel 30, raster flags about 12,
       configuration about 29, BIST commands and select 12)
     - 166
   * - BIST results, 36 per partition
     - 288
   * - scan, 36 chains in and out
     - 72
   * - resets and test pins
     - about 12
   * - total
     - about 827

We add the largest count of each group although they peak at different
points along the spine, so the total is an upper bound. It uses 45% of the M4
and M6 tracks. If half of M4 is kept for the top's own cells and the power
vias, the bound uses 827 of 1,301 tracks (64%).

Timing budgets
--------------

SRAM paths
~~~~~~~~~~

The specification asks for 40 ps of setup slack in ``func`` on every
functional SRAM path. Read data goes into a flop inside the collar, next to
the macro's pins.

.. list-table::
   :header-rows: 1

   * - Path
     - Period
     - Uncertainty
     - Slack
     - SRAM (with 10% derate)
     - Left for the rest
   * - clock to read data, into the collar flop
     - 841.7
     - 25.25
     - 40
     - 218 -> 240
     - 536.4 ps for the wire, setup and skew
   * - collar flop into the address, data and enable pins
     - 841.7
     - 25.25
     - 40
     - 50 -> 55 setup
     - 721.4 ps for the flop, BIST multiplexer and wire

Hold at the SRAM pins is 50 ps at every corner (55 ps with derate), because
the macro has only a typical view. At FF a collar flop next to the pin is
faster than that, so delay buffers are needed in the pin channels (about
200 um2, counted in the outline above).

Partition ports
~~~~~~~~~~~~~~~

The partition has 35% of the period (294.6 ps) from an input pin to its first
register and from its last register to an output pin. The top has the
remaining 65% less the setup uncertainty (521.9 ps) for the broadcast
station, the spine wire and the top's part of the output path. Both are
measured against the mean clock arrival and must hold in all eight
placements, in R0 and in MX.

Top ports
~~~~~~~~~

The external delays are the specification's. They are measured against the
mean clock arrival of the port's own clock in ``func`` and ``mbist``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside
     - Path inside
   * - ``rx_*``
     - ``pix_clk``
     - 340 ps in
     - 476.4 ps
     - west pin to ``rx_capture``
   * - ``tx*``
     - ``pix_clk``
     - 380 ps out
     - 436.4 ps
     - partition output register (up to 294.6 ps) and the 6 um margin
   * - ``sts_*``
     - ``pix_clk``
     - 460 ps in and out
     - 356.4 ps
     - ``status_stream`` at the east end of the spine
   * - ``fb_*``
     - ``bus_clk``
     - 450 ps in and out
     - 520 ps
     - pin to the nearer bus station, about 150 um

Timing views
~~~~~~~~~~~~

The top is signed off against the partition's timing views, one for each
corner, written from the routed partition in a session of its own. Their
tables have no axis for the slew at the clock pin, although a slower edge
there delays every register of the partition (9.4 ps at the outputs at SS
for a 40 ps edge against a sharp one). Each view is therefore written at one
slew, which the top must keep to at the partition's clock pin, and which
stands in the view as that pin's ``max_transition``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's slew at the pin (run 22, tree stage)
     - Promised
   * - SS
     - 20.9 ps
     - 24 ps
   * - TT
     - 15.5 ps
     - 18 ps
   * - FF
     - 12.8 ps
     - 15 ps

The slow and typical views take their clock-to-output arcs at the promised
slew and their setup values at a sharp edge. The fast view takes its arcs
at a sharp edge and its hold values at the promised slew. Each arc thereby
errs on the safe side for the check that the view serves, by at most the
effect of the promised slew (about 6 ps at SS). The budget reference's
latencies, which the top's tree reads, are taken at the promised slew.

The top's repair counts the partition budgets from the reference register
too, but from the input of the pin driver (BUFx12f_ASAP7_75t_L) that the
top puts beside each partition clock pin. A driver file beside the slow
and fast views gives that register's latency from the driver's input,
measured with the driver in front of the partition and the partition's own
parasitics behind it, at input slews from 2 to 60 ps. The top takes its own
arrival and slew at the driver's input and its own wire from the driver to
the pin. Counted from the pin, the view's lumped clock pin made the driver
3.4 ps slower than into the real wire, and the ideal ramp at the port 2.2
ps slower in the partition's root buffer (run 22, SS).

Clock trees and power
---------------------

* The partition has one clock tree from ``pix_clk`` at the spine edge. The
  SRAM clock pins hang on the register tree, not on a separate macro tree.
* The top has a balanced tree from the west pin to the eight partition clock
  pins. It counts each pin with the clock latency of the partition's
  budget reference register, the register from which the partition's port
  budgets count, and balances the top's registers to the same arrival. ``bus_clk`` has its own
  small tree to the two stations.
* Partitions route on M1 to M6. The top's signals use M7 at most, and over
  the partitions the top has only M7. M8 and M9 carry only power.
* SLVT is used only where a path needs it, on at most 25% of cells.

The partition's grid has M1 and M2 rails, M5 and M6 straps, and M5 straps
over the SRAMs down to their M4 supply pins. Its supply pins are its M6
straps. The top has M7 straps over the whole die, which connect to the
partitions' M6, and an M8 and M9 mesh fed at bump sites on M9 about 50 um
apart.

The static drop limit is 2% per rail in total. A cell inside a partition
sees the top's drop to the partition's M6 straps plus the partition's own
drop. The limit is therefore split, 0.5% in the partition and 1.5% in the top.
The top takes the larger share because it carries the current of the whole
die from the bumps.

Each SRAM counts once, at its Liberty power. The macro's clock pin gives
1.345 pJ per edge, or 2 x 1.345 x 1.188 = 3.2 mW at full clock rate, which
stands for the specification's 3 mW per SRAM. No fixed macro power is added
on top of it. The top's feed points model each bump as points across a
16 um pad at about 50 um pitch, and the pitch is tightened below 50 um if the
drop needs it. It did: with the M8 and M9 straps every 8 um, run 17 dropped
1.57% on VSS with bumps 50 um apart for each rail, 1.55% at 45 um and 1.39%
at 40 um, so the bumps stand 40 um apart (``signoff/bumps.py``).

Risks
-----

* The spine carries the broadcast, the BIST commands and results for 32
  macros, scan and the 289-bit bus. We count its tracks before placement and
  place the bus and broadcast stations by script.
* The SRAM paths must fit 240 ps of derated access, the collar and its wire
  into one period with 40 ps of slack. Read data goes into a flop next to
  the pins for this reason.
* Hold at the SRAM pins needs delay buffers, which must fit in the pin
  channels.
* The TMDS running disparity is a one-cycle loop, so its logic is kept to
  the compare, multiplexer and add above.
* The outline rests on an estimated synthesized area. It is recomputed from
  the first placed partition, and a larger area moves the die size.
* The top's share of the IR drop depends on the bump pitch, which the chip
  team sets.
