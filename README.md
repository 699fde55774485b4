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

![Top level after its ECO stage, run 21: eight partitions around the spine](runs/top_route.png)

## Status

Release 1.0 is commit 3cc9756, built as run 21 from a clean checkout with
an empty build folder (`runs/release_1_0.rst`). Both levels pass the
`signoff` command with the release bars (`signoff run --release`):

| Level | `make signoff` (with `--record`) | `signoff run --release` |
|---|---|---|
| `output_channel` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `splitter_core` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The design is not signed off, because two of the project's own checks
fail on that build. They stand in `signoff/pending` with their figures and
causes:

- `partition_budgets`: one port budget of the partition does not hold in
  its placement, setup at SS on `u_channel7/scan_out[3]` by -15.3 ps. That
  wire crosses the partition on M7 to its port and cannot be buffered
  there. Hold now holds in every placement (run 20: -31.3 ps).
- `flat_timing`: through the slow view the top reads up to 4.4 ps more
  setup slack than flat timing on the partitions' long `mbist_result_addr`
  outputs (2 ps allowed). Flat timing of those paths passes, and every
  other item of the flat run passes.

Every other own check passes on run 21, among them the BIST select timed
flat across both levels (`check-select-timing`, which failed by 140.7 ps
on run 20 before the select was registered at each partition pin), the
scan shift through all 36 chains and the BIST on the assembled final
netlists. Figures are in `runs/signoff.csv`. SRAM figures rest on the
SRAM's typical-only view with a 10% derate, and the top's figures on the
partition's timing views, so both are estimates. Flat timing of both
levels is the own check `check-flat-timing`.

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +50.9 ps, hold +3.8 ps, all modes and corners | run 21, sign-off |
| | top: setup +17.7 ps, hold +9.7 ps (FF), all modes and corners | run 21, sign-off |
| | flat, both levels: setup +17.7 ps, hold +3.8 ps at worst over every path, every register clocked; through the views at most 1.0 ps more hold slack at FF and 4.4 ps more setup slack at SS than flat (open) | run 21, own check `check-flat-timing` |
| Partition port budgets hold in all eight placements | not met: one setup miss at SS, -15.3 ps on `u_channel7/scan_out[3]`; hold met at FF (open) | run 21, own check `check-partition-budgets` |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload`, run 21 sign-off |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word; reports checked with one and with 32 corrupted bits on the RTL, and with none and one on the assembled final netlists | bench `bist_rerun`, `bist_fault`; own check `bist-netlist` (run 21) |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +447.6 ps, read data +466.5 ps | run 21, own check `check-sram-slack` |
| Partition utilization 52% | 51.8% routed | run 21, sign-off |
| Channels at most 12 um | 10.04 um | run 21, floorplan check |
| SLVT at most 25% of cells | partition 0.3% of 23,577 cells; top 2.0% of 15,577 | run 21, own check `check-slvt` |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.354% (VDD); top 1.401% (VDD) and 1.263% (VSS) with bumps 40 um apart | run 21, sign-off |
| Four scan chains per level within 10% | partition 843/844/844/844 flops; top 484/483/482/484 with lockup latches; all 36 chains flushed on the final netlists, every partition chain inside the top's netlist | run 21, `make scan-shift SCAN_STAGE_DB=6_final` |
| Port registers near the mean clock arrival | top port skew 22.3 ps (limit 42.1 ps for pix_clk, 50 ps for bus_clk); partition 22.7 ps | run 21, sign-off |
| Register clock-pin slew at most 60 ps (TT) | top 51.4 ps, partition 35.5 ps | run 21, sign-off |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6; top signals on M2 to M7, 0 DRC at both levels | run 21, sign-off |
| Partition about 23,000 cells | 21,971 synthesized, 23,577 placed with tree and hold buffers (taps not counted), `COEF_WIDTH` 14 | run 21, sign-off |

RTL freeze: the RTL was frozen at commit 0eb002b, and the outlines that
follow from it are derived in `doc/plan.rst` (section Outlines at RTL
freeze) and are a goal of both levels' locked limits: partition 133.812 x
133.92 um, die 577.476 x 330.48 um with 10.04 um channels. Two RTL changes
have been made since: commit 0ca978e moved the status stream's
`sts_ready` select into a module of its own, and commit 4ff292d registers
the BIST select at each partition pin. Neither changed an outline.

Closed:

- Specification, review table (R1 to R13, S1 to S5, H1 to H11), reference
  model and RTL; the top-level bench (12 runs) and a partition bench (6
  runs, with the BIST hold window and the compare boundary tested at both
  edges); coverage 100% at the partition and 99.5% of lines and 98.9% of
  branches at the top.
- Mutants at run 21: the top 30 of 30 and 18 of 20 control mutants; the
  partition 29 of 30 and 17 of 20 with its own bench, 26 of 30 and 16 of
  20 by the top bench alone (the release bar).
- Constraints in func, mbist and shift at both levels, with the BIST select
  timed in every mode; the flow of both levels to GDS with the top's ECO
  stage; sign-off of each level by the `signoff` command, with the release
  bars.
- The partition's timing views against its routed layout: exact to 0.0 ps
  for setup at SS and hold at FF at every pin (`check-partition-view`).
- Every register clocked and every endpoint constrained in the flat run of
  both levels in every mode.
- Scan shift through all 36 chains and BIST on the assembled final
  netlists; the hand-off views written and read back (`runs/handoff.rst`).

Open and weak points:

- `partition_budgets` and `flat_timing` fail (see Status). The planned
  fixes are a load on the partition's `scan_out` ports in its SDC that
  stands for the M7 wire over the partition, and stronger output drivers
  or output arcs written at the top's wire load.
- The top's repair reads the partitions' output budgets, and those read
  7 to 21 ps more pessimistic than `check-partition-budgets` on the same
  paths (a trial on run 20), so the flow over-repairs them; the cause is not
  traced. Input budgets are left to the views, because a check arc counts
  from the early clock at the pin. At the end of the ECO stage three
  outputs still missed their budgets in the flow's own figures at SS
  (`u_channel7/scan_out[3]` -39.5 ps, `u_channel6/scan_out[0]` -15.1 ps,
  `u_channel4/mbist_result_addr[9]` -10.7 ps), of which the flat check
  finds only the first (-15.3 ps).
- A raster whose DE runs to the last cycle of the line stores no reference
  width: the active-width measurement reads 0 and a single narrower line
  is not seen as a raster change (review H11, found by a probe run of the
  bench, not yet fixed). Top control mutant 110 (`de_again` stuck at 0)
  survives because the width checks cover it on every other raster; mutant
  111 (an encoder clock-gate enable) is power-only.
- A BIST run aborted 18 to 20 cycles after `mbist_en` rises, with no reset
  since the previous run, reports the previous run's failure addresses
  instead of 8'hFF (review H8, found before the select was registered and
  not probed since). Partition mutants 18 (reported equivalent by an ABC
  equivalence run on the matrix that is not committed), 90 and 100
  (encoder clock-gate enables, invisible at the ports on legal rasters)
  and 109 (a reset that only clears state within three cycles) survive the
  top bench; 6, 8 and 11 are caught only by the partition bench.
- The benches leave some cases open: the exit side of the BIST hold window
  can only be seen by the collar's assertion, the top's abort-boundary runs
  are placed from the model's own constant, a clear in the three cycles
  before an `mbist_en` fall is unspecified and not driven, and
  `mbist_result` goes unchecked for about 21 cycles after a rise that
  follows pending compares.
- The views' clock-to-output arcs are the late ones in the slow view and
  the early ones in the fast view, so hold at SS and setup at FF read
  through them are not exact. The flat check judges those cases.
- The ECO stage re-times its touched nets on global-route parasitics but
  cannot repair on them: repair_timing re-estimates every net from its
  source, so the second round repairs on extracted parasitics.
- Hold at the partition's SRAM inputs is 3.8 ps at FF. Capture with
  `test_mode` high and `scan_en` low is not a timed mode.
- `make doc-figures` reads the signoff helper's internal procedures for the
  clock means, so a later signoff release can stop it.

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
  decided something; `runs/release_1_0.rst` for release 1.0 (run 21).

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
| `make top-eco` | the top's ECO stage on its routed database, in three rounds (variants `eco1`, `eco2` and `eco`): grid via spacing, high-slew clock groups split and buffered (first round), slew, hold and setup repair (10 ps setup margin), a hold mend on the global-route estimate, reroute, fill, final report and GDS |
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
