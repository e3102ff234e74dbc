Top eleventh pass: leaf limit, scan clock trunk, PHY budgets counted at their registers
======================================================================================

top-route-11 builds the top at commit b3ba148 (``make top-final`` on seven fixed
threads) on part-route-11's database. The partition's flow at this commit reran its
shift passes and ran its new buffer ECO stage, and both gave databases equal by content
to part-route-11's, so the partition is part-route-11's (962744d). This run answers
top-route-10's sign-off miss (clock-pin slew at TT) and the project's flat-timing miss
in the shift mode. Four earlier passes at this session's commits stopped at the clock
tree, the shift stages or global route, and are described below with what each found.

Clock-pin slew at the leaves
----------------------------

top-route-10's six clock pins over 60 ps at TT sat on three leaves of 19 registers in a
24 by 12 um box, each behind a ``BUFx12f``. On the extracted wires the worst read
72.5 ps at SS and its driver 31.5 ps. The placement estimate read 39.3 ps, whatever
clock wire model it was given: the slew added along the wire was 6.6 ps on the estimate
and 41 ps extracted. The global router takes a clock net that reaches register clock
pins as a signal net, so the top's leaves were routed 80% on M2 and M3 (the partition's
87%), where the clock tree assumes M5, and in the packed landing registers they
detoured: 80.5 um of wire for a box of 36 um half-perimeter, with 3.8 kOhm extracted.
The non-leaf clock nets were 96% on M4 to M6.

The clock tree stage now splits every buffered leaf of more than 12 registers after the
tree is built and balances the leaves again (``flow/top/clock_leaves.tcl``). The limit
is derived in the specification (Clocks and resets, Clock distribution). The first pass
stopped because the second balance reused the first one's cell names; they are renamed
first now. In this run 46 ``mrg_clk`` leaves and 15 ``host_clk`` leaves were split:

.. code-block:: text

   clock_leaves: mrg_clk, 46 leaves split at 12 registers
   clock_balance: mrg_clk 27 leaves delayed, 5 undone, 42 drivers upsized, 0 leaves split, registers 427.9 to 467.1 ps (were 419.2 to 460.3) at slow
   clock_leaves: host_clk, 15 leaves split at 12 registers

The split took the three 19-register leaves apart, but a leaf of ten registers that
the count left whole, ``clknet_leaf_11_mrg_clk_root_regs`` behind a ``BUFx24``, with the
landing registers ``u_landing2/3.waiting_reg`` 54 um from its driver and 76 um of
half-perimeter, now reads worst (57.3 ps at SS in top-route-10, 76.1 ps here). Sign-off:

.. code-block:: text

   OPEN  clocks       8 of 10 items passed, 292 s
           fail slew/func/TT: 74.151 ps (at most 60), u_landing3.waiting_reg/CLK; 5 of 4543 pins over

.. list-table:: Worst register clock-pin slew on sign-off's extracted wires (ps, limit 60 at TT)
   :header-rows: 1

   * - Run
     - SS
     - TT
     - FF
   * - sienna_part, part-route-11 (this flow, unchanged)
     - 44.3
     - 34.3
     - 29.7
   * - sienna_top, top-route-10 (before)
     - 72.5
     - 68.4
     - 68.1
   * - sienna_top, top-route-11 (split at 12 registers)
     - 76.1
     - 74.2
     - 74.2

SS and FF come from an OpenSTA session on the final database with sign-off's SPEF of
each corner, TT from sign-off. The leaf's far registers are now a span limit's case,
not a count's: commit 71f6815 also splits every buffered leaf whose registers span more
than 40 um (half-perimeter). On this run's placed database the clock tree stage then
split 71 ``mrg_clk`` and 25 ``host_clk`` leaves, ``clknet_leaf_11`` among them
(``10 registers over 76.2 um, 5 moved to a copy``). That pass was stopped during its
hold repair, and nothing after the clock tree was run with it, so the limit is not
shown on extracted wires.

The scan clock across the levels
--------------------------------

