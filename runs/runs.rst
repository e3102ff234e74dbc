Runs
====

One row per run that decided something. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the setup uncertainties, on ideal clocks before the clock tree
and on the flow's propagated estimate after it. Hold is the worst hold slack at the
same stage, at either corner once two are loaded. Area is placed standard-cell area
without taps. Overflow and DRC count are blank until global and detailed routing are
run. Figures on macro paths rest on the typical-only SRAM models and are estimates.

The README's earlier figures and the long form of its open items are kept in
`Status and results history <history.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - part-place-speed
     - sienna_part
     - before 5e1a41e
     - placement
     - -177.5 (ch_clk)
     -
     -
     -
     -
     -
   * - part-place-1
     - sienna_part
     - 5e1a41e
     - placement
     - +90.1 (ch_clk), +346.2 (mrg_clk)
     - 0
     - +11.8
     -
     -
     - 5,734.7
   * - top-place-1
     - sienna_top
     - 78ae665
     - placement
     - -217.7 (mrg_clk)
     - -14,932.1
     -
     -
     -
     -
   * - top-place-2
     - sienna_top
     - 3634011
     - placement
     - -85.2 (mrg_clk)
     - -1,971.2
     -
     -
     -
     -
   * - top-place-3
     - sienna_top
     - da35ec7
     - placement
     - +8.3 (mrg_clk), +618.8 (host_clk)
     - 0
     -
     -
     -
     - 3,106.5
   * - part-place-2
     - sienna_part
     - 60a0ad7
     - placement
     - +66.7 (ch_clk), +315.0 (mrg_clk)
     - 0
     -
     -
     -
     - 5,956.3
   * - top-place-4
     - sienna_top
     - 58f3f9e
     - placement
     - -0.6 (mrg_clk, 1 endpoint), +610.2 (host_clk)
     - -0.6
     -
     -
     -
     - 3,114.8
   * - part-cts-1
     - sienna_part
     - fb46f57 and the uncommitted steps before it
     - clock tree (four runs)
     - +2.6 (after repair)
     - 0
     - +8.1
     -
     -
     - 10,641 (design area)
   * - part-route-1
     - sienna_part
     - 9124fac, 8fdcca6
     - detailed route, stopped by DRT-0255
     - -16.2 (global route, after repair)
     - -31.6
     - +4.2
     - 0
     -
     -
   * - part-route-2
     - sienna_part
     - 82fb3cc
     - detailed route, stopped in its third pass
     - -22.0 (global route, after repair)
     - -66.8
     - +4.1
     - 0
     - 1,849 after three passes
     - 10,622 (design area)
   * - top-dev-1
     - sienna_top
     - 82fb3cc, on views of the partition before routing
     - global route
     - -52.7 (global route, before repair)
     -
     - +3.1
     - 0 (band 70 um); overflow at 50 um
     -
     -
   * - part-route-3
     - sienna_part
     - 484357e
     - GDS and the whole sign-off run
     - -17.2 (func, SS, extracted)
     - -77.8
     - -9.7 (func, FF); -232.3 (shift, SS)
     - 0
     - 2,528 after pass 1
     - 6,889.6
   * - top-route-1
     - sienna_top
     - 484357e, on the views of part-route-3
     - global route, stopped by GRT-0229
     - -138.2 (clock tree, after repair); -122.1 (global route, before repair)
     - -40,090.0 (start of the global route repair)
     - -8.8
     - 0
     -
     -
   * - part-cts-2
     - sienna_part
     - e8a1ea3 and the two commits after it, on the placed database of part-route-3
     - clock tree (eight runs)
     - +1.6 (after repair)
     - 0
     - +8.8
     -
     -
     - 10,556 (design area)
   * - part-route-4
     - sienna_part
     - fd0a294
     - GDS and the whole sign-off run
     - -59.2 (func, SS, extracted)
     - -886.9
     - +5.6 (func and shift, FF)
     - 0
     - 0 after pass 6
     - 7,182.5
   * - top-route-2
     - sienna_top
     - 6f0ef0b, on the views of part-route-3
     - detailed route (stopped uncapped in pass 3; capped after pass 1 for the GDS)
     - +5.6 (clock tree); -25.0 (global route, after repair); -38.9 (extracted, after pass 1)
     - -132.5 (global route); -498.0 (extracted)
     - +4.8 (clock tree); -1.7 (extracted, FF); -59.0 (shift, FF)
     - 0
     - 11,601, 2,193, 1,900 after passes 0 to 2
     - 3,870.8 (global route)
   * - part-route-5
     - sienna_part
     - 6bf53b9
     - global route
     - -11.6 (global route, after repair)
     - -96.5
     - +2.7
     - 0
     -
     - 10,698 (design area)
   * - top-route-3
     - sienna_top
     - f0ef987 to 111d85b, on the views of part-route-4
     - GDS and sign-off run (DRC, bench, coverage and mutants run apart)
     - -94.3 (func, SS, extracted)
     - -1,811.0
     - -10.5 (func, FF); -45.2 (shift, SS)
     - 0
     - 59 after pass 3 (capped)
     - 3,874.8
   * - top-floorplan-1
     - sienna_top
     - 4ae75a2 to 22ac5ea, on the views of part-route-4 with its SPEF
     - global route
     - +11.6
     - 0
     - +1.5
     - 0
     -
     - 3,963.3
   * - top-cts-1
     - sienna_top
     - 11f1f3a, on the views of part-route-4
     - global route (clock-tree stage compared with d053a43 on one placement)
     - +5.7 (clock tree); +18.3 (global route, after repair)
     - 0
     - +7.3 (clock tree); -2.8 (global route)
     - 0
     -
     - 3,715.7 (clock tree); 3,811.1 (global route)
   * - part-route-6
     - sienna_part
     - d053a43 to bc398e7
     - GDS and sign-off run; shift ECO stopped (DRT-1231)
     - +21.1 (func, SS, extracted)
     - 0
     - +6.0 (func, FF); -85.9 (shift, SS)
     - 0
     - 0
     - 6,974.8
   * - top-route-4
     - sienna_top
     - 9c572aa to 19d2609, on the views of part-route-6
     - GDS and sign-off run
     - +1.1 (func, SS, extracted)
     - 0
     - +0.3 (func, FF); -60.7 (shift output hold, SS)
     - 0
     - 4 (M5.S.2)
     - 3,870.8
   * - release-1
     - both
     - c0d0bfb, fresh clone, ``make signoff`` on six threads
     - GDS and sign-off run at both levels (partition OPEN, top FAIL)
     - +21.1 (partition); +1.1 (top)
     - 0
     - -85.9 (partition, shift, SS); -32.3 (top, shift output hold, FF)
     - 0
     - 0 (partition); 4 (top, M5.S.2)
     - 6,974.8 (partition); 3,872.1 (top)
   * - part-route-7
     - sienna_part
     - 697d21f from the shift stage on part-route-6's clock tree; final stage 4b94f55
     - GDS and sign-off run (OPEN); fourth shift ECO stopped (DRT-1231)
     - +19.2 (func, SS, extracted)
     - 0
     - +6.6 (func, FF); -17.5 (shift, SS)
     - 0
     - 0
     - 6,947.5
   * - top-route-5
     - sienna_top
     - 4b94f55, on the views of part-route-7
     - GDS and sign-off run
     - +1.5 (func, SS, extracted)
     - 0
     - +0.5 (func, FF); -45.5 (shift, SS)
     - 0
     - 0
     - 3,966.6
   * - part-route-8
     - sienna_part
     - 00704a9, ``make final`` from the clock tree stage on eight threads
     - GDS and sign-off run (OPEN): shift hold repaired at global route
     - +6.0 (func, SS, extracted)
     - 0
     - +3.9 (func, FF); -14.2 (shift, SS)
     - 0
     - 0
     - 6,980.9
   * - top-dev-2
     - sienna_top
     - 4043aab, on part-route-7's views, in a folder of its own
     - global route and its shift pass; stopped at detailed routing
     - +26.1 (func, SS, routed estimate)
     - 0
     - -46.2 (shift outputs, estimate) before the constraints were read again
     - 0
     -
     - 4,315.2
   * - top-route-6
     - sienna_top
     - 0f5de21 to detailed route, on part-route-8's views; extraction, ECO and final at 9a8245b
     - GDS and sign-off run (FAIL on four stale pending rows; shift hold, sdc and levels open)
     - +10.2 (func, SS, extracted)
     - 0
     - +1.8 (func, FF); -16.2 (shift, SS)
     - 0
     - 0
     - 4,119.0
   * - part-route-9
     - sienna_part
     - 4928790, ``make final`` from synthesis on eight threads; final stage at e377242
     - GDS and sign-off run (OPEN): 50 ps across the trees at global route; shift ECO did not converge
     - +31.3 (func, SS, extracted)
     - 0
     - +5.2 (func, FF); -9.6 (shift, SS)
     - 0
     - 0
     - 6,984.7
   * - top-dev-3
     - sienna_top
     - 4928790, on views of part-route-9's clock tree database, in a folder of its own
     - ECO stage: the top's own mrg_clk spread read from the estimate and the extracted wires
     - +20.8 (func, SS, extracted)
     - 0
     - +0.9 (func); -2.2 (shift outputs, FF)
     - 0
     - 0
     -
   * - top-route-7
     - sienna_top
     - 4928790 to the ECO, on part-route-9's views; final stage at e377242
     - GDS and sign-off run (OPEN): shift hold, sdc and levels open
     - +2.0 (func, SS, flow's extraction)
     - 0
     - +0.3 (func, flow's extraction); -15.1 (shift, SS)
     - 0
     - 0
     - 4,169.2
   * - part-route-10
     - sienna_part
     - 1cdf535, ``make final`` from the shift pass at global route on eight threads; pending rows at 845545d
     - GDS and sign-off run (SIGNOFF PASS): a data input captured on another tree than its budget's reference gets the cross-tree margin
     - +33.4 (func, SS, extracted)
     - 0
     - +6.1 (func and shift, FF)
     - 0
     - 0
     - 6,987.4
   * - top-route-8
     - sienna_top
     - 174331f, ``make top-final`` on part-route-10's views, seven threads; pending rows at c4a153d
     - GDS and sign-off run (OPEN on the sdc 'tool:' row only): 50 ps across the trees in shift, far-sink buffers beyond 85 um
     - +31.4 (func, SS, extracted)
     - 0
     - +0.7 (func and shift, FF)
     - 0
     - 0
     - 4,135.4
   * - release-2
     - both
     - clean clone of 174331f, ``make signoff`` (partition eight threads, top seven); pulled to c1b522c and c4a153d, which change no stage's input
     - partition rebuilt to SIGNOFF PASS (same netlist as part-route-10); top rebuilt to GDS, its sign-off run unfinished at the end of the session
     - +33.0 (partition, func, SS); +14.8 (top, flow's extraction)
     - 0
     - +6.2 (partition, FF); +2.9 (top, flow's extraction)
     - 0
     - 0
     - 6,987.4
   * - top-route-9
     - sienna_top
     - 70c7046, ``make top-final`` on part-route-10's views, seven threads
     - GDS and sign-off run (OPEN on the sdc 'tool:' row only): partitions' scan clock delayed to the top's in shift, scheduled pins hung again; flat shift hold -26.0 ps (was -237.7)
     - +27.9 (func, SS, extracted)
     - 0
     - +2.0 (func and shift, FF)
     - 0
     - 0
     - 4,123.0
   * - release-3
     - both
     - clean clone of 10d80d2, ``make signoff`` (partition eight threads, top seven); pulled to 4ccf2c2 and 70c7046, which change no partition stage's input
     - partition rebuilt to SIGNOFF PASS; top rebuilt to GDS, SIGNOFF FAIL on one M4 spacing marker after the ECO (routing, drc) besides the sdc row
     - +33.4 (partition, func, SS); +21.9 (top)
     - 0
     - +3.1 (top)
     - 0
     - 1 (top)
     - 6,987.4 (partition)
   * - top-route-check-1
     - sienna_top
     - release-3's databases at 70c7046; repair stage attempts not committed
     - read only: the M4 marker is in the detailed route's output; five reroute attempts stopped on DRT-1231 or did not converge
     -
     -
     -
     -
     - 1
     -
   * - top-shift-views-1
     - sienna_top
     - c9731a2 (views), on top-route-9's databases
     - shift views read both flat shift misses (-42.6 at SS, -1.5 at FF); global-route shift pass with them: 3,665 buffers (not kept); shift ECO with them: reroute stopped at 208 markers
     -
     -
     - -42.6 (shift, SS, views)
     -
     -
     -
   * - top-skew-read-1
     - sienna_top
     - top-route-9's database at 70c7046, read only
     - the top's own mrg_clk sinks by clock driver: ends on a split buffer (378.3 ps) and the far-sink buffer (456.6 ps), 51.7 ps without them
     -
     -
     -
     -
     -
     -
   * - release-4
     - both
     - clean clone of 6aee8a7, ``make signoff-part``, then pulled to c9731a2 (top files only) and ``make -j2 signoff`` (partition eight threads, top seven)
     - partition SIGNOFF PASS (netlist equal to part-route-10's); top to GDS, SIGNOFF FAIL: shift hold -1.6 ps at SS, four scan-enable pins over slew at FF, cell area 2.3% over the recorded figure; routing, DRC and LVS pass
     - +33.4 (partition, func, SS); +29.1 (top, func, SS)
     - 0
     - +6.1 (partition, FF); -1.6 (top, shift, SS)
     - 0
     - 0
     - 6,987.4 (partition); 4,216.6 (top)
   * - part-repeat-1
     - sienna_part
     - part-route-10 and release-4's databases, read only; fix in 67e6122
     - first difference at the clock tree stage: optimize_mirroring mirrored 21,160 and 21,159 cells from equal databases; replaced by a mirroring pass that repeats
     -
     -
     -
     -
     -
     -
   * - top-eco-swap-1
     - sienna_top
     - release-4's routed top at c9731a2, scratch copies; swap stage in 962744d
     - threshold-voltage swaps mend shift hold (-9.2 to +17.5 ps at SS as sign-off times it) and functional hold at FF (+0.3 to +5.1 ps), not the wire-bound slew; a one-buffer reroute stopped on DRT-1231 with 1,671 markers in its first pass
     - +29.1 (func, SS)
     -
     - +5.1 (func and shift, FF)
     -
     - 1,671 (first pass, stopped)
     -
   * - flat-shift-read-1
     - both
     - release-4's sign-off parasitics at c9731a2, read only
     - every flat shift hold miss listed: 126 PHY inputs into the capture registers, 13 configuration and 11 stream paths; the partitions' scan clock 71 ps after the top's at SS and level with it at FF
     -
     -
     - -30.9 (shift, SS); -19.0 (shift, FF)
     -
     -
     -
   * - top-repeat-1
     - sienna_top
     - 962744d, top-route-10's placed database, second run in another folder
     - the clock tree, shift pass, block scan, global route and shift pass on the global routes give equal databases in both runs
     - +8.7 (func, SS, estimate after the tree)
     -
     - +7.7 (estimate after the tree)
     -
     -
     -
   * - part-route-11
     - sienna_part
     - 962744d, ``make final`` (eight threads), ``signoff run --record``
     - GDS and SIGNOFF PASS (28): mirroring pass that repeats, swap stage of each mode; die 19,613 um2 against the 19,751 goal
     - +9.4 (func, SS, extracted)
     - 0
     - +5.3 (func and shift, FF)
     - 0
     - 0
     - 7,023.3
   * - top-route-10
     - sienna_top
     - 962744d, ``make top-final`` (seven threads) on part-route-10's database, ``signoff run --record`` in a scratch checkout
     - GDS; SIGNOFF FAIL on clock-pin slew at TT (68.4 ps, six pins) besides the sdc 'tool:' row; setup, hold and slew pass in both modes; flat shift hold -29.1 ps at SS
     - +40.7 (func, SS, extracted)
     - 0
     - +4.7 (func and shift, FF)
     - 0
     - 0
     - 4,202.6
   * - top-route-11
     - sienna_top
     - b3ba148, ``make top-final`` (seven threads) on part-route-11's database, ``signoff run --record``
     - GDS; SIGNOFF FAIL: the buffer ECO's database lost its patches (routing, drc, lvs; fixed in 71f6815), the partition's GDS time stamp (levels), clock-pin slew 74.2 ps at TT on a 76 um leaf; flat shift hold -26.4 ps at SS, -33.3 ps at FF
     - +21.6 (func, SS, extracted)
     - 0
     - +3.6 (sign-off)
     - 0
     - 0 (router); 14,837 M2 minimum-area at sign-off
     - 4,243.3
   * - gds-repeat-1
     - sienna_part
     - f9db93b, ``make final`` on part-route-11's database and ``gds.sh`` again by hand, ``signoff run --record``
     - three GDS writes with zero dates agree by content; SIGNOFF PASS (28) on the new GDS
     - +9.4 (func, SS, extracted)
     - 0
     - +5.3 (func and shift, FF)
     - 0
     - 0
     - 7,023.3
   * - top-shift-views-2
     - sienna_top
     - f9db93b scripts on copies of top-route-11's inputs
     - the shift views read hold across the edge 15 to 38 ps optimistic and the PHY inputs 57 to 85 ps pessimistic against flat timing; views and repair constraints corrected, ten paths within 3.7 ps
     - 
     - 
     - -33.3 (flat, shift, FF)
     - 
     - 
     - 
   * - top-route-12
     - sienna_top
     - b25754a, buffer ECO and final at d6f3df8, ``make top-final`` (seven threads) on part-route-11's database with its new GDS, ``signoff run --record``
     - GDS; SIGNOFF FAIL: routing, drc, lvs, levels, slack and clock-pin slew pass; equiv, gatesim, rtl, power, ir fail on three FIFO write clocks hung on gated nets (fix 33aacf9, not run); flat shift hold -2.2 ps at FF; hold area 9.34%
     - +18.9 (func, SS, extracted)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 4,395.9
   * - release-5 (partition half)
     - sienna_part
     - d415714 in a fresh clone, ``make signoff-part``; pulled to a later commit with every partition stage up to date
     - equal by content to part-route-11 with the new GDS; SIGNOFF PASS (28)
     - +9.4 (func, SS, extracted)
     - 0
     - +5.3 (func and shift, FF)
     - 0
     - 0
     - 7,023.3
   * - cts-heads-1
     - sienna_part
     - db844d2 (RTL of 108c53a), scratch build through the clock tree stage
     - clock tree; every scheduled pin behind its own head, and the check seen to fail on a pin moved behind a clock gate
     - +3.9 (func, SS)
     - 0
     - +8.7
     -
     -
     - 10,612 (design area at the stage)
   * - part-route-12
     - sienna_part
     - 84556e8 (the mended RTL), ``make signoff-part`` on eight threads in a worktree with an empty ``build/``
     - GDS; every sign-off check passes but ``record`` (figures of part-route-11), then SIGNOFF PASS (27) with ``--record``; floorplan check's utilization 58.6% projected, listed
     - +1.3 (func, SS, extracted)
     - 0
     - +5.1 (func and shift, FF)
     - 0
     - 0
     - 7,502.8
   * - top-route-13
     - sienna_top
     - 8c5674e (the mended RTL), ``make top-final`` (seven threads) on part-route-12's database; clock slew stage and final at 5dfb5ce; ``signoff run --record``
     - GDS; the first sign-off failed only one clock pin's slew (355.3 ps at SS against 320); after the clock slew stage's repeater SIGNOFF OPEN (28 passed, the sdc ``tool:`` row open); ``make checks``: skew 100.1 ps at SS and the partition's utilization 59.11% miss
     - +16.6 (func, SS, extracted)
     - 0
     - +0.5 (sign-off, TT)
     - 0
     - 0
     - 4,296.8
   * - part-route-13
     - sienna_part
     - 1e00d0d (the loss sum of 09b7eb1, scan order by clock net, density 0.70, HB hold cells, three more rows), ``make build/sienna_part/9_final.odb`` on eight threads
     - routed and swapped, the buffer ECO's reroute not finished; not signed off; utilization 57.64%, hold buffers 2.27%; 53 pins over the 320 ps slew limit
     - -174.8 (1,000 ps bound of the loss sum's crossing); -33.0 on ``ch_clk`` (func, SS, the flow's extraction)
     -
     - +5.7 (fast)
     - 0
     - 0
     - 7,280.7
   * - part-route-14
     - sienna_part
     - 15e20bf (the loss sum's copy of d43636a, a second slew repair at global route, one more row, strips solid in global placement), ``make build/sienna_part/9_final.odb`` on eight threads; ``signoff run --record``
     - GDS; SIGNOFF OPEN with ``--record`` (26 passed; ``rtl`` and ``electrical``, the two unbuffered scan outputs, open); utilization 57.20%, hold buffers 2.06%; the buffer ECO of 92b27b3, with the port buffers, not finished
     - +13.2 (func, SS, extracted)
     - 0
     - +5.5 (func and shift, FF)
     - 0
     - 0
     - 7,214.9
