Partition routing: port budgets and macro pin access
====================================================

The first routing runs of ``sienna_part`` stopped twice before a routed database.

At global route, the first run reported a hold slack of -275.1 ps. Every miss was at
an input port:

.. code-block:: text

   Startpoint: phy_dq[49] (input port clocked by ch_clk)
   Endpoint: u_capture.cap_dq[49]_reg
                           0.0    0.0   clock network delay (propagated)
                  11.3    0.1  137.9 v u_capture.cap_dq[49]_reg/D (SDFHx1_ASAP7_75t_L)
                  29.2    1.2  398.3 ^ u_capture.cap_dq[49]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              -275.1   slack (VIOLATED)

The global route stage read the constraints in a new session without setting
``::clock_tree_built``, so the port budgets counted from the ideal clock instead of the
built tree's mean arrival, and the 398 ps of insertion appeared as a hold miss at every
input. The stage's repair had begun to pad them with hold buffers. The global route
and ECO stages now set the flag before they read the constraints. The next global
route gave -54.1 ps of setup and -2.3 ps of hold before repair, and -16.2 ps and
+4.2 ps after it, with no overflow (28.1% of the routing resources used).

Detailed routing then stopped with ``DRT-0255`` at ten pins:

.. code-block:: text

   Failed to find a path between pin u_strm_fifo.u_store_high.u_rf/waddr_in[1] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net8561 in worker of routeBox ( 7980 143640 ) ( 11970 147630 ).

All ten were on the stream FIFO's north-west register file and the east last-value
macro. Both macros' pins are 24 nm squares on every M4 track of their edge, so each
pin must leave on its own track before it can change layer, and the rows and core
straps began 1.08 um from the edge. The halo in x, where the pins are, is now 3.24 um
for the rows, the taps and the core grid (``PART_MACRO_HALO_X``), and stays 1.08 um in
y. The hold-buffer strips move out with it. The same change was made at the top for
its register files. The run after the change is recorded in the run table.
