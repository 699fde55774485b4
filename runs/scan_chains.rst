Scan chains of both levels
==========================

The flow swaps every flop for its scan twin after the floorplan, with SI on
the flop's own QN. ``flow/scripts/scan_stitch.tcl`` then builds the chains
from the placement, and ``flow/scripts/scan_report.tcl`` traces them back
from the ports and writes the chain list. ``tests/scan_shift/run.sh``
flushes every chain of a netlist written from the stitched database.

The runs below were made on copies of run 3 (partition) and run 5 (top),
both taken at global placement (``3_3_place_gp.odb``) and kept under
``build/scan``. The partition was also taken through the flow's own
placement steps with the stitch script as the post hook of global
placement, to detailed placement.

Stitching
---------

The stitch was first planned for the hook after placement without pins.
In this flow that step places nothing, because the floorplan scripts have
already placed every pin::

    All pins are placed. Skipping global placement without IOs

So the chains are stitched after global placement proper, where every flop
has its location. Resizing and detailed placement follow, and legalize the
cells that the stitch adds.

Each level has four chains. The flops are split into four strips by x, with
counts that differ by one at most.

* Partition. The scan pins sit in the middle of the spine edge. Each chain
  runs north through the western half of its strip, in bands of 5.4 um with
  alternating direction, and back south through the eastern half.
* Top. The pins are on the west edge. Each chain runs east through its strip
  of ``pix_clk`` flops, then passes a lockup latch (``DLLx1_ASAP7_75t_R``,
  clocked by the last ``pix_clk`` flop's clock and transparent while it is
  low) and runs back west through a quarter of the ``bus_clk`` flops of the
  two bus stations. Chains 4 to 35 keep the RTL's wiring through the
  partitions.
* A synchronizer's first stage is always followed by the flop that it
  feeds, so its output keeps a single flop as load and no chain ends on it.
* The tie that held each ``scan_out`` low is replaced by a buffer, or by an
  inverter where the chain holds an odd number of flops. Every chain of
  both levels therefore passes its bits through without inversion, and
  ``chain_order.tsv`` gives the polarity of each flop.

The four SRAM chip-enable registers of the collars
(``u_line_buffer/u_collar*/sram_ce``) stay out of the chains. Their SI is
tied to their own D input, which is low in test mode, so every SRAM stays
disabled through shift and capture. A chain flop there would load shifted
data into the chip enables and access the macros during shift.

Results
-------

Chain lengths in flops, and the wire along each chain (the sum of the
Manhattan distances between consecutive cells, at global placement).
For comparison, the same flops in four chains in order of instance name
(what a netlist-order stitch would give) need the figure in the last
column.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Lockup latches
     - Wire (um)
     - Wire in name order (um)
   * - partition
     - 0 to 3
     - 843, 844, 843, 844
     - 0
     - 1,835, 1,743, 1,867, 1,788
     - 7,702, 5,834, 5,125, 5,974
   * - top
     - 0 to 3
     - 478, 477, 476, 476
     - 1 each
     - 1,230, 1,152, 1,435, 1,375
     - 9,230, 4,470, 6,631, 3,946
   * - top
     - 4p+4 to 4p+7
     - 843, 844, 843, 844 (partition p)
     - 0
     -
     -

The partition's 3,378 flops are 3,374 in chains and 4 excluded. The top's
1,907 are all in chains: 1,325 on ``pix_clk`` (332, 332, 331 and 330 per
chain) and 582 on ``bus_clk`` (146, 145, 145 and 146). The shortest chain
holds 99.9% of the longest in the partition and 99.6% at the top, against
the specification's 90%. From the report::

    0          843     0 pix_clk                0     1835.1  u_line_buffer/read_count\[7\]$_SDFFE_PP0P_ ... bist_address\[0\]$_DFF_P_
    balance: shortest 843, longest 844 flops (99.9%, at least 90% required)
    flops in chains: 3374, excluded: 4
    scan_report: all checks passed

    0          478     0 pix_clk,bus_clk        1     1229.7  u_pix_reset/gen_copy\[5\].distribution$_DFF_P_ ... u_bus_reset/u_sync/q$_DFF_P_
    balance: shortest 476, longest 478 flops (99.6%, at least 90% required)

