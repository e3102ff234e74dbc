# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all.

![Placed top level with its four partitions](runs/sienna_top_place.png)

The design is not signed off. It has been taken through placement at both levels. The
clock trees, routing, GDS and the sign-off run at every level are the next work.

## Targets and results

Figures come from the run and commit named beside them. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainties, on ideal clocks before
the clock tree. Figures on macro paths rest on the typical-only SRAM models and are
estimates.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, partition, `ch_clk` | WNS >= 0 | +66.7 ps at placement | part-place-2, 60a0ad7 | open: no clock tree or routing yet |
| Setup, partition, `mrg_clk` | WNS >= 0 | +315.0 ps at placement | part-place-2, 60a0ad7 | open: as above |
| Setup, top, `mrg_clk` | WNS >= 0 | -0.6 ps at placement, one endpoint | top-place-4, 58f3f9e | open: within the 5% allowed before the clock tree |
| Setup, top, `host_clk` | WNS >= 0 | +610.2 ps at placement | top-place-4, 58f3f9e | open: no clock tree or routing yet |
| Hold at SS and FF | >= 0 | not measured after a clock tree | | open |
| Uncertainty | 30 ps setup (1.0 GHz), 60 ps (`host_clk`), 8 ps hold | in both levels' SDC; `signoff --early` sdc check passes | CI | closed in constraints |
| SLVT share | <= 25% per level | partition 6.9%, top 0% at placement | part-place-2, top-place-4 | open: own script not written |
| Insertion delay | 350 ps partition, 595 ps `mrg_clk` | not built | | open |
| Skew of unscheduled sinks | 80 ps partition, 100 ps `mrg_clk` | not built | | open |
| Scheduled offsets | within 150 ps, 20 ps of plan | not built | | open |
| Hold-buffer area | <= 10% partition, 8% top | not built | | open |
| Static IR drop | 1.5% per level, 3% together | not run | | open |
| Partition utilization | 56% | 53.1% placed, 56.3% projected with 10% growth, core 118.58 x 153.90 um | part-place-2, 60a0ad7 | open until the final database |
| Channels between partitions | <= 12 um | 3.24 um | top-place-4, 58f3f9e | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 41,312 synthesized, 41,788 placed | part-place-2, 60a0ad7 | over plan, see below |
| Top's own cells | 13,000 planned, 26,000 limit | 19,505 synthesized, 20,766 placed | top-place-4, 58f3f9e | over plan |
| Whole block | about 117,000 placed, 24 macros | 187,918 placed (4 x 41,788 + 20,766), 24 macros | part-place-2, top-place-4 | over plan |
| `cmd_per_kcycle` | >= 1000 | 1000 | bench workload run, c0ed5e1 | met |
| `burst_per_kcycle` | >= 250 | 250 | bench workload run, c0ed5e1 | met |
| `drain_per_kcycle` | >= 1000 | 1000 | bench workload run, c0ed5e1 | met |
| `lost_records` | 0 | 0 | bench workload run, c0ed5e1 | met |
| Bench | every run passes | 12 of 12 runs at the top, 14.4 s of CPU time | `signoff --only bench`, 55880d4 | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | `signoff --only mutants`, bf582a5 | met |
| Mutants, top | 26 of 30, 14 of 20 control | 24 of 30, 17 of 20 | `signoff --only mutants`, 55880d4 | open, listed in `signoff/pending` |
| Coverage, top | 90% of lines and branches | 98.2% of lines, 97.6% of branches | `signoff --only coverage`, a03910b | met |
| Coverage, partition | 90% of lines and branches | 98.0% of lines, 97.5% of branches | `signoff --only coverage`, a03910b | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 9 of 9, top 10 of 10 items on the placed netlists | `signoff --only crossings`, 58f3f9e | passes before routing |
| Gate-level simulation, equivalence | pass | not run | | open |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 1,937, top's own 4 x 1,122; chain checks and shift simulation pass at both levels | `make ci-flow`, `make top-check`, `make scan-shift`, 543484c and 5c2e47f | met at placement |

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The first synthesis with 64 tracked banks
gave about 41,500 cells per partition. With `BANKS` at 32, the nearest setting to the
plan's 26,000, the partition still has 41,312 (38,273 without buffers and ties), so it
stays over the plan. The slot
queue of the packer (about 12,700 cells) and the per-entry compares that all-bank
commands need in the tracker are the largest parts.

## Open items

Misses stand in `signoff/pending` with their figures: the top's mutant score, the
merger's position against the plan's middle third, and one top endpoint 0.6 ps short
at placement. The tracker writes `act_ok` on REF without keeping the later time, which
is exact only while tRFC is at least tRP plus the largest of tRAS, tRTP and tWR. The
specification lists this under Open protocol decisions. Gate-level simulation,
equivalence, the clock trees, routing, GDS, power, IR drop and the
full sign-off run at both levels have not been run yet.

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
| `make top-place` | Partition views, then the top from synthesis through placement |
| `make top-check` | The top's floorplan check on the placed database |
| `make scan-shift` | Shift a pattern through every scan chain of both placed levels in Icarus |
| `make pictures` | Layout pictures of both placed levels into `runs/` |
| `make model` | The Murphi models of the bank protocol and the tracker pipeline (outside CI) |

Build results go to `build/`, which can be a link to a cache folder. Stages rerun when
the content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers, `part/` the partition, `top/` the top, `models/` behavioral macro models |
| `tb/`, `tests/` | The self-checking testbench, the case generator and its cases, the floorplan checks |
| `model/` | Python reference model and Murphi models |
| `flow/` | Synthesis, floorplan, power grid, scan and placement scripts, and the SDC of each level and mode |
| `signoff/` | Sign-off configuration of each level, with the specification's limits |
| `doc/` | Specification, interface, design review |
| `runs/` | Run table, run records and layout pictures |
