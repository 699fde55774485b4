Partition from placement to GDS
===============================

We built ``output_channel`` again from synthesis on the current RTL
(``COEF_WIDTH`` 14) and took it through the clock tree, global and detailed
routing, fill and GDS, at ``NUM_CORES=6``. Run 6 was routed before the scan
chains existed, and its sign-off run failed the static IR drop. Run 12 was
built again from the floorplan with the chains stitched after global
placement and with M5 pairs at the row ends (below). Run 13 was built from
synthesis on the RTL without the three unread inputs, with the M5 pitch
halved and a slew margin. Placement and the tree are timed
under ``constraints/output_channel/flow.sdc`` with placement parasitics, the
final figures with OpenRCX parasitics read for each corner. Setup is at the
slow corner and hold at the fast one, with 5% OCV and the specification's
uncertainty. The SRAM has only a typical view with 10% derate, so every SRAM
figure is an estimate.

.. image:: channel_route.png

The picture shows M2 to M6 of run 15's ``6_final.gds`` (M2 grey, M3 light
blue, M4 green, M5 orange, M6 red) with the SRAM outlines in dark grey. Most
M6 signal wiring runs across the SRAM band, between the collar channels and
the logic in the middle column.

Synthesis and placement
-----------------------

Synthesis gave 21,969 standard cells and 2,828 um2, on both RTL versions.
Placement again fell short of the placer's routability target. From run 13::

    [INFO GPL-1005] Routability final weighted congestion: 1.0472
    SUMMARY cells: 23343 instances, 20642 standard cells (3378 flops, 3378 of them scan, 6 clock gates, 4184 buffers and inverters), 4 macros, 2697 taps
    SUMMARY area: cells 2974.4 um2, taps 78.6 um2, macros 5617.9 um2, core 17346.5 um2, utilization 50.0%
    SUMMARY slow setup: worst slack 122.9 ps, total negative slack 0.0 ps over 0 endpoints
    SUMMARY fast hold: worst slack -9.4 ps, total negative slack -664.5 ps over 151 endpoints

Clock tree
----------

One tree is built from ``pix_clk`` at the spine edge, with clock wires
estimated at M5's resistance (``set_wire_rc -clock -layer M5``) and timing
repair moved into the post hook (``SKIP_CTS_REPAIR_TIMING``). The pre hook
takes the four SRAM clock pins off the clock net. The post hook hangs each
of them on a leaf net of the register tree, sets ``::clock_tree_built``,
reads the SDC again (its path is passed as ``CHANNEL_TREE_SDC``), repairs
and legalizes. The port delays then count from the registers' mean arrival.

The tree builder used BUFx24 only and made 3,018 sinks on the register
tree, three to four levels deep. It put the six clock gates on a branch of
their own from the root (``Clock net "pix_clk" for macros has 6 sinks``),
with the gated registers below them. The register latencies of run 6, from
the tree's own estimate after repair, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Registers
     - Port registers from the mean
   * - slow
     - 235.6 ps
     - 213.7 to 269.0 ps
     - within 14.1 ps
   * - fast
     - 148.1 ps
     - 129.4 to 179.1 ps
     - within 12.9 ps

The SRAM needs 50 ps of hold at its inputs, and the collar's flops give
about 30 ps of clock-to-output at the fast corner, so every SRAM input
needs some delay even with no skew. Where the SRAM clock pin lands decides
how much. The pin sits at the SRAM's south end, and our first choice, the
leaf net of the SRAM's read-data flops, reached it over about 50 um::

    204.8  204.8   clock network delay (propagated)
           204.2 ^ u_line_buffer/u_bank1/u_macro/clk (fakeram_256x128)

against 151.9 ps at the flop that launches the write data, so the SRAM was
clocked 53 ps after its own collar. We compared three taps on run 6 at the
tree stage:

.. list-table::
   :header-rows: 1

   * - SRAM clock pin on
     - Hold endpoints
     - Hold buffers
     - Setup slack
   * - leaf net of the read-data flops (about 50 um away)
     - 666
     - 2,702
     - +68.3 ps
   * - leaf net whose buffer is nearest the pin (3 to 23 um)
     - 587
     - 1,559
     - +68.3 ps
   * - the net one buffer above that leaf
     - 644
     - 1,436
     - +53.5 ps

