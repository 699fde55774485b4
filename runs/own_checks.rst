Own sign-off checks
===================

The signoff command judges each level on its own. Five targets of the
specification fall outside it, so we check them with short scripts of our
own, which ``make signoff`` runs after the command. Each script prints one
line per item and ends with ``CHECK PASS name`` or ``CHECK FAIL name``. A
missing database, netlist, SDC or SPEF, a tool that is not installed, a
library that cannot be found or a simulation that does not reach its report
prints ``ERROR`` and fails the check.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it judges
   * - ``check-slvt``
     - ``checks/slvt_share.tcl`` (openroad)
     - SLVT cells (names ending in ``_SL``) are at most 25% of the standard
       cells of each level. Fill, decap, taps and macros are not counted, and
       a cell of no known Vt fails.
   * - ``check-sram-slack``
     - ``checks/sram_slack.tcl`` (openroad)
     - At least 40 ps of setup slack in ``func`` at SS on the worst path into
       each SRAM's inputs and from its ``rd_out`` to the first flop. An SRAM
       input other than the clock with no timed path fails.
   * - ``check-flat-timing``
     - ``checks/flat_timing.sh`` running ``checks/flat_timing.tcl`` and
       ``checks/top_views.tcl`` (sta)
     - Setup and hold slack of every path of both levels linked flat, the
       partition netlist standing for all eight instances, in ``func``,
       ``mbist`` and ``shift`` at SS and FF, with the port budgets counted
       from the top's own registers. Any unclocked register or unconstrained
       endpoint fails. At every partition pin, the top's own timing through
       the partition's views may read at most 2 ps more slack than flat
       timing (setup at SS, hold at FF).
   * - ``check-partition-budgets``
     - ``checks/partition_budgets.sh`` running ``checks/partition_budgets.tcl``
       (sta)
     - Flat, in ``func`` and ``mbist``: at SS every input pin of each of the
       eight copies is reached within the top's 65% of the period, and every
       output pin is captured within it, counted from that copy's own
       reference register as the partition's SDC counts; at FF the top meets
       the partition's ``-min 0`` on both sides.
   * - ``check-partition-view``
     - ``checks/partition_view.sh`` running ``checks/partition_view.tcl``
       (sta)
     - The partition's views against its routed netlist and SPEF, pin by
       pin in ``func``: the view may read at most 1 ps more slack than the
       layout (setup at SS, hold at FF).
   * - ``check-select-timing``
     - ``checks/select_timing.tcl`` with ``constraints/splitter_core/func.sdc``
       (sta)
     - The BIST select timed flat from the broadcast registers through each
       partition's pin register to the collars, setup at SS and hold at FF:
       every path must meet one cycle with no exception (setup at edge 1,
       hold at edge 0), the pin must reach its register alone, every
       endpoint reached must be timed, and the slew on the select's nets
       must stay within each pin's limit. (Up to run 20 the check applied a
       16-cycle exception with the collar's assertion as its proof.)
   * - ``bist-netlist``
     - ``tests/bist_netlist/run.sh`` with ``bist_netlist_tb.sv`` (Icarus)
     - BIST on the top's final netlist with the partition's in all eight
       places: with idle video all 32 macros pass, and with one corrupted
       bit exactly that macro fails at its address. Every result word is
       compared with the report that the interface specification gives.
   * - ``check-four-state``, ``check-four-state-netlist``
     - ``checks/four_state/run.sh`` with ``four_state_tb.sv`` (Icarus)
     - No control output (``tx*_valid``, ``sts_valid``, ``fb_out_valid``, and
       ``vout_valid`` and ``mbist_result_fail`` at each partition's pins) is
       X or Z once reset has acted, on the RTL and on the netlists.
   * - ``check-floorplan-routed``
     - ``flow/scripts/check_floorplan.tcl``
     - The flow's floorplan check on ``6_final``, with the routed
       utilization band (50% to 54%) and stitched chains required.

``OWN_STAGE`` selects the databases (``6_final`` by default). For routed
databases the netlists are ``layout/final.v`` and the parasitics
``parasitics/SS.spef`` and ``parasitics/FF.spef`` from each level's signoff
run. Before routing, the netlists are written from the databases and no
parasitics are read, so the timing figures are estimates. ``make
own-checks`` runs every target and fails after all of them if one failed.

Notes on the checks
-------------------

* The flat run adds the SRAM's 10% derate, which only the partition's SDC
  sets, because the top's SDC never sees the macro.
* The kit's clock gate has fall-only arcs under ``ENA + !ENA*SE`` and
  ``!ENA*!SE`` beside its unconditioned arc, and sta disables the
  unconditioned one where a mode holds a condition true, so no rising edge
  passes. The flat run reads run-time copies of the sequential libraries
  without those conditional arcs (``runs/hierarchy_closure_run20.rst``).
* The top's case analysis on ``u_channel*/mbist_en`` names a hierarchical
  pin in the flat netlist. We read the logic values inside ``u_channel0``
  and found that sta carries the constant to the collar gates (0 in
  ``func``, 1 in ``mbist``).
* The four-state bench resets both domains for 8 edges, then runs six frames
  of a 16 x 8 picture in a 24 x 12 raster with random bus traffic and
  ``sts_ready``. The edges after which a value must be known are those of
  the interface specification, section Resets: edge 4 for ``tx*_valid`` and
  ``vout_valid``, edge 3 for ``sts_valid`` and ``fb_out_valid``, and edge 4
  for ``mbist_result_fail`` (one edge after the partition samples its reset).
  A second simulation (``+resets``) runs video from the power-up state and
  applies ``pix_rst_n`` pulses of 4, 5 and 6 edges in traffic. Each pulse is
  followed by 4:2:0 register sets for every output, written by packets, and
  enough frames for the outputs to be enabled. It counts unknown
  ``tx*_valid`` and ``tx*_data`` from edge 4 of the first pulse, and every
  output must carry valid words after every pulse. The frames after the
  first pulse have no active line, so no DE rise sets the 4:2:0 word phase
  before the outputs are enabled. On the RTL of commit 389fd47, whose read
  timing outlived a reset of the minimum length, it fails (``tx0_valid``: 347
  unknown samples of 2,307). The second and third pulses come in traffic,
  the first at power-up.
* The kit ships simulation models of its RVT cells only. The netlist run
  copies them with the suffix changed for the LVT and SLVT cells. Icarus
  reports "sorry: ifnone with an edge-sensitive path is not supported" on
  three path delays of the flop models. The run is zero-delay, so that line
  alone is let through, and any other "sorry" fails the check. Icarus read
  every RTL construct without a warning.
* Clock-path slew: no SDC in ``constraints/`` sets ``set_max_transition
  -clock_path``, so that check does not apply and there is no script.

Results on run 21
-----------------

On release 1.0 (run 21, commit 3cc9756), from ``make signoff``:
``check-slvt``, ``check-sram-slack``, ``check-partition-view``,
``check-select-timing``, both four-state checks, ``check-floorplan-routed``,
``bist-netlist`` and the scan shift pass. ``check-flat-timing`` fails on
the views against flat (4.4 ps at SS setup on
``u_channel4/mbist_result_addr[2]``, 2 ps allowed), and
``check-partition-budgets`` on one setup budget (-15.3 ps at SS on
``u_channel7/scan_out[3]``). The figures are in ``release_1_0``.

Results on run 20
-----------------

On run 20's final databases (top after its second ECO run, commit
40ae613; partition identical to run 15), each check run by its make
target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-slvt``
     - PASS: top 1.2% of 15,036 cells, partition 0.3%
   * - ``check-sram-slack``
     - PASS: into the pins +412.7 ps, read data +456.8 ps at worst
   * - ``check-flat-timing``
     - FAIL: every path passes (setup +29.9 ps, hold +3.8 ps), every
       register is clocked and no endpoint is unconstrained in any mode;
       through the views, hold at FF reads at most 1.8 ps more slack than
       flat, and setup at SS 4.0 ps at ``u_channel7/mbist_result_addr[11]``
       against 2 ps allowed
   * - ``check-partition-budgets``
     - FAIL: hold at FF down to -19.8 ps on ``vout`` pins and -31.3 ps on
       ``mbist_result_*``; setup at SS -16.4 ps on ``scan_out`` and
       -11.5 ps on ``mbist_result_addr``; configuration pins pass everywhere
   * - ``check-partition-view``
     - PASS: 0.0 ps of optimism for setup at SS and hold at FF at every pin
   * - ``check-select-timing``
     - FAIL: setup at SS -140.7 ps on 48 endpoints through ``sram_hold``;
       the 16-cycle paths, hold at FF (+61.5 ps) and slew (188.8 ps against
       320 ps) pass
   * - ``check-four-state``, ``check-four-state-netlist``
     - PASS
   * - ``check-floorplan-routed``
     - PASS: top chains 484, 483, 482 and 484 flops
   * - ``bist-netlist``
     - PASS: with idle video all 32 result words as expected; with bit 101
       of address 173 of macro 22 (``u_channel5``, bank 2) corrupted, all 32
       words as expected (macro 22 failed at address 173, the other 31
       passed); first word 2,596 edges after ``mbist_en`` rises
   * - ``make scan-shift SCAN_STAGE_DB=6_final``
     - PASS: all 36 chains, every partition chain through the partition's
       final netlist inside the top's

