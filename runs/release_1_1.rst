Release 1.1, runs 22 to 24
==========================

Release 1.1 closes the two own checks that release 1.0 left failing, puts
every scan pin back on the west edge, adds the mode ``capture``, and fixes
two functional faults (review H8 and H11). Run 22 was a trial build of the
changes: the partition from the RTL and flow of commit ae68804 (which have
not changed up to its views since), the top from the scripts of commit
d9b4540 with the RTL of bc8cd06. Run 23 was a first build from a clean
checkout, which did not finish. Run 24 is the release (below).

What changed since run 21
-------------------------

* Scan ports have their budgets in ``shift`` and ``capture`` only. In
  ``func`` and ``mbist`` both levels bound them by one tester period with
  no hold check (``set_max_delay -ignore_clock_latency`` and
  ``set_false_path -hold``), and the top lists them as a static crossing
  there. The flow SDC holds their setup to 7 ns.
* Every scan pin stands on the west edge (402 west pins, 64 of them the
  partitions' scan ports), and the floorplan check holds the
  specification's sides and keeps the west and east pins within the spine.
* Mode ``capture`` at both levels: ``test_mode`` 1, ``scan_en`` 0 and timed
  from its pin, the BIST request 0, both clocks at 10 ns.
* The partition's views are written at the clock slew that the top promises
  at the partition's clock pin (24, 18 and 15 ps at SS, TT and FF), stated
  as that pin's ``max_transition`` (review H9).
* The flow no longer derates the budget arcs that stand in for the views
  (review H15).
* The paths from the partitions' BIST result pins into the controller get
  two periods of setup, backed by an assertion in the controller.
* The top's ECO stage has three rounds.
* RTL: the raster tracker checks a DE run that lasts to the end of its line
  (H11), and the BIST controller reports no address of an earlier run
  after an abort (H8).

Run 22: what the trial showed
-----------------------------

The trial showed four faults, each fixed before run 23.

* Through run 21's views the top read up to 4.1 ps more setup slack than
  flat timing at ``u_channel7/mbist_result_addr[27]``. We traced
  ``mbist_result_addr[2]`` on the partition alone. The view's arc equals the
  partition's own timing within 0.04 ps at a sharp clock edge (323.97 ps
  against 323.93 ps at 2.88 fF), the sign-off and the flow parasitics give
  the same arrival to 0.01 ps, and the arrival grows by 5.2, 9.4 and 13.1 ps
  at a clock slew of 20, 40 and 60 ps. The top delivered 20.4 ps at SS
  (15.0 at TT, 12.4 at FF) on run 22's routed database. Views written at the
  promised slew read at most -2.2 ps against flat on the same layout, so
  they never read more slack than flat.
* With the budget arcs no longer derated twice, the flow read what the
  budgets really leave: -26.5 ps of setup at SS on
  ``u_channel0/mbist_result_addr[25]`` into ``u_mbist/address_next[1]``,
  behind a 32-way multiplexer whose hold buffers (47.6 ps on one of them)
  fast partitions need. The results stay still from the end of the March
  to the end of the report, so those paths now have two periods of setup.
* The top's second ECO round left -5.4 ps of hold at FF on
  ``fb_in_data[274]`` into ``u_bus_station_west``: its repair had timed the
  new hold buffers with wire-load nets at +10.0 ps, the global-route
  estimate read -4.4 ps and the extraction -4.8 ps.
* The top's sign-off failed ``crossings``: the bounded scan inputs are
  asynchronous to it in ``func`` and ``mbist``, and the resets reach their
  synchronizers in ``capture``.

``check-partition-budgets`` passed on run 22 in ``func`` and ``shift``
(the scan pins judged in ``shift``, worst 29.1 ps of hold), and the top's
``exceptions``, ``clocks``, ``constrained`` and ``sdc`` passed with the new
constraints. The flat run in ``capture`` passed everything but the bus
input's hold above. These were run on run 22's databases with the sign-off
netlists and parasitics of that run.

Run 22 with a third ECO round
-----------------------------

