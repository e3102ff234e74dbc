Partition with the loss sum's copy, a second slew repair and solid macro strips
==============================================================================

part-route-14 lays out the partition of the present RTL as
``make build/sienna_part/9_final.odb`` on eight threads (``PART_CPUS=0-7``), in a
worktree whose ``build/`` is the development build. The RTL is d43636a's: the packer
copies the read side's loss sum into a ``ch_clk`` register while no flush lasts, so the
sum's crossing is register to register. The flow adds a second slew repair after setup
repair at global route (d43636a), one more row (core 120.96 x 158.22 um, die
123.12 x 160.38 um, 19,746 um2 against the goal of 19,751 um2), and hold-buffer strips
that take no cell in global placement (15e20bf). The run reached ``9_final`` at
15e20bf, and that database is the one signed off below.

Sign-off then found two scan output ports without a buffer. The buffer ECO of 92b27b3
adds them; run on a copy of this build (``PART_CPUS=8-14``), it placed the two buffers
and began its reroute of the whole partition, whose first pass left 721 markers from
new pin access and whose second pass still held 699 at 60%, 35 minutes in, when this
record was written. Its database is not finished, and nothing below comes from it.

The first attempt, at d43636a with the strips at 40%, stopped in its first global route
with GRT-0229: one vertical edge, one gcell beyond the halo of the last-value RAM
``u_delta.u_store_high`` at mid-height, carried 2,609 against a limit of 2,600 (40 times
the capacity). The global placer had ignored the partial blockage and left 50 to 70% of
the strip's area in cells there, up to 99% in one 2 x 4 um bin, where 521 RAM pins
escape and 341 nets span the edge's row. With the strips solid in global placement the
global route needed no extra iteration.

Stage times on eight threads: synthesis 85 s, placement 155 + 112 s, clock tree
1,298 s, shift stage 418 s, global route 838 s, shift pass 306 s, detailed route
5,690 s, extraction 48 s, ECO 116 s, swaps 198 s, buffer ECO 306 s (nothing under its
margins), final 117 s.

Through the flow
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - 10,449 um2 with macros and taps; ``ch_clk`` -76.9 ps on the placement estimate;
       floorplan check 54.6% placed, 57.8% projected
   * - Clock tree
     - scan hops between clock nets 4,648 before the new order and 934 after; 763 hold
       buffers
   * - Shift stage
     - 388 shift hold buffers
   * - Global route
     - 30.30% of the resources used, no overflow, no extra iteration; setup -84.9 ps
       before repair, +19.0 ps after; the second slew repair found one pin; 22 hold
       buffers; no slew or load miss in the report
   * - Shift pass
     - 281 shift hold buffers
   * - Detailed route
     - 16,480, 2,434, 1,894, 97, 4, 4 and 0 markers
   * - ECO on the flow's extraction
     - setup -70.8 ps before, +13.2 ps after 129 cells swapped faster; no pin over the
       slew limit
   * - Buffer ECO
     - slow setup +13.2 ps, hold +18.1 ps; fast hold +5.5 ps; no pin over 310 ps of
       slew; nothing under its margins, so the database passed unchanged
   * - Loss sum's crossing (flow's extraction)
     - +507.8 ps on the 1,000 ps bound, 466.2 ps of path with two HB4xp67 cells of
       shift-mode hold repair; the subtraction after the copy +109.1 ps on ``ch_clk``

Area
----

``scripts/utilization.py`` on the final database: 57.20% of the 19,138.3 um2 core in
cells (51,535, 7,214.9 um2), taps (58.8 um2) and macros (3,674.0 um2), against 56%
within 2 points. Hold buffers are 1,454 cells, 148.4 um2, 2.06% of the cell area
(``scripts/hold_area.py``). SLVT cells are 10.11% of 51,535 (``scripts/slvt_share.py``).

Chains
------

``make part-scan-shift-final`` on the final database: 4 chains of 2,049 flops, each
pattern out after 2,049 cycles, inverted, PASS.

Sign-off
--------

``signoff run signoff/sienna_part.toml -j 8 --record`` from the project's root at
92b27b3 (the RTL of d43636a) with the pending rows that this record's commit lands, on
the database of 15e20bf:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 1 of 8331 registers' next states differ from the RTL: u_burst.cohort_count
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN sienna_part (not signed off): 26 passed; open: rtl, electrical

- Slack: setup +13.2 ps at SS (``u_packer.head[1]`` to ``row_reported[58]``), +193.3 ps
  at TT, +280.5 ps at FF, +4.40 ns in the shift mode; hold +18.1 ps at SS, +10.3 ps at
  TT and +5.5 ps at FF in both modes.
- Electrical: no pin over the slew limit at any corner (worst 306.3 ps at SS against
  320 ps); ``scan_out[0]`` and ``scan_out[1]`` lack their port buffers (review row L8).
- Clocks: clock-pin slew 32.9 ps at TT, port-register skew 16.4 ps on ``ch_clk`` and
  13.3 ps on ``mrg_clk`` at SS.
- IR: 1.29% on VDD and 1.26% on VSS. Power: 45.71 mW at TT on the workload, 34.70 mW of
  it in the macros, whose typical-only models make the figure an estimate.
- rtl: ``u_burst.cohort_count`` is reported as differing from the RTL. Ten registers of
  the final netlist have no partner in the RTL: the scan lockup, a clock gate clone, and
  bits 14 and 15 of each of the four ``u_cmd_decode.queue`` entries (bits 0 and 1 of
  each command's first half). ``equiv`` proves all 8,334 registers against the
  synthesised netlist, and ``gatesim`` passes 24 of 24 on both netlists. part-route-12
  passed ``rtl`` with the same tag-queue RTL. The cause was not found in this run; both
  items stand in ``signoff/pending``.

Not run on part-route-14: ``make checks`` (its flat-timing, insertion, skew and
schedule checks need the top), the hand-off, and any layout of the top.
