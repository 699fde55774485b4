Release 1.2, run 25
===================

Release 1.2 mends five RTL faults found by reading release 1.1 (run 24)
against the specification, derates the SRAM's setup and hold checks as the
plan says, and judges the partition's mutants with the same bench runs as
the top's (review H21 to H27). Every change reaches the layout, so both
levels were built again from a clean checkout into an empty build folder
(run 25) and signed off.

What changed since run 24
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Review
     - Change
     - Run that fails before it (commit 389fd47) and passes after
   * - H21
     - ``line_buffer``: the 4:2:0 partner of an even read line is the odd
       live line at the read slot.
     - ``frame420_no_blanking``: L0 of the last line came out averaged
       with line 0 of the next frame (cycle 6533, ``800000417e`` for
       ``80000041b3``)
   * - H22
     - ``raster_tracker``: in a frame start cycle a first active line is
       compared with the active count of the frame that has just ended.
     - ``raster_de_at_frame_start``: outputs off at cycle 4234, one frame
       after the third new frame start
   * - H23
     - ``mbist_controller``: a fall seen in the first two settle cycles
       aborts the run.
     - ``bist_abort_late``: falls at 2,578 and 2,579 cycles gave
       ``4000`` where the event word ``1004`` is due
   * - H24
     - SRAM model: re-read bound at 16 cycles (was 4), checked only where
       the specification states it; the bound restated.
     - ``raster_reread``: the old model stopped the run (``address 0 read
       again 4 cycles after its last read``); ``make bench-reread-case``
   * - H25
     - ``output_channel``: the reset clears ``read_de``, ``read_hsync``
       and ``read_vsync``.
     - ``check-four-state``, its ``+resets`` run (``tx0_valid``: 347
       unknown samples of 2,307)
   * - H26
     - ``set_timing_derate -cell_check 1.10`` on the SRAM, early and late,
       in the partition's constraints and the own checks.
     - sign-off reads a hold time of 55 ps at the SRAM pins (below)
   * - H27
     - The partition's bench list is the top's.
     - the release mutant run (below)
   * - H28
     - Partition slew repair margin 20% (was 10%).
     - the first build's electrical check (below)

The specification changed with the RTL (the partner, the abort bound of
2,580 cycles and the restated re-read bound), and it gained the statements
that no design could keep or that were left open: raster bounds of 8,191,
4:2:0 active lines that follow one another, when the width-over and raster
change events are raised, when a change of raster counts as sampled, the
measurement items, the status latency, CTRL bits [15:5], packets under way
at a reset, BIST restarts, the running disparity after FRL, the scrambling
as the project's own scheme, and six cases at the partition ports.

First build: a slew miss at FF
------------------------------

The first partition build of commit d6c7b63 met timing at sign-off (hold
+5.7 ps at FF with the derated check) but failed ``electrical`` at FF::

    fail slew/func/FF: 4 pins over; worst u_config/_2438_/B 0.3213 ns (at most 0.32)

The pins are loads of ``u_config/net1472``, a BUFx10 placed by the
placement repair with 61 loads (30 NAND2 and 31 OA211 inputs). At SS the
same pin reads 304.8 ps. The fast library's input capacitance is higher
(44 to 68 fF on that net against 41 to 60 fF at SS, with 15.3 fF of wire),
and extraction adds wire over the global-route estimate that the repair
worked on, so the 10% margin (288 ps) was used up. The flow's own final
report printed a slew slack of 15.2 ps, which is the SS figure: in a session
with both corners and the flow's SPEF on each, ``report_check_types
-max_slew`` lists the four pins, so the report's figure is not the worst
corner's. With a 20% margin (commit 3915ade) the partition was built again
from synthesis, and the top's run of the first views was stopped.

Run 25: stages and commits
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
   * - partition, synthesis to views
     - 3915ade
   * - partition sign-off (``--record``)
     - 66745ee
   * - top, synthesis to the ECO stage
     - 3915ade
   * - top sign-off (``--record``)
     - a19a718 (second whole run; the first, at 66745ee, failed only
       ``levels``)

