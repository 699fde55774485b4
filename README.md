# Down-converting core of an HDMI 2.1 splitter

This block takes one decoded HDMI 2.1 stream (one 30-bit 4:4:4 pixel per
cycle at 1.188 GHz) and drives eight outputs, each converted for its own
sink: colour matrix, chroma filtering to 4:2:2 or 4:2:0, dither to 8 bits
and TMDS encoding with scrambling, or FRL bypass. Each output is one copy of
the hardened partition `output_channel` (four 256x128 SRAMs), placed eight
times under the top level `splitter_core`, which captures the input, tracks
the raster, parses configuration packets, runs a shared March C- BIST of all
32 SRAMs, returns status and carries the DRAM controller's 288-bit bus across
the die on its own clock. It is built in ASAP7 with OpenROAD-flow-scripts.

![Top level after its ECO stage, run 25 (release 1.2): eight partitions around the spine](runs/top_route.png)

## Status

Release 1.2 is run 25 (`runs/release_1_2.rst`), built from a clean
checkout with an empty build folder: the layouts of both levels from
commit 3915ade, the partition's sign-off at commit 66745ee and the top's at
a19a718. The commits between 3915ade and 66745ee changed the bench, the
model, the SRAM model, the documents and the CI suite, and those up to
a19a718 the documents, the pending list and the floorplan check, none of
which is an input of a layout stage. Release 1.2 mends five RTL faults of release 1.1
(review H21 to H25), derates the SRAM's setup and hold checks by 10% as its
arcs are (H26), gives the partition the top's bench runs (H27) and its slew
repair a 20% margin (H28). Each RTL fault has a run that fails on release
1.1's RTL (commit 389fd47) and passes now.

Both levels' whole `signoff` runs ended in SIGNOFF PASS on run 25,
recorded with `--record` in `runs/signoff.csv`. The top's first whole run
failed only `levels`, because it read the partition's release run, which
had been written after the partition's sign-off run; with that folder moved
out of the sign-off folder the whole run was repeated and passed. Of the
ten own checks of `make own-checks` eight pass on run 25, and two fail and
stand in `signoff/pending`: `check-flat-timing` reads 2.05 ps more hold
slack through the views than flat at FF on two partition outputs (limit
2 ps, flat hold there +67.9 ps), and `check-four-state-netlist` shows
unknown lane bits in six words of its new reset run on the netlists, with
every valid, DE and sync bit known. The scan shift of all 36 chains passes.
The release bars are not met: the partition's `signoff run --release`
fails only `mutants` (25 of 30 caught by the top-level bench, at least
85%), which the pending row `release_mutants` holds as a limit of the
command's release rule, and the top's release run was not made. So
release 1.2 is signed off by the `signoff` command at both levels, but not
at the release bars and not by every own check.

Release 1.1 (commit 8d19817, run 24, `runs/release_1_1.rst`) and release
1.0 (commit 3cc9756, run 21, `runs/release_1_0.rst`) came before it.

