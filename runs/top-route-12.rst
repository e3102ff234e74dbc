Top twelfth pass: one scan clock distribution, leaf buffers at their registers, shift views with derates
=======================================================================================================

top-route-12 builds the top at b25754a, and from the buffer ECO on at d6f3df8
(``make top-final`` on seven fixed threads, in a worktree of the commit whose ``build/``
is the development build) on the
partition database that the same commit builds. At f9db93b the partition's flow wrote
its GDS with zero dates and reran its shift stage and buffer ECO, which gave databases
equal by content to part-route-11's, so the partition is part-route-11's with the new
GDS (runs/gds-repeat-1.rst), signed off again at f9db93b (SIGNOFF PASS, 28 passed).
Two earlier starts at this session's commits stopped and are described at the end.

Sign-off (``signoff run --record``, signoff 1.6d, 14 jobs, 1,155 s) passed routing,
DRC, LVS, levels and slack, and the clock-pin slew that top-route-11 failed. It failed
the final netlist's function: the clock tree stage had hung three of the output FIFO's
write clocks again onto gated clock nets (below). Against top-route-11:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-11
     - top-route-12
   * - Shift branches' registers at SS / FF, estimate (ps)
     - top 736.5 / 461.7, partitions +4.1 / +6.1
     - ``mrg_clk`` 698.1 / 446.3, ``host_clk`` 695.5 / 426.7, partitions 712.2 / 449.5
   * - Top's ``mrg_clk`` registers after the tree, SS estimate (ps)
     - 427.9 to 467.1
     - 425.8 to 525.6
   * - Worst leaf on the global routes, calibrated at SS (ps)
     - 79.8 (76.1 extracted)
     - 52.4
   * - Setup on the global routes, after repair (ps)
     - +21.3
     - -65.7, then +41.3 after the new setup stage
   * - Shift hold buffers on the global routes
     - 897
     - 1,169
   * - Detailed route (s, markers)
     - 0 markers
     - 5,203 s, 0 markers
   * - Setup / hold after the swap ECO, flow's extraction (ps)
     - +21.6 / +3.6 at sign-off
     - +14.6 / +1.5
   * - Shift hold across the edge after the swaps, on the shift views at FF (ps)
     - not read (functional views)
     - -25.8, 296 buffers to +2.0
   * - Sign-off verdict
     - FAIL, 23 passed (routing, drc, lvs, levels failed; clocks, sdc open)
     - FAIL, 22 passed (gatesim, equiv, rtl, power, ir, clocks failed; sdc open)
   * - Setup / hold at sign-off (ps)
     - +21.6 / +3.6
     - +18.9 / +4.3
   * - Clock-pin slew at TT, sign-off
     - 74.2 ps, 5 pins over 60
     - no pin over 60 (the pending rows are stale)
   * - Routing, DRC, LVS, levels
     - fail, fail, fail, fail
     - pass, pass, pass, pass
   * - Flat shift hold, SS / FF (ps)
     - -13.6 / -33.3 (with the port rule of 21bb80c)
     - +19.7 / -2.2 (TNS -28.9 ps at FF)
   * - ``mrg_clk`` skew across the levels, SS / FF (ps, limit 100)
     - 75.7 / 64.1
     - 116.7 / 74.5
   * - Output FIFO write groups at SS (ps, plan -60 within 20)
     - met
     - -48.3, -31.8, -41.9, -33.9
   * - Hold-buffer area (limit 8%)
     - 6.63% (3,860)
     - 9.34% (5,632)

One scan clock distribution
---------------------------

top-route-11's scan clock reached the top's ``host_clk`` mux through 320 um of bare
wire, its ``mrg_clk`` mux through twelve ``BUFx2`` of the shift stage's balance, and the
partitions through a ``BUFx12f`` trunk. The flat shift session read the configuration
paths from the top's ``host_clk`` registers into the partitions at -13.6 ps at SS and
-33.3 ps at FF. The stage ``5_1_scan_root`` (``flow/top/scan_root.tcl``) now builds the
whole of it from the port buffer: one branch to each mux's scan-side gate and one to a
balanced tree over the four partition pins, all of ``BUFx12f`` in stages of at most
45 um, with extra stages of the same cell in a zigzag where a branch must come later.
The shift stage no longer balances the trees itself, and the block scan stage is gone.
A first try with ``BUFx4`` read about 40 ps a stage at SS and put every register 180 ps
later, so the cell is ``BUFx12f``, about 25 ps a stage. The stage log, on the placement
estimate:

.. code-block:: text

   scan_root: mrg_clk branch, shortest build, registers at 541.6 ps at SS
   scan_root: host_clk branch, shortest build, registers at 659.7 ps at SS
   scan_root: partitions branch, shortest build, registers at 713.0 ps at SS
   scan_root: mrg_clk branch kept with 6 extra stages of 41.3 um, registers at 698.1 ps at SS, +0.1 ps from its aim
   scan_root: host_clk branch kept with 2 extra stages of 13.9 um, registers at 698.0 ps at SS, +0.0 ps from its aim
   scan_root: 33 BUFx12f_ASAP7_75t_L cells in the distribution

