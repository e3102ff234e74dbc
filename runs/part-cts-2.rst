Partition clock tree: gate drive, delay trimming and the schedule taps
======================================================================

The clock tree stage of ``sienna_part`` was rerun alone on the placed database of run
part-route-3, on three pinned cores. Every figure below is on placement estimates, at
the slow corner where no corner is named, and midway between the early and late
arrival, as the project's clock script takes it. The starting point is part-route-3's own clock tree database measured
the same way. That run's extracted figures were 380.4 ps for the latest ``ch_clk``
register, 90.9 ps of unscheduled ``ch_clk`` skew, 42.5 ps of ``mrg_clk`` skew and
-37 ps for the stream FIFO's write clocks, against 350, 80, 30 and -60 ps.

Cause
-----

The 165 clock gates were ``ICGx1_ASAP7_75t_R`` from the netlist and took 29 to 67 ps
(45 ps mean) from CLK to GCLK. The tree builder takes them for macros, builds their
tree apart from the registers' tree and balances the two. For that it put 50 delay
buffers on ``ch_clk``, five of them in a chain ahead of all 3,004 ungated registers:

.. code-block:: text

     2   21.2   28.7   20.8   44.5 ^ ch_clk_root_buffer/Y (BUFx12f_ASAP7_75t_L)
     1    4.9   12.1   29.4   73.9 ^ delaybuf_45_ch_clk/Y (BUFx12f_ASAP7_75t_L)
     1    4.9   11.1   18.6   92.6 ^ delaybuf_46_ch_clk/Y (BUFx12f_ASAP7_75t_L)
     1    4.9   11.1   18.3  110.9 ^ delaybuf_47_ch_clk/Y (BUFx12f_ASAP7_75t_L)
     1    4.8   11.0   18.3  129.2 ^ delaybuf_48_ch_clk/Y (BUFx12f_ASAP7_75t_L)
     1    4.8   11.0   18.3  147.5 ^ delaybuf_49_ch_clk/Y (BUFx12f_ASAP7_75t_L)

The builder sizes these chains from its own buffer model, and after placement the
branches were far from its target. Gated branches with no delay buffer arrived at 316
to 338 ps, branches with three at 364 to 384 ps, and the ungated registers at 337 to
373 ps. The latest register (an entry of the packer, 384.1 ps) sat behind three delay
buffers that it did not need. On ``mrg_clk``, eight delay buffers put the 58 ungated
registers at 247 ps against 212 to 235 ps behind the gates. The option
``-delay_buffer_derate`` changes none of this (run part-cts-1).

The stream FIFO's write clock pins sit at the two north corners, the farthest points
from the ``ch_clk`` root in the south-west corner. The schedule hung each of them from
a leaf net of the gate tree, the best of the six nets nearest its estimate, at -40.5 and
-36.3 ps. In the later runs the estimate ran 15 to 47 ps early near those corners,
and the best net ranked seventh. The tap of one pin also hung 115 um of wire on its
leaf net, which made the gates on that net 8 to 15 ps later.

Changes
-------

Each change was judged on a run of its own:

* Every clock gate is swapped to ``ICGx4_ASAP7_75t_L`` before cloning
  (``clock_gates_resize``). This took the mean from 347.3 to 312.9 ps and halved the
  delay buffers, but left the branches as far apart as before.
* After the tree is built, ``clock_balance_trim`` removes each delay buffer behind which
  every register still arrives no earlier than the clock's earliest register. The
  latest arrival then falls and the earliest stays.
* The tree builder groups the gates by ten within 30 um instead of by four within
  94 um. The gate tree is then three levels deep everywhere instead of three to four,
  with 14 delay buffers on ``ch_clk`` instead of 25. Alone this widened the spread
  (268.6 to 366.3 ps). After trimming it gave 268.9 to 318.1 ps against 274.5 to
  330.4 ps with the default grouping.
* ``clock_balance_pad`` puts one buffer ahead of each gate whose registers arrive more
  than 40 ps before the latest register, where that keeps them no later than the
  latest. The earliest gates were small ones of the tracker and the delta coder's plan
  gate, 40 to 56 ps ahead. In the final run two gates were delayed, which moved the
  earliest register from 268.9 to 282.4 ps. The window is half the skew limit, since
  part-route-3's extracted spread came out 19 ps wider than its estimate.
