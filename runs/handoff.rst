Hand-off views
==============

The hand-off of ``splitter_core`` holds the views that chip integration
needs of the core and of its partition ``output_channel``, which is placed
eight times. We wrote it from top run 19 (after its ECO stage) and
partition run 15, both signed off with SIGNOFF PASS, and read every view
back in KLayout and sta.

Writing
-------

The run folders were given on the command line, because the default
folders under ``build/flow/`` and ``build/signoff/`` now belong to a new
build::

    make handoff HANDOFF_DIR=build/h3/handoff \
        HANDOFF_CHANNEL_SIGNOFF=build/signoff/output_channel_r15 \
        HANDOFF_TOP_SIGNOFF=build/signoff/splitter_core_r19 \
        HANDOFF_CHANNEL_VIEWS=build/flow/output_channel_r15/abstract \
        HANDOFF_CHANNEL_GDS=build/flow/output_channel_r15/results/asap7/output_channel/base/6_final.gds \
        HANDOFF_TOP_GDS=build/flow/splitter_core_r19/results/asap7/splitter_core/eco/6_final.gds

The first write took the top's GDS from
``build/flow/splitter_core/results/asap7/splitter_core/eco``. That folder
was emptied by the new build before the last write, which then stopped
with ``ERROR ... 6_final.gds not found`` and ``HANDOFF NOT WRITTEN`` and
left the earlier hand-off untouched. The last write reads the same file
(md5 ``e8123f36...``) from the copy of run 19 in
``build/flow/splitter_core_r19``.

.. list-table::
   :header-rows: 1

   * - Views
     - Files
     - Source
   * - partition LEF, Liberty (SS, TT, FF)
     - ``output_channel.lef``, ``output_channel_{SS,TT,FF}.lib``
     - run 15, ``abstract/`` (``slow``, ``typical``, ``fast``)
   * - partition GDS
     - ``output_channel.gds``
     - run 15, ``6_final.gds``
   * - partition netlist and SPEF
     - ``output_channel.v``, ``output_channel_{SS,TT,FF}.spef``
     - run 15 sign-off, ``layout/final.v``, ``parasitics/``
   * - assembled GDS
     - ``splitter_core.gds``
     - run 19, ``eco/6_final.gds``, unchanged
   * - top netlist and SPEF
     - ``splitter_core.v``, ``splitter_core_{SS,TT,FF}.spef``
     - run 19 sign-off, ``layout/final.v``, ``parasitics/``
   * - SDC of both levels
     - ``sdc/{func,mbist,shift,clocks}.sdc``
     - ``constraints/`` of the checkout
   * - README, MANIFEST
     - ``README.txt``, ``MANIFEST.txt``
     - written by the target

The top's GDS already held the partition's layout, so it was handed off
unchanged (``assembled GDS: complete``). The merge path of
``handoff_assemble.py`` was tried once on a copy of the top's GDS whose
``output_channel`` cell had been emptied down to an outline: it printed
``merged``, and the layout read-back of the merged file passed, while the
read-back of the emptied file failed with ``0 placements of
fakeram_256x128, 32 planned`` and ``output_channel differs from
output_channel.gds (an abstract, or another run)``.

We compared the SHA-256 of the hand-off files with the inputs that each
sign-off run recorded in its ``report.json``. The partition's LEF, its three
Liberty views and its GDS, the top's GDS and the three mode SDCs of each
level are the files that the runs judged. ``clocks.sdc`` is not among the
recorded inputs. The partition's ``clocks.sdc`` in the hand-off is that of
commit 103b16c, which came after run 15 and moves ``set_load 4`` into the
branch that the partition's timing views skip. Read as a mode SDC (without
``::abstract_view``), it sets the same constraints as the file that run 15
read.

Read-back
---------

``make handoff-readback HANDOFF_DIR=build/h3/handoff`` (four sessions at a
time, 1 min 25 s) does the following:

* It checks every file against its md5 in ``MANIFEST.txt`` and fails on a
  file that is not listed.
* KLayout (``handoff_layout.py``) reads the LEF, the partition's GDS and
  the assembled GDS. The partition's top cell must span the LEF's SIZE,
  every LEF pin must have its label in the GDS (signal pins inside their
  LEF pin shape), and only the SRAM may be an empty cell. The assembled GDS
  must hold exactly 8 placements of ``output_channel`` with 4 SRAMs each,
  32 in all, inside the die and apart, each the LEF's size, and its
  ``output_channel`` cell must have the same shapes and instances as the
  partition's GDS.
* sta (``handoff_readback.tcl``) runs one session for each level, corner
  and mode (18 in all). The partition's sessions link its netlist with the
  kit's libraries and compare the partition's Liberty pins with its ports.
  The top's sessions link the top netlist with the partition's Liberty of
  the same corner for the eight instances. Each session reads the level's
  SPEF of that corner, then the mode's SDC with ``::clock_tree_built`` set,
  and runs ``report_checks`` for setup and hold. A session fails on any
  message that names an object not found, on a driven net without
  parasitics in ``report_parasitic_annotation``, on a pin mismatch, or on
  a step that raises an error.

