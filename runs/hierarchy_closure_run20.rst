Closure across the hierarchy, run 20
====================================

Run 20 is both levels built again from the committed scripts, with the
partition views, the top's clock tree and the ECO stage changed as below.
The partition came out identical to run 15 (same netlist and DEF, md5
compared), so its figures are those of run 15. The top is new from
synthesis on.

Before the rebuild, the seams between the levels were measured on run 19
(top) and run 15 (partition) with the own checks written for them. Each
finding below names the check that found it.

Partition views against layout
------------------------------

The top's sign-off read +9.2 ps of hold at worst, while flat timing read
+0.8 ps at FF on ``u_channel6/mbist_result_addr[6]`` into
``u_mbist/address_next[6]``. Reading the two reports of that path step by
step::

    flat   u_channel6/output122/Y (partition output buffer)   402.4 ps
    flat   partition clock pin to output, early               ~172 ps
    view   u_channel6/mbist_result_addr[6] (from the pin)     172.6 ps + derate
    view   clock at u_channel6/pix_clk                        236.0 ps
    flat   clock at the partition's root buffer input         240.2 ps, the driver 6 ps faster

Five causes were found, one after the other:

* ``write_timing_model`` takes the late path for every clock-to-output
  arc, at the fast corner too. Without derates the early arrival at
  ``mbist_result_addr[6]`` is 171.7 ps and the late one 182.9 ps (the kit's
  pin capacitance ranges and slew merging).
* It sets the derates aside, so its setup and hold values at the inputs
  carry none, and the top applies none to a constraint arc: up to 20 ps
  optimistic at SS.
* The views were written with the SDC's ``set_load 4`` on the outputs, which
  stays in the output tables, so the top counted 4 fF twice (hold 5 to 9 ps
  optimistic at FF, setup 12 to 21 ps pessimistic at SS), found by
  ``check-partition-view``.
* The top's last delay buffer at each partition clock pin was a BUFx2
  driving the partition's clock wire to its root buffer, which the view
  lumps into one capacitance: 6 ps later through the view.
* The views' input checks are single numbers taken with sharp edges. The
  top drove some partition pins at up to 300 ps of slew (one inverter for
  four partitions), where the partition's first buffer was slower than the
  view knew: ``vin_rd_hsync`` read 78 ps more setup slack through the view
  than flat.

Fixes, in ``channel_abstract.tcl``, the partition's ``clocks.sdc`` and
``top_clock_balance.tcl``: each input's setup and hold are measured again
with the derates on, and checked against ``write_timing_model``'s own values
with the derates off (within 0.5 ps); the fast view's output arcs move to
the early arrival; the views are written without load; every data input
states ``max_transition : 60`` and the slow and typical views take their
setup values at that slew; and each partition clock pin gets a BUFx12f
beside it as its driver, ahead of the delay buffers. On the routed partition,
``check-partition-view`` then reads the views exact to 0.0 ps for setup at
SS and hold at FF, and 21 ps pessimistic on the inputs' setup at SS (the
60 ps slew).

Unclocked registers in mbist and shift
--------------------------------------

In ``mbist`` and ``shift``, flat timing on run 19 left 1,920 and 5,696
endpoints unconstrained: every register behind a clock gate whose enable
the mode holds at 1 (the collars' compare registers in ``mbist``, every
gated unit in ``shift``). ``report_edges`` on the gate showed the cause::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 27.63:31.76
      v -> v 26.31:29.67
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 25.98:29.27

The kit's ICGx1 has an unconditioned rise and fall arc and two fall-only
arcs under conditions. Where a condition is true under case analysis, sta
disables the unconditioned arc, so no rising edge passes. The flat run now
reads run-time copies of the sequential libraries without the conditional
GCLK arcs (their fall delay is within 0.4 ps of the unconditioned one), and
fails on any unclocked register or unconstrained endpoint. On run 19 both
counts then read 0 in every mode. The smallest case is one clock gate with
``test_mode`` held at 1 and one flop behind it; ``tests/cases/check_flat_stopped_clock``
shows the check failing when a gate's clock is held.

Port paths and the flat reference
---------------------------------

The flat check printed the top's port paths without judging them, because
the signoff helper took the mean clock arrival over every register of both
levels. The flat run now narrows the helper's register list to the top's
own registers each time an SDC reads it, and judges every path. On run 19
``scan_in[2]`` then read +9.2 ps of hold instead of -15.0 ps, and the one
remaining miss was hold into ``tx6_data[38]`` (-1.2 ps, 12 endpoints), which
the top's sign-off, through the old fast view's late arcs, read as met.

Flow changes
------------

* The tree builder's buffers whose loads all lie in one placement region
  join its group, and move to their loads' centre when outside, before
  the levelling and again after it (run 20: 5 and 21 buffers).
* The ECO stage re-times the touched nets on global-route parasitics, with
  the extracted parasitics of every other net read over them, and removes a
  hold buffer of the round that costs setup where hold without it stays at
  3 ps. repair_timing cannot repair on that mix: given global-route
  parasitics it estimates every net again. A trial on run 19 read -7.0 ps of
  hold on the mix, repaired it to +4.2 ps on its own estimate, and read
  -17.3 ps on the mix afterwards, so the second repair pass was dropped and
  the second round still repairs on extracted parasitics.