Results on the final databases
------------------------------

``make own-checks`` (its targets run one by one, flat timing with four
threads) on partition run 15 and top run 19 after its two-round ECO stage,
with each level's sign-off netlist and SPEF from the top's first whole run
on that database (``OWN_TOP_SIGNOFF`` pointed at it), configuration of the
commit that records this. Run 17's figures, from the same checks, are
given for comparison.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run 19
     - Run 17
   * - SLVT share, partition
     - pass
     - 0.3% of 23,607 cells
     - same
   * - SLVT share, top
     - pass
     - 0.8% of 14,268 cells
     - 1.6% of 14,081 cells
   * - SRAM paths
     - pass
     - worst into the pins 412.7 ps (``u_bank3``), read data 456.8 ps
       (``u_bank0``)
     - same
   * - Flat setup, register to register
     - pass
     - 12.6 ps at SS in ``func`` and ``mbist`` (``u_mbist/report_event``
       into ``u_status/sts_data[3]``), 331.8 ps at FF; 3,999.8 ps in
       ``shift``
     - 17.9 ps (inside ``u_parser``)
   * - Flat hold, register to register
     - pass
     - 0.8 ps at FF in every mode (``u_channel6/mbist_result_addr[6]``
       into ``u_mbist/address_next[6]``), 17.5 ps at SS
     - 3.8 ps (partition SRAM write data)
   * - Flat, port paths (printed, not judged)
     - n/a
     - setup +12.6 ps at SS (a register path is the worst), hold -23.0 ps
       at SS (``rx_de`` into ``u_capture``) and -20.5 ps at FF
       (``sts_ready`` into ``u_status``)
     - setup +5.5 ps, hold -15.0 ps
   * - Four-state, RTL and netlists
     - pass
     - 0 unknown samples of 1,734, 1,102 valid words on each output
     - same
   * - Floorplan targets on the routed databases
     - pass
     - every item
     - every item

