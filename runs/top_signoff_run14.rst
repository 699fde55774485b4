Top level: first whole sign-off run (run 14)
============================================

Run 14 (the top from synthesis on the RTL of commit 522263f, stock register
tree, hold repaired to 30 ps) was routed to GDS in a copy of its build
folder: 64 detailed-routing passes, one M3 spacing marker left. Its final
report (flow SDC, each corner's extracted parasitics read once) gave -10.1
ps of setup (``u_mbist/macro[0]`` to ``address_this[1]``) and -13.8 ps of
hold (``sts_ready`` into ``u_status/sts_data[11]``).

The whole sign-off run on it::

    signoff run signoff/splitter_core.toml -j 6 \
      -D top_results=build/flow/splitter_core_r14/results/asap7/splitter_core/base \
      --out build/signoff/splitter_core_r14

ended in SIGNOFF FAIL. It ran with the configuration, SDC and RTL of
commit 5a17de8 (bump feed points 50 um apart for each rail on the 25 um
M9 straps), with the results folder given as a variable, as committed
later in 036dddd.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 14
     - What followed
   * - gatesim
     - 0 of 24: the SRAM collar's assertion fired in the first cycle of
       every run, before the top's synchronized reset reached the partition
     - the assertion is armed by the first reset; 24 of 24 on the same
       netlists
   * - crossings
     - 4 unlisted: the top's chains end on ``bus_clk`` flops, and
       ``scan_out`` was timed against ``pix_clk``; the shift-only static
       entry matched nothing
     - ``scan_out[3:0]`` count from ``bus_clk``; 6 of 6 on the same layout
   * - routing
     - 1 marker, M3 spacing (VSS and a signal net)
     - left to the router of the next build
   * - ir
     - VDD 2.37%, VSS 2.77% (limit 1.5%), worst at partition centres;
       bumps 40 um and 35 um apart gave 2.69% and 2.51% on VDD
     - the drop sat in the 25 um M8/M9 mesh (about 6.3 ohm a square in each
       direction at 0.401 ohm a square and 1.6 um straps); the mesh now
       repeats every 8 um
   * - drc
     - V6.S.1-2-3: 42,499 markers in the 395 windows checked, in the M2-to-M7
       stacks of the grid (8 cuts 34 nm apart)
     - the stacks get a 78 nm cut pitch; the ECO stage respaces older
       builds' arrays
   * - slack
     - func/mbist SS setup -161.5 ps (``scan_in[32]`` to
       ``u_channel7/scan_in[0]``, 560 um from the west edge); output setup
       -34.4 ps (``u_channel7/scan_out[2]`` to ``scan_out[34]``); hold
       -12.4 ps at FF (``sts_ready``); shift output hold -191.7 ps
       (``scan_out`` against ``pix_clk``)
     - partition scan ports over their partitions; ``scan_out[3:0]`` on
       ``bus_clk``; hold left to the ECO stage
   * - clocks
     - port skew: ``bus_clk`` register 98.3 ps after the mean (limit 50),
       ``u_mbist/phase[5]`` 42.7 ps (limit 42.1); clock-pin slew 141.2 ps at
       TT (limit 60), 17 pins
     - levelled leaves and stray registers (``top_clock_levelling``); clock
       wires buffered to 80 um
   * - electrical
     - 36 pins over the SDC's 320 ps slew at SS, up to 450 ps, on the bus
       repeaters' long wires (``place6475``, ``u_mbist/place6933``)
     - slew margin 20% in the flow; ``repair_design`` in the ECO stage
   * - levels
     - the partition's report predates the collar change
     - the partition's whole sign-off run is repeated
   * - record
     - no row yet in ``runs/signoff.csv``
     - the final run records its figures

Passed: lock, size, design, structure, equiv, rtl, coverage (99.5% lines,
98.9% branches), bench, power (239.1 mW, of which 226.1 mW in the eight
partitions), placement, grid, parasitics, corners, macros, mutants (90%
of control mutants), exceptions, constrained, sdc, lvs (metal and vias
traced to pins; ASAP7 has no device deck), goals. Not applicable: frozen,
antenna, rebuilt, faults. The run took about 75 minutes, an hour of it in
drc.
