Release 1.0, run 21
===================

Release 1.0 is commit 3cc9756. Run 21 built it from a fresh clone with an
empty build folder, in this order::

    make signoff SIGNOFF_FLAGS=--record JOBS=8 NUM_CORES=8
    make release-check
    make handoff
    make handoff-readback
    make check-select-timing-cases
    make doc-figures DOC_TOP_RUN="run 21" DOC_CHANNEL_RUN="run 21"
    make doc-tables DOC_TOP_RUN="run 21" DOC_CHANNEL_RUN="run 21"
    make top-route-image TOP_IMAGE_VARIANT=eco

``make signoff`` took 3 h 58 min (07:18 to 11:16 UTC): the partition to its
views in 28 min, the top's flow to the end of its ECO stage in about 2 h 5 min
with the partition's sign-off run beside it, the top's sign-off run in
43 min, then the own checks and the scan shift. It ended with exit status 2,
because two own checks failed (below). ``make release-check`` ran while the
last own checks did.

What changed since run 20
-------------------------

* Each partition registers the BIST select at its ``mbist_en`` pin. The
  collars and the change detector take the registered copy, in step with
  the BIST operations, and no mode holds the select by case analysis. The
  hold window and the compare boundary before a fall moved by one cycle
  (interface specification, BIST at the partition ports).
* The partition's views come with a budget file per corner that gives the
  early and late clock latency of the register from which its port budgets
  count. The top's tree levels that register with the top's own registers
  (run 20 used the view's latest register, 231 ps at SS against 183 ps).
* The top's repair after the tree, after global routing and in both ECO
  rounds reads the partitions' output budgets in place of the views'
  clock-to-output arcs. The ECO's last slack line is taken through the
  views again.
* The tree stage removes clock buffers that its stray-register move leaves
  without loads (one in run 21, ``wire8420``).
* The partition's port buffers are moved beside their pins after global
  placement (148 buffers).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (``--record``)
     - ``signoff run --release``
     - Setup, SS
     - Hold, FF
   * - ``output_channel``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (``record``: 18 of 18 figures within 2%)
     - +50.9 ps
     - +3.8 ps
   * - ``splitter_core``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``record``: 20 of 20 figures within 2%)
     - +17.7 ps
     - +9.7 ps

The release runs wrote their reports to ``build/signoff/release_*``. From
the top's run::

    figures: ... cell_area_um2=2204.1 wire_length_um=3.6256e+05 power_mw=243.01 period_ns=0.8417
             setup_slack_ns=0.017721 hold_slack_ns=0.009731 timed_endpoints=15300 exceptions=15
    SIGNOFF PASS splitter_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO stage's own lines for the top, with the partitions' output budgets
and then through the views:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (budgets)
     - Hold, fast (budgets)
     - Setup, slow (views)
     - Hold, fast (views)
   * - after round 1
     - -72.8 ps, 16 endpoints
     - -7.5 ps, 3 endpoints
     - +5.7 ps
     - -7.5 ps, 3 endpoints
   * - after round 2
     - -39.5 ps, 3 endpoints
     - +3.7 ps
     - +17.7 ps
     - +9.7 ps

After round 2 the three budget misses were ``u_channel7/scan_out[3]``
(-39.5 ps), ``u_channel6/scan_out[0]`` (-15.1 ps) and
``u_channel4/mbist_result_addr[9]`` (-10.7 ps), read with the flow SDC and
the flow's extraction; ``check-partition-budgets`` finds only the first,
at -15.3 ps. The budget misses after round 1 (read with the same procedure on the
round's database) were ``mbist_result_*`` of five partitions into
``u_mbist`` and four ``scan_out`` ports. Round 1 had added 649 hold
buffers against the budgets, and setup against the same budgets on those
long paths was worse after it than before (-44.8 ps), so those buffers most
likely cost it; this was not traced path by path.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 21
   * - ``check-slvt``
     - PASS: partition 0.3% of 23,577 cells, top 2.0% of 15,577
   * - ``check-sram-slack``
     - PASS: into the pins +447.6 ps, read data +466.5 ps
   * - ``check-flat-timing``
     - FAIL: every path passes (setup +17.7 ps, hold +3.8 ps), every
       register is clocked and no endpoint is unconstrained in any mode;
       through the views, hold at FF reads at most 1.0 ps more slack than
       flat, but setup at SS 4.4 ps more at ``u_channel4/mbist_result_addr[2]``
       (2 ps allowed)
   * - ``check-partition-budgets``
     - FAIL: setup at SS -15.3 ps on ``u_channel7/scan_out[3]``; hold at FF
       passes in every placement
   * - ``check-partition-view``
     - PASS
   * - ``check-select-timing``
     - PASS: setup at SS +346.3 ps into the eight pin registers and
       +155.1 ps from them over 4,368 endpoints, hold at FF +41.2 and
       +26.5 ps, every path at edge 1 (setup) and edge 0 (hold), slew
       251.3 ps against 320 ps
   * - ``check-four-state``, ``check-four-state-netlist``
     - PASS
   * - ``check-floorplan-routed``
     - PASS at both levels
   * - ``bist-netlist``
     - PASS: three runs, 32 result words each with none differing, first
       word after 2,596 edges; macro 22 failed at address 173 with bit 101
       of that address corrupted
   * - ``make scan-shift SCAN_STAGE_DB=6_final``
     - PASS: all 36 chains (partition 843, 844, 844 and 844 flops, top 484,
       483, 482 and 484)

``make check-select-timing-cases`` caught the multicycle case. The held
case made the check fail too, but on a different line than its file
expected (``u_channel0/mbist_en reaches 0 endpoints``: with the pin held,
sta finds no load behind it), so the make target reported it as failed
otherwise. The case file's expectation was corrected after run 21 and
matches that run's log. The other own-check cases were not run again on
run 21.

Hand-off
--------

``make handoff`` wrote 23 files, and ``make handoff-readback`` ended in
HANDOFF READBACK PASS: the LEF and both GDS files (eight placements of
``output_channel`` and 32 of ``fakeram_256x128`` in the top's), every
Liberty view and netlist in sta with its SPEF at SS, TT and FF, and every
SDC by mode without an unmatched name. The four unloaded clock buffers that
failed the read-back of run 20 are gone.

Not run or not checked
----------------------

* The own-check cases other than the select timing cases, and the
  hand-off read-back cases, were not run on run 21.
* The figures of the integration notes and the chain table were
  regenerated on run 21 in the release clone and copied into the
  repository. The pin tables were read on run 21's databases with
  ``doc/tools/pin_ranges.tcl``, written after the release commit.
