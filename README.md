# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all.

![Routed top level above its four partitions](runs/sienna_top_final.png)

The partition is signed off: run part-route-10 (commit 1cdf535 for its flow, pending
rows at 845545d) ends SIGNOFF PASS with 28 checks, among them setup and hold in both
modes at SS, TT and FF, routing, DRC, LVS, the RTL comparison, gate-level simulation,
coverage, mutants and IR. The top is not signed off. Its run top-route-9 (70c7046, on
part-route-10's views) ends SIGNOFF OPEN with 28 checks passed, among them setup and hold
in both modes, slew, clock slew, routing, DRC, LVS, `equiv`, `rtl` and `levels`; its one
open item is the PHY budgets' sdc row, a 'tool:' row in `signoff/pending`. The project's
own checks miss the top's own `mrg_clk` skew (78.3 ps against 30; 83.9 ps in release-4)
and flat timing in shift mode (-26.0 ps of hold at SS, -30.9 ps in release-4, -237.7 ps
before the partitions' scan clock was delayed to the top's); these stand in `signoff/pending` too. The latest clean-checkout
`make signoff`, release-4 (c9731a2, `runs/release-4.rst`), rebuilt the partition to
SIGNOFF PASS with part-route-10's figures and the same netlist, and the top to GDS with
clean routing, but its top sign-off failed on a shift-mode hold miss of 1.6 ps at SS
from the port `rec_ready` and on four scan-enable pins at 0.323 ns of slew against 0.32
at FF, which top-route-9 did not have; both stand in `signoff/pending`. The one before
it, release-3, failed on an M4 spacing marker that its detailed route had left
(`runs/top-route-check-1.rst`).
The RTL is frozen at commit 13db364.

![Routed partition](runs/sienna_part_final.png)

## Targets and results

Figures come from the run and commit named beside them; `runs/runs.rst` lists the runs
and `runs/` holds a record of each. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the setup uncertainties. Figures on macro paths rest on the
typical-only SRAM models and are estimates. Figures before the sign-off run come from
the flow's own estimates (placement or global route), not from extracted parasitics.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, partition | WNS >= 0 | +33.4 ps at SS on extracted wires after 26 threshold-voltage swaps in the ECO (-8.7 ps before them); +239.9 ps at TT, +325.1 ps at FF; shift mode +4.46 ns | part-route-10, 1cdf535 (`signoff run --record`, SIGNOFF PASS) | met |
| Hold, partition | >= 0 at SS and FF | func +19.0 ps at SS, +12.1 ps at TT, +6.1 ps at FF; shift the same (+19.0, +12.1, +6.1 ps), `strm_ready` into `u_strm_fifo.macro_valid_reg` no longer among the worst five (part-route-9: -9.6 ps at SS) | part-route-10 | met |
| Setup, top | WNS >= 0 | +27.9 ps at SS on extracted wires; +290.9 ps at TT, +403.5 ps at FF; shift mode +4.33 ns | top-route-9, 70c7046 (`signoff run --record`) | met |
| Hold, top | >= 0 at SS and FF | functional and shift +17.3 ps at SS, +6.8 ps at TT, +2.0 ps at FF (top-route-9); release-4: shift -1.6 ps at SS from `rec_ready` | top-route-9; release-4, c9731a2 | met in top-route-9; release-4 open, in `signoff/pending` |
| Uncertainty | 30 ps setup (1.0 GHz), 60 ps (`host_clk`), 8 ps hold | in both levels' SDC; `signoff --early` sdc check passes | CI | closed in constraints |
| Insertion delay | 350 ps partition, 595 ps `mrg_clk` | partition latest sink 299.0 ps (`ch_clk`) and 193.6 ps (`mrg_clk`) at SS; `mrg_clk` from the top's root to the latest block sink 464.5 ps at SS, 300.9 ps at FF (the top's own sinks 456.6 ps at most), extracted | `check-insertion` on part-route-10 and top-route-9 | met |
| Skew of unscheduled sinks | 80 ps partition, 30 ps partition `mrg_clk`, 15 ps at the block pins, 30 ps the top's own sinks (0 to 20 ps early), 100 ps `mrg_clk` across levels | partition `ch_clk` 43.1 ps, `mrg_clk` 21.6 ps at SS (24.9 and 13.9 ps at FF); block pins 5.0 ps; the top's sinks 10.6 ps early at SS, 7.3 ps at FF; the top's own sinks 78.3 ps at SS, 67.6 ps at FF (top-route-8: 73.9 ps); across levels 86.2 ps at SS, 67.6 ps at FF ; release-4: the top's own sinks 83.9 ps at SS, 73.8 ps at FF, 13.0 ps early, across levels 84.7 ps | `check-skew` on part-route-10 and top-route-9; release-4, c9731a2 | met except the top's own sinks, in `signoff/pending` |
| Scheduled offsets | within 150 ps of nominal, 20 ps of plan at SS | last-value macros -88.9 ps (plan -100), partition stream FIFO write -47.2 ps (plan -60), top output FIFO writes -75.7, -57.2, -56.5 and -54.1 ps (plan -60) at SS, extracted (top-route-8: -86.3 ps for the third pair) | `check-schedule` on part-route-10 and top-route-9 | met |
| SLVT share | <= 25% per level | partition 6.18% of 51,587 cells, top 9.87% of 27,343 | `check-slvt` on part-route-10 and top-route-9 | met |
| Power | not limited | 244.0 mW for the whole block, the partitions counted through the `levels` link; partition 44.9 mW, 34.7 mW of it in its macros (typical-only SRAM models: an estimate) | top-route-9, part-route-10 | recorded |
| Hold-buffer area | <= 10% partition, 8% top | partition 5.27% (5,056 buffers, 368.6 um2), top 4.87% (2,754 buffers, 200.8 um2) | `check-hold-area` on part-route-10 and top-route-9 | met |
| Static IR drop | 1.5% per level, 3% together | partition 1.33% on VDD, 1.20% on VSS; top 1.45% on VDD, 1.32% on VSS; sums 2.78% and 2.51% | part-route-10, top-route-9, `check-ir` | met |
| Partition utilization | 56% | 56.40% (6,987.4 um2 of cells, 58.3 um2 of taps, 3,674.0 um2 of macros on a core of 120.96 x 157.14 um); 56% needs a core of 121.39 x 157.70 um at the same aspect | `check-utilization` on part-route-10 | met within the check's 2 points |
| Routing, DRC, LVS | no marker, DRC and LVS clean | partition: 0 router markers after pass 7, routing, DRC and LVS pass (part-route-10, release-4); top: 0 router markers after pass 7, routing, DRC and LVS pass (top-route-9); release-4's top: routing, DRC and LVS pass; release-3's top failed routing and DRC on one M4 spacing marker that its detailed route left | part-route-10, top-route-9, release-3, release-4 | met in top-route-9; release-3 open |
| Channels between partitions | <= 12 um | 6.48 um | top-floorplan-1, 22ac5ea | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 44,854 synthesized (41,701 without buffers and ties), 51,587 placed at the final database | part-route-10 | over plan, see below |
| Top's own cells | 13,000 planned, 26,000 limit | 19,789 synthesized, 27,343 placed at the final database | top-route-9 | over plan |
| Whole block | about 117,000 placed, 24 macros | 233,691 (4 x 51,587 + 27,343), 24 macros | part-route-10, top-route-9 | over plan |
| `cmd_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `burst_per_kcycle` | >= 250 | 250 | `signoff --only bench`, 35d38ff | met |
| `drain_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `lost_records` | 0 | 0 | `signoff --only bench`, 35d38ff | met |
| Bench | every run passes | 16 of 16 items at the partition, 20 of 20 at the top | `signoff --only bench`, 35d38ff | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | part-route-10 | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | top-route-9 | met |
| Coverage, top | 90% of lines and branches | 99.5% of lines, 98.6% of branches | top-route-9 | met |
| Coverage, partition | 90% of lines and branches | 99.6% of lines, 98.8% of branches | part-route-10 | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 10 of 10, top 8 of 8 on the final netlists | part-route-10, top-route-9 | met |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 1,954, top's own 4 x 1,122; chain checks and shift simulation pass at both levels | `make ci-flow`, `make top-check`, `make scan-shift`, 543484c and 5c2e47f | met at placement |
| Four-state reset | no control output unknown after reset | `rec_valid` and `cfg_ready` known after reset | `check-four-state`, 490cecb | met |
| Gate-level simulation, equivalence | pass | `gatesim` 24 of 24 at both levels; `equiv` and `rtl` pass at both levels | part-route-10, top-route-9 | met |
| Flat timing across the levels | every mode and corner met | functional setup +27.9 ps at SS and +354.6 ps at FF, hold +17.3 ps at SS and +2.0 ps at FF; shift hold -26.0 ps at SS (PHY inputs into the partitions' capture registers) and -20.1 ps at FF (partition stream registers into the landing registers), -237.7 and -217.4 ps in top-route-8 before the partitions' scan clock was delayed to the top's ; release-4: functional hold +19.0 ps at SS and +0.3 ps at FF, shift hold -30.9 ps at SS and -19.0 ps at FF | `check-flat-timing` on part-route-10 and top-route-9; release-4, c9731a2 | functional met; shift open, in `signoff/pending` |

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The first synthesis with 64 tracked banks
gave about 41,500 cells per partition. With `BANKS` at 32, the nearest setting to the
plan's 26,000, the partition still has 41,312 (38,273 without buffers and ties), so it
stays over the plan. The slot
queue of the packer (about 12,700 cells) and the per-entry compares that all-bank
commands need in the tracker are the largest parts.

## Open items

Misses stand in `signoff/pending` with their figures. These are the main ones:

- `signoff`'s sdc check reads the top's PHY budgets against the `ch_clk` port, since
  the top has no `ch_clk` register of its own; the budgets carry the partition's mean
  insertion as the plan asks. The pending row starts with 'tool:' (tried again with
  signoff 1.6d on top-route-9's database at c9731a2, same reading), and flat timing
  (`check-flat-timing`)
  times these inputs from the partitions' registers instead. It is the top's only
  open `signoff` item.
- The top's own `mrg_clk` sinks spread 78.3 ps at SS (limit 30) in top-route-9. One
  register, `u_landing0.landed_valid_reg`, 94.7 um from its leaf, has no nearer leaf of
  its clock head and keeps a buffer of its own (456.6 ps); the early end is the
  assembler's `wrap_high` and `reset_high` registers (378.3 ps), three registers on a
  split buffer of the leaf balance that reads at least 22 ps earlier on the extracted
  wires than on the estimate. The spread lies between clock drivers: without these two
  it is 51.7 ps (`runs/top-skew-read-1.rst`). The leaf balance of the clock tree stage
  ends with its registers 45 ps apart on the estimate without converging, and needs
  finer steps than one buffer and an estimate nearer the routed wires.
- Flat timing in shift mode reads -26.0 ps of hold at SS and -20.1 ps at FF in
  top-route-9 (-237.7 and -217.4 ps in top-route-8). The stage `5_3_block_scan` now
  delays each partition's `scan_clk` pin until its registers meet the top's at SS.
  At SS three PHY inputs miss into the partitions' capture registers, whose scan clock
  now comes after the flat mean that the inputs' budget counts from; at FF the landing
  registers miss again, as the delay line, all cells, speeds up more than the top's
  wire-heavy scan path. The partition now has a shift timing view at each corner
  (`runs/top-shift-views-1.rst`); on top-route-9 it reads both misses (-42.6 ps at SS,
  -1.5 ps at FF, against flat timing's -26.0 and -20.1 ps). In the shift pass on the
  global routes it asked for 3,665 hold buffers, and in the shift ECO the reroute did not
  converge, so no final stage uses it yet. No
  scan chain crosses the levels, and these inputs are not selected while `scan_en` is
  high, but the check counts them as the levels' own shift modes do. Flat functional
  timing passes at SS and FF.
- release-3's top (a clean-checkout `make signoff` of 70c7046) failed routing and DRC on
  one M4 spacing marker between VDD and `net2937` at (275.94, 178.45) um. The detailed
  route left it against a power-grid via stack while its last iteration counted none;
  the ECO did not reroute (`runs/top-route-check-1.rst`). top-route-9 routed other
  inputs, as the shift pass on the global routes does not repeat exactly, and has none.
  A stage that rerouted the marked net stopped on DRT-1231 or did not converge, and is
  not in the flow.
- release-4's top (a clean-checkout `make signoff` of c9731a2) missed shift-mode hold by
  1.6 ps at SS from the port `rec_ready` into `u_fabric_port.skid_valid_reg`, and slew
  at four scan-enable pins of the landing registers by up to 3 ps at FF. The top's clock
  tree and shift pass do not repeat exactly from run to run, and no stage after routing
  in the final path repairs the shift mode or slew; both need a scripted ECO on the
  routed database.
- The shift ECO stages (`make shift-eco`, `make top-shift-eco`) are not read by the
  final stages; their reroute did not converge in part-route-9, nor the top's on
  top-route-9 with the partition's shift views (208 markers from the sixth iteration).
- The tracker writes `act_ok` on REF without keeping the later time, which is exact
  only while tRFC is at least tRP plus the largest of tRAS, tRTP and tWR. The
  specification lists this under Open protocol decisions.

## RTL freeze

The RTL is frozen at commit 13db364, the last change to `rtl/`, which settled the
tracker's protocol decisions. The clock tree and routing runs since then have called
for no RTL change. From here on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit message.

## Verification

The testbench drives `sienna_top` from cases in `tests/cases`, which a generator
writes from the Python reference model, decodes the fabric words as a host would, and
checks every subchannel's records against the model and the global order of stream
times. It has twelve runs: the sustained workload, the protocol and tracker cases,
each clock domain's reset alone in mid-traffic, a stopped `ch_clk`, a 65 us self-refresh stop,
overload beyond the loss-free envelope, a 40 us host stall with exact-cycle configuration
and slot-queue cases beside it, repeated fabric stalls,
and the counterexamples of the Murphi models. The partition is tested where it stands,
as `dut.u_part0`, by the same bench.

## Tools

The project needs the tools installed on an ASAP7 design machine: `signoff` (the
project's sign-off command), Yosys with `read_slang`, OpenROAD with its Python, OpenSTA,
Verilator, Icarus Verilog, KLayout's Python module, Python 3 with pytest, and rumur for
the protocol models. CI installs pytest itself.

## Use

| Command | What it does |
|---|---|
| `make test` | Everything that CI runs (`.ci/checks.sh`); this is the test command |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make ci-flow` | Partition from synthesis through placement, then its floorplan check |
| `make top-place` | The partition to GDS and its views, then the top from synthesis through placement |
| `make top-check` | The top's floorplan check on the placed database |
| `make scan-shift` | Shift a pattern through every scan chain of both placed levels in Icarus |
| `make pictures` | Layout pictures of both routed levels into `runs/` |
| `make final` | Partition through clock tree, routing, ECO, threshold-voltage swaps of each mode, filler and GDS |
| `make shift-eco` | The partition's shift-mode hold ECO on its routed database, outside the final stage's inputs |
| `make top-shift-eco` | The top's shift-mode hold ECO on its routed database, timed on the partition's shift views, outside the final stage's inputs |
| `make top-final` | Partition views from its final database, then the top through GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks |
| `make checks` | The project's own checks of the targets that `signoff` does not measure (`doc/checks.rst`) |
| `make handoff` | From the final databases and sign-off runs, the integration views into `build/handoff`: GDS, LEF, Liberty of each mode at SS, TT and FF, netlists with and without supply pins, SPEF of each corner, the SDC of each mode, timing and IR reports, a README and checksums |
| `make handoff-excerpts RUN=NAME` | Short excerpts of the hand-off's timing and IR reports into `runs/NAME-handoff.rst` |
| `make doc-skew DOC_RUN=NAME DOC_COMMIT=SHA` | `doc/skew_schedule.rst` from the build's databases and sign-off parasitics |
| `make doc-hold DOC_RUN=NAME DOC_COMMIT=SHA` | `doc/hold_buffers.rst`, hold buffers by level, mode and stage |
| `make doc-pins` | Both levels' pin orders into `doc/pins/` from their floorplan databases |
| `make model` | The Murphi models of the bank protocol and the tracker pipeline (outside CI) |

Build results go to `build/`, which can be a link to a cache folder. Stages rerun when
the content of their inputs changes. The flow's thread counts are fixed in the makefiles
(8 for the partition, 7 for the top), so that a stage gives the same database from the
same inputs; `PART_CPUS` and `TOP_CPUS` choose the cores (defaults 0-7 and 8-14).

## Layout of the repository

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
