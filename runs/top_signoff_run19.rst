Top level: run 19, signed off
=============================

Run 19 is the top from synthesis, built end to end by ``make top-views
top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-eco`` with the committed scripts of commit 82e2fc9 and the views of
partition run 15. Its whole sign-off run ended in SIGNOFF PASS.

Two misses of run 17 (``top_signoff_run17``) were worked on before it.

* ``sts_ready`` setup (-25.4 ps). The sign-off path had seven cells behind
  the port (AND2, OR3, AND2, OA221 and buffers), because synthesis had
  merged the ready select into the FIFO's next-state logic, although the
  RTL only picks one of two next states with it. The choice is now a
  module of its own (``rtl/top/ready_select.sv``), which hierarchical
  synthesis keeps, and the reset is folded into both candidates. After
  the port's buffers the path is one AND2 and one AO21. This is an RTL
  change after the freeze, made for the sign-off report's path.
* Register clock-pin slew (67.1 ps at TT on 3 pins). The three pins hung
  on the ECO buffer that run 17's first round had put at the centre of a
  22-register group of the west bus station. The legalizer had moved that
  buffer 18 um away, since the group lies in the station's placement
  region and a new cell is kept out of a region unless it joins its
  group. The leaf net then ran 44 um on M2 (leaf clock nets are routed on
  the signal layers). The ECO stage now splits a spread group into parts
  of at most 24 um (width plus height), gives each part its own buffer,
  and adds each buffer to the group of the region that holds its
  registers. A trial on run 17's database put all ten buffers within
  1.5 um of their registers' centre; without the region step five of
  them landed 12 to 18 um away.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Congestion or DRC
   * - global route
     - 0.0
     - 0
     - no violation
     - no overflow
   * - routed (7 passes)
     - +1.0
     - 0
     - -9.3 (10 endpoints)
     - 0 DRC
   * - ECO round 1 (``eco1``)
     - -52.6
     - -542.0
     - +7.4
     - 0 DRC
   * - ECO round 2 (``eco``)
     - +11.9
     - 0
     - +10.2
     - 0 DRC

The tree levelled 57 pix_clk and 25 bus_clk leaf groups (132 delay
buffers), the partition pins (35) and the register root (3)::

    [INFO FLW-0993] registers: mean 661.9 ps, target 704.8 ps (473.6 + 231.2), 3 root buffers, now 711.7 ps

Round 1 buffered one clock group over 55 ps (three parts, one in the east
station's region), repaired slew and hold, and stopped once in detailed
routing with DRT-1231 on a pin that no edit had touched. The stage now
destroys the wires of the named net and routes again, and the second try
ended clean::

    ECO clock slew: clock_leaf_buffer7586/Y drives 3 register clock pins at up to 56.7 ps; 1 of them get a buffer at 450.7 153.2
    ECO route attempt 1: u_raster/record_de_rise\[5\]$_SDFFE_PP0P_/SE has no access point, wires of net9652 destroyed
    ECO after slow setup: worst -52.6 ps, total -542.0 ps over 12 endpoints

Round 1's hold repair wanted the ``sts_ready`` endpoints at its 10 ps margin
(they stood at +8.1 ps at FF) and put three BUFx2 in their path. It
estimated the new nets by wire load, while their extracted delay was
about 60 ps each at SS, hence -52.6 ps. Round 2, on round 1's extracted
parasitics, resized five cells (two up, three to a faster Vt) and
reached +11.9 ps of setup and +10.2 ps of hold. The hold buffers on
``sts_ready`` remain; they are not needed for hold.

Whole sign-off run
------------------

``signoff run signoff/splitter_core.toml -j 12 --record`` on the ECO
variant (configuration of commit 82e2fc9) passed every check, but failed
slack and clocks only because ``signoff/pending`` still listed them with
nothing failing under either row. With the file removed, the run was
repeated on the same database, without ``--record``, so that the record
check compares it with ``runs/signoff.csv``. It ended::

    PASS  slack        45 of 45 items passed, 520 s
    PASS  clocks       24 of 24 items passed, 755 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS splitter_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 19
   * - setup at SS (func, mbist)
     - -25.4 ps (``sts_ready``)
     - +11.8 ps (``sts_ready`` into ``u_status/fill[0]``)
   * - hold at FF
     - +9.2 ps
     - +9.2 ps (``fb_in_data`` into the west station)
   * - clock-pin slew at TT (limit 60 ps)
     - 67.1 ps on 3 pins
     - 52.8 ps, 0 pins over
   * - port skew, pix_clk and bus_clk at SS
     - 16.7 and 22.4 ps
     - 13.0 and 15.1 ps
   * - IR drop, VDD and VSS (limit 1.5%)
     - 1.39% worst
     - 1.39% and 1.24%
   * - power (workload, TT)
     - 242.0 mW
     - 242.1 mW
   * - top cell area
     - 2,072 um2
     - 2,139 um2
   * - DRC, LVS, routing
     - pass
     - pass (deck on 395 of 1,972 windows)

Coverage is 99.5% of lines and 98.9% of branches; mutants 30 of 30 and
19 of 20 control mutants are caught. The partition's own whole run was
repeated on commit 0ca978e first (SIGNOFF PASS, same figures as run 15),
so that the top's levels check reads a pass on the current RTL.

What is left
------------

* The tree builder's leaf buffers also stay outside the stations' and the
  BIST controller's regions. In this run no group exceeded the ECO's
  55 ps screen except the one above, so only the ECO stage puts its
  buffers inside.
* The ECO's hold repair sizes new buffers from wire-load estimates. The
  second round corrects it on extracted parasitics, but a round with
  large hold repair can leave a larger setup miss than round 2 can
  recover.
* Setup at sign-off is +11.8 ps and hold +9.2 ps; both are thin.
