Routed-database ECO on release-4's top: swaps, and a reroute that does not finish
==================================================================================

release-4's top failed sign-off on shift hold (-1.6 ps at SS from ``rec_ready`` into
``u_fabric_port.skid_valid_reg``) and on slew (four landing-register ``SE`` pins at
0.3225 to 0.323 ns at FF, limit 0.32). This record tries both kinds of repair on its
routed database (``7_eco.odb`` with ``7_eco.spef``), in a scratch folder, on the
release's partition views.

Threshold-voltage swaps
-----------------------

``flow/scripts/swap_eco.tcl`` (commit 962744d) runs once a mode. The shift session
first freed ``scan_en``, as the flow's shift stages do; it then read ``rec_ready``
at +4.2 ps, since the inputs' reference register came 5.8 ps later than sign-off's
(``u_landing0.floor_time[15]_reg``, 736.7 ps). With ``scan_en`` held at 1 and the SEQ
libraries without the clock gate's condition, as the partition's shift stages run,
the session reads -9.2 ps there, more than sign-off does, and it was kept so.

.. list-table::
   :header-rows: 1

   * - Session
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Setup at SS (ps)
     - Swaps
   * - func, before
     - +21.3
     - +0.3
     - +29.1
     -
   * - func, after
     - +21.3
     - +5.1
     - +29.1
     - 46 slower
   * - shift, before
     - -9.2
     - +0.3
     - 4,362.5
     -
   * - shift, after
     - +17.5
     - +5.1
     - 4,335.1
     - 48 slower

The shift session leaves alone the 211 cells of functional paths within 80 ps of
setup, which the functional session names. The ``rec_ready`` path gained 13.3 ps from
its input buffer and the following ``BUFx6f`` at RVT. Before commit 962744d the hold
swap's path query took its margin in seconds and saw only failing paths, which is
why the functional ECO of every earlier run swapped at most one cell.

The slew misses do not yield to a swap. The scan-enable net of the landing
registers has 52 pins on 39 by 12 um behind a BUFx16f. At FF its driver's output edge
is 21 ps and the farthest ``SE`` pin's 323 ps, with 107 ps of wire delay; taking the
driver from RVT to SLVT left every pin's slew as it was. The swap stage takes back a
round that mends no pin, and the global-route repair now keeps slew 30% under the
limit instead of 20%.

Buffers and an incremental reroute
----------------------------------

``eco.tcl`` with slew repair (limit 305 ps) inserted one buffer, on that net, and
rerouted 176 nets: its own two and 174 of cells within 2 um of the changed one. The
nets that kept their wires lost their guides. The detailed router's first pass then
reported violations across the whole die, not only at the buffer:

.. code-block:: text

   Completing 10% with 0 violations.
   Completing 20% with 589 violations.
   Completing 60% with 1256 violations.
   Completing 80% with 1671 violations.
   [ERROR DRT-1231] Pin u_landing1.floor_time\[3\]_reg/SE does not have access point

The stopping pin lies on a kept net. The same router found about 457 markers on
release-3's finished route when it only checked it (runs/top-route-check-1.rst), and
the partition's shift ECO stalled at about 700 markers whatever it rerouted
(part-route-9). Read together, these suggest that the router sees its own finished
wiring as violations once it reads it back, and then works on them across the die, so
that an ECO's few nets are not what keeps it from finishing. A control run on top-route-10's routed database (``7_3_swap.odb``, commit 962744d)
changed no cell: it took the wire off one two-pin net (``_00308_``), kept its guides,
and left every other net its wires without guides, as the ECO does. The router's first
pass again reported violations across the die and stopped on a pin that no change
touched:

.. code-block:: text

   Completing 20% with 53 violations.
   Completing 40% with 175 violations.
   [ERROR DRT-1231] Pin u_landing2.g_entry\[2\].stored_data\[90\]_reg/SE does not have access point

So the failure does not come from the ECO's cells or from how many nets it reroutes:
the router does not take a finished route back as a clean start. The markers were not
read one by one. No reroute stage is in the final path. An ECO
that needs new cells has to reroute the level from its global routes, or to route
its nets outside the router's read-back; neither was tried here.
