Runs
====

Every figure is at the slow corner for setup and the fast corner for hold,
with 5% OCV, the specification's uncertainty, ideal clocks and placement
parasitics, under each level's ``flow.sdc``. SRAM and partition timing rest
on typical-only or abstract views, so the figures are estimates. Global
placement runs until its density overflow reaches the placer's default
target of 0.1, so the table gives the placer's routability estimate instead
(final weighted congestion). A routed run gives the global router's
overflow and the detailed router's DRC count there instead, and its timing
is that of the propagated tree with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flops
     - Core (um)
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congestion or DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - 1
     - partition
     - 3,134
     - 138.0 x 135.0
     - detailed placement
     - +41.3
     - 0
     - -9.7
     - 1.005
     - 2,780
     - 45.5%
     - channel_synthesis_vt, channel_outline
   * - 2
     - partition
     - 3,318
     - 131.7 x 131.8
     - detailed placement
     - +109.2
     - 0
     - -9.4
     - 1.029
     - 2,861
     - 49.3%
     - channel_outline
   * - 3
     - partition
     - 3,378
     - 131.7 x 131.8
     - detailed placement
     - +123.5
     - 0
     - -10.3
     - 1.046
     - 2,975
     - 50.0%
     - ci_flow_checks
   * - 4
     - top
     - 1,907
     - 575.3 x 328.3
     - detailed placement
     - -214.2
     - -2,498
     - +15.5
     - (log not kept)
     - 1,538
     - (not a target)
     - top_first_placement
   * - 5
     - top
     - 1,907
     - 575.3 x 328.3
     - detailed placement
     - -275.9
     - -3,369
     - +15.4
     - 1.014
     - 1,536
     - (not a target)
     - top_first_placement
   * - 6
     - partition
     - 3,378
     - 131.7 x 131.8
     - GDS
     - +64.8
     - 0
     - +5.8
     - no overflow, 0 DRC
     - 3,234
     - 51.5%
     - channel_route
   * - 7
     - top
     - 1,939
     - 575.3 x 328.3
     - detailed placement
     - -154.1
     - -3,463
     - +1.9
     - (log not kept)
     - 1,676
     - (not a target)
     - top_placement_regions
   * - 8
     - top
     - 1,939
     - 575.3 x 328.3
     - detailed placement
     - -126.5
     - -1,546
     - +14.8
     - (log not kept)
     - 1,589
     - (not a target)
     - top_placement_regions
   * - 9
     - top
     - 1,943
     - 575.3 x 328.3
     - detailed placement
     - -118.8
     - -2,832
     - -0.7
     - (log not kept)
     - 1,696
     - (not a target)
     - top_placement_regions
   * - 10
     - top
     - 1,943
     - 575.3 x 328.3
     - detailed placement
     - -61.6
     - -932
     - +8.1
     - 1.014
     - 1,603
     - (not a target)
     - top_placement_regions
   * - 11
     - top
     - 1,943
     - 575.3 x 328.3
     - GDS
     - -12.3
     - -67
     - -14.7
     - no overflow, 0 DRC
     - 2,097
     - (not a target)
     - top_clock_route
   * - 12
     - partition
     - 3,378
     - 131.7 x 131.8
     - GDS
     - +69.8
     - 0
     - +2.9
     - no overflow, 0 DRC
     - 3,275
     - 51.7%
     - channel_route
   * - 13
     - partition
     - 3,378
     - 131.7 x 131.8
     - GDS (fails gate-level simulation)
     - +68.0
     - 0
     - +4.8
     - no overflow, 0 DRC
     - 3,287
     - 51.8%
     - channel_route
   * - 11 ECO
     - top
     - 1,943
     - 575.3 x 328.3
     - GDS, hold ECO
     - -15.6
     - -101.9
     - +5.0
     - 0 DRC
     - 2,114
     - (not a target)
     - top_final
   * - 14
     - top
     - 1,933 at synthesis
     - 575.3 x 328.3
     - routed in a copy (64 passes, 1 DRC left); whole sign-off run: FAIL
     - -10.1 (sign-off -161.5)
     - -19.5
     - -13.8 (sign-off -12.4 in func)
     - 1 DRC
     - 2,003
     - (not a target)
     - top_final, top_signoff_run14
   * - 15
     - partition
     - 3,378
     - 131.7 x 131.8
     - GDS, SIGNOFF PASS
     - +62.1
     - 0
     - +3.8
     - no overflow, 0 DRC
     - 3,296
     - 51.8%
     - channel_route
   * - 16
     - top
     - 1,933 at synthesis
     - 575.3 x 328.3
     - routed (17 passes), levelled leaves
     - +24.5
     - 0
     - -16.5
     - 0 DRC
     - (not read)
     - (not a target)
     - top_clock_levelling
   * - 17
     - top
     - 1,933 at synthesis
     - 575.3 x 328.3
     - routed (41 passes), two-round ECO stage; whole sign-off run: OPEN
       (slack and clock slew listed in signoff/pending)
     - -14.5 routed; -25.4 at sign-off
     - -53.8 routed; -153.5 at sign-off
     - -11.3 routed; +9.2 at sign-off
     - 0 DRC
     - 2,072
     - (not a target)
     - top_signoff_run17
   * - 19
     - top
     - 1,937 register clock pins
     - 575.3 x 328.3
     - routed (7 passes), two-round ECO stage; whole sign-off run: PASS
     - +1.0 routed; +11.8 at sign-off
     - 0 routed; 0 at sign-off
     - -9.3 routed; +9.2 at sign-off
     - 0 DRC
     - 2,139
     - (not a target)
     - top_signoff_run19
   * - 20
     - partition
     - 3,374 in chains
     - 131.7 x 131.8
     - routed; whole sign-off run: PASS
     - +62.1 at sign-off
     - 0
     - +3.8 at sign-off
     - 0 DRC
     - 3,296
     - 51.8%
     - hierarchy_closure_run20 (identical to run 15)
   * - 20
     - top
     - 1,937 register clock pins
     - 575.3 x 328.3
     - routed, two-round ECO stage; whole sign-off run: PASS
     - +29.9 routed; +15.0 after the ECO; +14.6 at sign-off
     - 0
     - -11.0 routed; +10.2 after the ECO; +8.5 at sign-off
     - 0 DRC
     - 2,221
     - (not a target)
     - hierarchy_closure_run20
   * - 21
     - partition
     - 3,375 in chains
     - 131.7 x 131.8
     - release 1.0; ``signoff run --release``: PASS
     - +50.9 at sign-off
     - 0
     - +3.8 at sign-off
     - 0 DRC
     - 3,293
     - 51.8%
     - release_1_0
   * - 21
     - top
     - 1,937 register clock pins
     - 575.3 x 328.3
     - release 1.0, two-round ECO stage; ``signoff run --release``: PASS
     - +17.7 after the ECO and at sign-off
     - 0
     - +9.7 after the ECO and at sign-off
     - 0 DRC
     - 2,204
     - (not a target)
     - release_1_0
   * - 22
     - partition
     - 3,375 in chains
     - 131.7 x 131.8
     - trial for release 1.1, same layout as run 21; sign-off PASS but ``record``
     - +50.9 at sign-off
     - 0
     - +3.8 at sign-off
     - 0 DRC
     - 3,293
     - 51.8%
     - release_1_1
   * - 22
     - top
     - 1,937 register clock pins
     - 575.3 x 328.3
     - trial for release 1.1, scan pins on the west edge, two-round ECO
     - +16.8 through the views, -26.5 against the budgets (flow)
     - 0
     - -5.4 at sign-off (``fb_in_data[274]``)
     - 0 DRC
     - (not read)
     - (not a target)
     - release_1_1
   * - 23
     - partition
     - 3,375 in chains
     - 131.7 x 131.8
     - release 1.1 build from a clean checkout of 6ed3700; SIGNOFF PASS
       with ``--record``; the top did not finish
     - +50.9 at sign-off
     - 0
     - +3.8 at sign-off
     - 0 DRC
     - 3,293
     - 51.8%
     - release_1_1
   * - 24
     - partition
     - 3,375 in chains
     - 131.7 x 131.8
     - release 1.1 from a clean checkout; SIGNOFF PASS with ``--record``
     - +50.9 at sign-off
     - 0
     - +3.8 at sign-off
     - 0 DRC
     - 3,293
     - 51.8%
     - release_1_1
   * - 24
     - top
     - 1,937 register clock pins
     - 575.3 x 328.3
     - release 1.1, four-round ECO stage; SIGNOFF PASS with ``--record``
     - +14.1 after the ECO and at sign-off
     - 0
     - +4.9 after the ECO, +5.1 at sign-off
     - 0 DRC
     - 2,185
     - (not a target)
     - release_1_1
   * - 25
     - partition
     - 3,381 in chains
     - 131.7 x 131.8
     - release 1.2 from a clean checkout; SIGNOFF PASS with ``--record``
     - +63.2 at sign-off
     - 0
     - +3.2 at sign-off (55 ps SRAM hold time)
     - 0 DRC
     - 3,347
     - 52.1%
     - release_1_2
   * - 25
     - top
     - 1,933 scan flops
     - 575.3 x 328.3
     - release 1.2, four-round ECO stage; SIGNOFF PASS with ``--record``
       on its second whole run
     - +15.1 after the ECO and at sign-off
     - 0
     - +11.2 after the ECO, +10.1 at sign-off
     - 0 DRC
     - 2,168
     - (not a target)
     - release_1_2