We kept the nearest leaf buffer (``CHANNEL_SRAM_CLOCK_TAP = leaf``), which
keeps the SRAMs at the registers' level of the tree. The tap one buffer up
saved only 8% of the buffers. In run 6 about 1,320 of the 1,689 hold
buffers sat in the line buffer and its collars and 236 at the input ports,
whose minimum input delay is 0 against the mean arrival. With the chains
stitched, run 12 needed 2,209 and run 13 2,401 (175 um2), because the
short hops from one flop's QN to the next SI need delay too.

Note that ORFS prints its ``cts final`` metrics before the post hook, so
the worst slack of -112.8 ps in run 6's ``4_cts_final.rpt`` is the tree
before the SDC was read again and before repair. The hook's own report is
the one that counts.

BIST select
-----------

In run 6 the flow's global-route report showed 1,098 slew violations, all
in the collars::

    u_line_buffer/u_collar3/_1930_/A      320.00 1556.53 -1236.53 (VIOLATED)

The pin's net came from ``mbist_en`` through one INVx1 with 131 loads, and
the port had no input buffer. The flow SDC holds ``mbist_en`` at 0, and
both buffer_ports and repair_design leave a constant net alone, so neither
had touched it. The post-tree hook now lifts the case, puts a BUFx4 at the
port and runs repair_design, and the global-route hook repairs again on
global-route parasitics before setting the case back. The first step found
8 slew violations and added 20 buffers, and the second 1 violation and 2
buffers. The final reports of both runs have no slew, capacitance or
fanout violation.

Routing
-------

Global routing ended without overflow in both runs, so the placer's
estimate of 1.04 did not show as congestion. Usage in run 13:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - M2
     - 321,626
     - 60,533
     - 18.8%
   * - M3
     - 399,509
     - 92,916
     - 23.3%
   * - M4
     - 315,326
     - 19,094
     - 6.1%
   * - M5
     - 338,443
     - 17,899
     - 5.3%
   * - M6
     - 289,724
     - 37,233
     - 12.9%

Detailed routing of run 13 converged in five passes (5,317, 628, 347, 3 and
0 violations) in 16.6 minutes at 10.3 GB, with 131,639 um of wire and
217,352 vias. Runs 6 and 12 took 15.6 and 16.3 minutes. ASAP7 has no antenna rules, and
check_antennas found nothing.

Fill first stopped::

    [ERROR DPL-0050] No fillers found for SLVTN.

because repair had swapped some cells to SLVT (61 to 74 cells, 0.3% of
the cells). The fill list now holds the plain fillers of all three
Vt flavours. Decap cells are left out, because fill goes in after routing
and they carry M1 shapes.

Static IR drop
--------------

Run 6's sign-off run failed the partition's limit of 0.5%::

    fail drop/VDD: 1.5869 % (at most 0.5), 11.1 mV at clkbuf_4_3_0_pix_clk_regs (57.456, 56.97)
    fail drop/VSS: 1.3563 % (at most 0.5), 9.49 mV at clkbuf_4_3_0_pix_clk_regs (57.456, 56.7)

The partition drew 28.1 mW in the workload, and the average drop was only
0.36 mV. Every point over the limit lay at a row end beside an SRAM's halo
in the middle column, and the worst were the tree's BUFx24 buffers. The
tree builder puts its branch points over the SRAM band, and legalization
moves those buffers to the nearest row end. There the rails are fed from
one side only: the M5 pair in the halo reaches no rail, and the next pair
stood 3.8 to 4.3 um away along the 18 nm M1 and M2 rails.

``channel_pdn.tcl`` now adds one M5 pair just inside every row end beside
an SRAM, unless a regular pair lies within 1 um of that end. Five pairs
were added (the sixth end was covered). The pins, placed after the grid,
step around them. Run 12 was built from the floorplan with this grid and
dropped 0.535% (VDD) and 0.507% (VSS). Its worst point lay midway between
two pairs, at two BUFx24 of the tree in adjacent rows (``clkbuf_4_14_0``
and ``clkbuf_4_15_0`` at x 74.7 um), 2.3 and 2.6 um from the pairs on
either side. For run 13 the M5 pitch is halved to 2.7 um, so no cell lies
more than 1.35 um from a pair. The M6 straps, which are the partition's
supply pins, keep their pitch of 5.4 um. Four row-end pairs remain, since
the regular pairs now cover the other two ends.