To try the ECO stage's hold mend and the views written at the promised
slew together, one more ECO round ran on run 22's final top (variant
``eco4``, from the scripts of commit 6ed3700), and the top's sign-off
checks of timing ran on it with those views (``signoff run --only
parasitics,corners,slack,electrical,clocks``). The round's own lines::

    ECO global route fast hold: worst -6.6 ps, total -14.6 ps over 3 endpoints
    ECO hold mend 1: 3 register inputs get a buffer
    ECO global route, hold mend 1 fast hold: worst 4.5 ps, total 0.0 ps over 0 endpoints
    ECO hold mend 2: 1 register inputs get a buffer
    ECO global route, hold mend 2 fast hold: worst 7.0 ps, total 0.0 ps over 0 endpoints
    ECO after, through the views slow setup: worst 16.7 ps, total 0.0 ps over 0 endpoints
    ECO after, through the views fast hold: worst 9.8 ps, total 0.0 ps over 0 endpoints

.. list-table:: Top sign-off checks of timing on run 22 after the extra round
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - PASS, 60 of 60 items: setup +16.7 ps at SS and hold +9.2 ps at FF in
       ``func`` and ``mbist``, hold +9.2 ps in ``shift`` and ``capture``
   * - ``electrical``
     - PASS, 25 of 25, with the views' ``max_transition`` of 24, 18 and
       15 ps at the partitions' clock pins (the top delivered 20.4, 15.0
       and 12.4 ps)
   * - ``corners``, ``parasitics``
     - PASS

This is a trial on a database that the release flow does not make (the
partition's run 21 views were in the top's flow up to the ECO stage), so it
shows the method, not release 1.1's figures.

Run 23
------

Run 23 started from a clean clone of commit 6ed3700 with an empty build
folder (``make signoff SIGNOFF_FLAGS=--record JOBS=8 NUM_CORES=8``). The
partition was routed, its views were written at the promised clock slews,
and its whole sign-off run ended in SIGNOFF PASS (28 checks)::

    figures: ... synth_cells=21971 ... cell_area_um2=3292.8 ... power_mw=28.395 period_ns=0.8417
             setup_slack_ns=0.050859 hold_slack_ns=0.003769 timed_endpoints=32914 exceptions=16
             excepted_endpoints=32 max_delays_ns=10
    SIGNOFF PASS output_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The views' budget references read 191.3 and 223.6 ps (early, late) at SS
and 128.8 and 150.0 ps at FF, against 185.4 and 217.3 ps and 126.5 and
147.6 ps at a sharp clock edge on run 22. The top's flow had passed global
routing, where its repair against the budgets ended at +0.4 ps of setup,
and was in detailed routing when this record was written. The run did not
finish in this session, so release 1.1 is not recorded.
Earlier starts of the same run were stopped when run 22 showed the faults
above, each time before the top's ECO stage.

Run 24: the release build
-------------------------

Run 24 started at 00:57 from a clean clone of commit 168f60e with an empty
build folder. The commands and the commit each step ran at:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
   * - partition to its views
     - 168f60e
     - ``make channel-build JOBS=8 NUM_CORES=8``
   * - the partition's driver files, the top from synthesis through
       routing, the partition's sign-off
     - 1bccd10
     - ``make signoff SIGNOFF_FLAGS=--record JOBS=8 NUM_CORES=8``
   * - the top's ECO rounds 1 to 3 (variants ``eco1``, ``eco2`` and
       ``eco``, the last renamed ``eco3`` afterwards), the partition's
       sign-off run again with ``--record``
     - 4918a29
     - ``make top-eco``; ``signoff run signoff/output_channel.toml -j 6
       --record``
   * - the fourth ECO round (``eco``), the top's whole sign-off run with
       ``--record``, own checks, scan shift, release check, hand-off,
       read-back and their cases, and the reports below
     - 8d19817
     - the fourth round's two commands of ``make top-eco``; ``signoff run
       signoff/splitter_core.toml -j 8 --record``; ``make own-checks``,
       ``scan-shift SCAN_STAGE_DB=6_final``, ``own-check-cases``,
       ``release-check``, ``handoff``, ``handoff-readback``,
       ``handoff-readback-cases``, ``top-budget-report``,
       ``capture-paths``, ``doc-tables``, ``top-route-image``,
       ``top-cell-kinds``, ``top-hold-need``
   * - ``make doc-figures`` again after its fix
     - dd100e5
     - ``make doc-figures DOC_TOP_RUN="run 24" DOC_CHANNEL_RUN="run 24"``

