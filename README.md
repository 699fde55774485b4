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

![Top level after its ECO stage, run 20: eight partitions around the spine](runs/top_route.png)

## Status

The design is not signed off. The figures in this section are those of run
20. Since then the RTL, the constraints and both flows have changed, and
run 21 rebuilds both levels from them as release 1.0:

- each partition registers the BIST select at its `mbist_en` pin, so every
  path of the select is one register to the next and is timed in every
  mode (the select is no longer held by case analysis at either level);
- the top's tree meets the partitions' budget reference register instead
  of their latest register, and the top's repair reads the partitions'
  output budgets in place of their views' clock-to-output arcs;
- the tree stage removes clock buffers that its stray-register move leaves
  without loads;
- the partition's port buffers are moved beside their pins after global
  placement.

A trial build of the partition with the first change (without the port
buffer move) passed every check of its `signoff run` except `record`,
whose figures had not been recorded for it.

On run 20 both levels pass the `signoff` command, but
four of the project's own checks fail, and they stand
in `signoff/pending` with their figures and causes:

- `select_timing`: the first cycle after a change of the BIST select misses
  setup by 140.7 ps at SS on 48 endpoints, through each partition's change
  detector into its SRAM chip-enable registers. Both levels hold the select
  by case analysis in every mode, so neither flow times that path.
- `partition_budgets`: hold at FF misses the partition's `-min 0` output
  budget on every switching video output (-19.8 ps at worst) and on BIST
  result outputs of some copies (-31.3 ps), because the top's registers
  are clocked later than the partitions' reference registers at FF; setup
  at SS misses the budget on the `scan_out` pins of three copies
  (-16.4 ps) and one BIST result pin (-11.5 ps). Flat timing on all those
  paths is met.
- `flat_timing`: at one partition pin the top's timing through the slow
  view reads 4.0 ps more setup slack than flat timing, against the 2 ps
  allowed. Every other item of the flat run passes.