* The schedule tries the ten nets nearest its estimate and scores each tap by its error
  against the plan plus twice the delay that it adds to the tree net's other loads.
  With ten tries and no such score, both last-value macros were hung on the root net
  of the register tree, on plan, and the register mean rose by 16 ps. Setup then
  started its repair at -107.7 ps over 1,146 endpoints instead of -67.4 ps over 224.
  A hang buffer placed beside the tree net instead of at the pins came out up to
  170 ps late, since it then drives the long wire into the macro's clock pin. It was
  dropped.

Results
-------

Latest and mean are ``ch_clk`` register arrivals, skew is over the unscheduled sinks
at SS and FF, and the two groups are offsets from the ``ch_clk`` register mean at SS
(plan -100 and -60 ps). Setup and hold are the stage's worst slack after its repair,
on placement estimates at both corners. Runs marked "tree" stopped before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Latest (ps)
     - Mean (ps)
     - ``ch_clk`` skew (ps)
     - ``mrg_clk`` skew (ps)
     - Last-value macros (ps)
     - Stream FIFO write (ps)
     - Setup / hold (ps)
     - Hold buffers
   * - part-route-3's own tree
     - 384.1
     - 347.3
     - 72.1 / 45.8
     - 35.9 / 28.0
     - -89.6
     - -38.7
     - +0.6 / +7.5
     - 4,353
   * - ICGx4 gates (tree)
     - 350.5
     - 312.9
     - 75.9 / 47.7
     - 39.1 / 24.3
     - -105.0
     - -59.2
     -
     -
   * - and gates grouped by ten (tree)
     - 366.3
     - 313.4
     - 97.7 / 61.9
     - 39.1 / 24.3
     - -105.8
     - -50.0
     -
     -
   * - ICGx4 gates, trimmed (tree)
     - 331.4
     - 302.9
     - 56.8 / 38.7
     - 17.9 / 12.3
     - -100.6
     - -11.2 (a)
     -
     -
   * - ICGx4 gates, grouped, trimmed
     - 323.6
     - 295.4
     - 56.2 / 40.6
     - 17.2 / 12.1
     - -87.7
     - -10.0 (a)
     - +4.4 / +8.9
     - 4,086
   * - all, macros left out of trimming
     - 334.9
     - 302.4
     - 53.6 / 42.9
     - 31.5 / 20.4
     - -94.1
     - -50.5
     - +1.6 / +8.8
     - 3,813
   * - all (final)
     - 334.9
     - 302.4
     - 53.6 / 42.9
     - 17.2 / 12.1
     - -94.1
     - -50.5
     - +1.6 / +8.8
     - 3,806

(a) With the hang buffer beside the tree net, which was dropped.

A last run delayed the gates after the schedule instead of before it, so that the
40 ps window would count from the latest register once the taps are hung. Without the
two delayed gates ahead of the schedule, every tap then scored best on the register
tree's root net or first level. Before repair the latest register was at
355.6 ps and 161 gates were delayed, so that order was dropped. The score of the
last-value macros' taps is close between a net of the gate tree (11 ps from plan,
4 ps onto the tree) and the register tree's root net (8 ps from plan, 6 ps onto the
tree), and a small change of the tree can tip it.

The run that left macros out of trimming kept the five delay buffers ahead of each of
the FIFO's read clock pins, which then set the ``mrg_clk`` spread. Trimming takes them
in, since the scheduled macro pins are on nets of their own when it runs.

The stream FIFO group stays 10 ps short of its plan. Its two pins sit about 115 um
from any tree net that is early enough, and every tap tried there added 7 to 21 ps to
the tree net's other loads. The taps chosen add 11 ps to the first level of the
register tree and to one of its halves, and the latest register moved from 318.1 ps
before the schedule was hung to 334.9 ps after repair. The final run's sink
arrivals are those of the run before it, except on ``mrg_clk``, since the two differ
only in what trimming sees on that clock.

Not checked
-----------

These figures are placement estimates of the clock tree stage alone. The stage was not
followed by the shift-mode hold stage, routing, extraction or ``signoff``, so the
extracted latest sink, skew and offsets, the hold-buffer area against its 10% and the
equivalence of the swapped gates against the RTL are not measured yet. Figures on
macro paths rest on the typical-only SRAM models and are estimates.
