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

![Top level after detailed placement, run 19: eight partitions (grey) around the spine, flops red, other cells blue](runs/top_place.png)

## Status

Both levels are signed off. The partition `output_channel` passed a whole
run of the `signoff` command on routed run 15, first on commit 20fbb9d and
last on commit 0ca978e (`runs/channel_route.rst`). The top `splitter_core`
passed a whole run (SIGNOFF PASS, 30 checks passed) on routed run 19, built end to end from
the committed scripts of commit 82e2fc9 through its two-round ECO stage,
with the configuration of the commit that records it
(`runs/top_signoff_run19.rst`). Figures are in `runs/signoff.csv` and come
from the runs named in the last column (`runs/index.rst`). SRAM figures
rest on the SRAM's typical-only view with 10% derate, and top figures on
the partition's timing views, so both are estimates.

RTL freeze: the RTL is frozen at commit 0eb002b, and the outlines that
follow from it are derived in `doc/plan.rst` (section Outlines at RTL
freeze): partition core 131.652 x 131.76 um (51.8% routed against 52%),
die 577.476 x 330.48 um with 10.04 um channels. A later RTL change needs a
reason from a report, a review or a failing test. One has been made since:
commit 0ca978e moves the status stream's `sts_ready` select into a module
of its own, because run 17's sign-off report showed seven cells behind the
port where the function needs one select (`runs/top_signoff_run19.rst`).

| Target (specification) | Measured | Run |
|---|---|---|
| Pixel clock 841.7 ps, SS with 5% OCV and 3% setup uncertainty, hold also at FF, every mode | partition: setup +62.1 ps, hold +3.8 ps, all modes and corners | partition run 15, sign-off |
| | top: setup +11.8 ps, hold +9.2 ps, all modes and corners | top run 19 (ECO stage), sign-off |
| One pixel per cycle on every output | 1.000 pixels per active input pixel, lowest of the eight outputs | bench `workload`, both sign-off runs |
| Latency at most one line plus 28 cycles, identical on every output and mode | 26 cycles beyond the line on every output, format and run; spread 0 | every latency run of the bench |
| BIST of all 32 SRAMs in under 3,000 cycles, report on the status stream | 2,597 cycles from `mbist_en` to the first report word (bounds the BIST time, 2,584); reports checked with one and with 32 corrupted bits | bench `bist_rerun`, `bist_fault` |
| Functional SRAM paths at least 40 ps of setup slack | into the pins +412.7 ps, read data +456.8 ps | partition run 15, final report |
| Partition utilization 52% | 51.8% routed | partition run 15, sign-off |
| Channels at most 12 um | 10.04 um | top floorplan check |
| SLVT at most 25% of cells | partition 0.3% of 23,607 cells; top 0.8% of 14,268 | own check `check-slvt` on the final databases (partition run 15, top run 19) |
| Static IR drop 0.5% in the partition, 1.5% in the top | partition 0.302%; top 1.39% on VDD and 1.24% on VSS with bumps 40 um apart | partition run 15, top run 19, sign-off |
| Four scan chains per level within 10% | partition 843/844/843/844 flops; top 483 to 484 (run 19) with lockup latches; every chain of both levels flushed on the final netlists | `scan_report.tcl`, `make scan-shift SCAN_STAGE_DB=6_final` |
| Port registers near the mean clock arrival | top port skew 15.1 ps (limit 42.1 ps for pix_clk, 50 ps for bus_clk); partition 31.1 ps | top run 19 and partition run 15, sign-off |
| Register clock-pin slew at most 60 ps (TT) | top 52.8 ps | top run 19, sign-off |
| Layers: partition M1 to M6; top signals to M7, M8/M9 power | partition routed on M2 to M6; top signals on M2 to M7 (run 19: no net above M7), 0 DRC at both levels | sign-off runs |
| Partition about 23,000 cells | 21,969 synthesized, 23,607 placed with tree and hold buffers (taps not counted), `COEF_WIDTH` 14 | partition run 15, sign-off |