Run 3 is the partition from which the top's abstract was written for run 5.
Run 4 used the abstract of run 2, and had floating supply pins on the
buffers that placement added, which run 5 no longer has. The partition's
negative hold slack sits at the SRAM inputs, ahead of the clock tree and
hold repair.

Layouts after detailed placement: ``channel_place.png`` (run 3) and
``top_place.png`` (run 10). Macros are grey, flops red, other cells blue,
taps green and pins magenta.

Run 6 is the partition routed before the scan chains existed (the
placement of run 3 again), with 1,689 hold buffers. Run 12 has the chains
stitched and M5 pairs at the row ends beside the SRAMs, with 2,209 hold
buffers. Run 13 is built from synthesis on the RTL without the unread live
syncs, with a denser M5 grid, and its SRAM bank 1 was clocked from a gated
branch by mistake. Its routed layout is ``channel_route.png``.

Runs 7 to 10 place the top from the RTL with the status and BIST fixes
and the abstract of run 3, with different regions for the status stream
and the BIST controller (``top_placement_regions``). Run 11 is the top
rebuilt from the routed partition's views (run 6), with the partition
clock pins levelled after the tree. Its row is the flow's final report,
with propagated clocks and extracted parasitics, and its routed layout is
``top_route.png``.

Runs 16 and 17 are built with the levelled register tree
(``top_clock_levelling``); run 17 is the top whose whole sign-off run is
recorded in ``top_signoff_run17``.

