Project checks
==============

The sign-off command judges timing, layout and function at each level. The targets
that it does not measure are checked by the project's own scripts in ``scripts/``,
run from ``flow/checks.mk``. Each check prints its figures with ``PASS`` or ``FAIL``
and exits non-zero on a miss, and also when an input is missing or a report cannot be
read.

Running the checks
------------------

You run every check with ``make checks``, which lists the verdicts at the end, or one
check by its own target. The checks read the final databases and the whole sign-off
runs of both levels.

=================================  ==========================================================
Variable                           Default
=================================  ==========================================================
``CHECK_PART_DB``                  the ``odb`` of ``signoff/sienna_part.toml``, else
                                   ``build/sienna_part/9_final.odb``
``CHECK_TOP_DB``                   the ``odb`` of ``signoff/sienna_top.toml``, else
                                   ``build/sienna_top/8_final.odb``
``CHECK_PART_RUN``                 ``build/signoff/sienna_part`` (``report.json``,
                                   ``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``)
``CHECK_TOP_RUN``                  ``build/signoff/sienna_top``
``CHECK_PART_SCHEDULE``            ``flow/scripts/skew_schedule.tcl``
``CHECK_TOP_SCHEDULE``             ``flow/top/skew_schedule.tcl``, where it exists
``CHECK_VIEW_DIR``                 ``build/part_views``, read by the top's schedule
``CHECK_CPUS``                     ``12-14``
=================================  ==========================================================

Results, logs and timing reports go to ``build/checks``.

Checks
------

======================  =====================================================  =====================================
Target                  Measure                                                Limit
======================  =====================================================  =====================================
``check-utilization``   Standard cells, taps and macros over the core of the   56% within 2 points
                        final partition
``check-insertion``     Latest clock arrival at a partition sink, from the     350 ps in the partition, 595 ps for
                        partition's pin, and at a partition sink of            ``mrg_clk``
                        ``mrg_clk`` from the top's root, timed flat
``check-skew``          Spread of unscheduled sinks: ``ch_clk`` in the         80 ps in the partition, 100 ps for
                        partition, timed alone, and ``mrg_clk`` of the top     ``mrg_clk`` at SS and at FF
                        and the four partitions together, timed flat
``check-schedule``      Each scheduled group's mean arrival less its level's   within 150 ps of nominal at SS and FF,
                        mean register arrival, against the schedule            within 20 ps of plan at SS
``check-hold-area``     Hold buffers (``hold*`` cells of hold repair,          10% of the partition's standard-cell
                        ``eco_hold_buffer*`` of the routed ECO and the kit's   area, 8% of the top's
                        ``HB`` delay cells) over standard-cell area
``check-slvt``          SLVT cells over all standard cells, by count           25% at each level
``check-ir``            Static drop of the partition and of the top added up,  3% on each rail
                        rail by rail
``check-flat-timing``   Setup and hold WNS and TNS by clock, on the top's and  no negative slack
                        the partition's netlists and SPEF, in both modes at
                        SS and FF
``check-four-state``    Control outputs of the top in Icarus after reset       never X or Z
======================  =====================================================  =====================================

Standard cells leave out macros, taps, fill and decap cells. Arrivals are the mean of
the early and late arrival at the active edge, with the SDC's derates, on the extracted
parasitics of the sign-off run. The offset of a partition group counts from the
partition's own ``ch_clk`` registers, timed alone. The offset of a top group counts from
the top's own registers, timed flat. The top's groups of partition ``mrg_clk`` pins set
the delivery to the partitions, so their offsets are only reported, and the skew check
judges what they achieve through the spread across the levels. Their arrival is taken
at the cells that each pin feeds.

Skew of mrg_clk
---------------

The ``mrg_clk`` limit is the spread of every unscheduled ``mrg_clk`` sink of the top and
of the four partitions together, 100 ps at SS and at FF, as the architecture plan sets it
in its section on clock trees and the skew schedule. It is measured on the flat sessions,
because a timing view's clock latency can be 25 to 40 ps off, and the check fails when
the flat session of either corner is missing. Sinks of the scheduled groups stay out of
the spread.

The plan shares the 100 ps out to guide the design of the trees, and the check prints
each share on a ``note:`` line beside the limit, marked within or over. A share never
fails the check, because hold across the levels is judged directly by
``check-flat-timing``.

==========  ===========================================================
Allocation  Share of the spread
==========  ===========================================================
30 ps       The partition's own sinks, in each copy timed flat and in
            the partition timed alone
15 ps       Delivery to the four partition ``mrg_clk`` pins
30 ps       The top's own sinks
0 to 20 ps  The top's sinks ahead of the partitions' sinks, by mean
            arrival
==========  ===========================================================

Clock checks before sign-off
----------------------------

The clock checks can read a stage of the top before it is routed. You write the
stage's netlist and the flow's own parasitic estimate into a folder laid out like a
sign-off run, and point ``CHECK_TOP_RUN`` at it:

.. code-block:: text

   make top-shell TOP_SHELL_COMMAND="env ESTIMATE_DB=build/sienna_top/5_cts.odb \
     ESTIMATE_FROM=placement ESTIMATE_DIR=build/estimate/5_cts \
     openroad -no_init -no_splash -exit scripts/write_estimate.tcl"
   make check-skew check-insertion check-schedule CHECK_BUILD=build/checks_5_cts \
     CHECK_TOP_RUN=build/estimate/5_cts

``ESTIMATE_FROM=groute`` routes the database globally again with the stage's layer
adjustment and estimates from that route. The partition's netlist and SPEF still come
from ``CHECK_PART_RUN``. The top's wires are then an estimate, so the figures are
marked as such wherever they are quoted.

Flat timing
-----------

A flat session links the top's final netlist with the partition's, reads the top's SPEF
and the partition's SPEF under each of ``u_part0`` to ``u_part3``, and reads one mode's
SDC at one corner. The top's SDC adds the partition's mean ``ch_clk`` insertion from the
partition's timing views to the PHY budgets. Timed flat, that insertion is in the
netlist, so the session gives the SDC no views and the budgets count from the
partition's registers. The kit's clock-gate cells carry a condition on their clock arc
under which OpenSTA passes no rising edge when an enable is held at 1, as in scan shift.
The sessions therefore read copies of the SEQ libraries without that condition.

In shift mode the top's SDC counts every port from the register nearest the mean
``scan_clk`` arrival of the whole die. Timed flat, that is one of the top's own
registers, on a branch of the scan clock that shares only the ``scan_clk`` port with
the partitions' capture registers, while the PHY budgets are defined at those capture
registers. The shift sessions therefore also read
``flow/sdc/sienna_top_flat_shift.sdc``, which sets the same PHY budgets again for each
partition (each hierarchical instance of the top). Partition N's inputs are the top's
``phy*`` inputs whose fan-out reaches ``u_partN``, and its capture registers are the
``scan_clk`` registers in ``u_partN`` whose data or scan input those inputs reach. The
inputs count from the mean arrival of those capture registers, as a number with the
network latency included, and the session prints that mean against the die's. The
session stops with an error when an input reaches no partition or more than one, when
a partition has no input, or when no input of a partition reaches a ``scan_clk``
register in it. The top's sign-off SDC is left as it is.

.. code-block:: text

   timing: u_part2: 161 PHY inputs to 161 capture registers in u_part2/u_capture,
     scan_clk mean 521.0 ps at FF (521.0 ps over all registers)

A reference pin (the register nearest the partition's mean, as the sign-off SDC's
helper picks one) was tried first. OpenSTA gives an input delay's reference pin no
clock reconvergence credit, so the 5% derating still fell in full on the reference's
clock path and on the capture register's. The mean as a number takes the derating off
the budget's own reference, as the functional PHY budgets, which add the partition's
mean insertion as a number, already do. On top-route-10 with part-route-10 the shift
sessions read:

======  ======================  ======================  ======================
Corner  From the die's mean     From a capture register From the capture mean
                                in partition N          of partition N
======  ======================  ======================  ======================
SS      -29.1 ps, TNS -139.1    -9.4 ps, TNS -31.0      -4.4 ps, TNS -6.5
FF      -17.8 ps, TNS -488.6    -14.2 ps, TNS -397.5    -7.4 ps, TNS -114.1
======  ======================  ======================  ======================

With the capture mean no PHY input fails. What remains is three configuration paths
from the top's ``host_clk`` tree into the partitions at SS (worst -4.4 ps) and the
stream paths from the partitions into the top's landing registers at FF (worst
-7.4 ps), which are real hold misses on those runs.

Four-state simulation
---------------------

The run drives every clock at its period, holds every reset for 40 ns and runs 600 ns
after release. Data inputs that a valid qualifies (``phy*_dq``, ``cfg_data``) and the
scan inputs are driven unknown, and the CA samples are deselects with unknown CA bits,
so that an X reaching control logic from data shows. Outputs are sampled every 100 ps
between clock edges from the middle of the reset onwards.

==============  ===============================================================
Output          Reason it counts as control
==============  ===============================================================
``rec_valid``   Handshake of the record port, read by the fabric in every cycle
``cfg_ready``   Handshake of the configuration port, read in every cycle
==============  ===============================================================

``rec_data`` is read only while ``rec_valid`` is high, and ``scan_out`` only in scan
shift, so neither counts.

Caveats
-------

The IR sum takes each rail's drop from a per-rail figure or item of the ``ir`` check in
``report.json``. Where the report gives no rail, the level's worst-rail ``ir_drop_pct``
stands for every rail, which can only overstate the sum. This reading has not yet been
tried on a whole run's report.

The partition's scan lockup latch (``scan_lockup_0_0``) is open while ``mrg_clk`` is low,
so its arrival is that of the falling edge. Timed flat, the falling edge comes through
the top's tree 15 to 17 ps later than the rising edge, and the latch alone widens each
copy's own spread. On release-4's arrivals the widest copy reads 36.5 ps at SS, where
the partition timed alone reads 21.6 ps.

``tests/test_checks.py`` runs every script on a small hand-written case under
``tests/cases`` that must fail.