Commit 1bccd10 added the top's budget reference behind its pin driver
(below) before the top started; it changed no input of the partition's
stages, which make therefore kept. The first ECO round then stopped with
signal 11 in sta (review H17), and ``make signoff`` went on to fail on the
missing top. Commit 4918a29 fixed the ECO's reads; the ECO stage and every
step after it ran again from the routed top, whose inputs that commit did
not change. The partition's sign-off ran a second time beside the ECO
stage, so that its ``--record`` row belongs to the recorded run; it gave the
same figures as the first. After the third round left -9.6 ps of hold
(below), commit f0f3a50 made the ECO stage four rounds; the third round's
results were renamed ``eco3`` and the fourth round ran from them, with the
commands that ``make top-eco`` gives for it.

The ECO stage's rounds, each from the extracted parasitics of the round
before (the first from the routed top), in the lines that each round logs::

    eco1  before: setup -25.0 ps, hold -23.5 ps over 42 endpoints
          337 hold buffers, hold mend 61 + 2      after: setup +5.4 ps, hold -0.5 ps
    eco2  27 hold buffers, hold mend 5 + 2        after: setup +14.1 ps, hold -7.1 ps
    eco3  5 hold buffers, hold mend 5 + 5 + 4 + 3 after: setup +14.1 ps, hold -9.6 ps
    eco   station mend 67, 16 hold buffers,
          hold mend 4                             after: setup +14.1 ps, hold +4.9 ps

Rounds 2 and 3 each met hold on the global-route estimate and left one bus
station input below zero after detailed routing and extraction, a
different one each time (``out_data[206]``, then ``out_data[192]``, whose
data path had not changed: its clock leaf came later). The detailed router
reroutes the clock leaves beside each change, so the fourth round, added at
commit f0f3a50, first gives each station register input below 20 ps of
extracted hold one buffer at its pin (67 of them), and then repairs as the
others do.

The top's whole sign-off run on the fourth round's database::

    figures: ... synth_cells=9540 die_area_um2=1.9084e+05 ... cell_area_um2=2184.8
             wire_length_um=3.6297e+05 power_mw=243.06 period_ns=0.8417 setup_slack_ns=0.014114
             hold_slack_ns=0.005092 timed_endpoints=22332 exceptions=29 excepted_endpoints=398
             max_delays_ns=11.842 multicycles=3 latency_spread_between_runs=0
    SIGNOFF PASS splitter_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the partition's, run again beside the ECO stage with ``--record``::

    figures: ... synth_cells=21971 ... cell_area_um2=3292.8 ... power_mw=28.395 period_ns=0.8417
             setup_slack_ns=0.050859 hold_slack_ns=0.003769 timed_endpoints=32914 exceptions=16
             excepted_endpoints=32 max_delays_ns=10
    SIGNOFF PASS output_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.1 (run 24) beside release 1.0 (run 21)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top setup, SS, every mode
     - +17.7 ps
     - +14.1 ps (``u_mbist/macro[1]`` into ``u_mbist/address_this[3]``)
   * - top hold, FF, every mode
     - +9.7 ps
     - +5.1 ps (``fb_in_data[141]`` into ``u_bus_station_west``)
   * - partition setup and hold
     - +50.9 ps, +3.8 ps
     - +50.9 ps, +3.8 ps (the same layout, from the same inputs)
   * - top placed cells
     - 15,577
     - 15,265
   * - top port skew (pix_clk, bus_clk)
     - 22.3 ps
     - 19.7 ps, 15.6 ps
   * - top register clock-pin slew, TT
     - 51.4 ps
     - 39.5 ps
   * - partition clock pins' slew, SS/TT/FF (views: 24/18/15 ps)
     - (not limited)
     - 20.7/15.4/12.8 ps
   * - top static drop, VDD/VSS
     - 1.401%/1.263%
     - 1.401%/1.248%
   * - top power (workload, TT)
     - 243.0 mW
     - 243.1 mW, 227.2 mW of it in the SRAMs
   * - DRC, both levels
     - 0
     - 0

Cells by kind
~~~~~~~~~~~~~

The top's placed cells in each stage's database (``make top-cell-kinds``,
from the names that synthesis and each step give the cells they add; taps
and fill not counted, the eight partitions not counted):

