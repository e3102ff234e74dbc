A buffer ECO on the routed top that routes clean
================================================

The final path repaired only by threshold-voltage swaps, because every reroute of a
finished top had stopped with markers across the die and DRT-1231 on a pin that the ECO
had not touched (runs/top-eco-swap-1.rst), even with no cell added. This record finds
the cause, shows a one-buffer ECO that routes to zero markers and passes sign-off's
routing and drc checks, and puts a buffer-and-reroute stage into both levels' final
paths. It ran on a copy of top-route-10's ``7_3_swap.odb`` (commit 962744d) on four
threads.

Cause
-----

The first attempt followed the documented incremental order, and every other net kept
its wires and guides: ``global_route -start_incremental``, one ``BUFx2_ASAP7_75t_R``
before ``u_out_fifo.u_read_sync.q[4]_reg/D`` (hold 12.3 ps at FF),
``global_route -end_incremental`` (``[INFO GRT-0009] rerouting 2 nets.``) and
``detailed_route``. It stopped as the control run had:

.. code-block:: text

   Completing 20% with 53 violations.
   Completing 40% with 175 violations.
   [ERROR DRT-1231] Pin u_landing2.g_entry\[2\].stored_data\[90\]_reg/SE does not have access point

The finished route had written ``net6267``, which reaches that pin, as two pieces:
``NEW M2 ( 307125 172215 ) ( 307230 * 0 )`` and ``NEW M2 ( 307230 172215 ) ( 307233 * 0 )``.
The first ends with a truncated end at x = 307.230 um, on a gcell line, which is the
edge of one of the router's tiles, and on the pin's M2 shape, while the pin's access
point is at x = 307.233 um, in the next tile. With any net already wired, the router's
first passes load every routed net in every tile. The tile west of the line then takes
the truncated end as the pin's connection, keeps only the access points in its own box,
finds none and stops. Three nets of the whole top have such a split wire on one of their
own pins (``net6226``, ``net6241``, ``net6267``, found in the DEF and again with
``odb::dbWireDecoder``).

The ECO that routes
-------------------

The second attempt made the same change and also took the wires off those three nets,
which kept their guides:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 511.
   [INFO DRT-0199]   Number of violations = 428.
   [INFO DRT-0199]   Number of violations = 430.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Passes 0 to 2 cannot move the nets that already have wires, so about 430 markers of the
read-back (metal spacing on M1 and M2 mostly) stay until passes 3 and 4 reroute the
nets around them. The markers were not listed one by one. The route took 59 minutes.
Against the routed DEF before it, 377 nets have new wires: the two ECO nets, the three
split nets and 372 that passes 3 and 4 rerouted, all between y = 160 and 220 um and
x = 140 and 300 um. No net lost its wires. Wire length went from 339,257 to 339,290 um.

The final stage and the GDS were run on it in a scratch folder, and sign-off's routing
and drc checks (signoff 1.6d, ``--only routing,drc``) passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 415 s
   PASS  drc          3 of 3 items passed, 2460 s
           note: 70830 markers lie in 18 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure, re-extracted
     - Before
     - After
   * - Hold at the buffered pin, FF / SS (ps)
     - +12.3 / +32.9
     - +24.6 / +57.8
   * - Worst hold at FF (ps)
     - +4.7
     - +4.9
   * - Worst setup at SS (ps)
     - +40.7
     - +41.0

The stage
---------

``flow/scripts/eco_route.tcl`` is the stage ``8_4_eco_route`` of the partition and
``7_4_eco_route`` of the top, after the swaps. It reads the routed database with its
extracted wires at both corners, finds the nets with a wire split on a gcell line,
starts the incremental global route, repairs slew over 310 ps with ``repair_design``
and hold under 2 ps with one buffer before each failing pin a round (reading the
extraction again after each round), legalizes only the new cells, takes the wires off
every changed net and every split net, ends the incremental global route, checks that
each of them has guides, runs ``detailed_route`` and extracts the new wires. It stops
on any marker left, and writes the database unchanged when nothing is under the
margins. ``repair_timing -hold`` was not used: on the extracted wires it took the worst
FF hold from +4.7 to -6.9 ps within ten moves, because a net that it splits loses its
parasitics and its other loads are then timed with no wire.

Each mode has a session. The shift session keeps away from the 446 endpoints (on
part-route-11) within 80 ps of the functional setup, which the functional session
writes. The margins count against the level's own extraction with the kit's rules.
Sign-off's timing was not run on the ECO above, so the difference between the two
extractions on it is not measured.

Run on part-route-11's database, both sessions found nothing under the margins and
left it unchanged (``make final`` at the commit that adds the stage). The partition's
final netlist, DEF, database and SPEF came out equal by content to part-route-11's,
and the views written from them equal to the ones in use.

What was not run
----------------

The stage as a whole, with its own detailed route, has not yet repaired a database: the
one-buffer ECO above ran as a script of the same command sequence. A shift-mode repair
costs a second incremental route.