The partitions' ``scan_clk`` pins had a line of ``BUFx2`` cells each. The block scan
stage now builds them the trunk that the ``mrg_clk`` pins have, by the same procedure,
from the ``scan_clk`` port beside the ``mrg_clk`` port, aimed at the top's mean shift
arrival at both corners (``flow/top/block_scan_clock.tcl``). The first pass showed why
the top's own scan path had looked wire-heavy: the test clock mux's scan-side AND gate
of ``mrg_clk`` sat at x = 187 um, where placement had put it, while the mux's output
gate and both ports lie at x = 425 um. The shift stage's clock repair buffered
``scan_clk`` west to the ``host_clk`` mux and back, through 12 buffers, and the top's
``mrg_clk`` registers took ``scan_clk`` about 480 ps after ``mrg_clk``. The trunk could
then meet SS only with ten ``BUFx4`` and missed FF by 47.7 ps.

A new stage, ``5_1_scan_root`` (``flow/top/scan_root.tcl``), brings each scan-side gate
beside its mux. The next pass found that the shift stage's balance had put its delay
line on the lag buffer's net behind the ``mrg_clk`` mux, in the functional clock, once
the ``mrg_clk`` tree was the earlier one in shift: global route read setup -199.2 ps.
``scan_clock_mux_pins`` now stops at the first cell with more than one input. Both
levels' shift stages now hash ``scan_clock.tcl``, which they source; the partition's
two shift stages ran again with it and gave equal databases.

.. list-table:: Shift arrivals on the placement estimate (ps)
   :header-rows: 1

   * - Pass
     - Top's registers, SS / FF
     - Partitions' registers against the top's, SS / FF
     - Trunk chain
   * - Delay line (top-route-10)
     - 916.5 / -
     - about +71 / 0 (extracted, flat)
     - 6 to 21 ``BUFx2`` a pin
   * - Trunk, scan-side gates in place
     - 887.9 / 583.6
     - -6.1 / -47.7
     - 10 ``BUFx4``
   * - Trunk, gates beside the muxes, aimed level
     - 728.2 / 457.6
     - -29.6 / -20.9
     - 2 ``BUFx4``
   * - This run, aimed 15 ps after
     - 736.5 / 461.7
     - +4.1 / +6.1
     - 9 ``BUFx12f``

Shift hold across the edge and the hold-buffer budget
-----------------------------------------------------

The partitions' shift views carry the ``scan_clk`` arcs across the edge. The pass with
the trunk aimed level repaired shift hold on them in the block scan stage (928 buffers)
and again on the global routes with the functional views (928 and 667), and its hold
buffers reached 8.87% of the top's cell area against 8%. On the same global routes the
shift views took 1,074 buffers in one round. Without the block scan stage's repair the
views took 2,697 in their first round, because the partitions read 29.6 ps early on the
estimate and most paths across the edge run from the partitions' stream registers into
the landing registers. With the partitions aimed 15 ps after the top, the shift stage on
the global routes, now on the shift views, took 897:

.. code-block:: text

   groute_shift: shift hold WNS -98.3 ps on the routed estimate
   groute_shift: shift hold WNS -148.3 ps with the extra margins
   [INFO RSZ-0032] Inserted 897 hold buffers.
   groute_shift: shift hold WNS 1.2 ps after repair round 1
   PASS hold_area 6.54% (3806 buffers, 277.5 um2), limit 8%      (6_1_groute_shift.odb)

The buffer ECO stage
--------------------

The swaps left shift hold at -9.3 ps at SS (two cells already in the slowest flavour)
and functional hold at +3.1 ps at FF. The new buffer ECO stage (runs/top-eco-route-1.rst)
found nothing under its 2 ps margin in the functional session and 54 endpoints in the
shift session:

.. code-block:: text

   eco_route: hold round 1, 54 buffers, 0 endpoints kept for setup, worst hold now 2.0 ps
   eco_route: repaired, slow setup 4208.4 hold 2.0 ps, fast setup 4562.2 hold 3.1 ps, 0 pins over 310 ps of slew
   eco_route: 110 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   eco_route: 0 markers left