.. list-table::
   :header-rows: 1

   * - Kind
     - after the tree
     - after global route
     - eco1
     - eco2
     - eco3
     - eco (final)
   * - synthesized logic and plain flops
     - 6,412
     - 6,412
     - 6,412
     - 6,412
     - 6,412
     - 6,412
   * - scan flops
     - 1,933
     - 1,933
     - 1,933
     - 1,933
     - 1,933
     - 1,933
   * - lockup latches
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
   * - clock tree (with the pin drivers and long-wire clock buffers)
     - 390
     - 390
     - 395
     - 395
     - 395
     - 395
   * - port buffers
     - 521
     - 521
     - 521
     - 521
     - 521
     - 521
   * - design repair (slew, capacitance, long wires)
     - 3,190
     - 3,252
     - 3,289
     - 3,290
     - 3,290
     - 3,290
   * - setup repair
     - 1
     - 10
     - 10
     - 10
     - 10
     - 10
   * - hold buffers
     - 2,146
     - 2,157
     - 2,557
     - 2,591
     - 2,613
     - 2,700
   * - placed
     - 14,597
     - 14,679
     - 15,121
     - 15,156
     - 15,178
     - 15,265

The ECO stage added 543 hold buffers to the 2,157 of the tree and global
route stages; the first round 400 of them, after the ECO's clock buffers
moved the leaves of the high-slew groups.