The commits between 3915ade and 66745ee changed the bench, the model, the
SRAM model, the documents and the CI suite, none of which is an input of a
layout stage.

Partition
---------

``signoff run signoff/output_channel.toml --record``: SIGNOFF PASS, 28
checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - setup, SS
     - +50.9 ps
     - +63.2 ps (``vin_data[12]`` to ``rgb[12]``)
   * - hold, FF, functional
     - +3.8 ps against a 50 ps SRAM hold time
     - +3.9 ps against 55 ps (``u_collar1/sram_address[2]`` to
       ``u_bank1`` ``addr_in[2]``)
   * - hold, FF, shift
     -
     - +3.2 ps (``scan_in[0]`` to ``write_count[11]`` SI)
   * - slew, worst (limit 320 ps)
     -
     - 271.7 ps at SS, 257.0 ps at FF
   * - clock-pin slew, TT (limit 60 ps)
     - 35.5 ps
     - 44.0 ps
   * - IR drop, VDD / VSS (limit 0.5%)
     - 0.354%
     - 0.264% / 0.217%
   * - placed cells, utilization
     - 23,577, 51.8%
     - 24,236, 52.1%
   * - power (``workload``, TT)
     -
     - 28.5 mW
   * - mutants, all / control (with the partition bench)
     -
     - 29 of 30, 18 of 20

The flow's last report gave setup +58.5 ps, hold +3.9 ps at FF and the SRAM
inputs +425.3 ps of setup. The SRAM's hold time reads 55.0 ps in the
partition's tree stage (``library hold time 55.0``), so the check derate
acts in the flow too.

Top
---

The top was built from synthesis on the partition's new views and ran the
four ECO rounds of the flow. The flow's own figures, on the global-route
estimate after each round's repair and on the extracted parasitics after
its routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold, FF
     - Hold buffers added
   * - routed base
     - +15.1 ps
     - -17.8 ps (23 endpoints)
     - 2,926 in all (2,859 in the tree stage)
   * - ECO round 1 (``eco1``)
     - +15.1 ps
     - +0.2 ps
     - 202 (and clock buffers for four high-slew leaf groups)
   * - round 2 (``eco2``)
     - +15.1 ps
     - +9.9 ps
     - 24
   * - round 3 (``eco3``)
     - +15.1 ps
     - +9.7 ps
     - 1
   * - round 4 (``eco``)
     - +15.1 ps
     - +11.2 ps
     - 3, and 78 station inputs below 20 ps buffered

``make top-cell-kinds`` counts 15,622 placed cells on the final top, 3,277
of them hold buffers (2,700 on release 1.1), 2,979 design repair buffers,
445 tree buffers, 589 port buffers and 1,933 scan flops.

The top's first whole sign-off run passed every check but ``levels``,
which read the partition's release run (run just before it, into
``build/signoff/release_output_channel``) instead of its sign-off run, and
so failed on the partition's mutant bar. With that folder moved out of
``build/signoff``, the whole run was repeated (``--record``) and ended in SIGNOFF PASS,
29 checks passed::

    SIGNOFF PASS splitter_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - setup, SS
     - +14.1 ps
     - +15.1 ps (``u_mbist/taken_last`` to ``u_status/sts_data[0]``)
   * - hold, FF
     - +5.1 ps (``fb_in_data[141]``)
     - +10.1 ps (``rx_data[24]`` into ``u_capture``)
   * - IR drop, VDD / VSS (limit 1.5%)
     - 1.401% / 1.248%
     - 1.406% / 1.252%
   * - port skew at SS, pix_clk / bus_clk
     - 19.7 / 15.6 ps
     - 18.2 / 20.5 ps (limits 42.1 / 50 ps)
   * - register clock-pin slew, TT (limit 60 ps)
     - 39.5 ps
     - 38.4 ps
   * - placed cells
     - 15,265
     - 15,622
   * - power (``workload``, TT)
     -
     - 244.3 mW