.. list-table:: Mean shift arrival of each branch's registers, placement estimate (ps)
   :header-rows: 1

   * - Branch
     - SS
     - FF
   * - ``mrg_clk`` mux
     - 698.1
     - 446.3
   * - ``host_clk`` mux
     - 695.5
     - 426.7
   * - Partitions (pin plus mean insertion)
     - 712.2
     - 449.5

The ``host_clk`` and ``mrg_clk`` branches, level at SS, moved 19.6 ps apart at FF: the
distribution tracks, but the trees below the muxes keep their own ratio of cell to wire
delay (review row C18). The partitions lead the ``host_clk`` registers by 16.7 ps at SS
and 22.8 ps at FF. The shift stage then took 577 hold buffers inside the top.

The partitions' shift views
---------------------------

runs/top-shift-views-2.rst compared the shift views with flat timing on top-route-11:
the views had read hold across the edge 15 to 38 ps optimistic, because the model drops
the partition's derates from its checks and keeps only the late arrival at its outputs,
and the PHY inputs 57 to 85 ps pessimistic. The views are now timed again with the
derates and the early arrival (1,394 values a corner, 213 s a view), the repair counts
the PHY inputs from their partition's registers, the extra margin at the landing
registers is 5 ps (was 20), and the buffer ECO's shift session reads the shift views.
The shift pass on the global routes:

.. code-block:: text

   groute_shift: shift hold WNS -8.0 ps on the routed estimate
   groute_shift: shift hold WNS -42.3 ps with the extra margins
   [INFO RSZ-0032] Inserted 1169 hold buffers.
   groute_shift: shift hold WNS 0.7 ps after repair round 1

top-route-11 took 897 there. Its extra margins on 30 endpoints across trees (+50 ps)
and 36 from ports (+20 to +50 ps) were set for the old scan clock and were not revisited.

Clock leaves
------------

The clock tree stage splits a leaf of more than 12 registers or over 40 um of
half-perimeter (71 ``mrg_clk`` and 25 ``host_clk`` leaves), then moves every leaf buffer
more than 5 um from its registers' centre to that centre (172 and 28 buffers, 11.0 and
16.1 um on average), then balances the leaves again. A prototype of the move on
top-route-11's database took its worst leaf from 79.8 to 33.1 ps on the calibrated
global-route estimate. ``flow/top/leaf_slew.tcl`` (``make top-leaf-slew``) judges the
leaves on the global routes, with the estimate scaled by a fit to top-route-11's
extraction (within 2.2 ps, one sigma). On this run's global routes:

.. code-block:: text

   leaf_slew: worst 52.4 ps calibrated (50.5 ps estimated) at u_out_fifo.g_ram[4].u_ram.u_rf/rclk, 0 leaves over 60 ps, 0 within 6 ps of it: PASS

The same judge with a 40 ps limit fails (exit status 2), which shows that it fails on a
bad input. The split and the move cost the tree its balance: the balance can only
delay a leaf, and the copies and moved buffers left behind the first balance's ``BUFx2``
delay buffers came late. The top's ``mrg_clk`` registers spread from 419.2 to 457.2 ps
to 425.8 to 525.6 ps at SS, and the output FIFO's write clock groups, hung again after
the split, ended at -35.2, -19.8, -32.6 and -22.8 ps against -60 ps within 20 (review
rows C16 and C17). Taking the first balance's delay buffers out before the split was
tried on the clock tree stage alone (``mrg_clk`` 426.3 to 545.5 ps) and dropped.

Setup on the global routes
--------------------------

The global route stage repairs setup on routes taken before its own long-wire buffers
are placed, and estimates their nets from placement. After the full reroute, three such
``BUFx12f`` stages into ``u_landing3.u_landed_gate.u_icg_clone_1/ENA`` read 32.5, 78.6
and 70.6 ps, and with the launch 40 ps later and the clock gate 35 ps earlier than in
top-route-11 its enable read -65.7 ps (TNS -131.0 ps). A new stage, ``6_1_groute_setup``
(``flow/top/groute_setup.tcl``), repairs setup on the rerouted estimate and routes the
design again, up to three rounds:

.. code-block:: text

   groute_setup: round 1, setup WNS -65.7 ps on the routed estimate
   groute_setup: round 2, setup WNS 41.3 ps on the routed estimate

Global route had no overflow at any stage (10.8% of the resources used).

After routing
-------------