Run 13's drop was not measured, because its workload failed (below).

Results
-------

The final report reads ``6_final.spef`` with ``read_spef -corner`` for
each corner. Cells exclude fill and taps, and utilization counts cells,
taps and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 placement
     - Run 13 clock tree
     - Run 13 global route
     - Run 6 final
     - Run 12 final
     - Run 13 final
   * - Scan chains
     - 843, 844, 843, 844
     - stitched
     - stitched
     - none
     - 843, 844, 843, 844
     - 843, 844, 843, 844
   * - Standard cells
     - 20,642
     -
     -
     - 22,791
     - 23,313
     - 23,493
   * - Hold buffers
     - 0
     - 2,158
     - 2,401
     - 1,689
     - 2,209
     - 2,401
   * - Cell area
     - 2,974 um2
     -
     -
     - 3,234 um2
     - 3,275 um2
     - 3,287 um2
   * - Utilization
     - 50.0%
     -
     -
     - 51.5%
     - 51.7%
     - 51.8%
   * - Worst setup slack
     - +122.9 ps
     - +71.5 ps
     - +61.7 ps
     - +64.8 ps
     - +69.8 ps
     - +68.0 ps
   * - Total negative slack
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Worst hold slack (fast)
     - -9.4 ps
     - +9.9 ps
     -
     - +5.8 ps
     - +2.9 ps
     - +4.8 ps
   * - SRAM paths, setup in / out
     - +533.4 / +508.1 ps
     -
     -
     - +444.1 / +466.2 ps
     - +452.5 / +453.3 ps
     - +412.8 / +459.1 ps

Placement has ideal clocks, the other stages a propagated tree. Empty cells
were not read. From run 13's final report::

    FINAL slow setup: worst slack 68.0 ps, total negative slack 0.0 ps over 0 endpoints
    FINAL fast hold: worst slack 4.8 ps, total negative slack 0.0 ps over 0 endpoints
    FINAL sram: into pins 412.8 ps, read data to flop 459.1 ps (setup, slow); into pins 4.8 ps (hold, fast)

The repair's hold margin of 10 ps came out at 2.9 to 5.8 ps at an SRAM
input once extracted. The routed partition stands at 51.8% against the
target of 52%, and ``make channel-check-route`` passes every floorplan
rule, the four chains (843 to 844 flops) included.

The views for the top and for sign-off are written by ``make
channel-views`` from ``6_final.odb`` and its SPEF, one session a corner,
under ``constraints/output_channel/abstract.sdc``:
``build/flow/output_channel/abstract/output_channel.lef`` and
``output_channel_{slow,typical,fast}.lib``. The clock-to-output of
``vout_valid`` reads 286, 216 and 176 ps at the slow, typical and fast
corners, so each view kept its own corner.

Sign-off
--------

Every routed run went through a whole sign-off run
(``signoff run signoff/output_channel.toml -j 6``, about 12.5 minutes).
Setup, hold, clocks, constraints, routing, DRC, LVS, grid, benches and
coverage passed in all three, and mutants in runs 6 and 12. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 12
     - Run 13
   * - ir
     - VDD 1.59%, VSS 1.36% (limit 0.5%)
     - VDD 0.535%, VSS 0.507%
     - not run, the workload failed
   * - electrical
     - passed
     - 5 pins at up to 327.6 ps of slew against 320 ps, in every mode at SS
     - passed
   * - structure
     - 11 constant outputs, 7 unread inputs
     - 3 unread inputs (``vin_hsync``, ``vin_vsync``, ``vin_frame_start``)
     - passed
   * - rtl
     - passed
     - the same three ports are only in the netlist, 372 registers differ
     - 372 registers differ, bank 1's clock pin differs
   * - record
     - no row in ``runs/signoff.csv``
     - no row in ``runs/signoff.csv``
     - no row in ``runs/signoff.csv``
   * - equiv
     - passed
     - passed
     - bank 1's clock pin differs from the synthesized netlist
   * - gatesim, power
     - passed
     - passed
     - every bench run fails on the final netlist

The sign-off figures of run 12 were 60.0 ps of setup and 2.9 ps of hold
slack, 28.3 mW and 3,275 um2 of cells (run 6: 61.2 ps, 5.8 ps, 28.1 mW).