The flat hold margin from the partitions' BIST result registers into the
top's BIST controller is 0.8 ps at FF; the top's own sign-off, which sees
the partition through its timing view, reads +9.2 ps at worst. It passes,
but it is the thinnest margin of the design.

``make scan-shift SCAN_STAGE_DB=6_final`` flushed all four chains of the
partition (843, 844, 843, 844 flops) and all 36 chains of the top (top's own
chains 484, 483, 483, 483 flops; 972 shift cycles) on run 19's final
netlists: ``SCAN SHIFT PASS`` at both levels.

The record of run 17 follows.

Run 17
~~~~~~

``make own-checks`` on partition run 15 and top run 17 after its two-round
ECO stage, with each level's sign-off netlist and SPEF (the configuration
of the commit that records this). The first run, on the one-round ECO
variant, gave the same verdicts within 1.3 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - SLVT share, partition
     - pass
     - 0.3% of 23,607 cells
   * - SLVT share, top
     - pass
     - 1.6% of 14,081 cells
   * - SRAM paths
     - pass
     - worst into the pins 412.7 ps (``u_bank3``), read data 456.8 ps
       (``u_bank0``)
   * - Flat setup, register to register
     - pass
     - 17.9 ps at SS in ``func`` and ``mbist`` (inside ``u_parser``),
       300.0 ps at FF; 4,001 ps in ``shift``
   * - Flat hold, register to register
     - pass
     - 3.8 ps at FF in every mode (``u_channel0`` SRAM write data, as in the
       partition's sign-off), 17.5 ps at SS
   * - Flat, port paths (printed, not judged)
     - n/a
     - setup +5.5 ps at SS (``sts_ready``), hold -15.0 ps at SS
       (``scan_in[2]`` into ``u_broadcast``) and -8.3 ps at FF
       (``rx_data[12]`` into ``u_capture``)
   * - Four-state, RTL and netlists
     - pass
     - 0 unknown samples of 1,734, 1,102 valid words on each output
   * - Floorplan targets on the routed databases
     - pass
     - after the check's pin plan learnt the partitions' scan ports (its
       first run failed ``pin_sides`` on those 64 pins)

``make own-check-cases`` on the same final databases caught all four bad
inputs below, the changed flat check included.

``make scan-shift SCAN_STAGE_DB=6_final`` flushed all four chains of the
partition (843, 844, 843, 844 flops) and all 36 chains of the top (972
shift cycles) on the final netlists (the two-round ECO database): ``SCAN SHIFT PASS`` at both levels.
The same shift simulation passed on run 14's final top netlist.

Three changes to the flat check came from its first runs on the final
netlists:

* It set sta's hierarchy divider to the SPEF's ``|``, which made 13,338
  of the top's 14,931 SPEF nets (and most of the partitions') match no
  net, each with a warning, so most nets had no parasitics. The first run
  on the final netlists read hold misses of up to -18.7 ps inside the top
  from that. The divider is now sta's own, every name matches, and a
  session whose log has such a warning fails (shown with the partition's
  SPEF given as the top's: 113,709 names unread in each session, ``CHECK
  FAIL``).
