Release 1.1, runs 22 and 23
===========================

Release 1.1 closes the two own checks that release 1.0 left failing, puts
every scan pin back on the west edge, adds the mode ``capture``, and fixes
two functional faults (review H8 and H11). Run 22 was a trial build of the
changes: the partition from the RTL and flow of commit ae68804 (which have
not changed up to its views since), the top from the scripts of commit
d9b4540 with the RTL of bc8cd06. Run 23 is the release, built from a clean
checkout with an empty build folder (below).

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
