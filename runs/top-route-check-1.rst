release-3's M4 marker: diagnosis and a repair stage that did not converge
=========================================================================

release-3's top sign-off failed routing and drc on one M4 spacing and end-of-line marker
between ``net2937`` and VDD at (275.943, 178.449) um, while its detailed route had ended
at 0 markers. This record reads where the marker came from and what a repair stage did
with it. No flow change came of it.

Where the marker came from
--------------------------

- The ECO did not reroute. Its log has no reroute line, and the only difference between
  ``6_2_droute.odb`` and ``7_eco.odb`` is one cell's threshold voltage
  (``u_cfg.g_partition[0].row_timing[16]_reg``, now RVT), placed at (31.2, 165.0) um, far
  from the marker.
- The router's checker (``drt::check_drc``), run afresh on release-3's written
  ``6_2_droute.odb``, finds it. Over the whole die it gives 457 markers (290
  Lef58EolKeepOut, 81 Metal Spacing, 40 Lef58SpacingEndOfLine, 32 Corner Spacing, 14 Min
  Width). Nearly all of them lie at the edges of the checker's own work tiles, and the
  sign-off run's routing check did not report them. Only two name a supply net, and both
  are this marker:

  .. code-block:: text

     violation type: Metal Spacing
        srcs: net:net2937 net:VDD
        bbox = (275.9430, 178.4400) - (275.9440, 178.4580) on Layer M4

- The VDD shapes there are the power grid's via stack under the M5 stripe at
  x = 275.892 um (VIA23, VIA34, VIA45 every 0.54 um; the VIA45 pad spans 275.832 to
  275.952 um on M4). ``net2937`` leaves a VIA34 at (276.021, 178.428) um on M4 towards
  the east.
- The inputs of detailed routing differ between the two runs. ``5_cts.odb``,
  ``5_3_block_scan.odb`` and ``6_1_groute.odb`` of release-3 and top-route-9 are equal by
  content, but ``6_1_groute_shift.odb`` is not: the shift pass on the global routes does
  not repeat exactly at seven threads. top-route-9's detailed route, from its own input,
  has no such marker.

So the detailed router left a marker against the fixed power grid that its own last
iteration did not count, on one of two runs.

A repair stage that was tried
-----------------------------

A top-only stage between detailed routing and extraction checked the whole die (151 s
on seven threads), took the signal nets of the markers that name a supply net, removed
their wires, removed every other net's guides (as the ECO does), and ran the detailed
router on release-3's ``6_2_droute.odb``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted
     - Result
   * - 1
     - all 174 signal nets named by any marker
     - ``[ERROR DRT-1231] Pin u_landing2.g_entry\[2\].stored_data\[49\]_reg/SE does not have access point`` in iteration 0
   * - 2
     - ``net2937`` only
     - the same DRT-1231; the pin is 17 um from the marker and on ``net6259``, which was kept
   * - 3
     - ``net2937``, with ``-no_pin_access``
     - the same DRT-1231
   * - 4
     - ``net2937``, the kept nets' wires marked FIXED
     - the same DRT-1231
   * - 5
     - ``net2937`` and ``net6259``, kept wires FIXED
     - past the pin, but 503 markers after iteration 0 and 494 at 30% of iteration 1; stopped

The router on a routed database with most guides removed reports hundreds of markers
that it cannot clear around the fixed wires, and one reroute attempt costs about 25
minutes. The stage was not committed.

Standing
--------

The marker is a fault of the detailed route that the flow does not catch. release-4
runs the same flow; if its sign-off finds such a marker, it fails as release-3 did.
Open: a repair that reroutes only the wires at a marker (or a second detailed route of
the region), and a shift pass on the global routes that repeats exactly.
