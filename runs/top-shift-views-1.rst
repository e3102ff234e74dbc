The partition's shift timing views at the top
=============================================

Flat timing on part-route-10 and top-route-9 missed shift-mode hold by 26.0 ps at SS
(PHY CA and valid inputs into the partitions' capture registers) and 20.1 ps at FF
(the partitions' stream registers into the top's landing registers). The partition's
functional views carry no ``scan_clk`` arcs, so none of the top's shift stages saw
either path. This record gives the partition a timing view in the shift mode, reads
what it shows on top-route-9, and tries it in two of the top's shift stages.

The views
---------

``flow/top/scan_insertion.tcl`` already loads the routed partition with its shift
constraints and extracted wires, one corner a session, to read its mean ``scan_clk``
insertion. It now frees ``scan_en`` after that reading (OpenSTA passes no clock
through a clock gate whose SE is held at 1, so the top's shift stages free it too)
and writes the corner's view with ``write_timing_model``:
``sienna_part_slow_shift.lib`` and ``sienna_part_fast_shift.lib``, each with 281 setup
and hold checks and 135 output arcs on ``scan_clk``, written in 71 and 72 s. The mean
insertion is unchanged (383.0 ps at SS, 244.4 ps at FF).

What they read on top-route-9
-----------------------------

An OpenSTA session on top-route-9's ``7_eco.odb`` and ``7_eco.spef`` with the shift
constraints and these views:

.. code-block:: text

   u_part3/phy_ca[11] (sienna_part)      798.8  756.2  -42.6 (VIOLATED)      [SS]
   u_part2/phy_ca[11] (sienna_part)      798.3  756.2  -42.1 (VIOLATED)
   u_part3/phy_dq_valid (sienna_part)    795.9  765.6  -30.3 (VIOLATED)
   u_landing3.landed_data[69]_reg/D      563.8  562.3   -1.5 (VIOLATED)      [FF]
   u_landing3.landed_data[72]_reg/D      563.9  562.7   -1.2 (VIOLATED)
   tns min -621.4

Both of flat timing's misses show, at the same endpoints, but the views read the PHY
inputs 16.6 ps worse than flat timing and the landing registers 18.6 ps better. A view
has one arc per pin pair, written with the partition's own derates, and the top derates
it again.

With the views in the shift pass on the global routes
-----------------------------------------------------

``6_1_groute_shift`` was run once with the shift views and 20 ps more hold
uncertainty at the 390 registers on a partition output's net
(``flow/top/shift_stage.sdc``), on top-route-9's global routes:

.. code-block:: text

   groute_shift: shift hold WNS -67.4 ps with the extra margins
   [INFO RSZ-0046] Found 1331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3665 hold buffers.
   groute_shift: shift hold WNS 8.1 ps after repair round 2

top-route-9's own pass had found 510 endpoints and inserted 664 and then 378
buffers. The first-level buffers before the landing registers' data pins went from 49
to 492 and before their scan inputs from 584 to 788. On the global-route estimate the
top's scan clock mean reads 826.8 ps at SS against 735.0 ps on the extracted wires, so
the PHY inputs there passed (+10.8 ps) and took no buffer, while the landing registers'
paths read far worse than on the extracted wires. The top's hold-buffer area (4.87%,
limit 8%) would not hold 3,000 more buffers. This stage keeps the functional views; its
database in the development build was not taken further.

With the views in the shift ECO
-------------------------------

The shift ECO (``make top-shift-eco``, outside the final stage's inputs) now times on
the views and ``flow/top/shift_stage.sdc``. Its run on top-route-9's ``7_eco.odb``:

.. code-block:: text

   eco: before, setup WNS 4326.1 ps, hold WNS -42.6 ps
   [INFO RSZ-0046] Found 1127 endpoints with hold violations.
       final |       0 |     862 |            0 |    +0.1% | -11.134 | -273.942 | u_landing3.landed_data[64]_reg/SI
   [INFO RSZ-0032] Inserted 862 hold buffers.
   eco: 11157 nets to reroute, 9568 of them beside a changed cell

The scan-input nets are kept in this ECO, so the landing registers' scan inputs, which
the 20 ps margin also reaches, stay short of it. The reroute of the 11,157 nets (the
changed cells' and every net of a cell within reach of one) did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19653.
   [INFO DRT-0199]   Number of violations = 1427.
   [INFO DRT-0199]   Number of violations = 890.
   [INFO DRT-0199]   Number of violations = 269.
   [INFO DRT-0199]   Number of violations = 219.
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0199]   Number of violations = 208.
   [INFO DRT-0199]   Number of violations = 208.

It was stopped in its eighth iteration, after 80 minutes on seven threads; its database
was not written, and flat timing was not run on it.

Standing
--------

The shift views show the top both flat-timing misses, and they are what the top's shift
repair needs. Open: a repair on the extracted wires that the router can finish (fewer
nets to reroute, or the hold buffers placed where the routes leave room), and a margin
for the views' own error that is measured at more than one run. The final stages do
not read the shift ECO, so release-4 and the landed flow carry the views without using
them.
