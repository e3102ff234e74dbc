# Sienna-MCC

Sienna-MCC is the DDR5 capture compressor of a memory-bus protocol analyzer. It takes
four 32-bit DDR5-4000 subchannels from their PHYs, timestamps every cycle, tracks the
state of every bank, delta-codes each data burst against the previous burst of the same
bank, and merges the four record streams in timestamp order onto a 512-bit fabric port.
It is built in ASAP7 at a 1.0 GHz core clock as four copies of one hardened partition,
`sienna_part`, under the top level `sienna_top`, with 24 SRAM macros in all.

![Routed top level above its four partitions](runs/sienna_top_final.png)

The partition is signed off: run part-route-11 (commit 962744d) ends SIGNOFF PASS with
28 checks, among them setup and hold in both modes at SS, TT and FF, routing, DRC, LVS,
the RTL comparison, gate-level simulation, coverage, mutants, IR and the die-area goal
of the frozen outline. The partition's flow at the current commits rebuilds the same
database, netlist, DEF and SPEF by content (its shift passes and the new buffer ECO
stage ran again), but writes a GDS with a new time stamp. The top is not signed off.
Its latest run, top-route-11 (b3ba148, on part-route-11), adds a leaf limit at the
clock tree, a trunk for the partitions' scan clock, the test muxes' scan-side gates at
their ports and a buffer-and-reroute ECO stage (`runs/top-route-11.rst`,
`runs/top-eco-route-1.rst`). It ends SIGNOFF FAIL: the ECO stage wrote its database
after extraction and lost the router's patches (routing, DRC, LVS; fixed in 71f6815,
not run again), the partition's GDS time stamp (levels), and the clock-pin slew limit
at TT (74.2 ps against 60 on a leaf of ten registers over 76 um; the span limit of
71f6815 is not yet routed), besides the PHY budgets' sdc 'tool:' row. The project's
flat timing passes the functional mode and misses the shift mode (-26.4 ps at SS,
-33.3 ps at FF). The latest clean-checkout `make signoff`, release-4 (c9731a2,
`runs/release-4.rst`), predates this flow. Every miss stands in `signoff/pending` with
its figure or in the run records.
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
| Setup, partition | WNS >= 0 | +9.4 ps at SS on extracted wires; +206.3 ps at TT, +302.2 ps at FF; shift mode +4.42 ns (part-route-10: +33.4 ps at SS) | part-route-11, 962744d (`signoff run --record`, SIGNOFF PASS) | met |
| Hold, partition | >= 0 at SS and FF | func and shift +19.7 ps at SS, +10.4 ps at TT, +5.3 ps at FF, after eight hold swaps in the ECO (+1.4 ps before them) | part-route-11 | met |
| Setup, top | WNS >= 0 | +21.6 ps at SS on extracted wires in top-route-11; top-route-10: +40.7 ps at SS, +286.5 ps at TT, +403.5 ps at FF, shift mode +4.35 ns | top-route-11, b3ba148; top-route-10, 962744d (`signoff run --record`) | met |
| Hold, top | >= 0 at SS and FF | top-route-11: +3.6 ps (sign-off) after the swaps and 54 shift hold buffers of the buffer ECO stage (shift -9.3 ps at SS before it); top-route-10: +29.0 ps at SS, +4.7 ps at FF in both modes | top-route-11; top-route-10 | met |
| Uncertainty | 30 ps setup (1.0 GHz), 60 ps (`host_clk`), 8 ps hold | in both levels' SDC; `signoff --early` sdc check passes | CI | closed in constraints |
| Insertion delay | 350 ps partition, 595 ps `mrg_clk` | partition latest sink 299.0 ps (`ch_clk`) and 193.6 ps (`mrg_clk`) at SS (part-route-10); `mrg_clk` from the top's root to the latest block sink 474.6 ps at SS, 308.9 ps at FF, the top's own sinks 478.4 ps at most, extracted | `check-insertion` on top-route-10 with part-route-10 | met |
| Skew of unscheduled sinks | 80 ps partition `ch_clk`; `mrg_clk` 100 ps across both levels on flat extracted latency, with 30 ps for the partition's own sinks, 15 ps at the block pins and 30 ps for the top's own sinks (0 to 20 ps early) as an allocation, reported and not judged | partition `ch_clk` 51.1 ps at SS, 33.5 ps at FF; `mrg_clk` across the levels 75.7 ps at SS, 64.1 ps at FF (top-route-10: 78.5 and 68.4 ps) | `check-skew` on top-route-11 with part-route-11 | met |
| Port-register skew | plan: within 40 ps of the clock's mean, an allocation inside sign-off's own check | sign-off `clocks` port_skew at the top: `host_clk` 39.5 ps at SS, 25.4 ps at TT, 17.2 ps at FF (limit 100 ps); `scan_clk` 91.4 ps at SS (limit 500 ps) | top-route-11 | sign-off passes; the 40 ps allocation is not judged by a project script |
| Scheduled offsets | within 150 ps of nominal, 20 ps of plan at SS | last-value macros -88.9 ps (plan -100), partition stream FIFO write -47.2 ps (plan -60) (part-route-10); top output FIFO writes -63.9, -73.3, -54.9 and -63.3 ps (plan -60) at SS, extracted (`doc/skew_schedule.rst` gives each group's paths from release-4) | `check-schedule` on top-route-10 with part-route-10 | met |
| SLVT share | <= 25% per level | partition 6.22% of 52,091 cells (part-route-11), top 9.43% of 28,647 (top-route-11) | `check-slvt` | met |
| Power | not limited | 244.2 mW for the whole block, the partitions counted through the `levels` link (top-route-10); partition 44.87 mW (part-route-11), 34.7 mW of it in its macros in part-route-10 (typical-only SRAM models: an estimate) | top-route-10, part-route-11 | recorded |
| Hold-buffer area | <= 10% partition, 8% top | partition 5.72% (5,514 buffers, 402.0 um2, part-route-11), top 6.63% (3,860 buffers with the ECO's 54, 281.4 um2, top-route-11; top-route-10 6.35%); a pass that repaired shift hold both in the block scan stage and on the global routes reached 8.87% | `check-hold-area` | met |
| Static IR drop | 1.5% per level, 3% together | partition 1.38% on VDD, 1.19% on VSS (part-route-11); top 1.45% on VDD, 1.32% on VSS; sums 2.83% and 2.50% | part-route-11, top-route-11, `check-ir` | met |
| Partition utilization | 56% | 56.59% on the frozen core of 120.96 x 157.14 um (part-route-11; 56.40% in part-route-10); die 19,613 um2 against the 19,751 um2 goal | `check-utilization`, `signoff` goals on part-route-11 | met within the check's 2 points |
| Routing, DRC, LVS | no marker, DRC and LVS clean | partition: pass (part-route-11); top-route-11: 0 router markers, but sign-off fails routing (14,837 M2 minimum-area and corner-spacing markers), DRC and LVS (five wires missing from the GDS) because the buffer ECO stage wrote its database after extraction, which drops the router's patches (fixed in 71f6815, not run again); top-route-10 passed | part-route-11, top-route-11, top-route-10 | open at the top |
| Channels between partitions | <= 12 um | 6.48 um | top-floorplan-1, 22ac5ea | met at placement |
| Partition cells | 26,000 planned, 52,000 limit | 44,854 synthesized (41,701 without buffers and ties), 52,091 placed at the final database | part-route-11 | over plan, see below |
| Top's own cells | 13,000 planned, 26,000 limit | 19,789 synthesized, 28,231 placed at the final database | top-route-10 | over plan |
| Whole block | about 117,000 placed, 24 macros | 236,595 (4 x 52,091 + 28,231), 24 macros | part-route-11, top-route-10 | over plan |
| Clock-pin slew | 60 ps at TT | top-route-11: 74.2 ps at TT (76.1 at SS, 74.2 at FF) on five pins of a ten-register leaf over 76 um, worst `u_landing3.waiting_reg/CLK`; top-route-10: 68.4 ps at TT (72.5 at SS, 68.1 at FF) on 19-register leaves, which the 12-register limit now splits; partition 34.3 ps at TT (44.3 at SS, 29.7 at FF) | top-route-11, top-route-10, part-route-11 | open at the top, in `signoff/pending`; the 40 um span limit (71f6815) is not yet routed |
| `cmd_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `burst_per_kcycle` | >= 250 | 250 | `signoff --only bench`, 35d38ff | met |
| `drain_per_kcycle` | >= 1000 | 1000 | `signoff --only bench`, 35d38ff | met |
| `lost_records` | 0 | 0 | `signoff --only bench`, 35d38ff | met |
| Bench | every run passes | 16 of 16 items at the partition, 20 of 20 at the top | `signoff --only bench`, 35d38ff | met |
| Mutants, partition | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | part-route-11 | met |
| Mutants, top | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 | top-route-10 | met |
| Coverage, top | 90% of lines and branches | 99.5% of lines, 98.6% of branches | top-route-10 | met |
| Coverage, partition | 90% of lines and branches | 99.6% of lines, 98.8% of branches | part-route-11 | met |
| Clock-domain crossings | every crossing listed with its scheme | partition 10 of 10, top 8 of 8 on the final netlists | part-route-11, top-route-10 | met |
| Scan chains | every scan flop on one chain, shift through every chain | partition 4 x 1,954, top's own 4 x 1,122; chain checks and shift simulation pass at both levels | `make ci-flow`, `make top-check`, `make scan-shift`, 543484c and 5c2e47f | met at placement |
| Four-state reset | no control output unknown after reset | `rec_valid` and `cfg_ready` known after reset | `check-four-state`, 490cecb | met |
| Gate-level simulation, equivalence | pass | `gatesim` 24 of 24 at both levels; `equiv` and `rtl` pass at both levels | part-route-11, top-route-10 | met |
| Flat timing across the levels | every mode and corner met | top-route-11: functional setup +9.3 ps at SS, hold +19.7 ps at SS and +3.6 ps at FF; shift hold -26.4 ps at SS and -33.3 ps at FF, from configuration paths out of the top's `host_clk` tree (whose scan path is wire while its `mrg_clk` side is balanced with cells) and the fabric port outputs counted from a partition register; PHY inputs, counted from their capture registers' mean, and the stream paths pass (top-route-10: -29.1 and -17.8 ps, -4.4 and -7.4 ps with the new PHY rule) | `check-flat-timing` on top-route-11 with part-route-11 | functional met; shift open, in `signoff/pending` |

Cell counts include every register kept by name, scan flops and the port and repair
buffers of placement, and leave out taps. The first synthesis with 64 tracked banks
gave about 41,500 cells per partition. With `BANKS` at 32, the nearest setting to the
plan's 26,000, the partition still has 41,312 (38,273 without buffers and ties), so it
stays over the plan. The slot
queue of the packer (about 12,700 cells) and the per-entry compares that all-bank
commands need in the tracker are the largest parts.

## Open items

Misses stand in `signoff/pending` with their figures. These are the main ones:

- No release run has been made at the current flow. release-4 (c9731a2) is the latest
  clean-checkout `make signoff`; the figures of this flow come from the development runs
  part-route-11 and top-route-11. Release 1.0 is not made.
- `signoff`'s sdc check reads the top's PHY budgets against the `ch_clk` port, since
  the top has no `ch_clk` register of its own; the budgets carry the partition's mean
  insertion as the plan asks. The pending row starts with 'tool:' (signoff 1.6d, same
  reading in top-route-11), and flat timing (`check-flat-timing`) times these inputs
  from the partitions' registers instead.
- The top's clock-pin slew at TT: 74.2 ps against 60 in top-route-11 on a leaf of ten
  registers over 76 um. Leaves are routed as signal nets on M2 and M3, where the
  clock tree's estimate misses the wire's share of the slew. The top now splits leaves
  above 12 registers or a 40 um span; the span limit has not been routed yet.
- Flat timing in the shift mode: -26.4 ps at SS and -33.3 ps at FF in top-route-11.
  The PHY inputs and the stream paths now pass. The top's `host_clk` registers take
  `scan_clk` through 320 um of wire while its `mrg_clk` side is balanced to them with
  cells, so configuration paths into the partitions fail at FF, and the fabric port's
  output budgets count from the die's mean register, which flat is now a partition
  register.
- The buffer ECO stage (`8_4_eco_route`, `7_4_eco_route`) routed 54 shift hold buffers
  on top-route-11 to zero router markers, but wrote its database after extraction, so
  sign-off's routing, DRC and LVS failed on missing patches. Fixed in 71f6815 and not
  yet run again.
- `flow/scripts/gds.sh` writes a time stamp into the GDS, so a partition's final stage
  run again gives a GDS that its sign-off has not judged (`levels` at the top).
- The plan's port registers within 40 ps of their clock's mean are not checked by a
  project script.
- release-3's top failed routing and DRC on one M4 spacing marker that its detailed
  route left (`runs/top-route-check-1.rst`); later runs have none.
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