The figures below are release 1.2's (run 25). SRAM figures rest on the
SRAM's typical-only view with a 10% derate on its arcs and checks, and the
top's figures on the partition's timing views, so both are estimates. Flat
timing of both levels is the own check `check-flat-timing`.

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +63.2 ps, hold +3.2 ps (FF, shift, `scan_in[0]`); functional hold +3.9 ps at the SRAM pins against the derated 55 ps hold time | run 25, sign-off |
| | top: setup +15.1 ps (SS, `u_mbist/taken_last` to `u_status/sts_data[0]`), hold +10.1 ps (FF, `rx_data[24]` into `u_capture`), all modes and corners | run 25, sign-off |
| | flat, both levels: setup +15.1 ps, hold +3.9 ps (FF, the partition's SRAM pins) at worst over every path and mode, every register clocked (PASS); through the views at most -2.5 ps more setup slack at SS than flat (PASS) and 2.05 ps more hold slack at FF (FAIL, limit 2 ps, at `u_channel7/vout_data[20]`, whose flat hold is +67.9 ps) | run 25, own check `check-flat-timing` |
| Partition port budgets hold in all eight placements | met in func, mbist and shift: worst setup margin 19.5 ps at SS (`u_channel5/vout_data[23]`), worst hold margin 13.7 ps at FF (`u_channel4/vout_data[28]`), scan pins judged in shift (PASS) | run 25, own check `check-partition-budgets` |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload`, run 25 sign-off |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word; reports checked on the RTL for one and 32 corrupted bits and for falls 2,577 to 2,580 cycles after the rise, and with none and one corrupted bit on the assembled final netlists (0 of 32 words differ, first word after 2,596 edges) | bench `bist_rerun`, `bist_fault`, `bist_abort_late`; own check `bist-netlist` (run 25) |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +425.3 ps, read data +451.0 ps | run 25, own check `check-sram-slack` |
| Partition utilization 52% | 52.1% routed | run 25, sign-off |
| Channels at most 12 um | 10.04 um | run 25, floorplan check |
| SLVT at most 25% of cells | partition 0.3% of 24,236 cells; top 0.9% of 15,622 | run 25, own check `check-slvt` |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.264% (VDD) and 0.217% (VSS); top 1.406% (VDD) and 1.252% (VSS) with bumps 40 um apart | run 25, sign-off |
| Four scan chains per level within 10% | partition 844/844/844/845 flops; top 484/483/482/484 with lockup latches; all 36 chains flushed on the final netlists, every partition chain inside the top's netlist | run 25, `make scan-shift SCAN_STAGE_DB=6_final` |
| Port registers near the mean clock arrival | at SS: top port skew 18.2 ps for pix_clk (limit 42.1 ps), 20.5 ps for bus_clk (limit 50 ps); partition 12.8 ps | run 25, sign-off |
| Register clock-pin slew at most 60 ps (TT) | top 38.4 ps, partition 44.0 ps | run 25, sign-off |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6; top signals on M2 to M7, 0 DRC at both levels | run 25, sign-off |
| Partition about 23,000 cells | 22,043 synthesized, 24,236 placed with tree and hold buffers, `COEF_WIDTH` 14; top 15,622 placed | run 25, sign-off |

RTL freeze: the RTL was frozen at commit 0eb002b, and the outlines that
follow from it are derived in `doc/plan.rst` (section Outlines at RTL
freeze) and are a goal of both levels' locked limits: partition 133.812 x
133.92 um, die 577.476 x 330.48 um with 10.04 um channels. RTL changes since
then, none of which changed an outline, were each asked for by a failing
sign-off report or bench run: commit 0ca978e moved the status stream's
`sts_ready` select into a module of its own, commit 4ff292d registers the
BIST select at each partition pin, commit bc8cd06 fixes the raster tracker
(a DE run to the end of its line) and the BIST controller (no earlier run's
address after an abort), and commit d6c7b63 mends the 4:2:0 partner, the
raster reference in a frame start cycle, the BIST abort in the first settle
cycles and the partition's read timing after a reset (review H21, H22, H23
and H25). Commit c5b3b13 adds a simulation-only assertion to the BIST
controller.

Closed:

- Specification, review table (R1 to R13, S1 to S5, H1 to H28, P1 to P9),
  reference model and RTL. The specification states the raster bounds
  (line period 16 to 8,191 cycles, at most 8,191 lines), that 4:2:0 active
  lines follow one another, when each event is raised and each change of
  raster counts as sampled, the measurement items, the status latency, the
  abort bound of 2,580 cycles and the SRAM re-read bound with the rasters
  on which it holds.
- The top-level bench (12 entries, several runs chained in some) and a
  partition bench (6 runs), both passing in `make test` on this commit with
  coverage and mutants. Both levels list the same twelve entries. The runs
  `frame420_no_blanking`, `raster_de_at_frame_start`, `bist_abort_late` and
  `raster_reread`, and the four-state check's reset run, each fail on
  release 1.1's RTL or SRAM model. `make bench-reread-case` shows the SRAM
  model's re-read check failing on a bad RTL copy.
- Mutants outside a release: partition 29 of 30 and 18 of 20 (with the
  partition bench), top 30 of 30 and 20 of 20 (`make test` on commit
  cb0944c).
- Constraints in func, mbist, shift and capture at both levels, the SRAM's
  arcs and its setup and hold checks derated by 10%. Scan ports have their
  budgets at the tester's clock in shift and capture and a bound of one
  tester period in func and mbist; the paths from the partitions' BIST
  results have two periods of setup, backed by an assertion in the BIST
  controller.
- Every pin on the specification's side, held by the floorplan check.
- The flow of both levels to GDS; sign-off of each level by the `signoff`
  command on release 1.2 (run 25). SIGNOFF PASS at both, the top's on its second whole run. `check-partition-budgets`, `check-sram-slack`, `check-partition-view`, `check-select-timing`, `check-slvt`, `check-four-state` (RTL, both runs), `check-floorplan-routed` and `bist-netlist` pass on run 25, and the scan shift passes. The floorplan check first failed on the top's `pin_alignment`, since it traced a `tx` pin through at most four buffers and the ECO leaves longer chains of hold buffers there; traced through up to 16 (commit a19a718) every pin stands over or under its partition pin.

Open and weak points:

- Release bars: the partition's `signoff run --release` on run 25 failed
  only `mutants` (25 of 30 caught by the top-level bench, at least 85%).
  Survivors 6, 8 and 24 cannot change an output of the top, 11 was not
  shown at the top by any run, and 18 was reported equivalent by an ABC
  run that is not committed. The partition bench catches 6, 8, 11 and 24,
  but a release counts only the design's own bench, which for the
  partition is the top bench. This stands as a 'tool:' row in
  `signoff/pending` (`release_mutants`), with the partition's mutant run
  outside a release (29 of 30) as the check that stands in. The top's release run was not made on release 1.2; its `levels` check reads the partition's release run and would fail on it.
- The scrambling is the project's own scheme (interface specification,
  TMDS encoding). Public descriptions of HDMI 2.0 scrambling cover control
  periods too, so an HDMI 2.0 sink may not descramble these outputs.
- The partition's thinnest margins are hold at FF: +3.2 ps on a scan input
  in shift and +3.9 ps at the SRAM pins against the derated 55 ps.
- Two own checks fail on run 25 (`signoff/pending`): `check-flat-timing`, where the views read 2.05 ps more hold slack than flat at FF at `u_channel7/vout_data[20]` and `[28]` (limit 2 ps; flat hold there is +67.9 and +66.4 ps), probably from the view's lumped load next to the hold buffers that the ECO put at those pins, not traced; and `check-four-state-netlist`, whose reset run shows unknown lane 0 bits in one word each of `tx0`, `tx3` and `tx6` and in five of `tx5` on the netlists, with `tx*_valid`, DE and syncs known and the same run passing on the RTL, not traced (gate-level X pessimism is not ruled out). `make own-check-cases` was not run on run 25.
- One budget, one figure holds for setup; on release 1.1's build the five
  worst hold outputs read 0.6 to 1.3 ps apart between the flow and the
  check, because the check counts output margins at the partition's driver
  beside the pin and the view drives the top's wire as a lumped load. Not
  measured again on run 25.
- The top keeps more hold buffers than hold needs (release 1.1: 2,700, 160
  of them needed one by one, `make top-hold-need`). The optional trim round
  (`make top-eco-trim`) broke the slew at two partition clock pins on run
  22 and is not in the release flow (H19). The tree stage's hold repair
  stalls on the pixel reset synchronizer's scan input (H20).
- The partition's views carry no arc for `scan_en`, since they are written
  with it held at 0, so the top's capture run times `scan_en` only to the
  partition pins; the flat check and the partition's own capture run time
  the rest.
- In `capture` the BIST select registers are timed with either value,
  because they are scan cells; the patterns must load them with 0, which
  no check verifies.
- The benches leave some cases open: the exit side of the BIST hold window
  can only be seen by the collar's assertion, the top's abort-boundary runs
  are placed from the model's own constant, a clear in the three cycles
  before an `mbist_en` fall is unspecified and not driven, and
  `mbist_result` goes unchecked for about 21 cycles after a rise that
  follows pending compares. The raster-change probe covers one narrower
  line that ends early, not one that starts late. The four-state reset run
  applies its first pulse at power-up and the later ones in traffic. The
  4:2:0 word cycles between a reset and the first DE rise are unspecified,
  so no two-state run checks them.
- The views' clock-to-output arcs are the late ones in the slow view and
  the early ones in the fast view, so hold at SS and setup at FF read
  through them are not exact. The flat check judges those cases.
- The flow's final report of the partition printed a slew slack of the
  slow corner only, 15.2 ps, on the build whose FF slew failed sign-off
  (`runs/release_1_2.rst`); the flow's reports are not used for sign-off.

## Documents

- `doc/plan.rst`: the specification's design part, with floorplan, clocking
  and the derivation of sizes and margins.
- `doc/interface.rst`: every port and register of both levels, cycle by
  cycle.
- `doc/design_review.rst`: the review table and the test or run that covers
  each finding.
- `doc/integration.rst`: outlines, pins, supply bumps, drop, power, clock
  arrival at the partition pins and the timing views.
- `doc/test_note.rst`: the 36 scan chains and the BIST result format, for
  the test engineer.
- `runs/index.rst`: the table of runs, with a record of each run that
  decided something; `runs/release_1_0.rst` for release 1.0 (run 21),
  `runs/release_1_1.rst` for the changes of release 1.1 and their trial
  (run 22), and `runs/release_1_2.rst` for release 1.2 (run 25).

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and Icarus
Verilog, and SymbiYosys with Yices for the proof. `.ci/run` checks that
they are present.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI suite (below); the test command that `.ci/run` calls |
| `make sim` | the top-level bench in Verilator outside sign-off, every run |
| `make lint` | Verilator lint (`-Wall`) of the RTL of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make function-channel`, `make function-top` | the same with coverage and mutants |
| `make ci-flow` | the partition through global placement, with its constraint, macro and supply checks and the floorplan check |
| `make early` | `signoff run --early` on both levels |
| `make channel-synth`, `channel-place`, `channel-abstract`, `top-synth`, `top-place`, ... | flow stages (`flow/Makefile.flow`) |
| `make top-eco` | the top's ECO stage on its routed database, in four rounds (variants `eco1`, `eco2`, `eco3` and `eco`): grid via spacing, high-slew clock groups split and buffered (first round), a buffer at each bus station input below 20 ps of hold (last round), slew, hold and setup repair (10 ps setup margin), a hold mend on the global-route estimate, reroute, fill, final report and GDS |
| `make signoff` | both levels from a clean checkout to GDS (the top through its ECO stage), `signoff run` on each (the partition's beside the top's flow; `SIGNOFF_FLAGS=--record` for a release), the own checks and the scan shift simulation on the final netlists |
| `make release-check` | `signoff run --release` on both levels side by side, each into its own folder |
| `make own-checks` | the project's own checks (`runs/own_checks.rst`): SLVT share, SRAM path slack, flat timing across both levels with the views compared against it, partition budgets in all eight placements, the views against the routed partition, the BIST select timed flat, four-state simulation of RTL and netlists, floorplan targets on the routed databases, BIST on the assembled final netlists |
| `make own-check-cases` | each own check on its bad input from `tests/cases`, which must make it fail |
| `make scan-shift SCAN_STAGE_DB=6_final` | flushes every chain of both levels on the final netlists |
| `make handoff`, `make handoff-readback` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC by mode of both levels into `build/handoff` with a manifest, and each view read back once |
| `make doc-tables` | the chain table of the test note, from the final chain lists |
| `PIN_DB=... PIN_LEVEL=top openroad -exit doc/tools/pin_ranges.tcl` | the pin spans and counts by group of a routed database (`PIN_LEVEL=partition` for the partition), for the pin tables of the integration notes |
| `make doc-figures` | the clock arrival, power, drop and timing figures of the integration notes, from both sign-off runs and one openroad session per corner, with the clock means from the signoff helper's `mean_clock_arrival` |
| `make top-budget-report` | the flow's view of the partition budgets on the final top (budget arcs in place of the views), one session a corner with the sign-off's parasitics, to be set beside `check-partition-budgets` |
| `make channel-driver-latency` | the partition's budget reference latency behind the top's pin driver cell, one sta session a corner (part of `channel-views`; the top's repair counts its budgets from it) |
| `make top-cell-kinds` | the top's placed cells by kind (synthesized logic, scan flops, lockups, tree, port buffers, design repair, setup repair, hold buffers) in each stage's database |
| `make top-hold-need` | each hold buffer of the final top with the hold slack through it at FF against its own delay, under the flow's SDC with the budgets in place |
| `make top-eco-trim` | one more ECO round on the final top into the variant `trim`, which first removes the hold buffers that hold does not need (not part of the release flow) |
| `make capture-paths` | the partition's worst capture slack on the paths that `test_mode` opens (SRAM bypass, registers behind the open clock gates, `scan_en`) |
| `make formal-de-again`, `make formal-de-again-cases` | k-induction proof that top control mutant 110 changes no output of the raster tracker on rasters that keep the rules, and the case that must fail it |
| `make bist-results-case` | the top bench with a BIST result bit flipped in the report, which the controller's assertion must stop |
| `make bench-reread-case` | the top bench on a copy of the RTL that reads each line buffer word twice in its slot, which the SRAM model's re-read check must stop (run in CI) |
| `make top-floorplan-cases` | the top's floorplan check on its placed database with each case of `tests/cases/top_floorplan_*` (run by `make own-check-cases`) |

`make test` runs, side by side: bench, coverage and mutants at both levels
(`signoff run --only lock,design,bench,coverage,mutants`), Verilator lint
and the SRAM model's re-read case,
the proof on the raster tracker and its case, the partition
flow through global placement with its checks and `signoff run --early` on
that database, and `signoff run --early` on the top's netlist with the
partitions as black boxes. It ends with the count of passed and failed
steps.

`build/` may be a link to a cache folder; every result under it is rebuilt
from the committed files.