Own checks
----------

``make own-checks`` ran on run 25 in two streams side by side, and the
scan shift after them (``make scan-shift SCAN_STAGE_DB=6_final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 25
   * - ``check-slvt``
     - PASS: partition 0.3% of 24,236 cells, top 0.9% of 15,622
   * - ``check-sram-slack``
     - PASS: into the pins +425.3 ps, read data +451.0 ps
   * - ``check-flat-timing``
     - FAIL: every flat figure passes (setup +15.1 ps, hold +3.9 ps at FF
       at the SRAM pins, every register clocked in every mode), and the
       views read at most -2.5 ps more setup slack at SS, but 2.05 ps more
       hold slack at FF than flat at ``u_channel7/vout_data[20]`` and
       ``[28]``, over the 2 ps limit (flat hold there +67.9 and +66.4 ps)
   * - ``check-partition-budgets``
     - PASS: worst setup margin 19.5 ps at SS (``u_channel5/vout_data[23]``),
       hold 13.7 ps at FF (``u_channel4/vout_data[28]``)
   * - ``check-partition-view``
     - PASS
   * - ``check-select-timing``
     - PASS: setup +217.7 ps, hold +72.7 ps into the select's pin registers
   * - ``check-four-state``
     - PASS on the RTL, both runs
   * - ``check-four-state-netlist``
     - FAIL in the reset run: unknown lane 0 bits in one word each of
       ``tx0``, ``tx3`` and ``tx6`` and five of ``tx5``, from edge 1,136,
       all with DE high; ``tx*_valid``, DE and syncs known. The plain run
       passes.
   * - ``check-floorplan-routed``
     - FAIL, then PASS: ``pin_alignment`` traced at most four buffers from
       a ``tx`` pin, and 136 of the 328 chains are longer on this top
       (hold buffers on both sides of the port buffer). With up to 16
       (commit a19a718) all 328 pins stand within 0.2 um of their
       partition pin.
   * - ``bist-netlist``
     - PASS: 0 of 32 words differ, first word after 2,596 edges
   * - scan shift
     - PASS: 36 chains, partition 844/844/844/845 flops, top 484/483/482/484

A re-run of the netlist reset run with the unknown words printed showed
them in lane 0 (``tx5``: ``xxxxxxx0`` in L0 in FRL, ``tx0``: one bit of the
lane 0 character) in the first active lines after the second pulse. The
cause is not traced. The two failing checks stand in ``signoff/pending``
(``own_flat_views``, ``own_four_state_netlist``). ``make own-check-cases``,
the hand-off and its read-back, ``make doc-figures`` and ``make
doc-tables`` were not run on run 25.

Release bars
------------

The partition's ``signoff run --release`` on run 25 passed every check but
``mutants``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The survivors are the same five as on release 1.1 (6, 8, 11, 18 and 24),
although the partition now runs the top's twelve entries. Mutant 8 inverts
a compare that, with bit 2 of the address stuck at 0, also matches the
unused register address 13, which the top's packet parser never writes.
Mutants 6 and 24 leave stale BIST results in a partition across a pixel
reset, and the top reads results only after the next run's own clear has
reached the collars. A trial run of ten failing BIST runs, each followed
by a reset of 4 to 6 edges and an abort 16 to 25 cycles into the next run,
did not catch 24 on a hand-mutated copy of the RTL either. Mutant 11
moves one collar's compares half a cycle earlier, which shows at the
partition pins one cycle early; we found no top-level run that shows it.
Mutant 18 was reported equivalent by an ABC run that is not committed. The
partition bench catches 6, 8, 11 and 24, and counts outside a release
only. The pending row ``release_mutants`` holds this as a limit of the
command's release rule. The top's release run was not made on release 1.2:
its ``levels`` check reads the partition's release run and would fail on
it.
