Top on part-route-7: PHY pins clear of the straps, split clock leaves, repeated trunk, shift clock kept
=====================================================================================================

The top was rebuilt from synthesis on part-route-7's views (written from its ``8_eco``
database and SPEF, one corner a session) with the fixes for top-route-4's misses:

* M5 straps of the south strip that came within 48 nm of a PHY pin start one row
  higher, without their via stack to the lowest rail (fe16d7c): 28 straps. In
  top-route-4 four M5.S.2 markers stood between such a strap's end (y 0.247 um) and
  a pin's (y 0.24 um).
* A clock leaf over the slew limit at its strongest driver is split across its longer
  side, and the top's leaf slew limit is 50 ps instead of 70 (bb104e2, 64a1af1): 8
  ``mrg_clk`` leaves and 3 ``host_clk`` leaves were split. In top-route-4 two leaves
  spanned 126 and 129 um of the band and read 72.9 ps at TT (limit 60).
* Global route's repair buffers wires over 120 um (bb104e2): 569 buffers in 358 nets.
  In top-route-4 single-load nets of about 245 um met the slew margin on the estimate
  and reached 0.395 ns on the extracted wires.
* The partition clock trunk gets repeaters on branches over 60 um, the same number on
  both sides of a node (0c1cc5f). In top-route-4 the root's two 130 um branches read
  76 ps each on the estimate and 120 and 98 ps routed.
* The shift stage buffers the scan clock's long wires before sizing its delay line,
  and global route keeps that path (0a39fdc, 07ce172, 41a0089); the resets are held
  inactive in shift (697d21f). In top-route-4 the functional repair buffered the scan
  clock's wires after the balance, and 511 fabric outputs missed output hold in shift
  by up to 60.7 ps.
* The ECO's hold margin is 12 ps instead of 5 (e803a1f), for the 6.3 ps that flat
  timing read worse than the views across the partition edge.

All stages ran at 4b94f55 on eight pinned cores (0 to 7).

Clock tree, shift stage and routing
-----------------------------------

.. code-block:: text

   clock_balance: mrg_clk 0 leaves delayed, 0 undone, 168 drivers upsized, 8 leaves split, registers 396.2 to 475.3 ps (were 394.9 to 447.4) at slow
   clock_balance: host_clk 29 leaves delayed, 0 undone, 64 drivers upsized, 3 leaves split, registers 337.9 to 385.5 ps (were 299.0 to 378.7) at slow
   clock_trunk: mrg_clk slow, 2 x BUFx12f_ASAP7_75t_L, pins 280.4 279.8 279.3 278.7 ps, spread 1.7 ps, +13.1 ps from target
   [INFO RSZ-0048] Inserted 12 buffers in 3 nets.
   scan_clock: mrg_clk sinks at 872.3 ps, host_clk sinks at 756.2 ps in shift
   scan_clock: 7 buffers before _32333_/A, gap -6.8 ps
   scan_clock: 24 nets and 19 cells of scan_clk kept

The leaf pass widened the ``mrg_clk`` registers' spread on the estimate (394.9 to
447.4 ps before it, 396.2 to 475.3 ps after): upsizing and splitting made the slow
leaves later, and the pass has no step that brings a late leaf back once it has no
delay buffer to remove.

Global route had no overflow (10.49% of the resources) and left +11.4 ps of setup and
-7.7 ps of hold on the estimate. The detailed router reached 0 markers at its seventh
pass in 46 minutes (top-route-4 needed 24 passes and 62 minutes):

.. code-block:: text

   pass      0      1      2    3  4  5  6
   markers 11,292  2,014  1,681  52  7  1  0

The ECO read -12.4 ps of setup and -1.1 ps of hold on the extracted wires, and swapped
7 cells faster and 1 slower (+1.5 ps and +0.5 ps after). The 12 ps hold margin was not
reached: the swaps stop where setup has less than 20 ps.

Sign-off
--------

``signoff run --record`` at 7f8b5de, on eight cores, after part-route-7's own run:

.. code-block:: text

   FAIL  electrical   11 of 15 items passed, 137 s
         fail pending/slew/func/TT: nothing fails under the pending row sienna_top:electrical:slew/func/TT: remove the row
         fail slew/func/SS: 3 pins over; worst place3635/A 0.34 ns (at most 0.32), place3766/A 0.3229 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed, 138 s
         fail hold/shift/SS: -0.045492 ns (at least 0), cfg_data[63] to u_cfg.packet_target[2]_reg/D; 38 of 9214 endpoints miss
         fail pending/output_hold/shift/SS: nothing fails under the pending row sienna_top:slack:output_hold/shift/SS: remove the row
         fail hold/shift/FF: -0.038695 ns (at least 0), cfg_data[9] to u_cfg.packet_value[9]_reg/D; 38 of 9214 endpoints miss
   OPEN  clocks       8 of 10 items passed, 612 s
         fail slew/func/TT: 61.488 ps (at most 60), scan_lockup_17_0/CLK; 1 of 4543 pins over
   OPEN  sdc          26 of 27 items passed, 614 s
   FAIL  drc          3 of 4 items passed, 1834 s
         fail pending/rule/M5.S.2: nothing fails under the pending row sienna_top:drc:rule/M5.S.2: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
         fail sienna_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL sienna_top (not signed off): 23 passed; failed: drc, slack, electrical; open: clocks, sdc, levels

The DRC, output-hold and TT slew failures are only stale pending rows: the M5
markers, the 511 output-hold misses and the TT slew are gone. Slew misses fell from
12 to 3 and the clock-pin slew from 72.9 to 61.5 ps. New is shift hold on 38
``cfg_data`` inputs: those long input nets were buffered by the new 120 um wire
limit at global route, after the shift stage had repaired them on its estimate, and
global route repairs hold in functional mode only. The ``levels`` check did not link
the partition's run (part-route-7, which named the same ``9_final.gds`` and ended
SIGNOFF OPEN), and the top's power (64.3 mW) then counts no partition.

Passed: setup (+1.5 ps at SS), functional hold (+18.9 ps at SS, +0.5 ps at FF),
routing, LVS, parasitics, grid, IR (1.45% VDD, 1.32% VSS), equiv, rtl, bench,
gatesim, crossings, coverage (99.5% of lines, 98.6% of branches) and mutants (26/30,
17/20).

Project checks
--------------

``make`` of each check on part-route-7 and top-route-5:

.. code-block:: text

   PASS skew sienna_top SS mrg_clk at the block pins: 4.1 ps, limit 15 (u_part0 286.5, u_part1 285.0, u_part2 282.4, u_part3 282.5 ps)
   FAIL skew sienna_top SS mrg_clk top's own unscheduled sinks: 84.9 ps, limit 30 (3103 sinks, 361.6 to 446.5 ps)
   FAIL skew sienna_top SS mrg_clk top's sinks 65.4 ps early against the blocks' sinks (means 391.4 and 456.7 ps), limit 0 to 20
   FAIL skew sienna_top SS mrg_clk across the levels: 127.1 ps, limit 100 (4371 sinks, 361.6 to 488.7 ps)
   PASS insertion sienna_top SS mrg_clk from the top's root to block sinks: 488.7 ps at most, limit 595
   PASS hold_area 3.96% (2155 buffers, 157.1 um2), limit 8%
   PASS slvt_share 10.39% of 25959 cells, limit 25%
   PASS ir_sum VDD: 1.33% + 1.45% = 2.78%, limit 3%
   PASS ir_sum VSS: 1.20% + 1.32% = 2.51%, limit 3%
   func FF ch_clk0 366.1 0.0 -2.8 -2.8
   shift SS scan_clk 4219.5 0.0 -257.3 -81563.1

The repeaters fixed the block pins (18.7 to 4.1 ps), but the trunk's chain was sized
on the estimate to a target 13.1 ps late, and the routed partitions came 65.4 ps
after the top's own registers, whose spread the leaf pass had widened. Flat timing
reads functional hold 2.8 ps short at FF at the partitions' PHY capture registers,
inside the 4 to 6 ps by which flat timing reads a block worse than alone, and in
shift the partitions' flops clock 344 ps before the top's landing registers, since
the top's shift balance counts only the top's own trees.

Next: repair shift hold at global route too (a shift-constraint hold pass after the
functional repair), aim the trunk from the routed partitions' arrival, bring late
leaves back in the leaf pass, and balance the partitions' scan clock pins against the
top's trees in shift.