- `handoff_readback`: four clock buffers of the top drive nothing (the tree
  stage's stray-register move took their registers away), so their nets have no parasitics
  and the read-back of the top's SPEF fails. Every other view read back.

Run 20 built both levels from the committed scripts: the partition from
synthesis to its views and the top from synthesis to routing with those of
commit e4a8461, and the top's two-round ECO stage with those of commit
40ae613; the partition came out identical to run 15. On that build the
partition's whole `signoff run` ended in SIGNOFF PASS (29 checks passed,
commit 044da5b) and the top's in SIGNOFF PASS (29 checks passed, commit
40ae613, recorded with `--record`) (`runs/hierarchy_closure_run20.rst`). Figures are in
`runs/signoff.csv`. SRAM figures rest on the SRAM's typical-only view with
10% derate, and top figures on the partition's timing views, so both are
estimates; flat timing of both levels is the own check `check-flat-timing`.

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +62.1 ps, hold +3.8 ps, all modes and corners | partition run 20 (= run 15), sign-off |
| | top: setup +14.6 ps, hold +8.5 ps (TT; +10.2 ps at FF), all modes and corners | top run 20 (ECO stage), sign-off |
| | flat, both levels: setup +29.9 ps, hold +3.8 ps at worst over every path, every register clocked; through the views at most 1.8 ps more hold slack at FF and 4.0 ps more setup slack at SS than flat | top run 20, own check `check-flat-timing` |
| Partition port budgets hold in all eight placements | not met: hold at FF down to -31.3 ps, setup at SS down to -16.4 ps (open) | top run 20, own check `check-partition-budgets` |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload`, both sign-off runs |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word; reports checked with one and with 32 corrupted bits on the RTL, and with none and one on the assembled final netlists | bench `bist_rerun`, `bist_fault`; own check `bist-netlist` (run 20) |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +412.7 ps, read data +456.8 ps | partition run 20, own check `check-sram-slack` |
| Partition utilization 52% | 51.8% routed | partition run 20, sign-off |
| Channels at most 12 um | 10.04 um | top floorplan check |
| SLVT at most 25% of cells | partition 0.3% of 23,607 cells; top 1.2% of 15,036 | own check `check-slvt`, run 20 |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.302%; top 1.39% on VDD and 1.24% on VSS with bumps 40 um apart | run 20, sign-off |
| Four scan chains per level within 10% | partition 843/844/843/844 flops; top 482 to 484 with lockup latches; all 36 chains flushed on the final netlists, every partition chain inside the top's netlist | `scan_report.tcl`, `make scan-shift SCAN_STAGE_DB=6_final` (run 20) |
| Port registers near the mean clock arrival | top port skew 37.0 ps (limit 42.1 ps for pix_clk, 50 ps for bus_clk); partition 31.1 ps | run 20, sign-off |
| Register clock-pin slew at most 60 ps (TT) | top 52.5 ps | top run 20, sign-off |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6; top signals on M2 to M7, 0 DRC at both levels | run 20, sign-off |
| Partition about 23,000 cells | 21,969 synthesized, 23,607 placed with tree and hold buffers (taps not counted), `COEF_WIDTH` 14 | partition run 20, sign-off |

RTL freeze: the RTL is frozen at commit 0eb002b, and the outlines that
follow from it are derived in `doc/plan.rst` (section Outlines at RTL
freeze) and are now a goal of both levels' locked limits: partition
133.812 x 133.92 um, die 577.476 x 330.48 um with 10.04 um channels. One
RTL change has been made since: commit 0ca978e moves the status stream's
`sts_ready` select into a module of its own (`runs/top_signoff_run19.rst`).

Closed:

- Specification, review table (R1 to R13, S1 to S5, H1 to H8), reference
  model and RTL; the top-level bench (12 runs) and a partition bench;
  coverage 100% at the partition and 99.5% of lines and 98.9% of branches
  at the top; mutants 30 of 30 and 20 of 20 at the top, and at the
  partition 26 of 30 and 16 of 20 by the top bench alone (the release bar),
  29 of 30 with the partition bench.
- Constraints in func, mbist and shift at both levels; the flow of both
  levels to GDS with the top's ECO stage; sign-off of each level by the
  `signoff` command.
- The partition's timing views against its routed layout: exact to 0.0 ps
  for setup at SS and hold at FF at every pin (`check-partition-view`).
- Every register clocked and every endpoint constrained in the flat run of
  both levels in every mode.
- Scan shift through all 36 chains and BIST on the assembled final
  netlists; the hand-off views written (`runs/handoff.rst`).

Open and weak points:

- `select_timing` and `partition_budgets` fail (see Status). The planned
  fixes are a register on the BIST select at each partition pin (an RTL
  change), and either hold buffering on the top's side of the partitions'
  outputs against their budget or a tree that clocks the top's registers
  with the partitions' at FF as at SS.
- The slow view's output arcs take the partition's own wire from its
  output buffer to the pin with no outside load, so against the top's load
  they read up to 4.0 ps optimistic at SS (`flat_timing` above).
- The views' clock-to-output arcs are the late ones in the slow view and
  the early ones in the fast view, so hold at SS and setup at FF read
  through them are not exact (up to 26.5 ps and 15.3 ps optimistic on the
  routed partition). The flat check judges those cases.
- The ECO stage re-times its touched nets on global-route parasitics but
  cannot repair on them: repair_timing re-estimates every net from its
  source, so the second round still repairs on extracted parasitics. In
  run 20 the first round already ended without a miss.
- Top run 20's stages from synthesis to routing ran with the flow SDC that
  gave the scan ports no budget; the ECO stage ran with the corrected one
  (commit 40ae613) and repaired the three scan input paths that sign-off
  had found. A clean `make` from that commit times the scan ports from
  synthesis on.
- A BIST run aborted 18 to 20 cycles after `mbist_en` rises, with no reset
  since the previous run, reports the previous run's failure addresses
  instead of 8'hFF (design review H8). Partition mutants 18 (reported
  equivalent by an ABC equivalence run on the matrix that is not committed), 90 and 100 (encoder clock-gate enables,
  invisible at the ports on legal rasters) and 109 (a reset that only
  clears state within three cycles) survive the top bench; 6, 8 and 11 are
  caught only by the partition bench.
- Hold at the partition's SRAM inputs is 3.8 ps at FF. Capture with
  `test_mode` high and `scan_en` low is not a timed mode.
- Release 1.0 (a clean `make signoff`, `signoff run --release` on both
  levels) has not been run.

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
  decided something.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with
its ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator and Icarus
Verilog. `.ci/run` checks that they are present.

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
| `make top-eco` | the top's ECO stage on its routed database, in two rounds (variants `eco1` and `eco`): grid via spacing, high-slew clock groups split and buffered (first round), slew, hold and setup repair (10 ps setup margin), reroute, fill, final report and GDS |
| `make signoff` | both levels from a clean checkout to GDS (the top through its ECO stage), `signoff run` on each, the own checks and the scan shift simulation on the final netlists |
| `make own-checks` | the project's own checks (`runs/own_checks.rst`): SLVT share, SRAM path slack, flat timing across both levels with the views compared against it, partition budgets in all eight placements, the views against the routed partition, the BIST select timed flat, four-state simulation of RTL and netlists, floorplan targets on the routed databases, BIST on the assembled final netlists |
| `make own-check-cases` | each own check on its bad input from `tests/cases`, which must make it fail |
| `make scan-shift SCAN_STAGE_DB=6_final` | flushes every chain of both levels on the final netlists |
| `make handoff`, `make handoff-readback` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC by mode of both levels into `build/handoff` with a manifest, and each view read back once |
| `make doc-tables` | the chain table of the test note, from the final chain lists |

`make test` runs, side by side: bench, coverage and mutants at both levels
(`signoff run --only lock,design,bench,coverage,mutants`), Verilator lint, the partition
flow through global placement with its checks and `signoff run --early` on
that database, and `signoff run --early` on the top's netlist with the
partitions as black boxes. It ends with the count of passed and failed
steps.

`build/` may be a link to a cache folder; every result under it is rebuilt
from the committed files.
