Top level: levelling the register tree
======================================

Run 14 routed with the stock tree (``splitter_core_r14`` below is its copy,
routed to GDS). Its final report read -10.1 ps of setup and -13.8 ps of
hold, and its whole sign-off run named the tree: one ``bus_clk`` register
98 ps after the mean (port skew), one ``pix_clk`` port register 42.7 ps
after it (limit 42.1 ps), and 141 ps of clock-pin slew at the typical
corner on the broadcast registers (limit 60 ps). The status registers
behind ``sts_ready`` were clocked 82 ps after the mean at the fast corner,
and their hold miss could not be repaired at global route.

Where the spread comes from
---------------------------

The tree's leaf buffers were listed with their registers' mean arrival
(slow corner, clock wires estimated on M5 as the tree is built) and their
chain of drivers, on run 14's tree. The top's registers lie in one strip
along the spine, 400 um long and 50 um high, and the builder splits that
strip as if it were square: the leaves of the west clump at x = 242 to
257 um hang on a branch of the east half through one long-wire buffer
(``wire7372``) and came 60 ps after their neighbours on the west branch::

    LEAF clkbuf_leaf_13_pix_clk_regs at 219.2 167.1:  26 regs mean 667.7
    LEAF clkbuf_leaf_16_pix_clk_regs at 257.1 167.7:  25 regs mean 741.4  <- wire7372 <- clkbuf_2_2__f

Trials on a copy of run 14's placement
--------------------------------------

Each trial builds the tree on run 14's placed database, runs the clock
hook, and lists the top's register arrivals at both corners
(``CLOCKSTAT``: registers more than 30 ps from their clock's mean).

.. list-table::
   :header-rows: 1

   * - Trial
     - pix_clk spread, slow (ps)
     - beyond 30 ps
     - bus_clk worst (ps)
   * - A: stock tree, partition pins and root levelled (run 14's hook)
     - 638.8 to 759.6
     - 223
     - 102.0
   * - B: A with two levels of sink clustering
     - same as A
     - 223
     - 102.0
   * - C: clusters of 12 within 30 um, buffers every 40 um
     - 660.3 to 751.5
     - 192
     - 31.1
   * - D: clusters within 40 um, two levels, level balancing
     - 645.5 to 831.9
     - 478
     - 112.7
   * - L3: A, then delay buffers between each leaf driver and its
       registers, the buffer at the first register
     - 664.9 to 834.2
     - 34
     - 26.8
   * - L5: as L3, the delay buffer placed at the leaf driver
     - 669.1 to 737.3
     - 3
     - 24.5

The builder's own settings moved little (B changed nothing). L3 showed two
groups of registers spread along the spine (``u_broadcast/part_cfg_*``)
coming 120 ps late, because their one delay buffer stood at one register
and drove the rest of the group over the whole wire; placed at the leaf
driver (L5), the buffer takes over the driver's wires instead.

The hook (``top_clock_balance.tcl``) now levels in this order: a registers'
group of fewer than 8 on a long-wire buffer, coming more than 8 ps after
the latest large group, moves to the nearest large group's driver (one
``bus_clk`` register of run 14, 95 ps late, came to 326 ps); every group
gets delay buffers (BUFx24, the tree's own leaf cell) between its driver
and its registers, until it is within 8 ps of the latest large group; the
partition clock pins are levelled to that register mean less the
partition's insertion delay; the root of the register tree gets buffers
if the registers still come early.

Run 16
------

Run 16 is the top from synthesis on the same RTL with the signed-off
partition's views and this hook::

    [INFO FLW-0995] pix_clk pass 1: 57 groups from 563.7 to 669.4 ps, target 669.4 ps, 139 delay buffers
    [INFO FLW-0995] pix_clk pass 2: 57 groups from 657.4 to 694.8 ps, target 669.4 ps, 3 delay buffers
    [INFO FLW-0995] bus_clk pass 1: 25 groups from 334.1 to 370.6 ps, target 370.6 ps, 24 delay buffers
    [INFO FLW-0993] registers: mean 677.4 ps, target 693.3 ps (462.1 + 231.2), 1 root buffers, now 694.1 ps
    [INFO FLW-0996] 167 delay buffers between leaf drivers and their registers, 0 stray registers moved

Global route with hold repaired to 20 ps read -118.5 ps of setup: the
hold repair at global route had put two BUFx2 hold buffers (122 ps) on
the BIST controller's ``macro[0]`` to ``address_next[7]`` path, whose hold
check comes from a partition's BIST result output. Global route was run
again with hold repaired to 0 ps (the tree step keeps 20 ps), and read
+2.75 ps of setup and -9.96 ps of hold (``sts_ready`` into
``u_status/sts_data[10]``, which repair left). Under the router's
estimate the clock wires of the tree's last level are slower than on the
M5 estimate that the hook levelled with: that status register's leaf
buffer hangs on a 227 ps slew wire and came 83 ps after the mean at the
fast corner. Run 16 went on to detailed routing from there.
