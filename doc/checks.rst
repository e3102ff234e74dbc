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

Each port budget counts from the mean arrival of its clock at the registers of the
port's own interface, as the Sienna-MCC specification sets it in its section Port
budgets. The interfaces are the PHY bus of each partition, the fabric inputs, the
fabric outputs, and in shift mode each ``scan_in`` and ``scan_out`` bit. An interface's
registers are those that its inputs reach (their fan-out) and those that launch its
outputs (their fan-in). The top's SDC counts from the register nearest the mean of all
registers of the clock instead. Timed flat in shift mode, that is a partition register,
and the top's fabric registers take ``scan_clk`` 137 ps before the die's mean at SS and
73 ps before it at FF (top-route-11). The sessions therefore also read ``flow/sdc/sienna_top_flat.sdc`` (functional) or
``flow/sdc/sienna_top_flat_shift.sdc`` (shift), which set the same budgets again from
each interface's mean, given as a number with the network latency included. The top's
sign-off SDC is left as it is.

A reference pin (the register nearest the mean, as the sign-off SDC's helper picks one)
was tried first for the PHY inputs. OpenSTA gives an input delay's reference pin no
clock reconvergence credit, so the 5% derating fell in full on the reference's clock
path and on the capture register's. The mean as a number takes the derating off the
budget's reference.

The session prints each interface's mean and its number of registers, and lists the
ports that have no path at all (29 unused bits of ``cfg_data``). It stops with an error
when an interface reaches no register of the clock.

.. code-block:: text

   timing: rec_data[511], rec_data[510], rec_data[509] and 511 more: 515 registers,
     scan_clk mean 607.9 ps (744.9 ps over all registers)

The table gives the worst hold slack in ps of each class of path in shift mode, with
the number of failing endpoints, on top-route-11 with part-route-11. Before, the PHY
inputs count from their capture registers and every other port from the die's mean
register. After, every port counts from its interface. The check itself reports the
worst slack by clock. The classes were read with ``find_timing_paths -from`` and ``-to``
in the same sessions, a query that is not part of the check.

=========================================================  ==================  ==================
Class (shift hold)                                         Before, SS / FF     After, SS / FF
=========================================================  ==================  ==================
PHY inputs into the partitions' capture registers          +112.5 / +46.9      +112.5 / +46.9
Fabric inputs                                              +188.2 / +86.1      +122.0 / +58.9
Fabric outputs                                             -26.4 (449) /       +53.6 / +16.0
                                                           -23.3 (506)
``scan_in``                                                +75.2 / +49.6       +108.4 / +64.7
``scan_out``                                               +213.6 / +109.0     +154.9 / +74.4
Top's registers into the partitions (configuration)        -13.6 (5) /         -13.6 (5) /
                                                           -33.3 (200)         -33.3 (200)
Partitions' registers into the top's (landing registers)   +98.5 / +39.6       +98.5 / +39.6
=========================================================  ==================  ==================

Setup in shift mode is at least +4.17 ns in every class before and +4.35 ns after. The
functional sessions pass, with setup +9.3 ps and hold +19.7 ps at SS and setup
+353.3 ps and hold +3.6 ps at FF. What remains in shift mode is the configuration
paths from the top's ``host_clk`` registers into the partitions, which involve no port.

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