Detailed routing took 5,203 s to 0 markers (12,065, 2,066, 1,697, 53, 4, 4, 0). The
ECO on the flow's extraction read setup +14.7 ps and hold -6.0 ps and swapped 297 cells
slower (setup +14.6, hold +1.5 ps). In the buffer ECO the functional session found
nothing under its margins. The shift session, now on the shift views, read hold -25.8 ps
at FF across the partition edge and added 296 hold buffers in three rounds (+2.0 ps).
Its incremental global route of the 489 changed nets then ran for 75 minutes in the
router's maze passes, single-threaded, without ending (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental`` each time).
The stage was stopped. The incremental route now runs five congestion passes and
leaves what they do not clear to the detailed router (cf48962), and the stage was run
again from the same swap database. Its global route then ended at once, but the
detailed router began at 33,493 markers and stood at 32,350 after its second pass, so
it was stopped too. The buffers were on the configuration nets (``pcfg_data``) into the
partitions, and the stage put a buffer for a block's pin at the block's lower-left
corner: for ``u_part1`` at (129.6, 2.2) um, 160 um below the pins on its north edge, so
every wire ran up the 6.5 um channels. The buffer for a partition's pin now goes beside
the pin (d6f3df8). Run again, the stage routed the same 296 buffers from 643 markers to
0 in 2,623 s, and the final stage followed.

Sign-off and the project's checks
---------------------------------

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 308 s
           fail macros: 3 of 2528 macro inputs differ from the synthesised netlist: u_out_fifo.g_ram[5].u_ram.u_rf/wclk, u_out_fifo.g_ram[4].u_ram.u_rf/wclk, u_out_fifo.g_ram[2].u_ram.u_rf/wclk
   FAIL  gatesim      12 of 24 items passed, 139 s
           fail final/test=protocol: fails from seed1, seed2, seed3, ones: BENCH FAIL empty lane 0000000000000000837925e7ee162d4b has other bits set
   FAIL  clocks       10 of 12 items passed, 301 s
           fail pending/slew/func/TT: nothing fails under the pending row sienna_top:clocks:slew/func/TT: remove the row
   PASS  routing      6 of 6 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 504 s
   PASS  drc          3 of 3 items passed, 1155 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL sienna_top (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, clocks; open: sdc

The clock tree stage hangs a scheduled pin again when the tree has moved it more than
5 ps off its offset. After the split, three of the output FIFO's write clocks went onto
``clknet_0_u_landing0.g_entry[0].entry_clk``, ``u_landing0.g_entry[0].entry_clk`` and
``clknet_1_0_0_mrg_clk_root_regs``; the first two lie behind the landing registers'
clock gate, so the macros write only when that entry loads. Equivalence, RTL
comparison and gate-level simulation fail on it, and power and IR drop have no
activity, since their workload run fails too. The schedule's candidates are any tree
buffers of the clock; a pin hung again now keeps its old net when the new one lies
behind another clock gate (33aacf9, review row C21). On the clock tree stage alone,
run at a80a873 in a scratch folder, it kept four of the eight write clock pins on
their old nets, each with the gated net it refused:

.. code-block:: text

   clock_trunk: output_fifo_write_1_0 kept on clknet_0_mrg_clk_root_regs, since clknet_0_u_landing0.g_entry\[0\].entry_clk lies behind u_landing0.g_entry\[0\].u_gate.u_icg
   clock_trunk: output_fifo_write_2_1 kept on delaynet_1_mrg_clk, since u_assembler.g_lane\[2\].lane_clk lies behind u_assembler.g_lane\[2\].u_gate.u_icg
   clock_trunk: 4 scheduled pins hung again

The rest of that run, and sign-off's equivalence on it, were not run. The
clock-pin slew rows were taken out of ``signoff/pending``.

``make checks``: utilization, insertion, SLVT and four-state pass. Flat timing fails at
FF in the shift mode by 2.2 ps, on configuration paths from ``u_cfg`` into
``u_cfg_shadow`` (top-route-11: 33.3 ps at FF and 13.6 ps at SS). The skew check fails
at SS (116.7 ps), the schedule check on two write groups, and the hold-buffer area
(9.34% against 8%). ``check-ir`` could not read sign-off's report, since sign-off's IR
check did not run. Each miss stands in ``signoff/pending``.

Starts that stopped
-------------------

The first start at 8b59381 failed at the partition's shift views: a change to
``flow/top/scan_insertion.tcl`` that was being written in the same checkout was read
half-done (``no hold path from scan_en on the rise edge``). Runs now start in a separate
worktree of a commit. The second start at 482966d, with the finished views, was stopped
at global route for the setup miss above, and went on from there at b25754a with the
setup stage. During the wait for the stopped buffer ECO, a change of comments in
``flow/top/clock_leaves.tcl`` at 90ed81f would have made the clock tree stage run
again; the file is back to the text that this run was built with (8929754).

What was not run
----------------

The retap guard of 33aacf9 beyond the clock tree stage, the hand-off and the release's
top half. The SS and FF
figures of the worst clock pin were not taken; sign-off judges TT.