Run 20
------

The partition was rebuilt first (25 minutes, 8 threads), then its views,
then the top from synthesis. The tree stage read::

    [INFO FLW-0999] 5 clock buffers joined the regions of their loads
    [INFO FLW-0993] registers: mean 654.9 ps, target 683.1 ps (451.9 + 231.2), 2 root buffers, now 687.9 ps
    [INFO FLW-0999] 21 clock buffers joined the regions of their loads

Routed, the top read +29.9 ps of setup and -11.0 ps of hold. The first
ECO round ended without a miss once extracted (+32.6 ps, +1.4 ps), and the
second repaired hold to its 10 ps margin::

    ECO global route slow setup: worst 29.9 ps, total 0.0 ps over 0 endpoints
    ECO global route fast hold: worst -6.2 ps, total -35.7 ps over 15 endpoints
    ECO after slow setup: worst 32.6 ps, total 0.0 ps over 0 endpoints
    ECO after fast hold: worst 1.4 ps, total 0.0 ps over 0 endpoints

The top's first whole sign-off run on that database failed slack::

    fail setup/func/SS: -0.023628 ns (at least 0), scan_in[4] to u_channel0/scan_in[0]; 3 of 4478 endpoints miss

The corrected slow view asks 21 ps more setup at the partition's scan
inputs (60 ps of input slew, derated), and the flow SDC gave the scan ports
no outside budget, where sign-off's gives 30%. With the budget in the flow
SDC (commit 40ae613) the ECO stage was run again from the routed database
(+15.0 ps, +10.2 ps after it), and the whole sign-off run on it, with
``--record``, ended::

    PASS  slack        45 of 45 items passed, 637 s
    PASS  clocks       24 of 24 items passed, 806 s
    SIGNOFF PASS splitter_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's whole run, on commit 044da5b, ended ``SIGNOFF PASS
output_channel: 29 passed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - top setup at sign-off
     - +11.8 ps
     - +14.6 ps
   * - top hold at sign-off
     - +9.2 ps
     - +8.5 ps (TT), +10.2 ps (FF)
   * - flat setup, every path
     - not judged (ports); +12.6 ps register to register
     - +29.9 ps
   * - flat hold, every path
     - -15.0 ps at ``scan_in[2]`` with the mean over both levels; +0.8 ps register to register
     - +3.8 ps (inside the partition, its SRAM inputs)
   * - unconstrained endpoints, flat
     - 1,920 (``mbist``), 5,696 (``shift``)
     - 0 in every mode
   * - views against flat, hold at FF / setup at SS
     - up to 27.3 ps / 118.8 ps more slack through the views
     - 1.8 ps / 4.0 ps
   * - clock-pin slew at TT
     - 52.8 ps
     - 52.5 ps
   * - port skew
     - 15.1 ps
     - 37.0 ps
   * - IR drop VDD / VSS
     - 1.39% / 1.24%
     - 1.39% / 1.24%
   * - power at the workload
     - 242.1 mW
     - 242.3 mW
   * - cell area
     - 2,139 um2
     - 2,221 um2
   * - select, first cycle at SS
     - -112.2 ps
     - -140.7 ps (slew now 188.8 ps, under 320 ps)

The top's cell area grew 4%, mostly buffers that bring every partition
data pin under the views' 60 ps limit. The port skew grew from 15.1 to
37.0 ps, within the 42.1 ps allowed for ``pix_clk``.

Not closed
----------

Each stands in ``signoff/pending`` with its figure and cause.

* ``check-select-timing``: the first cycle after a change of the BIST
  select misses setup, -112.2 ps on run 19 and -140.7 ps on run 20 (48
  endpoints), from ``u_broadcast/part_mbist_en`` through a partition's
  ``mbist_en`` pin, its change detector and ``sram_hold`` into the
  collars' ``sram_ce``. On run 19 four partition pins also saw 338 to
  364 ps of slew against 320 ps; run 20's 60 ps pin limit removed that.
  Both levels hold the select by case analysis in every mode, so neither
  flow times the path.
* ``check-partition-budgets``: hold at FF misses the partition's ``-min 0``
  output budget on every switching ``vout`` pin (run 19: down to
  -35.7 ps; run 20: -19.8 ps) and on ``mbist_result_*`` of some copies
  (run 19: -50.1 ps; run 20: -31.3 ps), because the top's registers are
  clocked 30 to 100 ps after the partitions' reference registers at FF.
  Setup at SS misses on ``scan_out`` of three copies (run 20: -16.4 ps) and
  one ``mbist_result_addr`` pin (-11.5 ps). Flat timing on those paths is
  met.
* ``check-flat-timing``: through the slow view, ``u_channel7/mbist_result_addr[11]``
  reads 4.0 ps more setup slack than flat timing (224.2 against 220.2 ps
  on the database before the second ECO run). The partition's output
  buffer (BUFx2) reaches the pin over its own wire, which the view takes
  without outside load; flat, the wire to ``u_mbist/place7685`` is 3.8 ps
  slower (115.2 against 111.4 ps).

Not run on run 20: ``make own-check-cases`` as a whole. Each case was run
on the run 19 and run 15 data while its check was written.

