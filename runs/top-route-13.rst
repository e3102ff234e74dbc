Top on the mended RTL, with a clock slew stage after the buffer ECO
=====================================================================

top-route-13 builds the top of the mended RTL at 8c5674e (``make top-final`` on seven
fixed threads, ``TOP_CPUS=8-14``, in a worktree of the commit whose ``build/`` is the
development build) on part-route-12's partition database. The top's RTL is 84556e8's;
synthesis of that RTL was already in the build, so the run started at the partition's
views. The flow is top-route-12's with the head check of db844d2 in the clock tree
stage. Sign-off of that database failed on one clock pin's slew, and a new stage,
``7_5_clock_slew`` (5dfb5ce), put a repeater in front of it on the routed database;
the final stage and sign-off ran again on that.

Stage times on seven threads: views 6, 70, 53 and 57 s, floorplan 8 s, power grid
104 s, placement 117 + 27 + 19 s, clock tree 1,720 s, scan views 219 and 208 s, scan
clock distribution 294 s, shift stage 62 s, global route 615 s, setup on the global
routes 44 s, shift pass 564 s, detailed route 4,200 s, extraction 28 s, ECO 51 s,
swaps 93 s, buffer ECO 3,058 s, final 154 s; then the clock slew stage 2,576 s (on
``TOP_CPUS=0-6``) and final 153 s.

Through the flow
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps)
     - Note
   * - Placement, ideal clocks
     - +6.6 (``mrg_clk``)
     -
     - 4 endpoints repaired from -16.1
   * - Clock tree
     -
     -
     - 2,015 hold buffers; every scheduled pin behind its own head (12 pins)
   * - Global route
     - +29.5 on the routed estimate
     - shift -14.5, +5.4 after three rounds
     - no overflow (11.05% of the resources); 1,172 shift hold buffers
   * - Detailed route
     -
     -
     - 11,255, 1,926, 1,502, 31, 7, 7 and 0 markers
   * - ECO on the flow's extraction
     - +10.1
     - -7.2 before, +5.2 after
     - 255 cells swapped slower
   * - Buffer ECO
     - +10.1
     - shift at FF on the shift views -6.4, +2.0 after
     - 53 shift hold buffers, 112 nets routed from 553 markers to 0
   * - Clock slew stage
     - +16.6
     - +3.9 at SS, +1.4 at FF
     - one repeater; 364, 290, 288 and 0 markers

The clock tree stage hung five scheduled pins again and logged every scheduled pin
behind its own head:

.. code-block:: text

   clock_trunk: 5 scheduled pins hung again
   schedule: 12 scheduled clock pins behind their own heads

After the leaf split and the second balance the top's ``mrg_clk`` registers spread from
435.0 to 504.6 ps at SS on the placement estimate (top-route-12: 425.8 to 525.6 ps).
The output FIFO's write groups came to -57.4 to -70.0 ps at SS against -60 ps, and the
partitions' pins to -180.7 to -181.6 ps against -161 ps. The scan clock distribution
put the ``mrg_clk`` and ``host_clk`` branches' registers at 719.5 and 718.5 ps at SS
(455.9 and 440.0 ps at FF) and the partitions' at 735.5 ps (462.0 ps), with 36
``BUFx12f``.

The slew miss and its stage
---------------------------

Sign-off of the first final database (``signoff run --record``, 14 jobs) failed only
``electrical``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 111 s
           fail slew/func/SS: 1 pins over; worst clkleafsplit_63_mrg_clk/A 0.3553 ns (at most 0.32)
   SIGNOFF FAIL sienna_top (not signed off): 27 passed; failed: electrical; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The pin is the input of a leaf-split buffer at (429, 165) um on
``clknet_1_1__leaf_mrg_clk_root_regs``, whose ``BUFx12f`` driver stands at (233, 169) um
among eleven leaf buffers; four more split buffers sit at 308 to 325 um. The net carried
52.2 fF of wire. The swap stage had tried the driver's faster flavours and taken them
back, since the pin did not improve, and the buffer ECO's ``repair_design`` leaves clock
nets alone. ``flow/scripts/clock_slew.tcl`` puts one ``BUFx12f`` in front of the pins
over 310 ps on each clock net, beside the farthest load nearer to the driver
(``clkleafsplit_37_mrg_clk`` at 325 um), routes the changed nets and the three nets
that the router had split on a gcell line, extracts, and fails if any pin stays over
the limit or lies on a data net:

.. code-block:: text

   clock_slew: before, slow setup 9.7 hold 16.9 ps, fast setup 294.6 hold 6.7 ps, 1 pins over 310 ps of slew
   clock_slew:   clkleafsplit_63_mrg_clk/A slew 355.3 ps, latest arrival 972.4 ps
   clock_slew: clknet_1_1__leaf_mrg_clk_root_regs, repeater for 1 pins (clkleafsplit_63_mrg_clk/A) beside clkleafsplit_37_mrg_clk/A at (325.0, 165.6) um
   clock_slew: 0 markers left
   clock_slew: after, slow setup 16.6 hold 3.9 ps, fast setup 294.6 hold 1.4 ps, 0 pins over 310 ps of slew
   clock_slew:   clkleafsplit_63_mrg_clk/A now slew 98.6 ps, latest arrival 977.2 ps

The far split buffer's clock comes 4.8 ps later, and the four near ones, with 100 um
less wire behind them, earlier; hold in the functional mode fell to +1.4 ps at FF on the
flow's extraction. The stage timed the functional mode only.

Sign-off
--------

