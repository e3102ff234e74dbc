Top placement: landing stages and the take loop
===============================================

The first placement of ``sienna_top`` with the partition's views missed setup on
``mrg_clk`` at -217.7 ps (TNS -14,932 ps, 131 endpoints). The tool's worst path:

.. code-block:: text

   Startpoint: u_part1 (strm_data[6])
   Endpoint: u_merger.bounded[1]_reg
   -217.7   slack (VIOLATED)

98 endpoints ran from a partition's ``strm_data`` pin straight into the merger's
stream-time compares, with only the 400 ps that the partition's budget leaves the top.
Another 33 started at the assembler's epoch register, which fanned out across the
500 um band.

The RTL was changed so that ``strm_*`` go into plain landing registers first, and the
epoch hold was registered inside the merger (commit 3634011). The next placement gave
-85.2 ps (TNS -1,971 ps, 62 endpoints). The remaining paths were the take loop, from
one landing stage through the merger back to the heads of all four:

.. code-block:: text

   Startpoint: u_landing3.held[1]_reg
   Endpoint: u_landing0.head[1]_reg
   -85.2   slack (VIOLATED)

The landing stages had been held in regions just north of their partitions, whole,
so the loop spanned the band twice. Only the registers fed by ``strm_data`` and
``strm_valid`` belong there. Regions around those registers alone made the global
placer diverge (GPL-0307), so the regions were dropped, the registers are now moved
over their pins after global placement and legalized with the rest, and
``repair_timing`` was added to the placement stage.

==========================  ============  ============  ============
``mrg_clk``                 Run 1         Run 2         Run 3
==========================  ============  ============  ============
WNS (ps)                    -217.7        -85.2         +8.3
TNS (ps)                    -14,932.1     -1,971.2      0
Failing endpoints           131           62            0
==========================  ============  ============  ============

Placed without regions, global placement put the merger's registers at a median x of
148 um, west of the middle third of the 508 um band that the plan gives it. A region
for the merger and assembler left their logic behind and gave -749 ps before repair,
so it was not kept. The top's floorplan check lists the position as a miss.

Run 3 (commit da35ec7) met every group. Run 4 (commit 58f3f9e) took the partition
views of the RTL with the missing-record hold and placed ``mrg_clk`` at -0.6 ps on one
endpoint, ``u_landing3.landed_data[2]_reg`` to ``u_merger.order[50]_reg``, the same
band-crossing compare as before. That is inside the 5% of the period allowed before
the clock tree, and the path is the first to look at when the tree is built.
