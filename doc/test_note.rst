Scan chains and BIST results
============================

``splitter_core`` has 36 scan chains and one March C- BIST of all 32 SRAMs,
which reports on the status stream. Figures are from the final databases
of run 21.

Scan chains
-----------

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and every scan pin
stands on the west edge. Bits 0 to 3 are the top's chains. Bit 4p+4+c is
chain c of ``u_channelp``, whose wires run along the spine to its pins.

.. include:: generated/chain_table.rst

* A top chain runs through ``pix_clk`` flops, its lockup latch
  ``scan_lockup_k`` (open while ``pix_clk`` is low) and ``bus_clk`` flops.
* ``SDFHx1`` has only QN, so the flop at position i holds the ``scan_in``
  bit inverted i-1 times. A final inverter or buffer makes every chain
  non-inverting. The collars' ``sram_ce`` registers are in no chain.
* ``make top-scan SCAN_STAGE_DB=6_final`` writes ``chain_order.tsv`` for
  each level under ``build/scan``: chain, position, instance, clock and
  polarity of every flop (a partition chain is one line of the top's list).

In shift one 100 MHz tester clock drives both clock pins, data moves on
the rising edge, and 30% of the period is left outside the core.
``test_mode`` and ``scan_en`` are held at 1 and ``mbist_en`` at 0, and the
resets may take any value. Capture is one pulse of the same clock with
``test_mode`` at 1, ``scan_en`` at 0 and ``mbist_en`` at 0, timed as the
mode ``capture``. ``scan_en`` may change 3 ns after a rising edge and must
settle before the next one, as the scan inputs. The patterns must hold the
BIST select registers at 0, which the constraints assume but no case
analysis can state. At speed, capture is not timed.

Memory BIST
-----------

With ``test_mode`` and ``scan_en`` low and ``pix_clk`` running, raise
``mbist_en``. After its synchronizer the SRAMs are held disabled for 16
cycles, the results are cleared and March C- runs on 256 addresses. The
first result word reaches ``sts_data`` 2,597 cycles after the rise
(specified at most 2,640) with ``sts_ready`` high. A fall less than 2,580
cycles after the rise aborts the run, and a later one leaves the report
whole.

The report is 32 words in macro order, possibly after other status words.

.. list-table:: Result word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:14]
     - 01, a BIST result
   * - [13:9]
     - macro 4k + b: output k (``u_channelk``), bank b (``u_bankb``)
   * - [8]
     - 1 when the macro failed
   * - [7:0]
     - first failing address in test order, 0 on a pass

The run passes when all 32 fail bits are clear. An event word 16'h1004
ahead of the results marks an abort, and each macro without a latched
failure of that run then reads failed at 8'hFF, whatever an earlier run
latched. For example, 16'h4000 means that macro
0 passed, and 16'h5B5A that macro 13 (output 3, bank 1) failed first at
8'h5A, which the testbench run ``bist_fault`` expects on the RTL and on the
gate-level netlists of run 21.
