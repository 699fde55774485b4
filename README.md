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

![Top level after detailed placement, run 10: eight partitions (grey) around the spine, flops red, other cells blue](runs/top_place.png)

## Status

The partition `output_channel` is signed off: a whole run of the `signoff`
command on routed run 15 ended in SIGNOFF PASS (`runs/channel_route.rst`,
figures in `runs/signoff.csv`). The top `splitter_core` is routed but not
signed off: no whole sign-off run of the top has finished. Figures come from
the runs named in the last column (`runs/index.rst`). Partition run 15 was
built from commit 1e1eea2 and signed off on commit 20fbb9d; the bench
figures are from that sign-off run. SRAM figures rest on the SRAM's
typical-only view with 10% derate, and top figures on the partition's timing
views, so both are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +62.1 ps, hold +3.8 ps, extracted, all modes and corners | partition run 15, sign-off |
| | top: +17.3 ps at detailed placement (flow SDC, ideal clocks); routed run 11 -12.3 ps setup and -14.7 ps hold before the sts_ready fix and the ECO stage | top runs 14 and 11 (`top_final`, `top_clock_route`) |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload` |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word (bounds the BIST time, 2,584); reports checked with one and with 32 corrupted bits | bench `bist_rerun`, `bist_fault` |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +412.7 ps, read data +456.8 ps | partition run 15, final report |
| Partition utilization 52% | 51.8% routed | partition run 15, sign-off |
| Channels at most 12 um | 10.04 um | top floorplan check |
| SLVT at most 25% of cells | partition 74 cells (0.31%); top 0 at placement | partition run 13 record; own check `check-slvt` |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.302%; top not measured | partition run 15, sign-off |
| Four scan chains per level within 10% | partition 843/844/843/844 flops; top 476 to 478 with lockup latches | `scan_report.tcl` on placed databases |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6 with 0 DRC; top routed with M7 left free | partition run 15, top run 11 |
| Partition about 23,000 cells | 21,969 synthesized, 23,607 placed with tree and hold buffers (taps not counted), `COEF_WIDTH` 14 | partition run 15, sign-off |

Closed: the specification and review table, the reference model, the RTL
of both levels, the top-level bench (12 runs) and a partition-level bench
(6 runs), coverage (100% at the partition, 99.5% of lines and 98.9% of
branches at the top), mutants (27 of 30 and 17 of 20 at the partition; 28
of 30 at the top), constraints in func, mbist and shift at both levels, the
flow of both levels to GDS, scan stitching and its shift simulation on
placed netlists, and the partition's sign-off.

Open:

- The top is not signed off. Its last build (run 14, with the restructured
  `sts_ready` path and the signed-off partition's views) reached +17.3 ps
  at placement and -65.4 ps at global route, and was stopped in detailed
  routing (2 violations left at its 37th pass). The hold ECO stage
  (`make top-eco`) cleared every hold miss on a copy of run 11 but has not
  run on run 14. At global route, `sts_ready` into `u_status` missed hold
  because the tree put a long-wire buffer ahead of that clock leaf (82 ps
  late at FF). No whole sign-off run of the top has finished, so its static
  IR drop with the bump feed points is not measured either.
- Flat timing across both levels (`make check-flat-timing`), the four-state
  simulation and the scan shift simulation have run on placed netlists
  only, not on the final ones; flat hold at FF was -13.0 ps at the SRAM
  pins on the placed databases, before the partition's hold repair.
- The BIST select's own transition is timed in no mode; the design holds
  every SRAM disabled for 16 cycles after each change instead (assertion in
  the collar, tested by the partition bench).
- Hold at the partition's SRAM inputs is the smallest margin, 3.8 ps at FF.
- RTL freeze is not declared.

## Documents

- `doc/plan.rst`: the specification's design part, with floorplan, clocking
  and the derivation of sizes and margins.
- `doc/interface.rst`: every port and register of both levels, cycle by
  cycle.
- `doc/design_review.rst`: the review table and the test or run that covers
  each finding.
- `doc/integration.rst`: hand-off views, pins, power, scan chain order and
  the BIST result format.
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
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make function-channel`, `make function-top` | the same with coverage and mutants |
| `make ci-flow` | the partition through global placement, with its constraint, macro and supply checks and the floorplan check |
| `make early` | `signoff run --early` on both levels |
| `make channel-synth`, `channel-place`, `channel-abstract`, `top-synth`, `top-place`, ... | flow stages (`flow/Makefile.flow`) |
| `make top-eco` | the top's ECO stage on its routed database: grid via spacing, slew, hold and setup repair, reroute, fill, final report and GDS, in the flow variant `eco` |
| `make signoff` | both levels from a clean checkout to GDS (the top through its ECO stage), `signoff run` on each, the own checks and the scan shift simulation on the final netlists |
| `make own-checks` | the project's own checks: SLVT share, SRAM path slack, flat timing across both levels (each copy's SPEF, SS and FF, every mode), four-state simulation of RTL and netlists, floorplan targets on the routed databases |
| `make scan-shift SCAN_STAGE_DB=6_final` | flushes every chain of both levels on the final netlists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels into `build/handoff` |

`make test` runs, side by side: bench, coverage and mutants at both levels
(`signoff run --only lock,design,bench,coverage,mutants`), the partition
flow through global placement with its checks and `signoff run --early` on
that database, and `signoff run --early` on the top's netlist with the
partitions as black boxes. It ends with the count of passed and failed
steps.

`build/` may be a link to a cache folder; every result under it is rebuilt
from the committed files.