It took 2,432 s on seven threads. The stage, as committed then, wrote its database after
``extract_parasitics``, which drops the router's patches, and sign-off failed the
layout:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 456 s
           fail rules/Min_Area/M2: 14837 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   FAIL  lvs          6 of 7 items passed, 473 s
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 9 items passed, 1111 s

Commit 71f6815 writes the database first, as the one-buffer ECO that passed routing and
drc had done. The stage was not run again.

``levels`` also failed: ``sienna_part: no run of its own has judged this GDS``. The
partition's final stage ran again at this commit (its input is now the buffer ECO
stage's database, equal by content), and ``flow/scripts/gds.sh`` writes a GDS that
differs from part-route-11's by its time stamp only, while the DEF, netlist, database
and SPEF are equal by content. A GDS without a time stamp, or a partition sign-off
with each run, is needed for the release.

Sign-off
--------

``signoff run --record`` (signoff 1.6d, 14 jobs) in the main checkout:

.. code-block:: text

   SIGNOFF FAIL sienna_top (not signed off): 23 passed; failed: routing, drc, lvs, levels; open: clocks, sdc

Setup +21.6 ps at SS, hold +3.6 ps (sign-off's worst), cell area 4,243.3 um2, power
65.0 mW for the top's own cells (typical-only SRAM models: an estimate). The sdc row is
the 'tool:' row as before ([0.2675, 0.7175] ns at SS).

Project checks
--------------

``make -k checks`` with part-route-11: utilization, insertion (the top's ``mrg_clk``
492.2 ps at SS), skew across the levels (75.7 ps at SS, 64.1 ps at FF, limit 100),
schedule, hold area (partition 5.72%, top 6.63% of 8%, counting the ECO's buffers), SLVT
(top 9.43%), IR sums (2.83% and 2.50%) and four-state pass. Flat timing passes the
functional mode (setup +9.3 ps at SS, hold +19.7 ps at SS and +3.6 ps at FF) and fails
the shift mode:

.. list-table:: Flat shift hold (ps), failing endpoints by class
   :header-rows: 1

   * - Class
     - top-route-10, die-mean reference
     - top-route-10, capture-mean reference
     - top-route-11
   * - WNS at SS / FF
     - -29.1 / -17.8
     - -4.4 / -7.4
     - -26.4 / -33.3
   * - PHY inputs
     - 19 / 110
     - 0 / 0
     - 0 / 0
   * - Configuration into the partitions
     - 3 / 7
     - 3 / 7
     - 5 / 200, worst -13.6 / -33.3
   * - Partitions into the landing registers
     - 0 / 30
     - 0 / 30
     - 0 / 0
   * - Others
     - 0 / 0
     - 0 / 0
     - 449 / 506, worst -26.4 / -23.3 (fabric port outputs)

The stream paths into the landing registers and the PHY inputs pass. Two classes fail:

- The configuration registers sit on the top's ``host_clk`` tree, which takes
  ``scan_clk`` through 320 um of wire to the ``host_clk`` mux, while the ``mrg_clk``
  side was balanced to it in shift by twelve ``BUFx2`` cells. The cells speed up from SS
  to FF more than the wire, so at FF the ``host_clk`` registers launch at 367 ps and the
  partitions capture at 514 ps: the same mismatch of cells against wire, now inside the
  top. The shift stage on the global routes saw these paths on the views and left them
  at +1.2 ps with its margins.
- The fabric port's output budgets count, like every shift budget of the top's SDC,
  from the register nearest the die's mean. Flat, that is now a partition register
  (the partitions hold 31,000 of the 36,000 registers and come after the top's), so the
  early ``host_clk`` port registers fail their minimum output delay. The top's own
  sign-off, which counts from the top's registers, passes them. The flat session's rule
  for the PHY inputs (budgets at their own port registers) would apply to these ports
  too; it was not extended in this run.

What was not run
----------------

No pass ran with the span limit or the fixed buffer ECO past the clock tree. The
partition's sign-off was not run again for its new GDS. Hand-off and the skew and hold
documents were not regenerated from this run.

