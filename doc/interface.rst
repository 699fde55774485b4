Interface of the down-converting core
=====================================

The core has two levels. The top level ``splitter_core`` takes one decoded
4:4:4 video stream and drives eight outputs. Each output is one copy of the
hardened partition ``output_channel`` (instances ``u_channel0`` to
``u_channel7``). This note gives what is seen at the ports and in the
registers of both levels, cycle by cycle where it matters. All times are in
cycles of the port's own clock.

We count edges as follows throughout. When an input changes, edge 0 is the
first rising edge of its clock at which the input is sampled at its new
level. A port that "changes after edge n" shows the new value from just after
edge n, so the outside first samples it at edge n+1. Latency is counted from
the edge that samples an input to the edge at which the outside samples the
result.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 1.188 GHz (841.7 ps)
   * - ``bus_clk``
     - in
     - 1
     -
     - frame-buffer bus clock, 1.0 GHz, asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``bus_rst_n``
     - in
     - 1
     - async
     - bus domain reset, active low
   * - ``rx_data``
     - in
     - 30
     - pix
     - pixel: R in [29:20], G in [19:10], B in [9:0]; a packet word in [15:0]
   * - ``rx_de``
     - in
     - 1
     - pix
     - data enable, high for active pixels
   * - ``rx_hsync``, ``rx_vsync``
     - in
     - 1
     - pix
     - syncs, active high
   * - ``rx_pkt``
     - in
     - 1
     - pix
     - high for each cycle that carries a configuration packet word
   * - ``fb_in_data``
     - in
     - 288
     - bus
     - frame-buffer read data from the west
   * - ``fb_in_valid``
     - in
     - 1
     - bus
     - word valid; there is no ready
   * - ``fb_out_data``
     - out
     - 288
     - bus
     - the same words to the east, two cycles later
   * - ``fb_out_valid``
     - out
     - 1
     - bus
     - word valid
   * - ``tx0_data`` ... ``tx7_data``
     - out
     - 40
     - pix
     - output word of output k (format below)
   * - ``tx0_valid`` ... ``tx7_valid``
     - out
     - 1
     - pix
     - output word valid
   * - ``sts_data``
     - out
     - 16
     - pix
     - status word
   * - ``sts_valid``
     - out
     - 1
     - pix
     - status word valid
   * - ``sts_ready``
     - in
     - 1
     - pix
     - the reader takes the word at an edge where valid and ready are high
   * - ``mbist_en``
     - in
     - 1
     - async
     - quasi-static BIST request, synchronized inside
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode: SRAMs disabled and bypassed, clock gates open
   * - ``scan_en``
     - in
     - 1
     - static, tester in capture
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - tester (shift, capture)
     - chains 0 to 3 are the top's own; chains 4p+4 to 4p+7 pass through
       partition p

In the RTL the top's own chains are not stitched yet: ``scan_out[3:0]`` is
driven low and ``scan_in[3:0]`` is unread, and each partition's slice is
wired to that partition's scan ports. Chains are inserted in the layout
database.

Normal operation
----------------

Video path
~~~~~~~~~~

Every cycle carries one pixel or one blanking sample. The core follows the
input syncs and programs no raster size. The following terms are used:

* A line starts in the cycle where ``rx_hsync`` rises. The line period H is
  the number of cycles from one line start to the next.
* A frame starts in the cycle where ``rx_vsync`` rises. The line in which
  the frame starts is the frame's first line. ``rx_vsync`` may change only in
  the first cycle of a line.
* An active line is a line with at least one cycle of ``rx_de``. The active
  width W is the number of ``rx_de`` cycles in it. Pixel x (from 0) is the
  x-th ``rx_de`` cycle of the line, and active line y (from 0) is the y-th
  active line of the frame.

Each output word appears exactly H + 26 cycles after the last pixel that it
carries was sampled at ``rx_*``. The latency beyond one line period is
therefore 26 cycles on every output, in every format and with dither on or
off. The output DE and syncs are the input's, delayed by the same amount, so
an output raster equals the input raster.

Each output applies its own register set (below) in this order: colour
matrix, chroma filter to 4:2:2, line buffer with the vertical average to
4:2:0, dither to 8 bits, pairing, TMDS encoding or bypass.

