Partition on the mended RTL
===========================

The partition was rebuilt from synthesis to GDS at 84556e8, with the mends of the flush
handshake, the tag queue, the configuration shadow and the packer, as
``make signoff-part THREADS=8 PART_CPUS=0-7`` in a worktree of the commit with an empty
``build/``. The flow is the one of part-route-11, with the head check of db844d2 in the
clock tree stage.

Stage times on eight threads: synthesis 65 s, placement 102 s, clock tree 1,218 s,
shift stage 313 s, global route 729 s, shift pass 275 s, detailed route 3,760 s,
extraction 31 s, ECO 80 s, swaps 140 s, buffer ECO 215 s (nothing under its margins),
final 73 s.

Timing through the flow
-----------------------

The new packer logic, not the tracker, sets the worst paths from placement on: the head
pointer into the sweep of valid and row-reported bits that follows a purge
(``u_packer.head`` to ``sweep_bank``, ``sweep_tail`` and ``row_reported``). The
clock tree stage's repair closed it on the estimate, global routing reopened it, and
the ECO's threshold-voltage swaps closed it on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps)
     - Note
   * - Placement, ideal clocks
     - -144.9 (``ch_clk``, TNS -10,675)
     -
     - 108c53a's RTL gave +5.3 on the same flow (cts-heads-1)
   * - Clock tree
     - +0.7
     - +8.3
     - 3,749 hold buffers
   * - Global route
     - -20.9 (TNS -856.3)
     - +6.4
     - no overflow after three extra iterations
   * - Detailed route
     -
     -
     - 16,721, 2,509, 1,890, 88, 5, 5 and 0 markers
   * - ECO on the extracted wires
     - -28.3 before, +1.3 after
     - +5.1
     - 80 cells swapped faster

The floorplan check reads 55.1% placed and 58.6% projected against 56% within 2
points (108c53a's RTL: 52.7% and 56.0%). The row stands in ``signoff/pending``.
Synthesis gave 47,693 cells against 44,854, and the final cell area is 7,502.8 um2
against part-route-11's 7,023.3 um2.

Sign-off
--------

``signoff run`` passed every check but ``record``, whose recorded figures were part-route-11's:

.. code-block:: text

   FAIL  record       14 of 19 items passed, 0 s
           fail cell_area_um2: 7502.8, recorded as 7023.3 (within 140)
           fail synth_cells: 47693, recorded as 44854 (within 897)
   SIGNOFF FAIL sienna_part (not signed off): 27 passed; failed: record

   slack setup/func/SS | 0.001336 ns, u_packer.head[1]_reg/QN to u_packer.row_reported[59]_reg/D
   slack hold/func/FF  | 0.005117 ns, u_packer.sweep_bank[5]_reg/QN to u_packer.stop_time[12]_reg/SI
   ir drop/VDD         | 1.2343 % (at most 1.5)
   power total         | 45.67 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-11 (108c53a's RTL)
     - part-route-12 (84556e8)
   * - Setup, SS / TT / FF
     - +9.4 / +206.3 / +302.2 ps
     - +1.3 / +238.1 / +315.8 ps
   * - Hold, SS / TT / FF
     - +19.7 / +10.4 / +5.3 ps
     - +20.6 / +11.6 / +5.1 ps
   * - Clock-pin slew at TT
     - 34.3 ps
     - 38.2 ps
   * - Static IR drop, VDD / VSS
     - 1.38% / 1.19%
     - 1.23% / 1.24%
   * - Power (TT, workload)
     - 44.87 mW
     - 45.67 mW
   * - Cell area
     - 7,023.3 um2
     - 7,502.8 um2
   * - Wire length
     - 353,110 um
     - 389,970 um
   * - GDS (first 16 hex digits of SHA-256)
     - ``965fdced94697ea1``
     - ``678f3a1ca7ff3f68``

``signoff run --record`` on the same build then wrote the new figures into
``runs/signoff.csv`` and ended:

.. code-block:: text

   SIGNOFF PASS sienna_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worktree had no lock folder beside it, so ``signoff`` reported its lock check as
not applicable. ``signoff run`` from the project's root at 8c5674e, whose partition
inputs are 84556e8's, on the same build, compared the lock as well and ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sienna_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run's folder, ``build/signoff/sienna_part``, is the one that the top's ``levels``
check reads.

``make checks`` ran at 5dfb5ce with top-route-13 (runs/top-route-13.rst). On this
partition: utilization at the final database 59.11% against 56% within 2 points (a miss,
listed in ``signoff/pending``), ``ch_clk`` insertion 305.3 ps and skew 51.6 ps at SS,
the schedule at -93.2 and -56.7 ps against -100 and -60 ps, hold-buffer area 5.34%, SLVT
share 8.56% of 55,911 cells, all met. Not run: the partition's shift ECO target and the
hand-off.