Run 19 is the top from synthesis on the RTL with the separate ready
select (commit 0ca978e), built end to end by ``make top-views top-synth
... top-eco`` with the scripts of commit 82e2fc9 and signed off
(``top_signoff_run19`` and ``runs/signoff.csv``). Its layout is
``top_place.png`` (placed) and ``top_route.png`` (after the ECO stage).

Row 11 ECO is a copy of run 11 after the scripted hold ECO, timed with
each corner reading its own extracted parasitics and the SDC read after
them. Run 14 is the top from synthesis on the current RTL with the views
of partition run 13. Its row gives the global router's estimates, because
detailed routing had not ended when the row was written.

Run 20 is both levels built again with the corrected partition views, the
top's strong clock-pin drivers and region-bound tree buffers, and the ECO
stage that re-times on global-route parasitics (``hierarchy_closure_run20``).
The partition's netlist and DEF equal run 15's. The top's first sign-off
missed setup by 23.6 ps on three scan input paths, which the flow SDC had
not budgeted; its ECO stage was run again with the corrected SDC, and that
database is the one signed off. Its layout is ``top_route.png``.

Run 21 is release 1.0: both levels from a clean checkout of commit 3cc9756
with an empty build folder, with the BIST select registered at each
partition pin, the top's tree levelled to the partitions' budget reference
and the top repaired against their output budgets (``release_1_0``). Its
layout is ``top_route.png``.

Run 22 is the trial build of release 1.1's changes, stopped after the top's
ECO stage and the checks that it needed (``release_1_1``). Its partition
is run 21's layout again, built from the same RTL and flow. Run 23 was a
build of release 1.1 from a clean checkout; its partition signed off, and
its top did not finish. Run 24 is release 1.1, both levels from a clean
checkout with an empty build folder (``release_1_1``). Its layout is
``top_route.png``.

Run 25 is release 1.2, both levels from a clean checkout with an empty
build folder (``release_1_2``). A first build of its partition failed the
slew check at FF and was built again with a 20% repair margin; the row is
the second build. Its layouts are ``top_route.png`` and
``channel_route_run25.png``.