Colour matrix
~~~~~~~~~~~~~

With R, G, B the input components (10 bits, unsigned) and the coefficient
registers taken as signed integers (Q2.14), each component is::

    sY = cYR*R + cYG*G + cYB*B
    Y  = clamp(((sY + 2^13) >> 14) + oY)      (arithmetic shift)

and likewise Cb with row CB and Cr with row CR. ``clamp`` limits to 0 to
1023, and the offset o is a signed 12-bit register. The matrix keeps only the
``COEF_WIDTH`` most significant bits of each 16-bit coefficient register
(``COEF_WIDTH`` is 10 to 14; the partition is built with 14, so the two
lowest bits are ignored). A coefficient whose low 16 - ``COEF_WIDTH``
bits are zero therefore gives exactly the result above for every
``COEF_WIDTH``. With other coefficients the result follows from the
truncated value. The reset values program the identity RGB pass-through
(Y = G, Cb = B, Cr = R).

Chroma filter to 4:2:2
~~~~~~~~~~~~~~~~~~~~~~

In 4:2:2 and 4:2:0 the filter runs on Cb and Cr along each active line::

    F(x) = clamp((-C(x-3) + 9*C(x-1) + 16*C(x) + 9*C(x+1) - C(x+3) + 16) >> 5)

where C(x) outside the line takes the value of the nearest pixel of the same
line (C(-1) = C(0), C(W) = C(W-1)). Pixel x then carries Y(x) and one chroma
value: Fcb(x) when x is even and Fcr(x-1) when x is odd. In 4:4:4 the filter
is bypassed and every pixel keeps Y, Cb and Cr.

Line buffer and vertical average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer delays the stream by exactly one line period. It holds one
active line of up to 4,096 pixels. The read timing is a copy of the input
timing one line period earlier, rebuilt from the previous line, so the
output DE and syncs are exact when every line has the same period, DE starts
at the same offset in each line, and vsync changes only at a line start.
The last active line of a frame is sent during the line that follows it,
which is a blanking line or the first line of the next frame.

In 4:2:0 the active lines pair up as (2k, 2k+1), counted from the first
active line of the frame. With C\ :sub:`y`\ (x) the chroma value that the
4:2:2 step gave pixel x of active line y:

* output line 2k, pixel 2n, carries Cb = (C\ :sub:`2k`\ (2n) + C\ :sub:`2k+1`\ (2n) + 1) >> 1;
* output line 2k+1, pixel 2n+1, carries Cr = (C\ :sub:`2k`\ (2n+1) + C\ :sub:`2k+1`\ (2n+1) + 1) >> 1;
* when line 2k is the last active line of the frame, its Cb is
  C\ :sub:`2k`\ (2n) alone.

Every raster must have a line period of 16 to 8,191 cycles, at most 8,191
lines per frame, one DE run per line, and DE low for at least 3 cycles
between active lines. In 4:2:0 the active width and the line period must be
even, DE must start at an even offset in the line, and the active lines of a
frame must follow one another. Other rasters keep the timing but leave the
pixel content of the outputs unspecified, and whether an output is enabled
on such a raster, and which raster events it raises, are unspecified too.

Dither
~~~~~~

Each 10-bit component v of output pixel x of active line y becomes 8 bits::

    t   = B[y mod 4][x mod 4] >> 2   when dither is on, else 2
    out = min((v + t) >> 2, 255)

with the 4 x 4 Bayer matrix B, rows y = 0 to 3::

     0   8   2  10
    12   4  14   6
     3  11   1   9
    15   7  13   5

Pairing and output word
~~~~~~~~~~~~~~~~~~~~~~~

In 4:4:4 and 4:2:2 each word carries one pixel and every cycle is a word. In
4:2:0 each word carries the pixel pair (2n, 2n+1), so a word is sent every
second cycle: words are sent in the cycles of the odd pixels, and the
alternation continues through blanking, restarting whenever DE rises.
Before the first DE rise after a reset, which cycles carry a word is not
specified. A word
carries three bytes, L0, L1 and L2:

