# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all. The RTL is
frozen at commit 13db364. From there on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

![The top level of top-route-13 with its four partitions u_part0 to u_part3 on the south edge and the eight output FIFO macros above them](runs/sienna_top_final.png)

Ten defects seen at the ports were mended at their cause after the last layouts (the
[Mends after the last layout](#mends-after-the-last-layout) section lists them). The
last one, a flush that lost the counts of loss records still in the stream FIFO, was
mended at 09b7eb1, and the packer has copied the read side's loss sum on `ch_clk`
before its subtraction since d43636a. The partition's layout of the present RTL,
part-route-14 (15e20bf), meets setup (+13.2 ps at SS), hold (+5.5 ps at FF), slew and
utilization (57.20%), and sign-off of it ends SIGNOFF OPEN, 26 checks passing: two scan output ports
lost their buffers to the clock tree stage's new chain order, and the `rtl` check
reports one register group as differing from the RTL, for a cause not yet found. The
buffer ECO of 92b27b3 puts the port buffers back; its reroute of part-route-14 had not
finished when this was written. The top has not been laid out on the present RTL: its
last layout, top-route-13 (8c5674e, with the clock slew stage of 5dfb5ce), stands on
part-route-12 and the RTL before the loss-sum mend, with SIGNOFF OPEN (see
[Open items](#open-items)). Neither level is signed off at the present RTL.

## Targets and results

Each figure comes from the run and commit named beside it. Rows whose commit is 108c53a
or earlier describe the RTL before the mends, and rows of part-route-12 and top-route-13
describe the RTL before the loss-sum mend of 09b7eb1; each stands until a layout of the
present RTL replaces it. The table of runs is
[Runs](runs/runs.rst), and `runs/` holds a record of each run. Earlier figures and the
long form of the open items are kept in [Status and results history](runs/history.rst).
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the setup
uncertainties. Figures on macro paths rest on the typical-only SRAM models and are
estimates. Figures before the sign-off run come from the flow's own estimates
(placement or global route), not from extracted parasitics.

| Target | Limit | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Setup, partition | WNS >= 0 | +13.2 ps at SS on extracted wires (`ch_clk`, `u_packer.head[1]` to `row_reported[58]`), +193.3 ps at TT, +280.5 ps at FF, +4.40 ns in the shift mode; the loss sum's crossing +507.8 ps on its 1,000 ps bound, and the subtraction after it +109.1 ps on `ch_clk` (flow's extraction) | part-route-14 (`signoff run --record`) | 15e20bf | met |
| Hold, partition | >= 0 at SS and FF | +18.1 ps at SS, +10.3 ps at TT and +5.5 ps at FF in both modes | part-route-14 | 15e20bf | met |
| Setup, top, SS | WNS >= 0 | +16.6 ps at SS on extracted wires | top-route-13 (`signoff run --record`) | 5dfb5ce | met |
| Setup, top, TT, FF and shift mode | WNS >= 0 | +285.5 ps at TT, +398.5 ps at FF, +4.36 ns in the shift mode | top-route-13 | 5dfb5ce | met |
| Hold, top | >= 0 at SS and FF | +3.9 ps at SS, +0.5 ps at TT and +1.4 ps at FF in both modes, as sign-off times it | top-route-13 | 5dfb5ce | met |
| Uncertainty | 30 ps setup on the 1.0 GHz clocks, 60 ps on `host_clk`, 8 ps hold | in both levels' SDC, and the `signoff --early` sdc check passes | CI | | closed in constraints |
| Insertion delay, partition | 350 ps | latest sink 305.3 ps on `ch_clk` and 203.2 ps on `mrg_clk` at SS | `check-insertion` on part-route-12 | 84556e8 | met |
| Insertion delay, `mrg_clk` | 595 ps | 463.1 ps at SS and 296.1 ps at FF from the top's root to the latest block sink, the top's own sinks 493.1 ps at most, extracted | `check-insertion` on top-route-13 with part-route-12 | 5dfb5ce | met |
| Skew of unscheduled sinks | 80 ps for the partition's `ch_clk`, 100 ps for `mrg_clk` across both levels on flat extracted latency | partition `ch_clk` 51.6 ps at SS and 33.2 ps at FF, `mrg_clk` across the levels 100.1 ps at SS and 85.3 ps at FF | `check-skew` on top-route-13 with part-route-12 | 5dfb5ce | open, in `signoff/pending` (116.7 ps at SS on top-route-12) |
| Port-register skew | within 40 ps of the clock's mean (plan), an allocation inside sign-off's own check | sign-off `clocks` port_skew at the top: `host_clk` 27.3 ps at SS, 19.7 ps at TT, 16.1 ps at FF (limit 100 ps), `scan_clk` 33.0 ps at SS (limit 500 ps) | top-route-13 | 5dfb5ce | sign-off passes, the 40 ps allocation is not judged by a project script |
| Scheduled offsets, partition | within 150 ps of nominal and 20 ps of plan at SS | last-value macros -93.2 ps (plan -100), stream FIFO write -56.7 ps (plan -60) | `check-schedule` on part-route-12 | 84556e8 | met |
| Scheduled offsets, top | within 150 ps of nominal and 20 ps of plan at SS | output FIFO writes -70.1, -66.0, -51.5 and -56.3 ps (plan -60) at SS, extracted | `check-schedule` on top-route-13 with part-route-12 | 5dfb5ce | met (top-route-12: two groups missed) |
| SLVT share, partition | <= 25% | 10.11% of 51,535 cells | `scripts/slvt_share.py` on part-route-14 | 15e20bf | met |
| SLVT share, top | <= 25% | 6.77% of 28,687 cells | `check-slvt` on top-route-13 | 5dfb5ce | met |
| Power, whole block | not limited | 248.1 mW, the partitions counted through the `levels` link at 45.67 mW each | top-route-13 | 5dfb5ce | recorded |
| Power, partition | not limited | 45.71 mW (part-route-12: 45.67 mW) | part-route-14 | 15e20bf | recorded |
| Power, partition macros | not limited | 34.7 mW (typical-only SRAM models, an estimate) | part-route-10 | 1cdf535 | recorded |
| Hold-buffer area, partition | <= 10% | 2.06% (1,454 cells, 148.4 um2); part-route-12: 5.34% (5,493 buffers, 400.4 um2) | `scripts/hold_area.py` on part-route-14 | 15e20bf | met |
| Hold-buffer area, top | <= 8% | 6.38% (3,760 buffers, 274.1 um2) | `check-hold-area` on top-route-13 | 5dfb5ce | met (9.34% on top-route-12) |
| Static IR drop | 1.5% per level, 3% together | partition 1.29% on VDD and 1.26% on VSS (part-route-14); top 1.45% on VDD and 1.32% on VSS (top-route-13); `check-ir`'s sums, 2.68% and 2.56%, are of part-route-12 and top-route-13 | sign-off `ir` on part-route-14; `check-ir` on part-route-12 and top-route-13 | 15e20bf; 84556e8, 5dfb5ce | met at each level; the sums not taken on part-route-14 |
| Partition utilization | 56% | 57.20% of the 120.96 x 158.22 um core in cells, taps and macros at the final database (7,214.9, 58.8 and 3,674.0 um2), die 19,746 um2 against the 19,751 um2 goal; the floorplan check reads 54.6% placed and 57.8% projected | `scripts/utilization.py` and sign-off on part-route-14 | 15e20bf | met |
| Routing, DRC, LVS, partition | no marker, DRC and LVS clean | pass | part-route-14 | 15e20bf | met |
| Routing, DRC, LVS, top | no marker, DRC and LVS clean | pass, and `levels` passes on part-route-12's run | top-route-13 | 5dfb5ce | met |
| Channels between partitions | <= 12 um | 6.48 um | top-floorplan-1 | 22ac5ea | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 47,750 synthesized, 51,535 placed at the final database; sign-off's `size` counts 44,370 without buffers and ties, against its 52,000 planned and 78,000 at most | part-route-14 | 15e20bf | over plan once placed; `size` passes |
| Top's own cells | 13,000 planned, 26,000 limit | 19,691 synthesized, 28,687 placed at the final database; sign-off's `size` counts 18,030 without buffers and ties, against its 26,000 planned and 39,000 at most | top-route-13 | 5dfb5ce | over plan once placed; `size` passes |
| Whole block | about 117,000 placed, 24 macros | 234,827 (4 x 51,535 of part-route-14 + 28,687 of top-route-13), 24 macros | part-route-14, top-route-13 | 15e20bf, 5dfb5ce | over plan |
| Clock-pin slew, partition | 60 ps at TT | 32.9 ps at TT (part-route-12: 38.2 ps) | part-route-14 | 15e20bf | met |
| Clock-pin slew, top | 60 ps at TT | 27.7 ps at TT at sign-off; no pin over sign-off's 320 ps slew limit after the clock slew stage (355.3 ps at SS before it) | top-route-13 | 5dfb5ce | met |
| `cmd_per_kcycle` | >= 1000 | 1000 | top-route-13's sign-off | 5dfb5ce | met |
| `burst_per_kcycle` | >= 250 | 250 | top-route-13's sign-off | 5dfb5ce | met |
| `drain_per_kcycle` | >= 1000 | 1000 | top-route-13's sign-off | 5dfb5ce | met |
| `lost_records` | 0 | 0 | top-route-13's sign-off | 5dfb5ce | met |
| Bench | every run passes | 16 of 16 items at the partition, 20 of 20 at the top, with the cases of the mends, the second partition's flush rounds and the fabric run's second merge reset | `signoff --only lock,design,bench`; part-route-14's sign-off | ae57eff; 15e20bf | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | `signoff --only mutants,coverage`; part-route-14's sign-off | ae57eff; 15e20bf | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | `signoff --only lock,design,bench,mutants` | ae57eff | met |
| Coverage, partition | 90% of lines and branches | 99.8% of lines, 97.9% of branches | `signoff --only mutants,coverage`; part-route-14's sign-off | ae57eff; 15e20bf | met |
| Coverage, top | 90% of lines and branches | 99.7% of lines, 97.9% of branches | `signoff --only coverage` | ae57eff | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 13 of 13 items on part-route-14, the loss sum's 24 bits as a qualified crossing; top 8 of 8 on top-route-13 | part-route-14, top-route-13 | 15e20bf, 5dfb5ce | met |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 2,049 after the clock tree stage's new order, shifted on its final database; top's own 4 x 1,122 at placement | `make part-scan-shift-final` on part-route-14; `make top-check`, `make scan-shift` | 15e20bf; 5c2e47f | met at the partition's final database; the top not shifted on a final database |
| Four-state reset | no control output unknown after reset | `rec_valid` and `cfg_ready` known after reset | `check-four-state` on top-route-13 | 5dfb5ce | met |
| Gate-level simulation, equivalence | pass | partition: `gatesim` 24 of 24 and `equiv` pass; `rtl` reports `u_burst.cohort_count` as differing (part-route-14, 15e20bf; open). Top: `gatesim` 24 of 24, `equiv` and `rtl` pass (top-route-13, 5dfb5ce) | part-route-14, top-route-13 | 15e20bf, 5dfb5ce | open at the partition |
| Flat timing, functional mode | every mode and corner met | setup +1.3 ps at SS (`ch_clk`), hold +3.9 ps at SS and +1.4 ps at FF | `check-flat-timing` on top-route-13 with part-route-12 | 5dfb5ce | met |
| Flat timing, shift mode | every mode and corner met | hold +3.9 ps at SS and +0.8 ps at FF; every port counted from its own interface's registers | `check-flat-timing` on top-route-13 with part-route-12 | 5dfb5ce | met (-2.2 ps at FF on top-route-12) |

For `mrg_clk` the plan allocates 30 ps to the partition's own sinks, 15 ps to the
block pins and 30 ps to the top's own sinks (0 to 20 ps early). The allocation is
reported and not judged. The [Skew schedule](doc/skew_schedule.rst) gives the paths of
each scheduled group from release-4.

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The slot queue of the packer (about 12,700
cells) and the per-entry compares that all-bank commands need in the tracker are the
largest parts, and they keep the partition over the plan's 26,000 cells.

## Build and test

CI runs `.ci/run` on every landing. It installs pytest and calls `make test THREADS=4`,
which runs `.ci/checks.sh`. That script runs the model tests, the partition flow through
placement with its floorplan check, the bench with mutants and coverage at both levels,
the top's synthesis, and `signoff run --early` at both levels.

| Command | What it does |
|---|---|
| `make test` | Everything that CI runs (`.ci/checks.sh`); this is the test command |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make ci-flow` | Partition from synthesis through placement, then its floorplan check |
| `make top-place` | The partition to GDS and its views, then the top from synthesis through placement |
| `make top-check` | The top's floorplan check on the placed database |
| `make scan-shift` | Shift a pattern through every scan chain of both placed levels in Icarus |
| `make scan-shift-final` | The same on both levels' final databases, whose chains the partition's clock tree stage has ordered again |
| `make pictures` | Layout pictures of both routed levels into `runs/` |
| `make final` | Partition through clock tree, routing, ECO, threshold-voltage swaps of each mode, filler and GDS |
| `make shift-eco` | The partition's shift-mode hold ECO on its routed database, outside the final stage's inputs |
| `make top-shift-eco` | The top's shift-mode hold ECO on its routed database, timed on the partition's shift views, outside the final stage's inputs |
| `make top-final` | Partition views from its final database, then the top through GDS, with the clock slew stage (`make top-clock-slew`) after the buffer ECO |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks |
| `make checks` | The project's own checks of the targets that `signoff` does not measure ([Project checks](doc/checks.rst)) |
| `make handoff` | From the final databases and sign-off runs, the integration views into `build/handoff`: GDS, LEF, Liberty of each mode at SS, TT and FF, netlists with and without supply pins, SPEF of each corner, the SDC of each mode, timing and IR reports, a README and checksums |
| `make handoff-excerpts RUN=NAME` | Short excerpts of the hand-off's timing and IR reports into `runs/NAME-handoff.rst` |
| `make doc-skew DOC_RUN=NAME DOC_COMMIT=SHA` | `doc/skew_schedule.rst` from the build's databases and sign-off parasitics |
| `make doc-hold DOC_RUN=NAME DOC_COMMIT=SHA` | `doc/hold_buffers.rst`, hold buffers by level, mode and stage |
| `make doc-chains DOC_RUN=NAME DOC_COMMIT=SHA` | `doc/scan_chains.rst`, each chain's length, clock trees, output sense and first flop, traced in both final databases |
| `make doc-pins` | Both levels' pin orders into `doc/pins/` from their floorplan databases |
| `make model` | The Murphi models of the bank protocol and the tracker pipeline (outside CI) |

Build results go to `build/`, which can be a link to a cache folder. Stages rerun when
the content of their inputs changes. The flow's thread counts are fixed in the makefiles
(8 for the partition, 7 for the top), so that a stage gives the same database from the
same inputs. `PART_CPUS` and `TOP_CPUS` choose the cores (defaults 0-7 and 8-14).

The testbench drives `sienna_top` from cases in `tests/cases`, which a generator writes
from the Python reference model. It decodes the fabric words as a host would, and
checks every subchannel's records against the model and the global order of stream
times. It has twelve runs: the sustained workload, the protocol and tracker cases, each
clock domain's reset alone in mid-traffic, a stopped `ch_clk`, a 65 us self-refresh
stop, overload beyond the loss-free envelope, a 40 us host stall with exact-cycle
configuration and slot-queue cases beside it, repeated fabric stalls, and the
counterexamples of the Murphi models. The partition is tested where it stands, as
`dut.u_part0`, by the same bench. Beside the overload run the bench also drives a second
copy of the partition at its own ports, since the top drives `strm_ready`, and flushes
it after chosen numbers of stream words.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `part/` the partition, `top/` the top, `models/` behavioral macro models |
| `tb/`, `tests/` | The self-checking testbench, the case generator and its cases, the floorplan checks |
| `model/` | Python reference model and Murphi models |
| `flow/` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO and GDS scripts, and the SDC of each level and mode |
| `scripts/` | The project's own checks of the targets that `signoff` does not measure |
| `signoff/` | Sign-off configuration of each level, with the specification's limits |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records and layout pictures |

## Tools

You need the tools installed on an ASAP7 design machine:

- `signoff`, the machine's sign-off command, is required. It is the project's
  sign-off, configured in `signoff/` for each level, and only SIGNOFF PASS is signed
  off. The runs recorded here used signoff 1.6d.
- Yosys with `read_slang`
- OpenROAD with its Python, and OpenSTA
- Verilator and Icarus Verilog
- KLayout's Python module
- Python 3 with pytest (CI installs pytest itself)
- rumur for the protocol models

## Mends after the last layout

Each defect below was mended at its cause, and each has a bench case that fails on the
design before its mend (108c53a, and 6fb65ca for the loss sum) and passes after. The specification and the interface
state the mended behaviour.

| Defect | Mend | Commits | Bench case |
|---|---|---|---|
| A merge reset during a flush handshake let a late acknowledge end the next flush, so up to 127 stream FIFO words from before the flush followed the flush record | A new request waits until the `ch_clk` side is seen out of its flush, and the acknowledge falls with the flush | 9561eca | `ch_reset`, `mrg_reset` |
| Records that waited more than 65,536 cycles in the packer extended their `ts16` to the wrong time | A record that would start a word 32,768 counts or more after its capture is dropped and counted; a clock stop purges only what was queued before it | 0d69182, 84556e8 | `long_stop` |
| Sixteen packets to a stopped partition were never applied | A watcher on `mrg_clk` carries every generation step to the `ch_clk` side | b5fde88 | `stall`, `long_stop` |
| No image was applied while a flush ran | Only the config record waits for the flush | b5fde88 | `host_reset`, `clock_stop` |
| Lanes left out of stream-time order when a time mark met a full landing stage, and when a subchannel left the merge with words held | The time mark waits while three entries are held, and a subchannel bounds the merge while it holds words | 8b4a19b | `fabric`, `ch_reset` |
| `mrg_rst_n` withdrew `rec_valid` without a transfer | Only `host_rst_n` withdraws the offered word, and the epoch lane follows it | 9561eca | `mrg_reset`, and the monitor of every run |
| A full tag queue lost a tag in the cycle another left, and overdue tags behind the head retired late | Nine entries, and every tag not taken by the end of its `due + 1` retires in that cycle | af160ec, 4130249 | `protocol`, `tracker` |
| Replaced config records went uncounted, the loss record came late behind a flush record, and a flush lost the loss count | Replaced config records are counted, the loss record follows the flush record directly, and a flush gives back the counts of loss records in the slot queue and the stream FIFO | 0d69182, 84556e8 | `overload`, `host_reset`, `fabric` |
| A flush lost the counts that later loss records had added to the last of the two loss records tracked in the stream FIFO (59 to 209 of 214 drops reported) | The packer sums the counts that it writes, the read side sums those of loss records that the port hands over whole, and a flush gives back the difference | 09b7eb1 | `overload` (the second partition's flush rounds; fails at 6fb65ca) |
| A scheduled clock pin's first hang could land behind a clock gate | Both hangs skip nets behind another head, and the clock tree stage fails on a pin behind another head | db844d2 | run cts-heads-1 |

Checks on the present RTL (d43636a, the loss sum copied on `ch_clk`) and bench (ae57eff):

- Bench: 16 of 16 items at the partition and 20 of 20 at the top. With 6fb65ca's RTL
  the overload run fails in its third flush round (59 drops counted against 214).
- Mutants and coverage: the partition 26 of 30 and 16 of 20, 99.8% of lines and 97.9%
  of branches; the top 26 of 30 and 15 of 20, 99.7% and 97.9%. The partition's survivors
  are 10 (the quiet count), 11 (the activity synchronizer), 15 (the test clock mux), 16
  (the tag queue's hold field), 101 (the enable of the loss sum's copy, an equivalent
  mutant, since the sum holds still while a flush lasts), 104 (the packer's stop marker),
  105 (`cfg_enable` in the last-value write) and 108 (a reset term of `stat_live`); the
  top's are those listed below. The top's draw on d43636a first left 25 of 30: its
  mutant 25 keeps a partition's written loss sum across a flush, which only a second
  flush shows, and the fabric run's second merge reset (ae57eff) catches it. No test was
  added for the other survivors.
- CI's steps (`.ci/run` on a clean clone of fc1f206 with an empty HOME): 9 of 9 passed.
- part-route-14 ([record](runs/part-route-14.rst)) is described above and under
  [Open items](#open-items).

Checks on the RTL before the loss sum, from the commit named:

- Bench: 20 of 20 items at the top and 16 of 16 at the partition (337ba3d).
- Coverage: 99.5% of lines and 97.7% of branches at both levels (84556e8).
- Mutants: the partition 26 of 30 and 17 of 20 (84556e8). The top read 24 of 30 and
  13 of 20 at 84556e8, and the cases of 42abe95 and 337ba3d, written for its survivors
  5, 29, 93 and 102, took it to 26 of 30 and 15 of 20 (337ba3d). Its survivors are
  12 and 18 (a partition's quiet count and the landing stage's restart), 21 and 23 (timestamp
  bits 24 and 20, which a short run does not reach), and the control mutants 90, 103 and
  106 (the packer's valid-bit sweep, flush record and purge), 96 (the assembler's idle count)
  and 109 (the flush length). The partition's survivors include 16 (the tag queue's hold
  field) and 103 (the packer's stop marker). top-route-13's sign-off read the same top
  figures and survivors at 5dfb5ce.
- `signoff run --early` passes at both levels (84556e8), and the floorplan check passes
  but for its utilization, which stands listed in `signoff/pending`.
- part-route-12, the partition from synthesis to GDS at 84556e8, routes to zero markers
  and ends SIGNOFF PASS with `--record` (27 passed), at +1.3 ps of setup and +5.1 ps of
  hold; run again from the project's root at 8c5674e with the lock compared, SIGNOFF
  PASS with 29 passed ([record](runs/part-route-12.rst)).
- top-route-13, the top from its partition views to GDS at 8c5674e on part-route-12,
  routes to zero markers. Its first sign-off failed only on one clock pin's slew (355 ps
  against 320 ps at SS), which the buffer ECO's `repair_design` leaves alone on a clock
  net. The clock slew stage (`7_5_clock_slew`, 5dfb5ce) put one repeater in front of it
  on the routed database, and sign-off of the result ends SIGNOFF OPEN: 28 passed, with
  only the `tool:` row of the PHY input budgets open, at +16.6 ps of setup and +0.5 ps
  of hold ([record](runs/top-route-13.rst)).
- `make checks` at 5dfb5ce on both runs: flat timing, insertion, schedule, hold-buffer
  area, SLVT share, IR sums and four-state pass; the `mrg_clk` skew across the levels
  (100.1 ps at SS against 100 ps) and the partition's utilization (59.11% against 56%
  within 2) miss.

No ECO script or metal patch was tied to the earlier layouts, so none is kept aside. The
port buffers that the buffer ECO adds (92b27b3) and the clock slew stage of the top are
part of the flows and run on every build; each changes nothing where no port lacks its
buffer or no clock pin is over its limit. The port buffers have not yet been added to a
finished database. The shift ECO targets (`make shift-eco`, `make top-shift-eco`) run on any routed database.

## Open items

These rows stand in `signoff/pending` with their figures and runs:

| Row | Figure | Run, commit | Cause |
|---|---|---|---|
| `sienna_part:electrical:port_buffers` | `scan_out[0]` and `scan_out[1]` meet logic with no buffer between | part-route-14, 15e20bf, signoff 1.6d | The clock tree stage's new chain order joins a chain's new last flop to its port's net, and its clean-up removes the port buffer that then drives nothing. The buffer ECO of 92b27b3 adds the buffers; its reroute of part-route-14 had not finished. |
| `sienna_part:rtl:registers` | the next state of `u_burst.cohort_count` reported as differing from the RTL | part-route-14, 15e20bf, signoff 1.6d | Not found. Ten registers of the final netlist have no partner in the RTL (bits 0 and 1 of the first half of each of the four queued commands, the scan lockup and a clock gate clone). `equiv` proves all 8,334 registers against the synthesised netlist and `gatesim` passes 24 of 24; part-route-12 passed `rtl` with the same tag-queue RTL. |
| `check_skew` | 100.1 ps at SS, 85.3 ps at FF, against 100 ps | top-route-13 with part-route-12, 5dfb5ce | The leaf split leaves leaves behind the first balance's delay buffers late, and the second balance can only delay (review row C16). |
| `sienna_top:sdc:input_delay/func` | budgets read as [0.2745, 0.7245] ns from the `ch_clk` port | top-route-11 to top-route-13, signoff 1.6d | A 'tool:' row, tried again on top-route-13. The PHY ports feed only the partitions' capture registers, which `signoff` leaves out of the mean `ch_clk` arrival at a top. Flat timing times these inputs from the partitions' registers instead, and passes. |

The partition's setup and slew rows were closed by part-route-14 (+13.2 ps at SS, no pin
over the slew limit) and are gone. The top has not been laid out on the present RTL or
on the taller partition, so its figures above are those of top-route-13 on part-route-12,
and neither the top's sign-off, `make checks` across both levels, the scan shift of the
top's final database nor the hand-off has run on part-route-14. The rows of flat timing, the top's
schedule and its hold-buffer area were closed by top-route-13 and are gone. The top's hold margin at sign-off is thin: +0.5 ps at TT and
+1.4 ps at FF, on a scan chain connection between two landing stages. The scan clock
distribution is balanced at SS only (C18). The plan's port registers within 40 ps of
their clock's mean are not checked by a project script. Not run on top-route-13: the
hand-off, `make top-leaf-slew` and the release's top half.

Weaknesses found by probes and reasoning and not covered by a check:

- `ch_rst_n` asserted and released entirely while `ch_clk` is stopped sends old words
  again after the restart, and then no new record (seen in a directed bench before and
  after the mends).
- After `mrg_rst_n` the stream FIFO's read pointer is cleared at once and the write side
  flushes a few `ch_clk` cycles later, so with 127 or more words written `wr_full` can
  read high in between (reasoning, not reproduced).
- A loss record that the top has already read from a stream FIFO is lost with its count
  when a merge or host reset clears the landing stages, merger or output FIFO.
- The read side's sum of loss counts crosses to `ch_clk` unsynchronized into the
  packer's copy, which is safe because the flush handshake holds the read side empty for
  at least two `ch_clk` cycles before the flush that stops the copy (review row L3).
  Simulation cannot show a violation of that timing, no check measures it, and no
  assertion states it: Yosys's `read_slang` refuses SVA in the RTL.
- Shift-mode hold repair still puts delay cells on functional paths between the two
  clock trees, since both ends are on `scan_clk` in that mode; the flow's functional
  setup guard covers only the swaps and the buffer ECO. On part-route-14 the loss sum's
  crossing carries two HB4xp67 cells and keeps +507.8 ps on its 1,000 ps bound.
- Below 8 CK of RL or WL a held missing record can let a command record captured 8 cycles
  after its tag retired come first.
- A packet still settling when `ch_clk` stops is applied, with its own config record,
  before the last image at the restart. The watcher's wait of one `mrg_clk` cycle after
  the acknowledge guards a metastable case that simulation cannot show.
- A clock stop within about 80 counts short of a multiple of 65,536 drops the first
  records after the restart, counted.
- The fabric port's read-side flush is asserted asynchronously and reaches the offered
  word's valid register as data, so a flush inside that register's setup window can leave
  `rec_valid` briefly unsettled.
- The bench cannot see the landing stage, so the order cases rely on fixed timing. Records
  inside flush windows are optional, so the flush length is not checked (top mutant 109
  survives), the partial-word check is only a lower bound (mutant 96 survives), and no
  run sets `TCTRL` between 10 and 15.
- The tracker writes `act_ok` on REF without keeping the later time, which is exact only
  while tRFC is at least tRP plus the largest of tRAS, tRTP and tWR (Open protocol
  decisions in the specification).
