Partition with the loss sum and the area measures
=================================================

The partition was laid out at 1e00d0d, on the RTL of 09b7eb1 (the loss count that a
flush gives back is the written sum less the read side's sum) and the flow changes of
00046d7 (scan chains ordered by clock net after the tree) and 1e00d0d (placement
density 0.70, HB delay cells for hold repair, three more rows), as
``make build/sienna_part/9_final.odb`` on eight threads in a worktree of the commit.
The run reached the routed database with zero markers. It meets the utilization target
and misses setup and slew, so it was not signed off.

Stage times on eight threads: synthesis 61 s, placement 85 s, clock tree 1,218 s, shift
stage 351 s, global route 2,194 s, shift pass 1,540 s, detailed route 5,326 s, ECO
108 s, swaps 188 s. The buffer ECO's reroute was still in its first pass after 14
minutes when the run was written up, so ``9_final`` was not reached.

Area
----

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-12 (84556e8)
     - part-route-13 (1e00d0d)
   * - Core
     - 120.96 x 157.14 um
     - 120.96 x 157.95 um
   * - Die
     - 19,613 um2
     - 19,713 um2 (goal 19,751)
   * - Cell area, placement
     - 6,738.8 um2
     - 6,729.3 um2
   * - Cell area, routed (swap stage)
     - 7,502.8 um2 (final)
     - 7,280.7 um2
   * - Utilization, cells, taps and macros
     - 59.11%
     - 57.64%
   * - Hold buffers
     - 5,493, 400.4 um2, 5.34%
     - 1,621, 165.4 um2, 2.27%
   * - Scan hops between clock nets
     - 4,489
     - 969 (4,699 before the new order)

The order by clock net cut the clock tree stage's hold repair from 3,749 BUFx2 to 847
HB4xp67 cells, and the shift stage's from 896 to 416. The floorplan check on the placed
database, with the growth of this run, reads 54.8% placed and 57.9% projected.

Timing and slew
---------------

The flow's own extraction after the threshold-voltage swaps reads:

.. code-block:: text

   u_strm_fifo.loss_taken[8]_reg  u_packer.loss_extra[1]_reg        path delay  -174.8
   u_packer.head[5]_reg           u_packer.row_reported[62]_reg     ch_clk       -33.0
   eco_route: before, slow setup -174.8 hold 22.5 ps, fast setup 299.9 hold 5.7 ps, 65 pins over 310 ps of slew

- The read side's loss sum runs to the packer's loss count through a 24-bit
  subtraction and two additions, about 700 ps at SS. All crossings from ``mrg_clk`` to
  ``ch_clk`` are bounded at 1,000 ps, and in the shift mode both ends are on
  ``scan_clk`` across the two trees, so shift hold repair put three HB4xp67 cells
  (about 115 ps each at SS) on the path. The path reads 1,155.6 ps.
- The packer's head pointer into the row-reported bits, the partition's worst path since
  the mends, closed at -0.3 ps on the global routes and reads -33.0 ps after detailed
  routing. part-route-12 read -28.3 ps there and +1.3 ps after its swaps.
- 53 pins were over the 320 ps slew limit after the swaps, the worst at 470.6 ps on a
  placement buffer's net of 13 loads. Global routing needed its extra iterations to
  remove overflow (2,194 s against 729 s) and detailed routing took 5,326 s against
  3,760 s: the denser placement crowds the routes, and nets detour.

What follows
------------

- The loss sum is stable from a flush request until the packer takes it, at least
  three ``ch_clk`` cycles later, so its crossing can carry a bound of its own above
  1,000 ps, or the packer can register it before the subtraction (review row L3).
- The placement density is to be taken back toward 0.62 once the other measures have
  been measured alone: this run's margin on utilization (0.36 points) leaves room for
  part of the 119 um2 that the density saved.
- Not run on part-route-13: ``signoff run``, ``make checks`` beyond utilization and
  hold-buffer area, the hand-off, the picture and the top.