The structure and rtl items of run 12 come from the RTL, which dropped the
three unread inputs while run 12 was built from the older netlist. Run 13
was built from synthesis on the new RTL, with the M5 pitch halved and with
repair aiming 10% under the slew limit (``SLEW_MARGIN``).

Run 13 passed structure and electrical, but its SRAM bank 1 was clocked
from collar 1's gated compare clock. The post-tree hook had taken the leaf
net whose driver is a buffer and stands nearest the pin, and the gated
branches have buffers of their own. Equivalence caught the pin, and every
gate-level bench run failed from the first word that bank 1 holds::

    fail macros: 1 of 556 macro inputs differ from the synthesised netlist: u_line_buffer.u_bank1.u_macro/clk
    MISMATCH 365.428 ns: cycle 434 tx0 expected 1 80177b8978 got 1 803ffffd00

Runs 6 and 12 had their SRAMs on free-running leaves by chance. The hook
now finds the leaf nets by walking down from the clock port through
buffers only. On run 13's tree that gives 161 leaf nets and leaves out the
gated one. Run 15 (below) is rebuilt from the tree with the fixed hook.

The ``registers`` item of rtl failed in runs 12 and 13 and passed in run 6,
on the same synthesized netlist. The difference is the stitched chains.
Equivalence with the synthesized netlist and every gate-level bench run of
run 12 passed, so we take it for a question of how the check treats the
chains, which we have not settled.

Open points
-----------

- The clock gates hang on their own branch, so the report's setup skew
  (157.8 ps in run 6, from ``rst`` to a collar's clock gate) is that
  branch's early arrival and not a fault. The gates' enable paths had room
  to spare.
- The SRAMs could be clocked one or two buffers early by a buffer of their
  own, which would remove most of the line buffer's hold buffers. We have
  not tried it.
- The extracted hold slack at the SRAM inputs is 2.9 ps, which leaves
  little for flat timing at the top, where the notes found hold inside a
  block 4 to 6 ps worse than alone.

Run 15: the signed-off partition
--------------------------------

Run 13 hung bank 1's SRAM clock pin on the leaf net below collar 1's
compare gate, so the SRAM saw a gated clock; sign-off's equivalence check
and every gate-level bench run failed on it::

    differs macros u_line_buffer.u_bank1.u_macro/clk

The clock hook now walks down from ``pix_clk`` through buffers only, so each
SRAM lands on an ungated leaf of the register tree::

    [INFO FLW-0949] u_line_buffer/u_bank1/u_macro/clk on clknet_leaf_160_pix_clk_regs (was pix_clk), leaf buffer 11.4 um away

Run 15 was rebuilt from run 13's placement through the tree, global and
detailed routing (0 violations), fill and GDS, and its views were written
one corner a session. The whole sign-off run (``signoff run
signoff/output_channel.toml -j 8 --record``) ended::

    PASS  slack        54 of 54 items passed, 135 s
    PASS  ir           2 of 2 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 476 s
    SIGNOFF PASS output_channel: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 12
     - Run 15
   * - setup, worst of modes and corners
     - +60.0 ps
     - +62.1 ps
   * - hold, worst (FF)
     - +2.9 ps
     - +3.8 ps
   * - static IR drop (limit 0.5%)
     - 0.535%
     - 0.302%
   * - slew over the limit
     - 5 pins
     - none
   * - placed cells, utilization
     - 23,313, 51.7%
     - 23,607, 51.8%
   * - power on the workload (SRAMs)
     - 28.3 mW (13.3 mW)
     - 28.3 mW (13.3 mW)

Clock skew at the registers is 56.1 ps, clock slew at the typical corner
49.6 ps (limit 60 ps) and port registers sit within 31.1 ps of the mean
arrival. Coverage is 100% of lines and branches; 27 of 30 mutants and 17 of
20 in control logic are caught. The figures are recorded in
``runs/signoff.csv``. The SRAM figures rest on its typical-only view with
10% derate and are estimates. Hold at the SRAM inputs is 3.8 ps at the fast
corner, the smallest margin in the block.

After the SRAM collar's assertion was armed by the first reset (commit
0eb002b, simulation only), the whole sign-off run of run 15 was repeated on
commit 98bfade (``signoff run signoff/output_channel.toml -j 3 --record``):
SIGNOFF PASS, with the same figures (setup +62.1 ps, hold +3.8 ps, 16
figures unchanged in ``runs/signoff.csv``).
