Design review
=============

The plan was reviewed before any design work by working concrete cases
through it, step by step, and recomputing its budgets. Each row below is a
fault shown by such a case. Rows R1 to R13 were found in that review and
rows S1 to S5 in a second reading of the corrected plan. Rows H1 to H11
come from closing the seams between the two levels after both were signed
off alone: flat timing, the partition's budgets in its eight placements,
the partition's views against its layout, and the tests. Rows H12 to
H16 come from reading release 1.0 against the specification, rows H17 to
H20 from building release 1.1, rows H21 to H27 from reading release 1.1's
RTL and checks against the specification, row H28 from building release
1.2, and rows P1 to P9 from a reading of the plan's new pins and modes (scan pins on the
west edge, scan ports at the tester's clock, the mode ``capture``) against
the specification and against the constraints and scripts that carry them.
The plan
(*Plan of the down-converting core*) and the interface specification
(*Interface of the down-converting core*) carry every fix.

Named runs (``workload``, ``config`` and so on) are runs of the top-level
testbench. A row marked "to be run" is covered by a run that has not happened
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - In 4:2:0 the pair (2k, 2k+1) carries Cb on line 2k and Cr on line
       2k+1, but when line m is read the buffer holds only line m-1. Output
       line 2k+1 could not reach its partner, and the last line of a frame
       was averaged with blanking.
     - high
     - When line 2k+1 is written, its chroma slot takes the finished Cr
       average of the pair, which output line 2k+1 reads a line later. A last
       active line without a partner keeps its own Cb.
     - ``workload``, every 4:2:0 line against the model, the last active
       line included
   * - R2
     - Reads were tied to the writes of the next live line. In a 16 x 8
       frame with 12 lines of 32 cycles, the last active line left 184 cycles
       after one line period, and every output frame slipped one line
       against its syncs.
     - high
     - Reads, output DE and syncs follow a copy of the input timing delayed
       by the measured line period, and writes follow the live DE. The last
       active line is read out during the first blanking line.
     - ``raster``, latency on the last active line and on the first line of
       the next frame with a short vertical blanking
   * - R3
     - Gating the collars outside BIST stopped the functional read-data flop,
       so no stored word reached an output in ``func``. Gating the half-band
       in 4:4:4 or the encoder in FRL bypass froze 5 or 3 pipeline stages,
       and the outputs differed in latency.
     - high
     - A gate stops only registers that are idle in that mode. The read-data
       flop and every register that keeps the pipeline depth run on the
       free-running clock.
     - ``workload``, latency compared across every format with the gates in
       place, and the gate-level runs of the testbench on both netlists (to
       be run)
   * - R4
     - 4:2:0 over TMDS puts two pixels in one word, so the word for pixel 2n
       waits for pixel 2n+1. That cycle was not in the latency budget.
     - medium
     - A pairing register in every format. The budget counts it, 26 of 28
       cycles.
     - ``workload``, 4:2:0 TMDS mixed with other formats, latency spread
       between outputs required to be 0
   * - R5
     - Updating all eight outputs takes about 104 register writes. A 16 x 8
       frame in a 24 x 12 raster has 96 cycles of vertical blanking, so a
       frame-start load copied a half-written set. A packet that failed its
       check on the last word had already changed the shadow set.
     - high
     - The parser writes a shadow set only after the packet has passed its
       check and then marks it pending. ``cfg_load`` copies only pending
       sets.
     - ``config``, a packet across a frame start and a packet with a bad
       check word
   * - R6
     - The raw ``mbist_en`` pin drove 32 collar multiplexers and the output
       valid. Entry changed SRAM pins inside their setup window, outputs saw
       the change in different cycles, exit in mid-line sent the March
       background as valid pixels, and a run left early reported untested
       addresses as passing.
     - high
     - ``mbist_en`` is synchronized once in the top and reaches every
       partition as one registered select at equal depth. Outputs stay
       invalid until the first steady frame after exit, and an aborted run
       is reported as failed.
     - ``bist_video``, entry and exit with video running and an aborted run
   * - R7
     - The 32-word BIST report shares a small FIFO with measurements. With
       ``sts_ready`` low, collecting the report either waited, so the BIST
       time passed 2,999 cycles, or lost words.
     - medium
     - The BIST time ends when the last collar has latched its result.
       Results stay in the collars until they are in the FIFO, and a full
       FIFO drops only measurement words, which are counted.
     - ``sts_stall``, ``sts_ready`` low through the report, every word
       received and the BIST time printed
   * - R8
     - A 5120 x 2160 raster gives word addresses 1,024 to 1,279, which wrap
       onto words 0 to 255, so 2,048 wrong pixels per line go out as valid.
       A width increase gives one such line.
     - medium
     - The write address stops at the last word. ``raster_tracker`` flags
       an over-range width or a raster change, the outputs stay invalid until
       one whole steady frame, and the flag goes on the status stream.
     - ``raster``, a width over 4,096 and a width change in mid-stream
   * - R9
     - The resets pass a synchronizer and a pipelined tree. ``tx*_valid``
       stayed high for 4 cycles after ``pix_rst_n`` fell, and ``fb_in``
       words in the first cycles after ``bus_rst_n`` rose were dropped with
       no ready to refuse them.
     - medium
     - The interface specification gives, for each port, the assertion and
       release latency and the first cycle in which a transfer is accepted.
     - ``reset_pix``, ``reset_bus`` and ``reset_both``, with an assertion on
       each stated latency and an ``fb_in`` word in the first accepted cycle
   * - R10
     - The IR analysis added a fixed 3 mW per SRAM to its Liberty power. The
       clock pin already gives 1.345 pJ per edge, about 3.2 mW at
       1.188 GHz, so each SRAM counted as about 6.2 mW.
     - high
     - No fixed figure is added. Each SRAM counts once at its Liberty power,
       which stands for the specification's 3 mW.
     - the partition's whole sign-off run (run 12 in runs/): 13.3 mW for
       the four SRAMs on the workload, 3.3 mW each, with no fixed figure
       added
   * - R11
     - With 1.2% of the drop given to the top and bumps 50 um apart, the
       top's drop over about 0.19 mm2 at 1.0 to 1.6 W/mm2 was estimated at
       1.3 to 2.7%. The partition, fed over its M6 straps, needed only about
       0.2% of its 0.8%.
     - high
     - The split is 0.5% in the partition and 1.5% in the top. Bumps are
       modelled as feed points across a 16 um pad, and the pitch is
       tightened below 50 um if the drop needs it.
     - the sign-off IR check at both levels with the bump feed points (to be
       run)
   * - R12
     - The sign-off cell figures (46,000 for the partition, 20,000 for the
       top) would pass a partition of 69,000 synthesized cells, three times
       the planned 23,000.
     - medium
     - No change. The figure is a ceiling on synthesis, set at twice the
       estimate because synthesis settings alone move the count by about
       half. The planned sizes are held by our own cell count and by
       ``COEF_WIDTH``.
     - cell counts at first synthesis and at placement, recorded in runs/
       and in the plan's section Size (21,969 synthesized, 20,655 placed at
       ``COEF_WIDTH`` 14)
   * - R13
     - Scan flops add about 290 um2, repair and the clock tree 8 to 24% and
       the SRAM hold buffers about 200 um2, so a 130 x 127 um outline sized
       from synthesis ends near 58% after routing. The die width did not
       follow from the plan's own figures.
     - medium
     - The outline is sized from the expected routed area (about 138 x
       135 um, die about 594 x 332 um) and recomputed from the first placed
       partition before RTL freeze.
     - the partition's placement run (outline recomputed to 131.7 x
       131.8 um), then the routed partition: 51.7% in the sign-off
       placement check of run 12
   * - S1
     - With pairing after the encoder, 4:2:0 over TMDS advanced the
       scramblers and the running disparity once per pixel, twice per
       character period, so no sink could decode the stream.
     - high
     - The pairing register and the lane mapping (C, Y0, Y1) sit between
       ``ordered_dither`` and ``tmds_encoder``, so the encoder advances once
       per output word. The latency is unchanged.
     - ``workload``, 4:2:0 TMDS outputs checked against a model that
       encodes once per word
   * - S2
     - BIST entry waited for an input frame start, so without video the
       test never started.
     - high
     - Entry and exit act as soon as ``mbist_en`` is synchronized,
       independent of the raster.
     - ``bist_rerun`` with the video input idle
   * - S3
     - A second packet for an output that was already pending could be
       half-copied when the frame start fell during its shadow writes.
     - high
     - The first shadow write clears the pending mark and COMMIT sets it, so
       only a whole set is copied.
     - ``config``, a frame start in every cycle of a second packet's writes
   * - S4
     - The BIST select is a case-analysis constant in both ``func`` and
       ``mbist``, so the cycle in which it changes is timed in no mode, and
       an SRAM could sample its pins while the multiplexers switch.
     - medium
     - Every SRAM is held disabled for 16 cycles after each change of the
       select. The result registers are cleared after that, and then the
       March runs.
     - an assertion in the collar, and ``bist_video``
   * - S5
     - While the status reader stalled, packet errors were either lost in
       the full FIFO or held up the parser.
     - medium
     - Each output keeps a sticky error flag, the last code and a saturating
       count outside the FIFO. The parser never waits for the status stream.
     - ``sts_stall``
   * - H1
     - The flat check printed the top's port paths but did not judge them,
       because its budgets counted from the mean clock arrival over the
       registers of both levels. ``scan_in[2]`` read -15.0 ps of hold there
       on run 19.
     - high
     - The flat run narrows the signoff helper's register list to the top's
       own registers, as the top's sign-off sees them, and judges every path
       in every mode at SS and FF. The remaining port miss (hold into
       ``tx6_data[38]``, -1.2 ps) came from the partition's fast view (H4).
     - ``check-flat-timing`` on run 20; cases ``check_flat_output_budget``
       and ``check_flat_period``
   * - H2
     - In ``mbist`` and ``shift`` the registers behind a clock gate whose
       enable the mode holds at 1 got no clock edge in sta: the kit's ICGx1
       has fall-only arcs under conditions, and a true condition disables
       its unconditioned arc. 1,920 and 5,696 endpoints were unconstrained
       on run 19, among them every collar compare register and every chain
       crossing the boundary in ``shift``.
     - high
     - The flat run reads copies of the sequential libraries without the
       conditional GCLK arcs, and fails on any unclocked register or
       unconstrained endpoint.
     - ``check-flat-timing``; case ``check_flat_stopped_clock``
   * - H3
     - Nothing judged whether the partition's port budgets hold in its
       eight placements.
     - high
     - A flat check per copy against each copy's own reference register.
       On run 20 it found hold misses at FF on every switching ``vout`` pin
       and on ``mbist_result_*`` (-31.3 ps), because the tree levelled the
       top's registers with the partitions' latest register rather than
       the register that the budgets count from. The tree now meets that
       reference register, and the top's repair reads the partitions'
       output budgets in place of the views' arcs. On run 21 hold holds in
       every placement, and one setup miss stays open (-15.3 ps at SS on
       ``u_channel7/scan_out[3]``, whose wire crosses the partition on M7
       and cannot be buffered there), listed in signoff/pending.
     - ``check-partition-budgets``; case ``check_partition_budgets_share``
   * - H4
     - The partition's views were optimistic against its layout: late
       clock-to-output arcs at FF, no derates in the input checks, the SDC's
       4 fF load kept in the output tables, a weak top driver at the clock
       pin, and input checks taken with sharp edges where the top drove
       300 ps. The top's sign-off read +9.2 ps of hold where flat timing
       read +0.8 ps.
     - high
     - The views are corrected in the session that writes them (derated input
       checks, early arcs at FF, no load, a 60 ps max_transition on every
       data input with the slow view's checks taken at it), and each
       partition clock pin gets a strong driver.
     - ``check-partition-view`` (0.0 ps optimism at SS setup and FF hold),
       and the views against flat timing in ``check-flat-timing`` on run 20
   * - H5
     - The BIST select's change was timed in no mode. Timed flat, its first
       cycle missed setup by 140.7 ps at SS through the partition's change
       detector into ``sram_ce`` (run 20).
     - high
     - Each partition registers the select at its pin, in step with the
       BIST operations, so every path of the select is one register to the
       next. No mode holds it by case analysis, and both flows and both
       sign-off runs time it. The hold window and the compare boundary
       moved by one cycle (interface specification, BIST at the partition
       ports), and both benches test their edges exactly.
     - ``check-select-timing`` on run 21 (every path at edge 1 for setup
       and edge 0 for hold); cases ``check_select_timing_multicycle`` and
       ``check_select_timing_held``; partition bench ``bist`` runs
   * - H6
     - The tree builder's leaf buffers were legalized outside the stations'
       and BIST controller's regions; the ECO's hold repair estimated its new
       nets by wire load (run 19 round 1: -52.6 ps of setup); three hold
       buffers on ``sts_ready`` stayed though hold did not need them.
     - medium
     - Clock buffers join their loads' region in the tree stage; the ECO
       re-times touched nets on global-route parasitics and removes hold
       buffers that cost setup.
     - run 20's tree and ECO stages (``runs/hierarchy_closure_run20.rst``)
   * - H7
     - Partition mutants 17 (a power-only clock-gate enable), 18 (a Booth
       bit) and 19 (an extra SRAM read) and top control mutant 104
       survived, and the partition's own bench caught only 23 of 30.
     - medium
     - The SRAM model flags repeated reads, and ``bist_fault`` and
       ``bist_rerun`` abort at the boundaries that the specification now
       states. Mutant 18 was reported equivalent by an ABC equivalence run on the matrix, which is not committed.
     - ``make function-channel``, ``make function-top``: 26 of 30 by the
       top bench alone, 20 of 20 top control mutants
   * - H8
     - A BIST run aborted shortly after ``mbist_en`` rises, with no reset
       since a run that latched failures, reported that run's failure
       addresses instead of 8'hFF: the controller counted the clear as done
       when it sent it, while the abort stopped the collars before the clear
       arrived. With the select registered at the pin the window is 18 and
       19 cycles after the rise (20 before it was).
     - low
     - The interface specification (BIST, abort) now states that the result
       words never carry an address latched by an earlier run. The
       controller counts the clear as done only at edge 21 after the rise,
       when it reaches the collars before any later abort.
     - bench run ``bist_abort_early`` (aborts 18 to 21 cycles after the
       rise, after a failing run), which failed on 64 words before the fix
   * - H9
     - Through the slow view, the top read up to 4.4 ps more setup slack on
       the partitions' long ``mbist_result_addr`` outputs than flat timing
       (2 ps allowed, run 21). Traced on ``mbist_result_addr[2]``: the
       view's arc equals the partition's own timing within 0.04 ps at a
       sharp clock edge, the sign-off and flow parasitics give the same
       arrival, and a 20 ps edge at the clock pin adds 5.2 ps. The views
       were written at a sharp clock edge, their tables have no clock-slew
       axis, and the top delivers about 21 ps at SS.
     - medium
     - Each view is written at the clock slew that the top promises at the
       partition's clock pin (24, 18 and 15 ps at SS, TT and FF), stated as
       that pin's ``max_transition``. The slow and typical views take their
       arcs at that slew and their setup values at a sharp edge, the fast
       view the reverse (plan, Timing views).
     - ``check-flat-timing`` (views against flat: -2.2 ps on run 22's
       layout, 4.1 ps with run 21's views) and the top's sign-off
       (``electrical``, the promised slew, PASS on run 22's extra ECO round)
   * - H10
     - Four clock buffers of the top drove nothing after the tree stage's
       stray-register move, so their nets had no parasitics and the
       hand-off's SPEF read-back failed (run 20).
     - low
     - The tree stage removes each buffer that the move leaves without
       loads, and the driver before it when that is left without loads too.
     - run 21's tree log (FLW-0988) and ``make handoff-readback``
   * - H11
     - A raster whose DE runs to the last cycle of the line stored no
       reference width: the active-width measurement read 0 and a single
       narrower line was not seen as a raster change. A split DE run inside
       one line was not named unsteady by the specification, while the RTL
       treated it so.
     - medium
     - The interface specification (Output validity) settles both: a run to
       the end of its line ends at the next line start and is compared
       there, and a second DE run in a line is a change of raster. The raster
       tracker stores and checks the width at that line start, and the model
       takes a second run for a change. Top control mutant 110
       (``de_again`` stuck at 0) still survives. It is equivalent on every
       raster that keeps the rules, by a k-induction proof of the tracker
       against the mutant with two assumptions (no input while no sample
       is valid, as the capture stage drives it, and no DE run across a line
       start, which the rule of 3 low cycles between active lines gives).
       Across a line start the two differ in when an output is enabled,
       which the specification leaves open for such rasters.
     - bench runs ``raster_full_de`` (failed before the fix, 3,336 errors)
       and ``raster_split_de`` (second part of the ``raster`` run); ``make
       formal-de-again`` and its case ``formal_de_again_de_end``
   * - H12
     - The top's partition scan ports stood on M7 at the north and south
       edges over their partitions, against the specification's west edge
       for scan and test pins, and the floorplan check was written to accept
       it.
     - medium
     - Every scan pin stands on the west edge, the partitions' chains run
       along the spine to it, and the floorplan check holds every input,
       scan, test, clock and reset pin to the west, status and bus output
       to the east, each ``tx`` group to its partition's edge, and the west
       and east pins within the spine.
     - floorplan check; cases ``top_floorplan_scan_over_partitions`` (the
       release 1.0 placement) and ``top_floorplan_pin_beyond_spine``
   * - H13
     - Both levels gave the scan ports a budget at the pixel clock in every
       mode, with no requirement behind it, since the ports carry data only
       at the tester's clock. It was the reason for the moved pins and for
       the one open budget miss of release 1.0 (``u_channel7/scan_out[3]``,
       -15.3 ps at SS).
     - medium
     - Scan ports have their budgets in ``shift`` and ``capture`` only. In
       ``func`` and ``mbist`` both levels bound them by one tester period
       with no hold check, and the lockup paths between the top's clocks
       likewise. ``check-partition-budgets`` judges the scan pins in
       ``shift``.
     - the sign-off runs of both levels (sdc, exceptions, constrained) and
       ``check-partition-budgets``
   * - H14
     - Capture (``test_mode`` high, ``scan_en`` low) was timed in no mode,
       so hold at the capture pulse was not signed off, and ``scan_en``
       itself was timed in no mode at either level.
     - medium
     - A mode ``capture`` at both levels, with both clock ports at 10 ns,
       the BIST request low and ``scan_en`` timed from its pin. The scan
       flop's D and SI arcs hold whatever ``scan_en`` is, so ``shift`` times
       the captured paths too, and ``scan_en`` is what only ``capture``
       times.
     - the sign-off runs of both levels and ``check-flat-timing`` in
       ``capture``
   * - H15
     - The flow's budget figures read 7 to 21 ps more pessimistic than
       ``check-partition-budgets`` on the same paths (run 21). The flow puts
       each budget on the view's output arc as a delay, and the timer
       derates that delay by the SDC's 5%, although the budget's latency was
       measured with derates and its share is no delay.
     - medium
     - The partitions' cell derate is 1 while the budgets stand in, and the
       SDC's derates return with the views. On run 22 the two measures
       then agreed in required time within 0.1 ps, and still differed by
       4.7 to 4.8 ps on the five worst outputs: the flow put the reference
       4.4 ps later than flat timing. Traced on ``u_channel2`` at SS: the
       view lumps the partition's clock wire from the pin to its root
       buffer into the pin's capacitance, so the top's pin driver (BUFx12f)
       read 24.9 ps into the view against 21.5 ps into the wire (3.4 ps);
       the budget file's latency was measured from an ideal 24 ps ramp at
       the port, which left the root buffer's input at 52.8 ps of slew
       against 42.0 ps behind the real driver (2.2 ps in that buffer, less
       1.3 ps of wire). The flow now counts each partition's reference from
       its pin driver's input, with the latency measured behind that
       driver cell with the partition's own parasitics (a driver file
       beside each budget file). On run 22's layout the flow's five worst
       outputs then read 35.9 to 36.9 ps, the check 36.0 ps at the worst,
       and the reference 675.5 ps against 675.7 ps in flat timing for the
       same register.
     - ``make top-budget-report`` beside ``check-partition-budgets`` on
       run 22 (``runs/release_1_1.rst``), and on release 1.1's build
   * - H16
     - The stimulus of the probe that found H11 was left out of the bench,
       because the ``raster`` run would then have failed.
     - low
     - The stimulus is the bench run ``raster_full_de``, which failed on the
       RTL until the fix.
     - bench
   * - P1
     - The interface specification still gave the partition's scan pins 35%
       of the pixel period, which the constraints no longer apply, and
       called their clock shift only.
     - medium
     - The specification (Timing of the partition ports, and the top's port
       table) gives the scan pins and ``scan_en`` their split of the
       tester's period and the bound in the functional and BIST modes.
     - reading of the specification against ``signoff/*.toml``
   * - P2
     - The plan said that ``capture`` alone times the paths that
       ``test_mode`` opens, but ``shift`` holds ``test_mode`` high too and
       the scan flop's D and SI arcs hold whatever ``scan_en`` is: on the
       placed partition both modes gave the same worst setup, hold and
       endpoint count.
     - low
     - The plan says what only ``capture`` times, ``scan_en`` from its pin,
       which P4 adds.
     - the sign-off reports of both modes
   * - P3
     - A case value on the partitions' ``mbist_en`` pins in the top's
       ``capture`` was false, because the broadcast register that drives
       them is a scan cell, and it hid that path. At the partition the same
       case stopped at the pin register.
     - low
     - The top holds only the BIST request pin. Both SDCs say that the
       select registers are timed with either value.
     - the sign-off runs in ``capture``
   * - P4
     - ``scan_en`` was a case constant in every mode, so its tree to the
       scan flops' SE pins was timed by the flows alone.
     - low
     - ``capture`` leaves ``scan_en`` free with the scan ports' budget
       (30% of the tester period outside at the top, 65% at the partition).
     - the sign-off runs in ``capture``
   * - P5
     - The pin script took the first slots that it drew rather than the
       nearest ones, so with 402 west pins four M6 pins fell beside the
       partitions, outside the spine, and no rule caught it.
     - low
     - The script draws twice as many slots and takes the nearest, and stops
       if they leave the spine. The floorplan check's rule ``pin_span``
       holds the west and east pins within the spine.
     - floorplan check; case ``top_floorplan_pin_beyond_spine``
   * - P6
     - The top's floorplan cases ran in no target of the release.
     - low
     - ``make own-check-cases`` runs them.
     - ``make own-check-cases``
   * - P7
     - The lockup paths between the top's clocks were bounded by the pixel
       period in ``func`` and ``mbist``, although they carry data only at
       the tester's clock.
     - low
     - Bounded by one tester period, as the scan ports.
     - the top's sign-off run
   * - P8
     - The pin script did not check that it had found every partition scan
       port, so a buffer between a port and its partition pin would have
       moved that port into the middle group unnoticed.
     - low
     - The script stops unless 64 partition scan ports are found.
     - the top's floorplan log (FLW-0981)
   * - P9
     - The pending row for the scan budget miss and the plan's list of
       unregistered partition pins were out of date.
     - low
     - The plan names the BIST select's pin register. The pending row goes
       once the build shows no miss.
     - ``check-partition-budgets``
   * - H17
     - The ECO stage's first round on release 1.1's build (run 24) stopped
       with signal 11 in sta (``Path::vertex``) while the hold mend read the
       endpoints of the paths that ``find_timing_paths`` returned, after the
       parasitics had been read again over the global-route estimate. The
       same calls had run on run 22.
     - high
     - After the parasitics are read again the ECO reads no path ends:
       the hold mend takes register and partition inputs by their own hold
       slack, and the hold buffer test takes the pin's slack and arrivals.
     - run 24's ECO stage, run again from its first round
   * - H18
     - ``remove_buffers`` refuses every hold buffer in the ECO's session
       (RSZ-0097, "not a buffer, functions as a feedthrough port buffer, or
       is constrained"), though a plain session removes them, and the ECO's
       step for hold buffers that cost setup then printed them as removed.
       That step had not found a buffer to remove in any recorded run.
     - medium
     - Buffers are taken out in the database: the loads move to the input
       net, whose wire is routed again. The line counts what was removed.
     - the hold trim round on run 22's top (1,677 buffers removed)
   * - H19
     - The top kept far more hold buffers than hold needs: on run 22's
       final top 2,370 of 2,547 passed, one by one, the test that hold
       without the buffer stays above 5 ps at FF, 1,373 of them with 10 to
       20 ps to spare. The tree stage repairs hold to 20 ps on placement
       estimates.
     - medium
     - An optional ECO round (``make top-eco-trim``) removes every hold
       buffer that passes the test at the ECO's margin, in batches of one
       buffer per endpoint, and repairs, routes and reports as a round
       does. On run 22's top it left 1,002 of 2,547 hold buffers, and the
       top's sign-off timing checks passed ``slack`` (setup +11.3 ps, hold
       +5.6 ps) but failed ``electrical`` on two partition clock pins
       (101 ps of slew at SS against 24 ps), not traced. It is not in the
       release flow. Open.
     - ``make top-hold-need``, ``make top-eco-trim`` on run 22
   * - H20
     - The tree stage's hold repair stalls on ``scan_in[0]`` into the pixel
       reset synchronizer's first stage (its ``SI``), at -37.2 ps for
       several hundred iterations, and ends with that endpoint at -12.5 ps
       (runs 23 and 24). Its log says 89 hold buffers were inserted, but
       the stage's database holds 2,146 (``make top-cell-kinds``). The synchronizer's leaf
       buffer sits at the end of a 155 ps-slew wire, 92 ps after the top's
       reference register, and the scan input's budget counts from that
       reference.
     - low
     - None in the tree stage: the global-route repair meets hold there
       (+0.002 ps, 11 buffers) and the ECO's rounds repair to their margin
       on extracted parasitics. The long leaf wire is open.
     - run 24's stage logs
   * - H21
     - 4:2:0 with no blank line after the last active line of a frame (every
       line active): the last line, even, was averaged with line 0 of the
       next frame, because the partition took any active live line at the
       read slot as the partner.
     - high
     - The partner must also be odd: ``live_present`` is DE and the live
       line's parity at the same delay. The specification's raster rules
       need no vertical blanking.
     - ``frame420_no_blanking`` (fails on commit 389fd47)
   * - H22
     - After a change into a raster whose DE rises in the first cycle of
       the frame, the outputs came back one frame late: a first active line
       that starts in the frame start cycle was compared with the active
       count of the frame two back, as the reference loads at that edge.
     - medium
     - In a frame start cycle the tracker compares a first active line
       with the count of the frame that has just ended. The other compares
       that can act there take the line or frame that ends against the
       reference before it, as intended.
     - ``raster_de_at_frame_start`` (fails on commit 389fd47)
   * - H23
     - A fall of ``mbist_en`` 2,578 or 2,579 cycles after its rise gave a
       whole, passing report whose last reads were never compared: the
       controller aborted only until the March ended, and the collars see
       the fall three cycles after it and drop those compares.
     - high
     - A fall seen in the first two settle cycles aborts the run. The
       specification and the test note state one bound: a fall less than
       2,580 cycles after the rise aborts, a later one leaves the report
       whole.
     - ``bist_abort_late`` (falls at 2,577 to 2,580; fails on commit
       389fd47)
   * - H24
     - The SRAM re-read bound (16 cycles) failed on a raster that keeps
       the line buffer's rules but changes the line period and DE offset
       from line to line, and the SRAM model's check stopped the run. The
       model had checked 4 cycles, not 16.
     - low
     - The bound is restated for rasters with one line period and one DE
       offset, where the outputs can be enabled, and for BIST operations
       at the partition pins. The model checks 16 cycles, and a run whose
       raster breaks the condition says so by plusarg.
     - ``raster_reread``; ``make bench-reread-case``
   * - H25
     - After a pixel reset of the minimum length (4 edges) the 4:2:0 word
       phase, and with it ``tx*_valid``, was unknown in a four-state run:
       the partition's 18-stage read timing pipelines had no reset.
     - high
     - The reset clears ``read_de``, ``read_hsync`` and ``read_vsync``.
     - ``check-four-state`` (its ``+resets`` run fails on commit 389fd47)
   * - H26
     - The SRAM's setup and hold checks carried no derate: the constraints
       derated only its arcs (``-cell_delay``), and sta read a hold time
       of 50.0 ps where the plan gives 55 ps.
     - medium
     - ``set_timing_derate -cell_check 1.10`` early and late on the SRAM in
       the partition's constraints and the own checks that repeat them.
       The flow repairs hold to 55 ps.
     - release 1.2's partition sign-off (``slack``), to be run
   * - H27
     - The partition's bench list, whose runs decide its mutants, still
       held the twelve runs of commit 0ca978e.
     - medium
     - Both levels list the same twelve entries.
     - ``signoff run --release`` of the partition, to be run
   * - H28
     - The partition's slew repair margin (10%) left a 61-load
       configuration net at 321 ps at FF on extracted parasitics (limit
       320 ps), since the fast library's pin capacitance is higher and
       extraction adds wire over the global-route estimate.
     - medium
     - A 20% margin.
     - release 1.2's partition sign-off (``electrical``), to be run