``signoff run --record`` (signoff 1.6d, 14 jobs, about 26 minutes) on the final
database after the clock slew stage, from the project's root at 5dfb5ce, ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 97 s
   PASS  slack        39 of 39 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  clocks       10 of 10 items passed, 470 s
   OPEN  sdc          26 of 27 items passed, 477 s
           fail input_delay/func: phy0_ca[0], phy0_ca[10], phy0_ca[11] and 641 more: [0.2745, 0.7245] ns against the mean clock arrival at SS (min at most 0, max at least 0.45) [open: tool: ...]
   PASS  power        8 of 8 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN sienna_top (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

Only the ``tool:`` row of the PHY input budgets is open; it was tried again on this run
and reads as before, moved by this partition's insertion. ``levels`` read the partition's
run of 8c5674e (SIGNOFF PASS, 29 passed, runs/part-route-12.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-12
     - top-route-13
   * - Setup, worst (ps)
     - +18.9 at SS
     - +16.6 at SS (``u_landing0.landed_data[11]_reg`` to ``u_merger.bounded[11]_reg``), +285.5 at TT, +398.5 at FF, +4,360.7 in the shift mode
   * - Hold, worst (ps)
     - +4.3
     - +3.9 at SS, +0.5 at TT, +1.4 at FF, in both modes (``u_landing3.flushing_seen_reg`` to ``u_landing2.landed_data[62]_reg/SI``)
   * - Slew, worst (ps, limit 320)
     - 
     - 300.8 at FF on ``u_assembler.g_lane[1].u_gate.u_icg/SE``
   * - Clock-pin slew at TT (ps, limit 60)
     - no pin over 60
     - 27.7
   * - Power (mW)
     - not measured (workload failed)
     - 248.1, the partitions counted at part-route-12's 45.67 mW each
   * - Static IR drop
     - not measured
     - 1.45% on VDD, 1.32% on VSS
   * - Mutants
     - 26 of 30, 15 of 20 (bench only, 337ba3d)
     - 26 of 30, 15 of 20, the same survivors
   * - Cell area (um2)
     - 4,395.9
     - 4,296.8
   * - Synthesized cells
     - 19,789
     - 19,691
   * - GDS (first 16 hex digits of SHA-256)
     -
     - ``34c0531d6bce42b0``

The worst hold path, in both modes and at every corner, runs from a register of
``u_landing3`` into the scan input of a register of ``u_landing2``, a scan chain
connection.

The project's checks
--------------------

``make checks`` at 5dfb5ce on both levels' sign-off runs (part-route-12 and this run):

.. code-block:: text

   PASS ir_sum VDD: 1.23% + 1.45% = 2.68%, limit 3%
   PASS ir_sum VSS: 1.24% + 1.32% = 2.56%, limit 3%
   FAIL utilization 59.11% (cells, taps and macros over the core), target 56% +/- 2
   PASS hold_area 5.34% (5493 buffers, 400.4 um2), limit 10%
   PASS slvt_share 8.56% of 55911 cells, limit 25%
   PASS slvt_share 6.77% of 28687 cells, limit 25%
   PASS hold_area 6.38% (3760 buffers, 274.1 um2), limit 8%
   PASS flat_timing: 18 clock rows met, 0 failed, over 4 sessions
   FAIL skew sienna_top SS mrg_clk across the levels: 100.1 ps, limit 100 (4487 sinks, 393.0 to 493.1 ps, earliest u_landing0.landed_data[101]_reg/CLK at 393.0 ps, latest u_landing3.landed_valid_reg/CLK at 493.1 ps)
   PASS skew sienna_top FF mrg_clk across the levels: 85.3 ps, limit 100
   PASS schedule sienna_top SS output_fifo_write_0 on mrg_clk: planned -60 ps, achieved -70.1 ps (-10.1 from plan)
   PASS schedule sienna_top SS output_fifo_write_2 on mrg_clk: planned -60 ps, achieved -51.5 ps (+8.5 from plan)

Flat timing, the four partitions inside the top on their own extraction: setup +1.3 ps
(``ch_clk``) and +16.6 ps (``mrg_clk``) at SS; hold +3.9 ps at SS and +1.4 ps at FF in
the functional mode, +3.9 and +0.8 ps in the shift mode. The configuration paths that
top-route-12 missed by 2.2 ps at FF now meet. The output FIFO's write groups sit at
-51.5 to -70.1 ps at SS against -60 ps within 20. The hold-buffer area of the top fell
from 9.34% to 6.38%, with 1,172 shift hold buffers on the global routes against
top-route-12's 1,169 and 53 in the buffer ECO against 296.

``mrg_clk`` across the levels misses by 0.1 ps at SS. The same checks on the database
before the clock slew stage read 119.1 ps at SS and 106.3 ps at FF, with
``u_landing3.landed_valid_reg`` at 512.1 ps; the repeater brought that leaf 19 ps
earlier. The partition's final utilization, 59.11%, misses too (part-route-11: 56.59%).
Both stand in ``signoff/pending``, and the rows of flat timing, the schedule and the
hold-buffer area are gone from it.

The clock slew stage's refusal of data pins was seen to fail: run by hand with a
310 ps limit lowered to 150 ps on the same database, it stopped before any change with
``clock_slew: 8312 pins over the limit on data nets, which the buffer ECO repairs``.
Its last check, a clock pin still over the limit after the repair, has not been seen to
fail.

What was not run
----------------

The hand-off, ``make top-leaf-slew``, the release's top half and the shift ECO target.
