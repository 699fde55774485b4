Top level: run 17 and its whole sign-off run
============================================

Run 17 is the top from synthesis on the frozen RTL (commit 0eb002b; the
top's synthesized logic is that of 522263f), with the signed-off
partition's views (run 15), built with the set-up of commit 8fc299e:

* each partition's scan ports on M7 at the north or south edge over its
  scan pins (``top_pins.tcl``: 64 pins);
* clock wires buffered to 80 um after the tree (``repair_clock_nets``: 29
  buffers in 21 nets), then the leaves levelled (157 delay buffers), the
  partition pins (35) and the register root (3 buffers)::

      [INFO FLW-0993] registers: mean 664.7 ps, target 704.9 ps (473.7 + 231.2), 3 root buffers, now 714.6 ps

* M8 and M9 straps every 8 um instead of 25 um;
* slew margin 20%, hold repaired to 20 ps after the tree and to 0 ps at
  global route.

The grid's M2-to-M7 stacks of this build still have pdngen's default V6
cut pitch; the 78 nm cut pitch came after it (commit 98bfade), and the ECO
stage respaced this build's one V6 via definition (8 cuts 34 nm apart to 6
cuts 46 nm apart).

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congestion or DRC
   * - global route
     - -33.9
     - -300.2
     - +2.1
     - no overflow
   * - routed (41 passes)
     - -14.5
     - -53.8
     - -11.3
     - 0 DRC
   * - ECO stage (``eco``), each corner's extracted parasitics
     - -26.3
     - -170.0
     - +2.8
     - 0 DRC

The ECO stage (``top_eco.tcl`` of commit 98bfade) respaced the V6 vias, repaired 52 slew violations (27
buffers, 12 resized cells) and 92 hold endpoints (160 buffers); setup
repair found no move on the ``sts_ready`` paths::

    ECO before slow setup: worst -26.7 ps, total -179.4 ps over 13 endpoints
    ECO before fast hold: worst -7.6 ps, total -30.8 ps over 11 endpoints
    ECO cells: 188 added, 22 resized or moved, 390 nets touched, 202 wires destroyed
    ECO after slow setup: worst -26.3 ps, total -170.0 ps over 13 endpoints
    ECO after fast hold: worst 2.8 ps, total 0.0 ps over 0 endpoints

Whole sign-off run
------------------

``signoff run signoff/splitter_core.toml -j 7 --record`` on the ECO
variant, with the configuration of commit d47ac7c (bumps 50 um apart for
each rail), ended in SIGNOFF FAIL with three failed checks; the
figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -25.6 ps at SS in func and mbist, ``sts_ready`` into
       ``u_status/sts_data[3]``, 13 endpoints; every other path of every
       mode and corner meets; hold +1.7 ps
   * - clocks
     - port skew 19.1 ps (run 14: 98.3 ps); clock-pin slew 93.0 ps at TT
       on 26 pins (limit 60 ps), the rest of the clock items pass
   * - ir
     - VDD passes; VSS 1.57% (limit 1.5%) at ``u_channel7``
   * - drc
     - passes: no marker beyond the 19 rules that stock blocks break too,
       in the 395 windows that the deck ran on
   * - electrical, routing, lvs, gatesim, crossings, exceptions
     - pass (run 14 failed electrical, routing, gatesim and crossings)

Power on the workload is 241.9 mW (the eight partitions 226.1 mW of it),
clock latency 644.8 ps, cell area 2,063 um2 in 13,983 placed cells of the
top's own. Coverage is 99.5% of lines and 98.9% of branches; 90% of
control mutants are caught.

IR drop against the bump pitch, ``signoff run ... --only ir`` on the same
database:

.. list-table::
   :header-rows: 1

   * - Bumps, each rail
     - VDD
     - VSS
   * - 50 um (whole run)
     - passes
     - 1.57%
   * - 45 um
     - 1.52%
     - 1.55%
   * - 40 um
     - 1.39% (worst of both rails)
     - passes