The script ended with HANDOFF READBACK PASS::

    READ build/h3/handoff/output_channel/output_channel.lef: macro output_channel, SIZE 133.812 x 133.920 um at 0.000 0.000, 163 pins
    READ build/h3/handoff/output_channel/output_channel.gds: 163 pin labels, 163 of the LEF's pins, signal labels inside their LEF pin shapes
    READ build/h3/handoff/splitter_core/splitter_core.gds: top cell splitter_core, 577.476 x 330.480 um, 8 placements of output_channel, 32 of fakeram_256x128
    NOTE fakeram_256x128 is an empty cell in both GDS files, because the kit has no layout for it
    READ output_channel SS func: linked, annotated and constrained; setup 61.7 ps, hold 15.3 ps (not judged)
    READ splitter_core SS func: linked, annotated and constrained; setup 12.4 ps, hold 15.8 ps (not judged)
    READ splitter_core FF shift: linked, annotated and constrained; setup 4282.4 ps, hold 9.2 ps (not judged)
    Read 22 of the 23 files that MANIFEST.txt lists, and outside the hand-off:
      /opt/signoff/sdc.tcl
    NOT READ README.txt (a document)
    HANDOFF READBACK PASS

Each session's own log shows the annotation, for example in the partition
at SS::

    READ build/h3/handoff/output_channel/output_channel_SS.spef: 187 unannotated and 0 partly annotated drivers, of which 187 are outputs without a net

The 187 drivers in the partition and 76 in the top are the outputs of the
clock tree's dummy loads (``clkload*/Y``), which have no net. The first
version of the script counted them as unannotated nets and failed.

The slacks are printed to show that ``report_checks`` ran. They are not
judged here. The top's sessions time the partitions through their Liberty
views, so their figures are not the sign-off figures.

Bad inputs
----------

``make handoff-readback-cases HANDOFF_DIR=build/h3/handoff`` edits one file
of a linked copy of the hand-off per case, updates its md5 in the copy's
manifest, and runs the whole read-back (5 min for the three). Every case
was caught. The cases ran on an earlier write of the same views. Only
``README.txt`` and the manifest have changed since.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Read-back printed
   * - ``handoff_lef_size.sed``
     - LEF SIZE height 133.92 to 134.19 um
     - ``output_channel.gds: top cell spans (0,0;133.812,133.92), LEF SIZE gives (0,0;133.812,134.19)``
   * - ``handoff_sdc_missing_port.sed``
     - ``set_output_delay`` on ``vout_parity`` in the partition's ``func.sdc``
     - ``Warning 366: func.sdc line 19, port 'vout_parity' not found.``
   * - ``handoff_spef_missing_net.sed``
     - the partition's SS SPEF loses net ``_099_``
     - ``output_channel_SS.spef has no parasitics for 1 of its driven nets``

Not read or not checked
-----------------------

* ``README.txt`` is a document and is not read.
* The SDCs source ``/opt/signoff/sdc.tcl`` from the machine. It is not part
  of the hand-off, and the README states what a receiver must provide in
  its place.
* The SRAM cell is empty in both GDS files, because the kit has no layout
  for ``fakeram_256x128``. The SRAMs are counted by their placements only.
* No DRC or LVS was run on the hand-off. The assembled GDS is the file that
  run 19's sign-off judged (same SHA-256).
* The placements in the assembled GDS are checked against each other, the
  die and the LEF size, not against the top's DEF, which is not handed off.
  Supply pins (VDD, VSS) are checked by name only.
* The netlists are not linked flat in the read-back (``check-flat-timing``
  does that). The top's Liberty-based sessions and the flat run differ in
  the partition's timing.
* A query with ``-quiet`` in an SDC (``get_cells -quiet scan_lockup_*`` in
  the top's ``func`` and ``mbist``) prints nothing when it matches nothing,
  so the read-back cannot see it. It matched on run 19.
* The three SPEF files of each level are identical (one md5), because the
  kit has one set of extraction rules.
* The partition's Liberty views list VDD and VSS as plain inputs, and their
  area (8,799 um2) is the cells' area, not the outline. The read-back
  accepts exactly these two extra pins.

Run 20
------

``make handoff`` and ``make handoff-readback`` with the default folders
wrote and read the views of run 20 (top after its second ECO run, commit
40ae613; partition identical to run 15). The partition's views, both GDS
files (eight placements of ``output_channel``, 32 of ``fakeram_256x128``),
the netlists and every SDC by mode read back as before. The read-back
failed on the top's SPEF at all three corners::

    FAIL build/handoff/splitter_core/splitter_core_SS.spef has no parasitics for 4 of its driven nets, first wire8891/Y wire8896/Y wire8897/Y wire8907/Y
    HANDOFF READBACK FAIL

Those four clock buffers drive nothing. The tree stage's stray-register
move took every register off all four (its log names each move:
``u_bus_station_west/out_data[198]`` was the only load of ``wire8891``).
Extraction gives their nets nothing. The miss stands in
``signoff/pending``. The read-back cases were not run again on run 20.

Run 21
------

On release 1.0 (run 21), ``make handoff`` wrote 23 files and ``make
handoff-readback`` ended in HANDOFF READBACK PASS. Every view read back as
on run 20, and the top's SPEF now has parasitics for every driven net: the
tree stage removed the one clock buffer that its stray-register move left
without loads. The read-back cases were not run again on run 21.