.. list-table::
   :header-rows: 1

   * - Format
     - L0
     - L1
     - L2
   * - 4:4:4
     - Cb (B)
     - Y (G)
     - Cr (R)
   * - 4:2:2
     - 0
     - Y
     - C (Cb on even pixels, Cr on odd)
   * - 4:2:0
     - C (Cb on even lines, Cr on odd lines)
     - Y of pixel 2n
     - Y of pixel 2n+1

In 4:2:2 the L0 byte stands for the four low bits of each 12-bit component,
which are zero at 8 bits. In blanking the three bytes are 0. The word also
carries the DE and syncs of its (last) pixel.

.. list-table:: Output word ``txk_data`` (``vout_data`` in the partition)
   :header-rows: 1

   * - Link
     - [39]
     - [38]
     - [37]
     - [36:30]
     - [29:20]
     - [19:10]
     - [9:0]
   * - TMDS
     - DE
     - hsync
     - vsync
     - 0
     - lane 2 character
     - lane 1 character
     - lane 0 character

In TMDS the word is {DE, hsync, vsync, 7'b0, lane 2, lane 1, lane 0}.
In FRL it is {DE, hsync, vsync, 13'b0, L2, L1, L0}.

TMDS encoding
~~~~~~~~~~~~~

Lane k encodes byte Lk. In a word with DE low, lane 0 sends the control
character of (C1, C0) = (vsync, hsync), lanes 1 and 2 that of (0, 0), and
each lane's running disparity is set to 0. The control characters (bit 9 to
bit 0) are 1101010100 for (0, 0), 0010101011 for (0, 1), 0101010100 for
(1, 0) and 1010101011 for (1, 1). In a word with DE high the byte is first
scrambled (below) and then encoded by the DVI 1.0 algorithm: transition
minimization to q_m[8:0], then the DC balance choice against the running
disparity, which is updated once per word. Bit 0 of the character is sent
first. After FRL the running disparity is free until the first TMDS word
with DE low.

When scrambling is on, each lane has a 16-bit linear feedback register s.
One step outputs s[15], then loads s with {s[14:0], s[15] ^ s[4] ^ s[3] ^
s[2]}. Every word advances each lane's register by exactly eight steps, and
the eight bits output in those steps, first step in bit 0, are XORed onto
the lane's byte when DE is high. Control characters are not scrambled. The
registers are loaded with 16'hFFFF, 16'hFFFE and 16'hFFFD (lanes 0, 1, 2)
in the word in which the output vsync rises, and that word uses the loaded
values. In 4:2:0 the encoder and the scrambler advance once per word, never
once per pixel.

This scrambling is the project's own scheme and follows no standard. Public
descriptions of HDMI 2.0 scrambling (for example Synopsys, "HDMI: How
Scrambling Enables Higher Data Rates") have it also cover data islands,
guard bands and most control periods, with one unscrambled control period
of 8 characters per field for synchronization, so an HDMI 2.0 sink may not
descramble this output.

Output validity
~~~~~~~~~~~~~~~

``txk_valid`` is high in every word cycle while output k is enabled. In
every other cycle ``txk_valid`` is low and ``txk_data`` is all zeros. An
output is enabled at an output frame start (the cycle in which the output
vsync rises) when the input raster is steady and no BIST run holds the line
buffers. It is disabled within 8 cycles of the cause being sampled at the
pins: a reset, a BIST entry, or a change of raster. A change of raster is
sampled in the cycle in which the input first differs from the frame's
reference: a line, frame or DE run that is longer in the cycle in which it
exceeds the reference, a DE run at another offset when it starts, and a
shorter line, run or frame when it ends. The raster is steady at a
frame start when the frame that just ended began after the last reset or
BIST exit, every line in it had the period of the first line, every active
line had the width and DE offset of the first active line, the width was at
most 4,096, and its line period, active width, DE offset and line counts
equal those of the frame before it (for the first whole frame after a reset
only the line period is compared, with the first whole line after the
reset).

A DE run may last to the last cycle of its line, and then ends at the next
line start, where its width is compared like any other. A line with a second
DE run (DE falling and rising again before the next line start) breaks the
one-run rule of the video path, so it counts as a change of raster.

Configuration
-------------

Packets
~~~~~~~

A configuration packet is a run of consecutive cycles with ``rx_pkt`` high,
normally in vertical blanking. Word i of the packet is ``rx_data[15:0]`` in
the i-th cycle of the run. ``rx_data[29:16]`` is ignored. A packet has
exactly 15 words, and two packets need at least one cycle with ``rx_pkt`` low
between them. A cycle with both ``rx_pkt`` and ``rx_de`` high is taken by
both the parser and the video path.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - header: [15:8] = 8'hC1, [7:3] = 0, [2:0] = output
   * - 1 to 13
     - registers 0 to 12 of that output, in address order
   * - 14
     - check: makes the 16-bit sum of words 0 to 14 zero

The packet is checked when ``rx_pkt`` falls, or at its 16th word. A packet
with a length other than 15 words fails with code 2 (length), else one with
a wrong header fails with code 1 (header), else one whose sum is not zero
fails with code 3 (check). A failing packet changes no register and is
reported on the status stream.

A passing packet is written to the output's shadow set in the 14 cycles that
begin 2 cycles after its last word was sampled: registers 0 to 12 in order,
then COMMIT. The first shadow write clears the output's pending mark and
COMMIT sets it. At every input frame start every output whose mark is set
copies its shadow set into its active set, and the mark is cleared. A set
that is still being written when a frame starts is not copied, so a packet
that straddles a frame start takes effect at the next one, and a second
packet for an output replaces the first without ever mixing with it.

The parser never waits for the status stream.

Registers
~~~~~~~~~

Each output has the following registers, in a shadow set and an active set.
The active set is loaded at the frame start as each stage of the pipeline
sees it, so a whole frame is processed under one set from input to output.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0
     - CTRL
     - [1:0] format, [2] link, [3] dither, [4] scramble
     - 0
     - format 0 is 4:4:4, 1 is 4:2:2, 2 is 4:2:0, 3 acts as 4:4:4; link 0
       is TMDS, 1 is FRL (TMDS bypassed); dither and scramble 1 is on;
       bits [15:5] are ignored
   * - 1, 2, 3
     - COEF_YR, COEF_YG, COEF_YB
     - [15:0] signed Q2.14
     - 0, 16'h4000, 0
     - Y row
   * - 4, 5, 6
     - COEF_CBR, COEF_CBG, COEF_CBB
     - [15:0] signed Q2.14
     - 0, 0, 16'h4000
     - Cb row
   * - 7, 8, 9
     - COEF_CRR, COEF_CRG, COEF_CRB
     - [15:0] signed Q2.14
     - 16'h4000, 0, 0
     - Cr row
   * - 10, 11, 12
     - OFFSET_Y, OFFSET_CB, OFFSET_CR
     - [11:0] signed
     - 0
     - added after rounding; bits [15:12] are ignored
   * - 15
     - COMMIT
     - none
     -
     - marks the shadow set pending; data ignored

Addresses 13 and 14 are not used and ignore writes.

Status stream
-------------

``sts_data`` carries one 16-bit word per transfer. A word is taken at an
edge where ``sts_valid`` and ``sts_ready`` are both high. Once valid, a word
stays on the port until it is taken. While ``sts_valid`` is low,
``sts_data`` is all zeros.

.. list-table::
   :header-rows: 1

   * - [15:14]
     - Word
     - Fields
   * - 1x
     - measurement
     - [14:13] item (0 line period, 1 active width, 2 lines per frame,
       3 active lines), [12:0] value, saturating at 8,191
   * - 01
     - BIST result
     - [13:9] macro (4 x output + bank), [8] fail, [7:0] first failing
       address in test order (0 when passing)
   * - 00
     - event
     - [13:12] kind, below

.. list-table:: Event words
   :header-rows: 1

   * - [13:12]
     - Event
     - Fields
   * - 00
     - packet error
     - [11:9] output from the header, [8:7] code of the last error, [6:0]
       number of errors since the last such word, saturating at 127
   * - 01
     - raster and test
     - [0] active width over 4,096, raised once per frame, at its first
       line wider than 4,096; [1] raster change, raised at the first change
       after a frame start at which the raster was steady (whatever the
       BIST select), and not again until it is steady again; [2] BIST run
       aborted; [11:3] are 0
   * - 10
     - lost measurements
     - [11:0] measurement words dropped since the last such word,
       saturating at 4,095

Words come from a FIFO of 8 entries. Sources are held outside the FIFO until
there is room, and one word enters per cycle, in this order of priority: BIST
report, raster and test event, packet errors (lowest output first),
lost-measurement count, measurements. Packet errors are kept per output as a
sticky flag, the last code and a saturating count, so none is lost while the
reader stalls. Raster and test events are kept as sticky bits. At each frame
start after the first, the four measurements of the frame that just ended
replace any that are still waiting, and those replaced are counted as lost.
The measurements are the period of the frame's first line, the width of its
first active line (0 when it has none), its lines and its active lines.
A lost-measurement word goes out ahead of the next measurement word.

With the FIFO empty and no higher source waiting, a word shows on
``sts_data`` after edge n+3 at the latest, where edge n samples its cause:
the frame start for the first measurement word, the cycle of a raster
event, or the last word of a packet for its error word. The other words of
a set follow one per cycle. A waiting source enters the FIFO in the first
cycle with room in which no higher source waits.

BIST
----

``mbist_en`` starts a March C- test of all 32 SRAMs together. It is
synchronized by two flops and acts as soon as it is synchronized, whether or
not video is present.

* Entry: the outputs are disabled and the SRAMs are taken from the video
  path. Every SRAM is held disabled for 16 cycles after each change of the
  BIST select, then the result registers are cleared, then the six March
  elements run, ten operations per address, one operation per cycle, 2,560
  in all: up(w0), up(r0, w1),
  up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with words of all zeros or
  all ones.
* The BIST time runs from the cycle in which ``mbist_en`` is synchronized to
  the cycle in which the last collar latches its result. It is at most
  2,620 cycles. The first report word reaches ``sts_data`` at most 2,640
  cycles after edge 0 of ``mbist_en`` rising, with ``sts_ready`` held high.
* Report: 32 BIST result words, macros 0 to 31 in order. Results stay in the
  collars until the report is in the FIFO, so a stalled reader delays the
  report but not the test.
* Exit: when ``mbist_en`` falls, the select returns to video. Outputs stay
  disabled until the first output frame start after the exit at which the
  raster is steady.
* Abort: if edge 0 of the fall of ``mbist_en`` comes less than 2,580 cycles
  after edge 0 of its rise, the run is reported as an event word with bit 2
  set, followed by the 32 result words, each with
  fail set and address 8'hFF unless a read of this run has latched a
  failure. The result words never carry an address latched by an earlier
  run, however soon after the rise the abort comes.
  A read has latched its failure when it was compared before the abort
  reached the collars. Operation k of the March (from 0, so the first read
  of address A is operation 256 + 2A) is sampled at the partition pins at
  edge k + 22 after edge 0 of ``mbist_en`` rising, and the fall is first
  sampled there at edge 5 after its own edge 0. Operation k is therefore
  compared when edge 0 of the fall comes at least k + 21 cycles after edge 0
  of the rise, so the last read (k = 2,559) needs 2,580 cycles. A later fall
  leaves the report whole.
* ``mbist_en`` rising again starts a new run once the previous report is in
  the FIFO, if it is still high then. A request that has fallen by then
  starts nothing. A request still high when a pixel reset ends starts a new
  run.

Resets
------

``pix_rst_n`` and ``bus_rst_n`` each pass a two-flop synchronizer in their
own domain and are then distributed as synchronous resets through one
register per partition (and one for the top's logic, one per bus station),
and one more register inside each partition. A reset of one domain leaves
the other running. Each must be held low for at least 4 rising edges of its
clock. Both may be applied together, in any order.

.. list-table:: ``pix_rst_n`` (edges of ``pix_clk``)
   :header-rows: 1

   * - Port
     - Falling (edge 0 samples it low)
     - Rising (edge 0 samples it high)
   * - ``tx*_valid``
     - low after edge 4, and while in reset
     - stays low until the output is enabled at a steady frame start
   * - ``sts_valid``
     - low after edge 3, and while in reset
     - low until a status word is produced (the first measurements, one
       frame after the first frame start)
   * - ``rx_*``
     - words sampled from edge 3 on are ignored
     - words sampled from edge 3 on are taken; those before are ignored,
       and a packet under way at edge 3 is parsed from there as a packet of
       its own
   * - ``sts_ready``
     - ignored from edge 3 on
     - sampled as usual once ``sts_valid`` is high
   * - ``fb_*``
     - not affected
     - not affected

A ``pix_rst_n`` pulse clears the video path, the configuration (shadow and
active sets back to reset values, no packet pending), the status FIFO and
its held words, and any BIST run, which is then not reported.

.. list-table:: ``bus_rst_n`` (edges of ``bus_clk``)
   :header-rows: 1

   * - Port
     - Falling (edge 0 samples it low)
     - Rising (edge 0 samples it high)
   * - ``fb_out_valid``
     - low after edge 3, and while in reset
     - the first accepted word appears after edge 4
   * - ``fb_in_*``
     - words sampled from edge 3 on are dropped
     - words sampled from edge 3 on are passed; those before are dropped
   * - ``pix_*``, ``rx_*``, ``tx*``, ``sts_*``
     - not affected
     - not affected

``fb_out_data`` is ``fb_in_data`` sampled two edges earlier; only the valid
bits are reset.

Partition ports
---------------

The partition's inputs and outputs are registered inside it next to their
pins, except the clock, the scan pins and the static pins ``test_mode`` and
``scan_en``. The BIST select ``mbist_en`` is registered at its pin like the
BIST operations, and the collar multiplexers and the hold of the chip
enables take it from that register, so every path from the select is one
register to the next and is timed in every mode; no mode holds it by case
analysis. The top
drives every input from a broadcast stage at the same pipeline depth for all
eight partitions.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_clk``
     - in
     - 1
     - pixel clock
   * - ``pix_rst``
     - in
     - 1
     - synchronous reset, active high, one registered copy per partition
   * - ``vin_data``
     - in
     - 30
     - pixel, R in [29:20], G in [19:10], B in [9:0]
   * - ``vin_de``
     - in
     - 1
     - live data enable
   * - ``vin_line_odd``
     - in
     - 1
     - parity of the live active line y, free outside active lines
   * - ``vin_rd_de``, ``vin_rd_hsync``, ``vin_rd_vsync``
     - in
     - 1
     - read timing: the live timing one line period earlier
   * - ``vin_rd_frame_start``
     - in
     - 1
     - frame start of the read timing
   * - ``vin_rd_line_odd``
     - in
     - 1
     - parity of the active line y of the read timing, free outside
       active lines
   * - ``vin_enable``
     - in
     - 1
     - outputs may be enabled at a read frame start sampled with
       ``vin_enable`` high; low disables them at once
   * - ``cfg_we``
     - in
     - 1
     - shadow register write (own bit of the top's write vector)
   * - ``cfg_addr``
     - in
     - 4
     - register address
   * - ``cfg_data``
     - in
     - 16
     - register data
   * - ``cfg_load``
     - in
     - 1
     - copy a pending shadow set to the active set; the live frame start
       (first cycle of vsync high), with its pixel
   * - ``mbist_en``
     - in
     - 1
     - BIST select: 1 gives the SRAM pins to the collars
   * - ``mbist_op``
     - in
     - 2
     - 0 idle, 1 write, 2 read and compare, 3 clear results
   * - ``mbist_addr``
     - in
     - 8
     - word address, the same for the four banks
   * - ``mbist_data``
     - in
     - 1
     - background: the 128-bit word is all zeros or all ones
   * - ``mbist_result_fail``
     - out
     - 4
     - fail flag of banks 0 to 3
   * - ``mbist_result_addr``
     - out
     - 32
     - first failing address of bank b in [8b+7:8b]
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static test pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - partition chains 0 to 3
   * - ``vout_data``
     - out
     - 40
     - output word
   * - ``vout_valid``
     - out
     - 1
     - output word valid

A pixel sampled at the ``vin_*`` pins at edge n is carried by the word that
``vout_*`` shows after edge n+H+22 (in 4:2:0, counted from the pair's odd
pixel). When ``vin_enable`` is sampled low at edge n, ``vout_valid`` is low
after edge n+1. Any write to addresses 0 to 12 clears the pending mark, and
a write to COMMIT sets it.

At the partition, a cycle with ``cfg_load`` and ``cfg_we`` together loads
the active set from the pending mark and shadow set as they were before the
write, and the write's effect on the mark stands (a COMMIT in that cycle
leaves the set pending for the next frame start). The pixel that arrives
with ``cfg_load`` is the first one processed under the new set. The
partition's own frame start is ``cfg_load``, and its output timing comes
from ``vin_rd_*``; the live syncs stay at the top. After a reset the partition also
holds every SRAM chip enable low for 16 cycles. Inputs sampled from edge
j+1 on are taken, where edge j first samples ``pix_rst`` low, and whether
those sampled at edge j are taken is free. The line buffer keeps its
content through a reset, so after a reset ``vin_enable`` must stay low until
the read frame start of the first live frame that begins after the reset. A read of the stored line and the write of the live pixels to the
same line buffer word happen in the same four-cycle slot, read first. Outside
BIST a bank is enabled for nothing else. On a raster that meets the rules of
the line buffer and whose lines all have one period and whose DE runs all
start at one offset, each word is therefore read at most once per line, and a
second read of one SRAM address with no write of it in between comes at least
16 cycles later. On other rasters an address can be read again sooner, and
the outputs are not enabled there. BIST operations at the partition pins must
not read an address again within 16 cycles without a write of it in between,
which the March never does. The
read timing and the live timing are one line apart, so in 4:2:0 an even read
line has a partner exactly when the live line at the read slot is active and
odd (``vin_de`` and ``vin_line_odd`` high). The last active line of a frame
is read while a blank line or the first line of the next frame arrives, and
keeps its own chroma.
``mbist_en`` is sampled by a pin register like every other registered
input, and the collars take the select from that register, in step with the
operations sampled in the same cycle. For 16 cycles after that register
changes, every SRAM's chip enable is held low (below). The only path from the
``mbist_en`` pin is the one to its pin register.

BIST at the partition ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The BIST commands are sampled like every other registered input. For an
operation sampled at the ``mbist_op`` pin at edge n, the SRAMs act at edge
n+2. A read is compared at edge n+4, and its effect on the fail flag and the
first failing address is seen on ``mbist_result_*`` after edge n+5. A clear
sampled at edge n with ``mbist_en`` high shows zeros there after edge n+5. Every bank takes the same
operation. A write or a clear with ``mbist_en`` low, or an idle operation, leaves
the results alone. An operation takes the select sampled at the same edge. If
``mbist_en`` is first sampled low at edge c, reads sampled up to edge c-4 are
compared as usual, and reads sampled at edges c-3 to c-1 are not compared
while it stays low. Their compares are left pending, so
once ``mbist_en`` rises again the results are defined only from the next
clear on.

Every SRAM is held disabled, so that an operation has no effect on it:

* when ``mbist_en`` changes just after edge c-1 (it is first sampled at its
  new level at edge c), for operations sampled at edges c to c+15;
* while ``pix_rst`` is high, and after it is first sampled low at edge j,
  for operations sampled at edges up to j+14.

When ``pix_rst`` is first sampled high at edge k, ``mbist_result_fail`` and
``mbist_result_addr`` are all zeros after edge k+1 and stay so until a read
fails.

Timing of the partition ports
-----------------------------

All partition inputs are sampled at ``pix_clk``. The partition has 35% of the
period (295 ps) from an input pin to its first register and from its last
register to an output pin, measured against the mean clock arrival. The top
has the remaining 65% less the 3% uncertainty. These budgets hold in all
eight placements.

The scan pins carry data only at the tester's 100 MHz clock, in scan shift
and capture, and have the same split of its 10 ns period, 35% inside the
partition. So does ``scan_en`` in capture. At the top the scan ports have
30% of the tester period outside. With ``scan_en`` low no scan input is
captured and nothing observes a scan output, so in the functional and BIST
modes the scan paths are bound only by one tester period.