The bumps now stand 40 um apart (``signoff/bumps.py``). On run 14, with
M8 and M9 every 25 um, the drop was 2.4% and 2.8% and barely moved with
the bump pitch; with the straps every 8 um it follows the bumps.

ECO stage in two rounds, and the second whole sign-off run
----------------------------------------------------------

The ECO stage now runs twice (``make top-eco``). The first round (variant
``eco1``; the trial variant ``eco3``) respaces the V6 vias, puts a BUFx24
at the centre of every group of register clock pins whose slowest sink
exceeds 55 ps at the slow corner, and repairs slew, hold and setup; the
second round (variant ``eco``; the trial variant ``eco4``, taken from
``eco3``) repairs on the first round's extracted parasitics, since the
first round's hold repair saw the new clock nets without any::

    round 1: ECO clock slew: max_length7129/Y drives 14 register clock pins at up to 94.8 ps; buffer at 254.4 166.0
    round 1: ECO clock slew: clkbuf_leaf_5_bus_clk/Y drives 22 register clock pins at up to 73.4 ps; buffer at 148.4 172.9
    round 1: ECO clock buffers: 5
    round 1: ECO after slow setup: worst -25.7 ps, total -162.2 ps over 13 endpoints
    round 1: ECO after fast hold: worst -8.0 ps, total -49.6 ps over 11 endpoints
    round 2: ECO cells: 59 added, 1 resized or moved, 103 nets touched, 44 wires destroyed
    round 2: ECO after slow setup: worst -26.0 ps, total -160.8 ps over 13 endpoints
    round 2: ECO after fast hold: worst 10.4 ps, total 0.0 ps over 0 endpoints

The whole sign-off run on the second round's database (``signoff run
signoff/splitter_core.toml -j 7 --record -D
top_results=build/flow/splitter_core/results/asap7/splitter_core/eco4``,
configuration of commit b6f3c41 with ``signoff/pending``, bumps 40 um
apart) ended in SIGNOFF OPEN: 27 checks passed, and slack and clocks
failed on items that ``signoff/pending`` lists. Its figures replace the
first run's in ``runs/signoff.csv``: setup -25.4 ps, hold +9.2 ps, IR
1.39%, clock-pin slew 67.1 ps, port skew 22.4 ps, power 242.0 mW, cell
area 2,072 um2 in 14,081 placed cells. After the run the variants were
renamed to the flow's names: ``eco4`` is now ``eco``, ``eco3`` is
``eco1``, and the one-round variant of the first run is
``eco_one_round``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -25.4 ps at SS in func and mbist (``sts_ready`` into
       ``u_status``, 13 endpoints); every other path meets
   * - clocks
     - open: clock-pin slew 67.1 ps at TT on 3 pins (was 93.0 ps on 26);
       port skew passes
   * - ir
     - passes at both rails
   * - electrical, routing, lvs, gatesim, crossings, exceptions, sdc,
       constrained, power, mutants, coverage, bench, equiv, rtl
     - pass
   * - drc
     - passes (0 markers beyond the rules that stock blocks break, in the
       395 windows that the deck ran on)

What is left
------------

* ``sts_ready`` setup (-25.4 ps): listed in ``signoff/pending`` with what
  was tried. The capturing registers' clock came 88 ps before the mean
  arrival of the port budget's reference at the slow corner in the flow's
  report; a trial ECO that gave early clock groups delay buffers (22
  buffers, variant ``eco2``) read -33.7 ps of setup and -6.0 ps of hold,
  and was not kept.
* Clock-pin slew (67.1 ps at TT on 3 pins): the first ECO round's centre
  buffers took it from 93.0 ps on 26 pins; the three left are not yet
  traced to their group. The tree's own long-wire limit
  (``TOP_CLOCK_WIRE_UM``, 80 um) and its clustering are the place for the
  rest.
* The trials and the two rounds ran the ECO stage on run 17's routed
  database in variants of their own. The signed-off variant ``eco`` came
  from the first round's variant (then ``eco3``) through the second round,
  as ``make top-eco`` now runs them; ``top_eco.tcl`` and the ``top-eco``
  target are those of the commit that records this run.
