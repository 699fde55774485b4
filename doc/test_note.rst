Scan chains and BIST results
============================

``splitter_core`` has 36 scan chains, four of its own and four in each of
the eight ``output_channel`` partitions, and one March C- BIST that tests
all 32 SRAMs together and reports on the status stream. The figures come
from the final databases of run 20 (the partition is identical to run 15).

Scan chains
-----------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Bits 0 to 3 are the
top's own chains, with pins on the west edge. Bit 4p+4+c is chain c of
partition p (``u_channelp``), with pins on M7 over that partition, on the
north edge for partitions 0 to 3 and the south edge for 4 to 7.

.. include:: generated/chain_table.rst

* Chains are stitched by placement. A top chain runs through ``pix_clk``
  flops, then through its lockup latch ``scan_lockup_k`` (transparent while
  ``pix_clk`` is low) to ``bus_clk`` flops, so ``scan_out[3:0]`` are
  launched by ``bus_clk``. The latch covers the difference of the trees: at
  SS the mean clock arrival is 622.8 ps on ``pix_clk`` and 317.0 ps on
  ``bus_clk`` (run 20 sign-off).
* ``SDFHx1`` has only a QN output. The flop at position i from
  ``scan_in`` (counting from 1) holds the ``scan_in`` bit inverted i-1
  times. Each chain ends in an inverter when its flop count is odd and in a
  buffer when it is even, so the parity from ``scan_in`` to ``scan_out`` is
  0 on every chain.
* The chip-enable registers of the four SRAM collars in each partition
  (``u_line_buffer/u_collar*/sram_ce``) are in no chain. Their scan input is
  tied to their data input, which is low in ``test_mode``, so no SRAM is
  accessed in shift or capture.

``make top-scan SCAN_STAGE_DB=6_final`` runs ``flow/scripts/scan_report.tcl``
on the final database of each level. It traces and checks every chain and
writes ``chains.tsv`` (one line per chain) and ``chain_order.tsv`` (one line
per flop: chain, position from ``scan_in``, instance, clock and polarity, 1
where the flop holds the ``scan_in`` bit inverted) into ``build/scan/top``
and ``build/scan/channel``. In the top's list a partition chain is one line
(``u_channel2 chain 1``) at its entry. Its flops follow in the order of the
partition's list, and their polarity is the partition's plus the entry
line's (0 in run 20), modulo 2. ``make doc-tables`` writes the table above
from the two ``chains.tsv`` files. ``make scan-shift SCAN_STAGE_DB=6_final`` flushes every chain in
simulation, and passed on the final netlists of run 20.

Shift
~~~~~

Both clock ports carry the tester's 100 MHz clock (10 ns) from one source.
Scan data is sampled and launched on the rising edge. The constraints leave
30% of the period (3 ns) outside the core on ``scan_in`` and ``scan_out``,
counted from the mean clock arrival of the top's registers.

.. list-table:: Static pins in shift
   :header-rows: 1
   :widths: 30 10 60

   * - Pin
     - Level
     - Effect
   * - ``test_mode``
     - 1
     - clock gates open, SRAMs disabled and bypassed
   * - ``scan_en``
     - 1
     - every scan flop takes its scan input
   * - ``mbist_en``
     - 0
     - BIST off
   * - ``pix_rst_n``, ``bus_rst_n``
     - any
     - no flop has an asynchronous reset

The shift constraints hold the partitions' BIST select at 0. That select is
driven by chain flops (``u_mbist/select`` and the broadcast registers), so
in shift it follows the chain data whatever ``mbist_en`` does, and
``test_mode`` keeps the SRAMs disabled meanwhile. The shift simulation
drives ``mbist_en``, the resets and the functional inputs at random.

In the run 20 sign-off the ``shift`` mode met setup and hold at SS, TT and
FF, with 4.0 ns of setup slack at worst (SS, half a cycle from
``scan_lockup_2`` into the east bus station). Capture (``test_mode`` high,
``scan_en`` low) is not one of the timed modes, so capture at speed is not
signed off.

Memory BIST
-----------

Hold ``test_mode`` and ``scan_en`` low and ``pix_rst_n`` high, run
``pix_clk`` and raise ``mbist_en``. The pin passes a two-flop synchronizer,
and the run starts at once, with or without video. Every SRAM takes the
same operation in the same cycle at the ``pix_clk`` rate, which the
``mbist`` mode times at 841.7 ps. The outputs carry no video from entry
until the first steady output frame after ``mbist_en`` falls.

.. list-table:: Run time in ``pix_clk`` cycles
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - SRAMs held disabled after the select changes, then results cleared
     - 16 + 1
   * - March C-: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
       down(r1, w0), up(r0), on 256 addresses
     - 2,560
   * - ``mbist_en`` rising to the first report word, ``sts_ready`` high
       (specified bound, and the BIST time itself at most 2,620)
     - at most 2,640
   * - the same, measured by the testbench (``bist_fault``,
       ``bist_rerun``) on the RTL and the final netlist of run 20
     - 2,597

``mbist_en`` may fall once the first result word has arrived. If it falls
earlier, the run is aborted. A stalled status reader delays the report but
not the test. A new run starts when ``mbist_en`` rises again, once the
previous report is in the status FIFO.

Report
~~~~~~

The report is 32 result words on ``sts_data``, one per macro in macro
order.

.. list-table:: Result word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:14]
     - 01, a BIST result
   * - [13:9]
     - macro m = 4k + b
   * - [8]
     - 1 when the macro failed
   * - [7:0]
     - address of the first failing read in test order, 0 on a pass

Output k is ``u_channelk``, which drives ``txk_*``, and bank b is its SRAM
``u_line_buffer/u_bankb`` behind collar ``u_collarb``. Macros 0 to 15 are
in the north row and 16 to 31 in the south row. Bank b holds words 4a+b of
the line at address a, which are pixels 16a+4b to 16a+4b+3. Two March
elements run downwards, so the first failing address is not always the
lowest.

To read a report, take status words until 32 result words have arrived.
Measurement, packet-error and lost-measurement words may come before them.
An event word with bit 2 set (``sts_data[15:12]`` = 0001) before the result
words means that the run was aborted. Every macro without a latched failure
is then reported failed at 8'hFF, and the run must be repeated. Otherwise
the run passes when all 32 fail bits are clear.

.. list-table:: Example words
   :header-rows: 1
   :widths: 25 75

   * - ``sts_data``
     - Meaning
   * - 16'h4000
     - macro 0 (output 0, bank 0) passed
   * - 16'h5B5A
     - macro 13 (output 3, bank 1) failed, first at address 8'h5A. The
       testbench run ``bist_fault`` inverts bit 77 of word 90 of that SRAM
       on every read and expects this word. The run passes on the RTL and
       in the sign-off's gate-level runs of run 20.
   * - 16'h7E00
     - macro 31 (output 7, bank 3) passed
   * - 16'h1004, then 16'h41FF
     - run aborted, and macro 0, with no failure latched, reported failed
       at 8'hFF
