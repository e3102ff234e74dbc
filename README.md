# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all.

![Placed top level with its four partitions](runs/sienna_top_place.png)

The design is not signed off. Both levels have scan chains, and the partition has its
clock tree, global and detailed routing stages. The RTL is frozen at commit 13db364.
The partition's first full pass and the top's routing are the work in progress; the
open items below list what has and has not been run.

## Targets and results

Figures come from the run and commit named beside them; `runs/runs.rst` lists the runs
and `runs/` holds a record of each. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the setup uncertainties. Figures on macro paths rest on the
typical-only SRAM models and are estimates. Figures before the sign-off run come from
the flow's own estimates (placement or global route), not from extracted parasitics.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Setup, partition | WNS >= 0 | +23.8 ps (`ch_clk`), +272.0 ps (`mrg_clk`) at placement; +0.6 ps after the clock tree; -22.0 ps at global route after repair | part-route-2, 82fb3cc | open: no extracted figure yet |
| Hold, partition | >= 0 at SS and FF | +7.5 ps after the clock tree, +4.1 ps at global route | part-route-2, 82fb3cc | open: no extracted figure yet |
| Setup, top | WNS >= 0 | -75.5 ps at placement, -52.7 ps at global route before repair, with the partition's views taken before its routing | top-dev-1, 82fb3cc | open: the top has not run on the routed partition's views |
| Uncertainty | 30 ps setup (1.0 GHz), 60 ps (`host_clk`), 8 ps hold | in both levels' SDC; `signoff --early` sdc check passes | CI | closed in constraints |
| Insertion delay | 350 ps partition, 595 ps `mrg_clk` | partition `ch_clk` mean 347.3 ps at SS on placement estimates; latest sink 425.8 ps at global route | part-route-2, 82fb3cc; `check-insertion` by hand on part-route-1 | open: over the limit at the latest sink |
| Skew of unscheduled sinks | 80 ps partition, 100 ps `mrg_clk` | partition `ch_clk` 95.8 ps, `mrg_clk` 46.0 ps (30 ps allowed) at global route | `check-skew` by hand on the global route of part-route-1 | open: over the limits |
| Scheduled offsets | within 150 ps of nominal, 20 ps of plan at SS | last-value macros -89.7 ps (plan -100), stream FIFO write -38.7 ps (plan -60) at SS, on placement estimates | part-route-2, 82fb3cc | open: the FIFO group is 21 ps short; no extracted figure |
| SLVT share | <= 25% per level | partition 7.0% of cells at placement | part-route-2, 82fb3cc | met at placement |
| Hold-buffer area | <= 10% partition, 8% top | partition 5.28% at global route | `check-hold-area` by hand on part-route-1 | met before extraction |
| Static IR drop | 1.5% per level, 3% together | not run | | open |
| Partition utilization | 56% | 56.4% at global route (cells, taps and macros over the core) | `check-utilization` by hand on part-route-1 | open until the final database |
| Detailed routing | no marker | partition 2,528 markers after two passes | part-route-2, 82fb3cc | open |
| Channels between partitions | <= 12 um | 3.24 um | top-place-4, 58f3f9e | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 46,139 placed with scan chains | part-route-2, 82fb3cc | over plan, see below |
| Top's own cells | 13,000 planned, 26,000 limit | 19,505 synthesized, 20,766 placed | top-place-4, 58f3f9e | over plan |
| Whole block | about 117,000 placed, 24 macros | about 205,000 (4 x 46,139 + 20,766), 24 macros | part-route-2, top-place-4 | over plan |
| `cmd_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `burst_per_kcycle` | >= 250 | 250 | `signoff --only bench`, 35d38ff | met |
| `drain_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `lost_records` | 0 | 0 | `signoff --only bench`, 35d38ff | met |
| Bench | every run passes | 16 of 16 items at the partition, 20 of 20 at the top | `signoff --only bench`, 35d38ff | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 15 of 20 | `signoff --only mutants`, bf582a5 | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (2 set aside by the tool's rule and redrawn) | `signoff --only mutants` in a CI dry run, d45659e | met |
| Coverage, top | 90% of lines and branches | 98.2% of lines, 97.6% of branches | `signoff --only coverage`, a03910b | met |
| Coverage, partition | 90% of lines and branches | 98.0% of lines, 97.5% of branches | `signoff --only coverage`, a03910b | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 10 of 10, top 8 of 8 on placed netlists with scan chains | `signoff --only crossings` from the scan work, 49ea337 | passes before routing |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 1,954, top's own 4 x 1,122; chain checks and shift simulation pass at both levels | `make ci-flow`, `make top-check`, `make scan-shift`, 543484c and 5c2e47f | met at placement |
| Four-state reset | no control output unknown after reset | `rec_valid` and `cfg_ready` known after reset | `check-four-state`, 490cecb | met |
| Gate-level simulation, equivalence | pass | not run | | open |

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The first synthesis with 64 tracked banks
gave about 41,500 cells per partition. With `BANKS` at 32, the nearest setting to the
plan's 26,000, the partition still has 41,312 (38,273 without buffers and ties), so it
stays over the plan. The slot
queue of the packer (about 12,700 cells) and the per-entry compares that all-bank
commands need in the tracker are the largest parts.

## Open items

Misses stand in `signoff/pending` with their figures. The first full pass shows these
open items:

- The partition's clock tree puts a chain of delay buffers ahead of its ungated
  registers to match the branches behind clock gates, which leaves insertion and skew
  over their limits (see `runs/part-cts-1.rst`).
- The partition's detailed routing converges slowly and is capped at two passes, so
  its database keeps markers (see `runs/part-route-2.rst`). The power grid's strap
  pitch is the first suspect.
- The top has been placed, given its clock tree and globally routed only on views of
  the partition taken before its routing; the top's 50 um band overflowed global
  routing and is now 70 um.
- The tracker writes `act_ok` on REF without keeping the later time, which is exact
  only while tRFC is at least tRP plus the largest of tRAS, tRTP and tWR. The
  specification lists this under Open protocol decisions.
- Gate-level simulation, equivalence, power, IR drop and the whole sign-off run of the
  top have not been run.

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
