# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all.

![Routed top level above its four partitions](runs/sienna_top_final.png)

The design is not signed off. Both levels were rebuilt from synthesis on a new machine
with an empty `build/` and signed off whole. The partition (run part-route-9) ends
SIGNOFF OPEN: 27 checks pass, among them functional setup and hold, routing, DRC, LVS,
the RTL comparison and IR, and its only misses are hold in scan shift at SS and TT
(-9.6 ps and -3.2 ps on one endpoint fed from `strm_ready`; FF passes). The top (run
top-route-7, on part-route-9's views) routes clean and passes 26 checks, among them
functional setup and hold, slew, clock slew, routing, DRC, LVS, IR, `equiv` and `rtl`.
Its misses are hold in scan shift (-15.1 ps at SS, -11.9 ps at FF), the PHY budgets (a
'tool:' row) and the partition's verdict. Every miss is listed in `signoff/pending`
with its figure. A clean-checkout `make signoff` at c0d0bfb (`runs/release-1.rst`)
rebuilt the partition to the same figures as part-route-6; none has been run on the
current head, and top-route-7 took its partition views from a command-line override
(`runs/top-route-7.rst`).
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
| Setup, partition | WNS >= 0 | +31.3 ps at SS on extracted wires after 26 threshold-voltage swaps in the ECO (-12.0 ps before them); +260.3 ps at TT, +347.6 ps at FF; shift mode +4.51 ns | part-route-9, 4928790 with the final stage at e377242 (`signoff run`) | met |
| Hold, partition | >= 0 at SS and FF | func +20.0 ps at SS, +12.1 ps at TT, +5.2 ps at FF; shift -9.6 ps at SS and -3.2 ps at TT on one endpoint (`strm_ready` into `u_strm_fifo.macro_valid_reg`), +1.6 ps at FF; the write pointer's synchronizers now pass (part-route-8: -14.2 ps at SS on 7 of them) | part-route-9 | functional met; shift open at SS and TT, in `signoff/pending` |
| Setup, top | WNS >= 0 | +2.0 ps at SS on extracted wires; +236.6 ps at TT, +373.3 ps at FF; shift mode +4.35 ns | top-route-7, 4928790 with the final stage at e377242 (`signoff run`) | met |
| Hold, top | >= 0 at SS and FF | functional +14.9 ps at SS, +5.4 ps at TT, +0.3 ps at FF after 3 hold swaps; shift -15.1 ps at SS and -12.7 ps at TT (6 endpoints, the output FIFO's write-pointer synchronizer), -11.9 ps at FF (12 endpoints, `cfg_valid` into `u_cfg`); the `cfg_data` inputs now pass (top-route-6: -16.2 ps at SS, -21.8 ps at FF) | top-route-7 | functional met; shift open, in `signoff/pending` |
| Uncertainty | 30 ps setup (1.0 GHz), 60 ps (`host_clk`), 8 ps hold | in both levels' SDC; `signoff --early` sdc check passes | CI | closed in constraints |
| Insertion delay | 350 ps partition, 595 ps `mrg_clk` | partition latest sink 299.0 ps (`ch_clk`) and 193.9 ps (`mrg_clk`) at SS; `mrg_clk` from the top's root to the latest block sink 460.8 ps at SS, 297.5 ps at FF (the top's own sinks 502.6 ps at most), extracted | `check-insertion` on part-route-9 and top-route-7 | met |
| Skew of unscheduled sinks | 80 ps partition, 30 ps partition `mrg_clk`, 15 ps at the block pins, 30 ps the top's own sinks (0 to 20 ps early), 100 ps `mrg_clk` across levels | partition `ch_clk` 43.4 ps, `mrg_clk` 21.9 ps; block pins 4.1 ps; the top's sinks 0.6 ps early at SS, 2.3 ps at FF; the top's own sinks 101.4 ps at SS, 89.4 ps at FF (top-route-6: 81.7 ps); across levels 101.4 ps at SS, 89.4 ps at FF | `check-skew` on part-route-9 and top-route-7 | met except the top's own sinks and, at SS, the spread across levels, in `signoff/pending` |
| Scheduled offsets | within 150 ps of nominal, 20 ps of plan at SS | last-value macros -88.7 ps (plan -100), partition stream FIFO write -46.8 ps (plan -60), top output FIFO writes -72.9 to -77.3 ps (plan -60) at SS, extracted | `check-schedule` on part-route-9 and top-route-7 | met |
| SLVT share | <= 25% per level | partition 6.19% of 51,549 cells, top 9.77% of 27,746 | `check-slvt` on part-route-9 and top-route-7 | met |
| Power | not limited | 244.4 mW for the whole block, the partitions counted through the `levels` link; partition 44.9 mW, 34.7 mW of it in its macros (typical-only SRAM models: an estimate) | top-route-7, part-route-9 | recorded |
| Hold-buffer area | <= 10% partition, 8% top | partition 5.24% (5,018 buffers, 365.8 um2), top 5.51% (3,153 buffers, 229.9 um2) | `check-hold-area` on part-route-9 and top-route-7 | met |
| Static IR drop | 1.5% per level, 3% together | partition 1.33% on VDD, 1.20% on VSS; top 1.45% on VDD, 1.32% on VSS; sums 2.78% and 2.51% | part-route-9, top-route-7, `check-ir` | met |
| Partition utilization | 56% | 56.38% (6,984.7 um2 of cells, 58.3 um2 of taps, 3,674.0 um2 of macros on a core of 120.96 x 157.14 um); 56% needs a core of 121.37 x 157.68 um at the same aspect | `check-utilization` on part-route-9 | met within the check's 2 points |
| Routing, DRC, LVS | no marker, DRC and LVS clean | partition: 0 router markers after pass 8, routing, DRC and LVS pass (part-route-9); top: 0 router markers after pass 7, routing, DRC and LVS pass (top-route-7) | part-route-9, top-route-7 | met |
| Channels between partitions | <= 12 um | 6.48 um | top-floorplan-1, 22ac5ea | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 44,854 synthesized (41,701 without buffers and ties), 51,549 placed at the final database | part-route-9 | over plan, see below |
| Top's own cells | 13,000 planned, 26,000 limit | 19,789 synthesized, 27,746 placed at the final database | top-route-7 | over plan |
| Whole block | about 117,000 placed, 24 macros | 233,942 (4 x 51,549 + 27,746), 24 macros | part-route-9, top-route-7 | over plan |
| `cmd_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `burst_per_kcycle` | >= 250 | 250 | `signoff --only bench`, 35d38ff | met |
| `drain_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `lost_records` | 0 | 0 | `signoff --only bench`, 35d38ff | met |
| Bench | every run passes | 16 of 16 items at the partition, 20 of 20 at the top | `signoff --only bench`, 35d38ff | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | part-route-9 | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (2 set aside by the tool's rule and redrawn) | top-route-7 | met |
| Coverage, top | 90% of lines and branches | 99.5% of lines, 98.6% of branches | top-route-7 | met |
| Coverage, partition | 90% of lines and branches | 99.6% of lines, 98.8% of branches | part-route-9 | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 10 of 10, top 8 of 8 on the final netlists | part-route-9, top-route-7 | met |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 1,954, top's own 4 x 1,122; chain checks and shift simulation pass at both levels | `make ci-flow`, `make top-check`, `make scan-shift`, 543484c and 5c2e47f | met at placement |
| Four-state reset | no control output unknown after reset | `rec_valid` and `cfg_ready` known after reset | `check-four-state`, 490cecb | met |
| Gate-level simulation, equivalence | pass | `gatesim` 24 of 24 at both levels; `equiv` and `rtl` pass at both levels | part-route-9, top-route-7 | met |

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The first synthesis with 64 tracked banks
gave about 41,500 cells per partition. With `BANKS` at 32, the nearest setting to the
plan's 26,000, the partition still has 41,312 (38,273 without buffers and ties), so it
stays over the plan. The slot
queue of the packer (about 12,700 cells) and the per-entry compares that all-bank
commands need in the tracker are the largest parts.

## Open items

Misses stand in `signoff/pending` with their figures. These are the main ones:

- Shift-mode hold at the partition: one path from `strm_ready` into
  `u_strm_fifo.macro_valid_reg` misses by 9.6 ps at SS and 3.2 ps at TT (FF passes).
  The pass at global route now gives endpoints across the trees 50 ps, which cleared
  the write pointer's synchronizers (7 misses in part-route-8), but this input's budget
  counts from a register on the `ch_clk` tree while its capture register hangs from the
  `mrg_clk` tree, which the extracted wires put about 115 ps later in shift. The shift
  ECO on the routed wires (`make shift-eco`) stopped with DRT-1231 three times on pins
  90 um or more from its two buffers, and then did not converge (about 700 markers
  after four passes), so the final stage does not read it (`runs/part-route-9.rst`).
  The top's `levels` check stays open until the partition passes.
- Shift-mode hold at the top: the output FIFO's write-pointer synchronizer misses by
  15.1 ps at SS and 12.7 ps at TT, and `cfg_valid` into `u_cfg` by 11.9 ps at FF
  (top-route-7). The `cfg_data` inputs now pass. The top's shift ECO found 523
  endpoints under its 5 ps margin and was stopped before its reroute of 5,864 nets.
- The top's own `mrg_clk` sinks spread 101.4 ps at SS (limit 30), and with them the
  spread across the levels (101.4 ps, limit 100). The top's sinks sit 0.6 ps before
  the partitions' (0 to 20 ps asked). top-dev-3 traced the extremes to the far pins
  that get a buffer of their own (33 to 40 ps late; 17 of them in top-route-7) and to
  split leaves on an overloaded branch of the ungated register tree
  (`runs/top-dev-3.rst`).
- Flat timing (`make checks` on part-route-9 and top-route-7) misses functional hold
  by 1.6 ps at FF from a partition's stream register into a landing register, and in
  shift reads the partitions' scan clock well ahead of the top's landing registers
  (-263.6 ps at SS): the top's shift balance does not count the partitions' own
  scan-clock insertion.
- `signoff`'s sdc check reads the top's PHY budgets against the `ch_clk` port, since
  the top has no `ch_clk` register of its own; the budgets carry the partition's mean
  insertion as the plan asks. The pending row starts with 'tool:' (tried again with
  signoff 1.6d on top-route-7, same result), and flat timing (`check-flat-timing`)
  times these inputs from the partitions' registers instead.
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
| `make final` | Partition through clock tree, routing, ECO, filler and GDS |
| `make shift-eco` | The partition's shift-mode hold ECO on its routed database, outside the final stage's inputs |
| `make top-final` | Partition views from its final database, then the top through GDS |
| `make signoff` | Both levels to GDS, `signoff run` on each, then the project's checks |
| `make checks` | The project's own checks of the targets that `signoff` does not measure (`doc/checks.rst`) |
| `make model` | The Murphi models of the bank protocol and the tracker pipeline (outside CI) |

Build results go to `build/`, which can be a link to a cache folder. Stages rerun when
the content of their inputs changes.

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
