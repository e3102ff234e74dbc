Partition eleventh pass: mirroring that repeats, fixed threads, swaps of each mode
=================================================================================

part-route-11 rebuilds the partition at commit 962744d (``make final`` on eight fixed
threads, then ``make final`` again for the new swap stage, which the running make had
not yet read). It is the first partition run with the mirroring pass that repeats
(runs/part-repeat-1.rst), the frozen outline and the threshold-voltage ECO of each mode
in the final path (``8_3_swap``). The RTL and constraints are those of part-route-10.

What changed in the database
----------------------------

The floorplan, power grid and scan databases are equal to part-route-10's by content.
From placement on, cells are mirrored by the new pass (15,520 to 19,284 cells a
stage), so the placement and everything after it differ. The clock tree stage put in
3,746 hold buffers (part-route-10: 3,630) and the shift passes 1,107 and 592 (791
and 547). The detailed route ended with no marker in 4,086 s.

The functional ECO started at +9.3 ps of setup and +1.4 ps of hold. Its hold swaps,
which now see every path under their margin, took eight cells to RVT and hold to
+5.3 ps; setup needed no swap. The swap stage found nothing under its margins in either
mode:

.. code-block:: text

   swap_eco: func before, slow setup 9.3 hold 19.7 ps, fast setup 297.5 hold 5.3 ps, 0 pins over 310 ps of slew
   vt_swap: 2398 cells within 80 ps of setup written to build/sienna_part/8_3_swap_func.guard
   swap_eco: shift before, slow setup 4425.1 hold 19.7 ps, fast setup 4671.9 hold 5.3 ps, 0 pins over 310 ps of slew

Sign-off
--------

``signoff run --record`` (signoff 1.6d, seven threads):

.. code-block:: text

   SIGNOFF PASS sienna_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals die_area_um2 19613 (at most 19751)

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-10
     - part-route-11
   * - Setup, func, SS / TT / FF (ps)
     - +33.4 / +239.9 / +325.1
     - +9.4 / +206.3 / +302.2
   * - Hold, func and shift, SS / TT / FF (ps)
     - +19.0 / +12.1 / +6.1
     - +19.7 / +10.4 / +5.3
   * - Standard-cell area (um2)
     - 6,987.4
     - 7,023.3
   * - Wire length (um)
     - 352,160
     - 353,109
   * - IR drop, VDD / VSS
     - 1.33% / 1.20%
     - 1.38% / 1.19%
   * - Power (mW, estimate on typical-only SRAM models)
     - 44.9
     - 44.87
   * - Die (um2), goal 19,751
     - 19,613
     - 19,613
   * - Utilization (``check-utilization``)
     - 56.40%
     - 56.59%
   * - Hold buffers (``check-hold-area``, limit 10%)
     - 5,056, 5.27%
     - 5,514, 402.0 um2, 5.72%
   * - SLVT share (``check-slvt``, limit 25%)
     - 6.18% of 51,587 cells
     - 6.22% of 52,091 cells

Setup at SS came out 24 ps lower than part-route-10's: its worst path
(``u_packer.tail[1]_reg`` into a slot-queue register) was not swapped, since the ECO
swaps for setup only below zero. Of the project's checks, only these three, which read
the partition's database alone, were run on part-route-11; the checks that read both
levels were run on top-route-10 with part-route-10. The top in this session (top-route-10) was built on
part-route-10's database, not on this one.
