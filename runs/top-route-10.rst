Top tenth pass: repeating stages, wider route margins, swaps of each mode
==========================================================================

top-route-10 builds the top at commit 962744d (``make top-final`` on seven fixed
threads) on part-route-10's final database, copied aside before part-route-11 replaced
it, with views written afresh from it. It is the first top run with the mirroring pass
that repeats, with slew repaired 30% under the limit on the global routes (was 20%),
20 ps of shift hold margin for port inputs on the global routes (was 12 ps) and the
threshold-voltage stage of each mode (``7_3_swap``) in the final path. Its clock tree
and shift passes gave equal databases when run twice (runs/top-repeat-1.rst).

Flow
----

The clock tree put in 1,683 hold buffers, the shift passes 716 before and 889 after
global routing (release-4: 1,881, 315 and 1,334). The detailed route ended with no
marker in 4,391 s. The functional ECO read -4.1 ps of hold at FF; its hold swaps, which
now see every path under their margin, took 296 cells to slower flavours and hold to
+4.7 ps. The swap stage then found little left:

.. code-block:: text

   swap_eco: func before, slow setup 40.7 hold 29.0 ps, fast setup 305.3 hold 4.7 ps, 0 pins over 310 ps of slew
   swap_eco: shift before, slow setup 4382.7 hold 5.6 ps, fast setup 4599.2 hold 4.7 ps, 0 pins over 310 ps of slew
   swap_eco: shift after, slow setup 4355.5 hold 29.0 ps, fast setup 4590.8 hold 4.7 ps, 0 pins over 310 ps of slew

Sign-off
--------

``signoff run --record`` (signoff 1.6d, seven threads) in a scratch checkout whose
build folder held this run and part-route-10, so its lock check found no lock to
compare (``N/A lock``):

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 566 s
           fail slew/func/TT: 68.386 ps (at most 60), u_landing0.g_entry[1].stored_data[46]_reg/CLK; 6 of 4543 pins over
           fail slew/shift/TT: 68.386 ps (at most 60), u_landing0.g_entry[1].stored_data[46]_reg/CLK; 6 of 4543 pins over
   OPEN  sdc          26 of 27 items passed, 572 s
   SIGNOFF FAIL sienna_top (not signed off): 26 passed; failed: clocks; open: sdc; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - release-4
     - top-route-10
   * - Setup, func, SS / TT / FF (ps)
     - +29.1 / +290.7 / +403.5
     - +40.7 / +286.5 / +403.5
   * - Hold, func, SS / TT / FF (ps)
     - +21.3 / +10.3 / +0.3
     - +29.0 / +18.6 / +4.7
   * - Hold, shift, SS (ps)
     - -1.6
     - +29.0
   * - Slew, worst signal pin at FF
     - 0.323 ns (limit 0.32)
     - met
   * - Clock-pin slew at TT (limit 60 ps)
     - met
     - 68.4 ps, 6 pins
   * - Cell area (um2)
     - 4,216.6
     - 4,202.6
   * - Hold buffers (``check-hold-area``, limit 8%)
     - 4,063, 7.02%
     - 3,660, 266.8 um2, 6.35%
   * - IR drop VDD / VSS, and with the partition
     - 1.45% / 1.32%; 2.78% / 2.51%
     - 1.45% / 1.32%; 2.78% / 2.51%
   * - Power (mW, estimate on typical-only SRAM models)
     - 244.1
     - 244.2

Routing, DRC and LVS pass. The clock-pin slew is new: the leaf net of
``u_landing0.g_entry[1]`` has 20 sinks behind a BUFx12f and reads 72.5 ps at SS on the
extracted wires, where the clock tree stage held each leaf to 50 ps on its estimate.
Taking its driver, and two others over 70 ps at SS, to SLVT in a scratch session gave
70.2, 77.3 and 64.0 ps, so a swap does not mend the landing registers' leaf; it needs a
split leaf or a tighter leaf limit at the clock tree stage.

Project checks
--------------

``make checks`` in the same checkout: utilization, insertion, skew, schedule, hold
area, SLVT, IR sums and four-state pass; flat timing fails in the shift mode.

.. code-block:: text

   PASS skew sienna_top SS mrg_clk across the levels: 78.5 ps, limit 100
   PASS skew sienna_top FF mrg_clk across the levels: 68.4 ps, limit 100
   shift  SS     all           4272.8         0.0      -29.1      -139.1
   shift  FF     all           4583.6         0.0      -17.8      -488.6
   FAIL flat_timing: 14 clock rows met, 4 failed, over 4 sessions

Functional flat timing passes (hold +19.0 ps at SS and +4.7 ps at FF). The shift misses
are the classes read in runs/flat-shift-read-1.rst. Of the skew allocation, the top's
own sinks take 78.5 ps at SS (30 allocated) and the partitions' own sinks, timed flat,
36.1 ps (30).

Hand-off
--------

``make handoff`` in the same checkout wrote 139 files (654 MB) into ``build/handoff``
from this run and part-route-10, the partition that it was built on. The partition's
flow SPEF was named on the command line (``HANDOFF_FLOW_SPEF_sienna_part``), since
part-route-10 predates the swap stage and its final path ends at ``8_eco.spef``; the
hand-off took the sign-off's SPEF of each corner. ``make handoff-excerpts
RUN=top-route-10`` wrote ``runs/top-route-10-handoff.rst``; its ``sienna_part`` section
is part-route-10's sign-off.