Closed: the specification and review table, the reference model, the RTL
(frozen, with one later change for a sign-off path), the top-level bench
(12 runs) and a partition-level bench (6 runs), coverage (100% at the
partition, 99.5% of lines and 98.9% of branches at the top, measured in
CI), mutants (27 of 30 and 17 of 20 at the partition; 30 of 30 and 19 of
20 control mutants at the top), Verilator lint, constraints in func,
mbist and shift at both levels, the flow of both levels to GDS with the
top's ECO stage, scan stitching and the shift simulation on the final
netlists, and the sign-off of both levels (SIGNOFF PASS).

Open and weak points:

- Setup at the top is +11.8 ps and hold +9.2 ps at sign-off; the worst
  setup path is still `sts_ready` into `u_status`. The ECO stage's hold
  repair estimates new nets by wire load, and its first round in run 19
  left -52.6 ps on that path, which the second round, on extracted
  parasitics, recovered by resizing (`runs/top_signoff_run19.rst`).
- The tree builder's leaf buffers stay outside the placement regions of
  the bus stations and the BIST controller, whose registers they drive;
  only the ECO stage's clock buffers join a region. Run 19's clock-pin
  slew is 52.8 ps against 60 ps.
- The BIST select's own transition is timed in no mode; the design holds
  every SRAM disabled for 16 cycles after each change instead (assertion in
  the collar, tested by the partition bench).
- Hold at the partition's SRAM inputs is 3.8 ps at FF in the partition's
  sign-off. Across the hierarchy (own flat check on run 19) the thinnest
  hold margin is 0.8 ps at FF, from the partitions' BIST result registers
  into the top's BIST controller, where the top's sign-off reads +9.2 ps
  at worst.
- Flat timing (own check) judges register-to-register paths (run 19:
  setup 12.6 ps, hold 0.8 ps at worst); its port paths use a mean-arrival
  reference over both levels, unlike the top's sign-off, and are printed,
  not judged (`runs/own_checks.rst`).
- The own checks on the final databases (`runs/own_checks.rst`): SLVT
  share, SRAM path slack, flat timing, four-state simulation, routed
  floorplan targets, and the scan shift of every chain of both levels,
  all passing on run 19.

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
| `make lint` | Verilator lint (`-Wall`) of the RTL of both levels |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make function-channel`, `make function-top` | the same with coverage and mutants |
| `make ci-flow` | the partition through global placement, with its constraint, macro and supply checks and the floorplan check |
| `make early` | `signoff run --early` on both levels |
| `make channel-synth`, `channel-place`, `channel-abstract`, `top-synth`, `top-place`, ... | flow stages (`flow/Makefile.flow`) |
| `make top-eco` | the top's ECO stage on its routed database, in two rounds (variants `eco1` and `eco`): grid via spacing, high-slew clock groups split and buffered (first round), slew, hold and setup repair (10 ps setup margin), reroute, fill, final report and GDS |
| `make signoff` | both levels from a clean checkout to GDS (the top through its ECO stage), `signoff run` on each, the own checks and the scan shift simulation on the final netlists |
| `make own-checks` | the project's own checks: SLVT share, SRAM path slack, flat timing across both levels (each copy's SPEF, SS and FF, every mode), four-state simulation of RTL and netlists, floorplan targets on the routed databases |
| `make scan-shift SCAN_STAGE_DB=6_final` | flushes every chain of both levels on the final netlists |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF per corner and SDC of both levels into `build/handoff` |

`make test` runs, side by side: bench, coverage and mutants at both levels
(`signoff run --only lock,design,bench,coverage,mutants`), Verilator lint, the partition
flow through global placement with its checks and `signoff run --early` on
that database, and `signoff run --early` on the top's netlist with the
partitions as black boxes. It ends with the count of passed and failed
steps.

`build/` may be a link to a cache folder; every result under it is rebuilt
from the committed files.