The three synchronizers of the top (``u_pix_reset``, ``u_bus_reset`` and
``u_mbist/u_enable_sync``) each stand in one chain as a pair. Chain 0 ends
on the second stage of the bus reset synchronizer, which is allowed.

Taken through the flow, the partition's resizing and detailed placement
completed with the chains in place, and the report passes on
``3_place.odb`` with the same lengths (wire 1,779 to 1,908 um after
legalization). The stitch adds four cells to the partition. Its timing
summary under ``flow.sdc``, against run 3:

.. list-table::
   :header-rows: 1

   * - Partition, detailed placement
     - Run 3 (not stitched)
     - Stitched
   * - buffers and inverters
     - 4,193
     - 4,197
   * - setup WNS, slow (ps)
     - +123.5
     - +121.1
   * - hold WNS, fast, ideal clocks (ps)
     - -10.3
     - -9.6
   * - shift mode, setup WNS at 10 ns (ps)
     -
     - +3,053.5

At the top, ``detailed_placement`` on the stitched copy placed the four
lockup latches and four end cells legally (maximum displacement 17.4 um,
HPWL up 2%). The top was not taken through its own flow with the hook,
because that needs an abstract written from the stitched partition.

Shift simulation
----------------

``tests/scan_shift/run.sh channel|top`` builds the netlist with Verilator
on cell models that Yosys writes from the kit's Liberty files, the
testbench's own clock gate model and ``tb/fakeram_256x128.sv``. The
testbench holds ``test_mode`` and ``scan_en`` high, drives both clock
ports from one 100 MHz clock, and gives every functional input a random
value each cycle. Each chain is fed its own 16-bit LFSR sequence for the
length of the longest chain plus 128 cycles. A chain passes when every bit
leaves it exactly its length later, with its parity from the chain list.
Otherwise the testbench names the length and parity that the output does
fit, if any. A missing netlist or chain list, or a failed build, fails the
script.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
     - Build (s)
     - Simulation (s)
   * - partition, stitched at global placement
     - 4
     - pass
     - 47
     - under 1
   * - partition, through detailed placement
     - 4
     - pass
     - 48
     - under 1
   * - top with eight stitched partitions
     - 36
     - pass
     - 480
     - under 1

The top's build time is almost all Verilator's conversion step (445 s,
single-threaded). A build without module inlining was stopped after 7
minutes, before it had finished.

Failing cases
-------------

Each check was run once on a bad input, kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Printed
   * - ``scan_shift_moved_si.sh``
     - SI of the 1,000th scan flop in the netlist moved to the 2,000th
       flop's output
     - ``chain 2: FAIL, expected 843 flops with parity 0, no length fits the output``
   * - ``scan_shift_lost_inversion.sh``
     - inverter at the end of partition chain 0 swapped for a buffer
     - ``chain 0: FAIL, expected 843 flops with parity 0, output fits 843 with parity 1``
   * - ``scan_report_broken.tcl``
     - 100th flop of chain 1 back on its own QN
     - ``FAIL  chain 1: 0 scan loads on net u_config/_0160_``, then each
       flop left out as ``is in no chain``
   * - ``scan_report_unbalanced.tcl``
     - 100 flops moved from chain 0 into chain 1
     - ``balance: shortest 743, longest 944 flops (78.7%, at least 90% required)``
       and ``FAIL  chains out of balance``
   * - ``scan_report_no_lockup.tcl`` (top)
     - lockup latch of chain 0 removed
     - ``FAIL  chain 0: u_bus_station_west/out_data\[1\]$_DFF_P_ on bus_clk follows a flop on pix_clk without a lockup latch``

``run.sh cases`` runs the two simulation cases and requires the failure
and each ``# Expected:`` line. The report cases were run by hand with
``SCAN_CASE`` set, and each exited with status 1.

Not checked
-----------

* The simulation has no delays. Hold on the scan paths and the lockup
  latches' timing are left to the ``shift`` mode's timing, which was read
  only on the partition at placement, with ideal clocks.
