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

![Top level after its ECO stage, run 24 (release 1.1): eight partitions around the spine](runs/top_route.png)

## Status

Release 1.1 is commit 8d19817, run 24 (`runs/release_1_1.rst`), built from
a clean checkout with an empty build folder. Its stages ran at the commits
that the record names: the partition at 168f60e, the top through routing at
1bccd10, the first three ECO rounds at 4918a29 and the fourth round and
everything after it at 8d19817. The commits between them changed no input
of a stage that had already run, but for the ECO script, whose later
changes (the fourth round's station mend and the optional hold trim) act
only where their variables are set, which rounds 1 to 3 do not set.
Both levels' whole `signoff` runs ended in
SIGNOFF PASS, recorded with `--record` in `runs/signoff.csv`, and every own
check of `make own-checks`, the scan shift and the hand-off read-back passed
on them (`runs/release_1_1.rst`). `make doc-figures` failed on this build
until commit dd100e5 fixed it, and then ran on the same build. The release bars (`make release-check`) were
not all met: the partition's `signoff run --release` failed `mutants`, as
the top-level bench caught 25 of the 30 drawn mutants (83.3%, at least
85%), and the top's release run failed only `levels` for that reason. So
release 1.1 is signed off by the `signoff` command at both levels, but not
at the release bars, and the pending row `release_mutants` says what is
missing.

Release 1.1 puts every scan pin on the west edge, times the scan ports at
the tester's clock only, adds the mode `capture` at both levels, writes the
partition's views at the clock slew that the top promises, counts the top's
partition budgets from the input of each clock pin's driver, fixes the RTL
faults of review H8 and H11, and has a four-round ECO stage. Release 1.0
(commit 3cc9756, run 21, `runs/release_1_0.rst`) is the release before it.

The figures below are release 1.1's (run 24). SRAM figures rest on the
SRAM's typical-only view with a 10% derate, and the top's figures on the
partition's timing views, so both are estimates. Flat timing of both levels
is the own check `check-flat-timing`. Release 1.0's figures stand in
`runs/release_1_0.rst` (top: setup +17.7 ps, hold +9.7 ps).

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +50.9 ps, hold +3.8 ps, all modes and corners | run 24, sign-off |
| | top: setup +14.1 ps, hold +5.1 ps (FF, `fb_in_data[141]`), all modes and corners | run 24, sign-off |
| | flat, both levels: setup +14.1 ps, hold +3.8 ps at worst over every path and mode, every register clocked; through the views at most -2.3 ps more setup slack at SS and 0.8 ps more hold slack at FF than flat (PASS) | run 24, own check `check-flat-timing` |
| Partition port budgets hold in all eight placements | met in func, mbist and shift: worst setup margin 31.4 ps at SS (`u_channel1/vout_data[26]`), worst hold margin 12.3 ps at FF (`u_channel2/mbist_result_addr[2]`), scan pins judged in shift (PASS) | run 24, own check `check-partition-budgets` |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload`, run 24 sign-off |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word; reports checked with one and with 32 corrupted bits on the RTL, and with none and one on the assembled final netlists (0 of 32 words differ) | bench `bist_rerun`, `bist_fault`; own check `bist-netlist` (run 24) |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +447.6 ps, read data +466.5 ps | run 24, own check `check-sram-slack` |
| Partition utilization 52% | 51.8% routed | run 24, sign-off |
| Channels at most 12 um | 10.04 um | run 24, floorplan check |
| SLVT at most 25% of cells | partition 0.3% of 23,577 cells; top 0.9% of 15,265 | run 24, own check `check-slvt` |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.354% (VDD); top 1.401% (VDD) and 1.248% (VSS) with bumps 40 um apart | run 24, sign-off |
| Four scan chains per level within 10% | partition 843/844/844/844 flops; top 484/483/482/484 with lockup latches; all 36 chains flushed on the final netlists, every partition chain inside the top's netlist | run 24, `make scan-shift SCAN_STAGE_DB=6_final` |
| Port registers near the mean clock arrival | at SS: top port skew 19.7 ps for pix_clk (limit 42.1 ps), 15.6 ps for bus_clk (limit 50 ps); partition 10.1 ps | run 24, sign-off |
| Register clock-pin slew at most 60 ps (TT) | top 39.5 ps, partition 35.5 ps; partition clock pins 20.7, 15.4 and 12.8 ps at SS, TT and FF against the views' 24, 18 and 15 ps | run 24, sign-off |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6; top signals on M2 to M7, 0 DRC at both levels | run 24, sign-off |
| Partition about 23,000 cells | 21,971 synthesized, 23,577 placed with tree and hold buffers (taps not counted), `COEF_WIDTH` 14; top 15,265 placed | run 24, sign-off |

RTL freeze: the RTL was frozen at commit 0eb002b, and the outlines that
follow from it are derived in `doc/plan.rst` (section Outlines at RTL
freeze) and are a goal of both levels' locked limits: partition 133.812 x
133.92 um, die 577.476 x 330.48 um with 10.04 um channels. Three RTL changes
have been made since, none of which changed an outline: commit 0ca978e
moved the status stream's `sts_ready` select into a module of its own,
commit 4ff292d registers the BIST select at each partition pin, and commit
bc8cd06 fixes the raster tracker (a DE run to the end of its line) and the
BIST controller (no earlier run's address after an abort), each asked for
by a failing bench run. Commit c5b3b13 adds a simulation-only assertion to
the BIST controller.

Closed:

- Specification, review table (R1 to R13, S1 to S5, H1 to H20, P1 to P9),
  reference model and RTL; the top-level bench (12 runs, among them
  `raster_full_de` and `bist_abort_early`, which failed before the RTL
  fixes of H11 and H8) and a partition bench (6 runs), both passing in
  `make test` on this commit with coverage and mutants.
- Top control mutants: 18 of 20 caught. Mutant 110 (`de_again` stuck at 0)
  is proven equivalent on every raster that keeps the rules (`make
  formal-de-again`, with two assumptions on the inputs); mutant 111 is an
  encoder clock-gate enable, power-only.
- Constraints in func, mbist, shift and capture at both levels. Scan ports
  have their budgets at the tester's clock in shift and capture and a
  bound of one tester period in func and mbist; the paths from the
  partitions' BIST results have two periods of setup, backed by an
  assertion in the BIST controller.
- Every pin on the specification's side: inputs, scan, test, clocks and
  resets west, status and bus output east, each `tx` group at its
  partition's edge; the floorplan check holds these sides and fails on
  release 1.0's placement (case `top_floorplan_scan_over_partitions`).
- The partition's views written at the clock slew that the top promises at
  the partition's clock pin (H9); the flow's budget arcs no longer derated
  twice (H15).
- One budget, one figure: the flow counts each partition's budget
  reference from its clock pin driver's input, with the latency measured
  behind that driver cell, because the view's lumped clock pin had put the
  reference 4.4 ps late (traced stage by stage on run 22). On run 22's
  layout the flow's five worst outputs then read 35.9 to 36.9 ps against
  the check's 36.0 ps at the worst, and the reference 675.5 ps against
  675.7 ps in flat timing (`runs/release_1_1.rst`). On release 1.1's build
  the flow and the check read the five worst setup outputs
  (`u_channel1/vout_data`) within 0.1 ps of each other: 31.4 to 32.5 ps
  against 31.4 to 32.4 ps.
- The flow of both levels to GDS; sign-off of each level by the `signoff`
  command on release 1.1 (run 24), SIGNOFF PASS at both; `check-flat-timing`
  and `check-partition-budgets` pass on it in every mode they judge, and
  their pending rows are gone.

Open and weak points:

- Release bars: the partition's `signoff run --release` fails `mutants`
  (25 of 30 caught by the top-level bench, at least 85%), and with it the
  top's `levels`. Survivors 6, 8, 11 and 24 are caught by the partition
  bench, 18 by neither. Release 1.0's release run met this bar; the top
  bench's runs were reshaped since (commit 0dca363). A top-bench run that
  resets after a failing BIST and checks the result is the next step
  (`signoff/pending`, row `release_mutants`).
- `make own-check-cases` on release 1.1's build had not finished when this
  record was written: twelve cases were caught, and the partition
  budget, select-timing and top floorplan cases were still running (`runs/release_1_1.rst`). The hand-off read-back's
  three cases were each caught.
- One budget, one figure holds for setup, not for hold: on release 1.1's
  build the five worst hold outputs (the five worst budget paths) read
  11.1 to 14.4 ps in the flow and 12.3 to 15.2 ps in the check, with equal
  references, 0.6 to 1.3 ps apart, so three of them miss the 1 ps aim. The
  check counts output margins at the partition's driver beside the pin,
  which leaves out the partition's own wire to the pin (0.7 ps on
  `mbist_result_addr[2]` at FF), and the view drives the top's wire as a
  lumped load; the rest is not traced.
- The top keeps more hold buffers than hold needs. On run 22, 2,370 of
  2,547 hold buffers each passed the test that hold without them stays
  above 5 ps. An optional trim round (`make top-eco-trim`) left 1,002 on
  run 22's top with slack passing at sign-off, but electrical failed on two
  partition clock pins (101 ps of slew), not traced; the trim is not in the
  release flow (H19). On release 1.1's final top the same test finds
  2,700 hold buffers, 160 of them needed one by one and 2,540 not
  (`make top-hold-need`).
- Each ECO round moved a hold miss from one bus station input to another
  (-0.5, -7.1 and -9.6 ps after rounds 1 to 3 on run 24), as the router
  rerouted the stations' clock leaves; the fourth round buffers every
  station input below 20 ps first. The tree stage's hold repair stalls on
  the pixel reset synchronizer's scan input (H20), and its leaf buffer sits
  at the end of a 155 ps-slew wire.
- The partition's views carry no arc for `scan_en`, since they are written
  with it held at 0, so the top's capture run times `scan_en` only to the
  partition pins; the flat check and the partition's own capture run time
  the rest.
- In `capture` the BIST select registers are timed with either value,
  because they are scan cells; the patterns must load them with 0, which
  no check verifies.
- Partition mutants 18 (reported equivalent by an ABC equivalence run on
  the matrix that is not committed), 90 and 100 (encoder clock-gate
  enables) and 109 (a reset that only clears state within three cycles)
  survive the top bench; 6, 8 and 11 are caught only by the partition
  bench.
- The benches leave some cases open: the exit side of the BIST hold window
  can only be seen by the collar's assertion, the top's abort-boundary runs
  are placed from the model's own constant, a clear in the three cycles
  before an `mbist_en` fall is unspecified and not driven, and
  `mbist_result` goes unchecked for about 21 cycles after a rise that
  follows pending compares. The raster-change probe covers one narrower
  line that ends early, not one that starts late.
- The views' clock-to-output arcs are the late ones in the slow view and
  the early ones in the fast view, so hold at SS and setup at FF read
  through them are not exact. The flat check judges those cases.
- Hold at the partition's SRAM inputs is 3.8 ps at FF, the thinnest margin
  of the design.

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
  decided something; `runs/release_1_0.rst` for release 1.0 (run 21) and
  `runs/release_1_1.rst` for the changes of release 1.1 and their trial
  (run 22).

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
| `make top-floorplan-cases` | the top's floorplan check on its placed database with each case of `tests/cases/top_floorplan_*` (run by `make own-check-cases`) |

`make test` runs, side by side: bench, coverage and mutants at both levels
(`signoff run --only lock,design,bench,coverage,mutants`), Verilator lint,
the proof on the raster tracker and its case, the partition
flow through global placement with its checks and `signoff run --early` on
that database, and `signoff run --early` on the top's netlist with the
partitions as black boxes. It ends with the count of passed and failed
steps.

`build/` may be a link to a cache folder; every result under it is rebuilt
from the committed files.