* It read the SDC before the parasitics, so the port budgets' reference
  (a register near the mean clock arrival) was chosen on a tree without
  wires; the parasitics now come first.
* Its port paths are printed, not judged: in a flat netlist the reference
  is taken over every register of both levels, the partitions' 27,000
  flops included, while the top's sign-off takes it over the top's own
  registers with the partitions as blocks, so the two disagree by
  construction (``sts_ready`` setup reads +5.5 ps here and -25.4 ps in the
  top's sign-off; ``scan_in[2]`` hold -15.0 ps here and met there).

Results on the placed databases
-------------------------------

Nothing is routed yet, so every check ran with ``OWN_STAGE=3_place``: ideal
clocks, placement parasitics for the SRAM paths, and no parasitics at all in
the flat run. The floorplan target was not run, because there is no
``6_final``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - SLVT share, partition
     - pass
     - 0 of 20,655 cells (8,868 LVT, 11,787 RVT)
   * - SLVT share, top
     - pass
     - 0 of 11,480 cells
   * - SRAM paths
     - pass
     - worst 509.1 ps (``u_bank1`` read data to ``read_register[104]``);
       worst into the pins 540.2 ps
   * - Flat setup, SS
     - pass
     - 64.9 ps in ``func`` and ``mbist`` (``sts_ready`` to
       ``u_status``), 8,948.5 ps in ``shift``
   * - Flat hold, SS
     - pass
     - 11.1 ps in every mode
   * - Flat hold, FF
     - fail
     - -13.0 ps in every mode, 4,542 endpoints
   * - Four-state, RTL
     - pass
     - 0 unknown samples of 1,734, and 1,102 valid words on each output
   * - Four-state, netlists
     - pass
     - same figures (netlists written from the placed databases, run with
       ``run.sh`` directly, 10.5 minutes)

The FF hold misses are the SRAM input pins, for example::

    FAIL hold func FF: worst slack -13.0 ps, total -38947.2 ps over 4542 failing endpoints
    (u_channel0/u_line_buffer/u_collar0/sram_write_data[44]$_DFFE_PP_/QN -> u_channel0/u_line_buffer/u_bank0/u_macro/wd_in[44])

The partition alone shows the same misses at placement (the runs table). The
SRAM needs 50 ps of hold, and the clock tree and hold repair have not run
yet, so this is the next work for the partition rather than a fault of the
flat view.

The first netlist simulation showed every control output unknown in every
sample. We had stripped the specify blocks from the cell models, and the
flop models take their data and clock through the ``delayed_*`` nets that
the timing checks drive. Keeping the specify blocks fixed it.

Failing cases
-------------

``make own-check-cases`` runs each case below and fails if the check passes
or does not print the case's ``# Expected:`` lines. All four were caught on
the placed databases.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - What the check printed
   * - ``check_slvt_swap.tcl``
     - a copy of the partition database with every RVT cell swapped to its
       SLVT twin (11,787 cells)
     - ``FAIL output_channel SLVT share 57.1% of 20655 standard cells (limit 25%)``
   * - ``check_sram_period.sdc``
     - the partition's ``func`` constraints at a 250 ps period
     - ``FAIL u_line_buffer/u_bank1/u_macro read data to first flop: setup slack -64.9 ps``,
       and a failure on every SRAM in both directions
   * - ``check_flat_period/func.sdc``
     - the top's ``func`` constraints at a 400 ps pixel period
     - ``FAIL setup func SS: worst slack -383.0 ps, total -777141.0 ps over 9132 failing endpoints``
   * - ``check_four_state_unreset.patch``
     - the partition's output valid flop made a toggle with no reset, on a
       patched copy of the RTL
     - ``FAIL tx0_valid: 1733 unknown samples of 1734 from edge 4, 0 valid words``,
       and the same for every ``tx*_valid`` and ``vout_valid``

A missing input was also tried on each openroad script (a database and a
SPEF that do not exist), and each printed ``ERROR`` and ``CHECK FAIL``.

What is not checked
-------------------

* In ``mbist`` and ``shift``, registers behind a clock gate whose enable or
  test enable the mode holds at 1 get no clock edge in sta, so the flat run
  does not time them. They lie inside the partition, where the signoff
  command times them.
* The flat run judges register-to-register paths only; the top's port
  paths are judged by the top's sign-off.