* The rule against ending a chain on a synchronizer's first stage has no
  failing case. The stitch and the report both find first stages by the
  synchronizer wrapper's register name (``first_stage``).
* The top's chains 4 to 35 are judged from the partition's chain list. The
  report checks that each enters and leaves the right partition port, and
  the simulation checks the whole path through the partition netlist.
* No run was routed, and the final netlists were not simulated.

Final netlists of run 19 (top) and run 15 (partition)
-----------------------------------------------------

With ``SCAN_STAGE_DB=6_final``, ``make scan-shift`` takes both netlists from
the routed databases. ``channel-scan`` traces the partition's
``base/6_final.odb`` and writes its netlist, and ``top-scan`` does the same
for the top's ``eco/6_final.odb``. ``run.sh top`` then compiles the cell
models, the clock gate model, the SRAM model, the partition netlist and the
top netlist, and nothing else. The top netlist holds the single module
``splitter_core``, in which ``u_channel0`` to ``u_channel7`` are instances
of ``output_channel``, so all eight take their definition from the
partition's netlist. No RTL is read.

.. list-table::
   :header-rows: 1

   * - Chains
     - Path
     - Netlist shifted through
   * - 0 to 3
     - the top's own flops, with one lockup latch each
     - the top's final netlist
   * - 4p+4 to 4p+7, for p = 0 to 7
     - ``scan_in`` to pins ``scan_in[0]`` to ``scan_in[3]`` of
       ``u_channelp``, through partition chains 0 to 3 and back to
       ``scan_out``
     - the partition's final netlist, placed in the top's final netlist
       at ``u_channelp``

Each of the 32 partition chains therefore shifts through the partition's
final netlist in its own place, and none through the RTL or through one
copy standing for the others. Two checks tie this down. The trace fails a
chain that enters a partition other than p or at another pin, and it finds
no top flop on chains 4 to 35. The simulation expects each of those chains
to delay its pattern by exactly the partition chain's 843 or 844 flops,
which only the path through that instance can give. The shift simulation
needed no change for the final netlists.

We ran the trace and both simulations on run 19 (``eco/6_final.odb``) and
on run 15 (``base/6_final.odb`` under ``output_channel_r15``). The netlists
that ``scan_report.tcl`` wrote are identical, byte for byte, to the
netlists that sign-off wrote for both levels (``layout/final.v``), and the
simulation read the sign-off netlists.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Flops per chain
     - Result
     - Build (s)
     - Simulation (s)
   * - partition, run 15
     - 4
     - 843, 844, 843, 844
     - pass
     - 57
     - under 1
   * - top, run 19, with the run 15 partition at all eight instances
     - 36
     - 484, 483, 483, 483, then 843 and 844 alternating
     - pass
     - 345
     - under 1

Both builds used two Verilator jobs. From the top's trace and simulation::

    balance: shortest 483, longest 484 flops (99.8%, at least 90% required)
    flops in chains: 1933, excluded: 0
    scan_report: all checks passed

    36 chains, 972 cycles of shift
    SCAN SHIFT PASS

Limits of this run:

* ``channel-scan`` reads whichever partition database stands in the flow's
  build folder when it runs, while the top was built against the abstract
  that it copied earlier. ``make signoff`` builds the partition first, so the
  two match there. A partition rebuilt after the top would be simulated
  inside the older top without a warning, as long as its ports are the
  same.
* The simulation is two-state and has no delays, as in the earlier runs.

Release 1.0 (run 21)
--------------------

``make signoff`` ran the trace and both simulations on run 21's final
databases in the same way, so every partition chain again shifted through
the partition's final netlist inside the top's final netlist, in all eight
places. The partition's chains hold 843, 844, 844 and 844 flops (one more
than run 15: the BIST select's pin register). From the top's trace and
simulation::

    balance: shortest 482, longest 484 flops (99.6%, at least 90% required)
    flops in chains: 1933, excluded: 0
    scan_report: all checks passed
    36 chains, 972 cycles of shift
    SCAN SHIFT PASS

The builds took 41 s (partition) and 430 s (top).