Own checks, scan shift and release bars
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the two sign-off runs' netlists, parasitics and databases
(``make own-checks JOBS=4``, then ``make scan-shift SCAN_STAGE_DB=6_final``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 24
   * - ``check-slvt``
     - PASS: partition 0.3% of 23,577 cells, top 0.9% of 15,265
   * - ``check-sram-slack``
     - PASS: into the pins +447.6 ps, read data +466.5 ps
   * - ``check-flat-timing``
     - PASS in func, mbist, shift and capture at SS and FF: setup +14.1 ps,
       hold +3.8 ps (the partition's SRAM input) at worst, every register
       clocked; the views read at most -2.3 ps more setup slack at SS and
       0.8 ps more hold slack at FF than flat timing
   * - ``check-partition-budgets``
     - PASS in func, mbist and shift: setup margin 31.4 ps at worst
       (``u_channel1/vout_data[26]``), hold 12.3 ps
       (``u_channel2/mbist_result_addr[2]``), scan pins in shift 37.7 ps
   * - ``check-partition-view``, ``check-select-timing``, four-state
       simulation of RTL and netlists
     - PASS
   * - floorplan targets on the routed databases
     - PASS: partition channels 10.044 um, collar channels 20.0 um
   * - ``bist-netlist``
     - PASS: no fault and one fault (SRAM 22, address 173, bit 101), 0 of
       32 report words differ, first word after 2,596 edges
   * - scan shift
     - PASS: 4 partition chains (843/844/844/844) and 36 top chains
       flushed
   * - ``make handoff``, ``make handoff-readback``
     - written; HANDOFF READBACK PASS (24 of the 25 listed files read, the
       README not)
   * - ``make handoff-readback-cases``
     - each of the 3 cases caught (LEF size, SDC port, SPEF net)
   * - ``make own-check-cases``
     - not finished when this record was written: the SLVT, SRAM, three
       flat-timing, flat view, four-state, three BIST-netlist and two
       partition-view cases were each caught (the check failed as it
       must); the partition budget, select-timing and top floorplan cases
       were still running
   * - ``make capture-paths``
     - capture hold at FF: SRAM bypass +43.7 ps, registers behind the
       open clock gates +7.5 ps, ``scan_en`` +12.0 ps
   * - ``make doc-figures``
     - failed at first on this build (``clock_arrival.tcl``: openroad's
       pins have no ``instance`` property), fixed at dd100e5 and run again
       on the same build; the integration notes' figures are run 24's
   * - ``make release-check``
     - partition: SIGNOFF FAIL on ``mutants`` alone (25 of 30 drawn
       mutants caught by the top-level bench, 83.3%, at least 85%;
       survivors 6, 8, 11, 18 and 24; the partition's own run caught all
       but 18 with the partition bench); top: SIGNOFF FAIL on ``levels``
       alone, since the partition's release report failed

Release 1.0's release run met the mutant bar; the top bench's runs were
reshaped since (commit 0dca363, three runs paired to keep twelve), and
which run had caught which mutant then was not kept. Release 1.1 is
therefore signed off by the ``signoff`` command at both levels, but not at
the release bars (``signoff/pending``, row ``release_mutants``).

One budget, one figure
----------------------

We traced ``u_channel2/vout_data[13]`` into ``tx2_data[13]``, the worst
output budget at SS on run 22 after the extra ECO round, in both measures
with the same sign-off parasitics and ``func.sdc``:

.. list-table::
   :header-rows: 1

   * - Step
     - Flow (``make top-budget-report``)
     - ``check-partition-budgets``
   * - required time at the pin (driver)
     - 1,005.9 ps
     - 1,005.8 ps
   * - reference register
     - ``u_matrix/g_result[2].high_sum[10]``, the one that the partition's
       own sign-off picks nearest its mean arrival
     - ``u_line_buffer/u_collar2/read_register[17]``, picked again nearest
       the mean of this copy in place
   * - clock at the partition's pin, late
     - 456.5 ps
     - 456.5 ps (in the reference's arrival)
   * - reference latency inside, late
     - 223.6 ps, partition alone at the promised 24 ps slew
     - 218.7 ps, flat at the delivered 20.4 ps
   * - derates
     - 5% in the latency, none on the budget arc
     - 5%
   * - share
     - 294.6 ps inside
     - 294.6 ps inside
   * - figure
     - slack 31.2 ps
     - margin 36.0 ps

Run 21's flow derated the budget arc once more, which that run's 7 to 21 ps
came from (H15), and that is fixed. The required times then agreed within
0.1 ps, and the five worst outputs (all ``u_channel2/vout_data``) differed
by 4.7 to 4.8 ps. The choice of register explains 0.5 ps
(``high_sum[10]`` reads 675.7 ps in place, ``read_register[17]``
675.2 ps). The rest is where the flow put the reference: 456.5 ps at the
pin plus 223.6 ps, 680.1 ps, against 675.7 ps in flat timing for the same
register. The clock paths of the two, stage by stage (sta on run 22's
sign-off netlists and parasitics, and the flow's report):

.. list-table:: Late clock to ``high_sum[10]`` of ``u_channel2`` at SS
   :header-rows: 1

   * - Stage
     - Flow (view, then budget file)
     - Flat timing
   * - pin driver ``clock_pin_driver9406`` (BUFx12f), input to output
     - 24.9 ps into the view's pin capacitance (12.8 fF lumped)
     - 21.5 ps into the wire and the same capacitance
   * - wire to the partition's root buffer
     - 1.6 ps to the pin in the top, then 9.5 ps inside from an ideal
       24 ps ramp
     - 12.5 ps
   * - slew at the root buffer's input
     - 52.8 ps
     - 42.0 ps
   * - root buffer
     - 36.1 ps
     - 33.9 ps
   * - rest of the tree to the register
     - 178.0 ps
     - 177.8 ps
   * - from the pin driver's input
     - 250.1 ps (680.1 ps)
     - 245.6 ps (675.7 ps)

So the view's lumped clock pin cost 3.4 ps in the top's pin driver, and the
ideal ramp at the partition's port 2.2 ps in its root buffer and 0.2 ps
after it, less 1.3 ps of wire: 4.4 ps. The budget file cannot carry the top's driver, so the fix
is in the flow. A driver file beside each budget file now gives the
reference's latency from the input of one BUFx12f_ASAP7_75t_L (the cell
that the top puts beside every partition clock pin), measured in sta with
that driver in front of the partition and the partition's own parasitics
read below it, as flat timing reads them, at input slews from 2 to 60 ps
(``flow/scripts/channel_driver_latency.tcl``). With the sign-off
parasitics and the flat run's 19.2 ps at the driver's input the wrapper
gives 245.6 ps, the flat run's figure to 0.01 ps; with the flow's
parasitics and no top wire 243.8 ps. The top's repair and report now count
each partition's reference from its pin driver's input: the flow's own
arrival and slew there, the driver file's latency at that slew, and the
flow's own wire from the driver to the pin.

The same report on run 22's layout with this change (driver files from
run 22's partition):

.. list-table::
   :header-rows: 1

   * - Output (SS, setup)
     - Flow before
     - Flow now
     - ``check-partition-budgets``
   * - ``u_channel2/vout_data[13]``
     - 31.2 ps
     - 35.9 ps
     - 36.0 ps (the worst of ``u_channel2``'s video pins)
   * - ``u_channel2/vout_data[12]``
     - 31.3 ps
     - 36.0 ps
     -
   * - ``u_channel2/vout_data[18]``
     - 31.5 ps
     - 36.2 ps
     -
   * - ``u_channel2/vout_data[19]``
     - 31.8 ps
     - 36.5 ps
     -
   * - ``u_channel2/vout_data[16]``
     - 32.2 ps
     - 36.9 ps
     -
   * - reference of ``u_channel2``
     - 680.1 ps
     - 675.5 ps
     - 675.7 ps (same register in place), 675.2 ps (the check's own pick)

On release 1.1's own build (run 24), whose top was repaired with this
model, ``make top-budget-report`` beside ``check-partition-budgets`` (both
with the sign-off parasitics and ``func.sdc``):

.. list-table::
   :header-rows: 1

   * - Output
     - Flow
     - ``check-partition-budgets``
   * - ``u_channel1/vout_data[26]``, setup at SS
     - 31.4 ps
     - 31.4 ps
   * - ``u_channel1/vout_data[20]``
     - 32.1 ps
     - 32.1 ps
   * - ``u_channel1/vout_data[19]``
     - 32.3 ps
     - 32.3 ps
   * - ``u_channel1/vout_data[17]``
     - 32.3 ps
     - 32.3 ps
   * - ``u_channel1/vout_data[27]``
     - 32.5 ps
     - 32.4 ps
   * - reference of ``u_channel1``, late
     - 660.9 ps
     - 660.7 ps (the check's own pick)
   * - ``u_channel2/mbist_result_addr[2]``, hold at FF
     - 11.1 ps
     - 12.3 ps
   * - ``u_channel6/mbist_result_addr[6]``
     - 13.2 ps
     - 14.5 ps
   * - ``u_channel6/mbist_result_addr[22]``
     - 13.7 ps
     - 14.8 ps
   * - ``u_channel2/mbist_result_addr[23]``
     - 14.0 ps
     - 14.6 ps
   * - ``u_channel2/mbist_result_addr[10]``
     - 14.4 ps
     - 15.2 ps
   * - reference of ``u_channel2``, early
     - 362.1 ps
     - 362.1 ps

The five worst setup outputs agree within 0.1 ps. The five worst hold
outputs, which are the five worst budget paths of the build, differ by 0.6
to 1.3 ps with the references equal, so three of them miss the 1 ps aim.
That difference lies on the output side, as on run 22 (below).

At FF the flow's early reference of ``u_channel2`` now reads 377.4 ps, the
check's figure, where the budget file alone had given it 2.4 ps later: the
old model had been optimistic for hold at the partition outputs by that
much. The hold figures still differ: the flow reads 10.4 ps on
``u_channel2/mbist_result_addr[2]``, the check 11.8 ps. The check counts
output margins at the partition's driver beside the pin, so it leaves out
the partition's own wire from that driver to the pin (0.7 ps on that pin,
FF, partition alone), and the view's output arc drives the top's wire as a
lumped load; the rest of the 1.4 ps lies there and is not traced further.
The check is the looser of the two by that much, at hold only.

Hold buffers
------------

On run 22's final top (after its extra ECO round), ``make top-hold-need``
(FF, the flow's SDC, the budgets in place of the views' outputs) found
2,547 hold buffers, of which 177 are needed one by one: the hold slack
through the buffer is not above its own delay plus 5 ps. The other 2,370
would each leave more, 1,373 of them 10 to 20 ps more, which matches the
20 ps margin to which the tree stage repairs hold on placement estimates.
Removing several of one chain takes the sum of their delays, so 2,370 is an
upper bound.

A trial ECO round on that top (``make top-eco-trim``, variant ``trim``,
commit 4918a29's script run on run 22's database) removed every hold
buffer that passed the test at the ECO's 10 ps margin, one buffer per
chain of endpoints a batch, and then repaired, routed and reported as a
round does::

    ECO hold trim 1: 1713 of 1815 buffers removed, 2147 passed the test
    ECO hold trim 2: 12 of 12 buffers removed, 13 passed the test
    ECO hold trim: 1725 hold buffers removed, 822 kept
    ECO hold trim fast hold: worst -30.4 ps, total -289.8 ps over 26 endpoints
    ECO after fast hold: worst 5.6 ps, total 0.0 ps over 0 endpoints
    ECO after, through the views slow setup: worst 11.3 ps, total 0.0 ps over 0 endpoints

The round put 180 buffers back, so the top kept 1,002 hold buffers where it
had 2,547, and 13,539 placed cells where it had 15,084 (``make
top-cell-kinds``). The top's sign-off checks of timing on it (``signoff run
--only parasitics,corners,slack,electrical,clocks``) passed ``slack``
(setup +11.3 ps, hold +5.6 ps), ``clocks``, ``corners`` and ``parasitics``,
and failed ``electrical``: the clock pins of ``u_channel2`` and
``u_channel6`` read 101 ps of slew at SS against the views' 24 ps. That
cause is not traced, and the trim is not in the release flow. The first
trim session showed that ``remove_buffers`` refuses hold buffers in the
ECO's session (review H18), so buffers are taken out in the database.
