Top level on the routed partition's views: clock tree and global route
======================================================================

The top was built at commit 484357e on the views written from the partition's final
database of run part-route-3 (``make top-route``). The views give the partition's mean
insertion as 364.1 ps for ``ch_clk`` and 220.1 ps for ``mrg_clk`` at the slow corner.

Placement met setup on ideal clocks (``mrg_clk`` +4.3 ps, ``host_clk`` +539.1 ps). The
clock tree stage then read -138.2 ps after its repair. The worst path is the
functional-mode bound on a scan output:

.. code-block:: text

   Startpoint: u_part0 (rising edge-triggered flip-flop clocked by ch_clk0)
   Endpoint: scan_out[3] (output port clocked by mrg_clk)
   Path Group: path delay
                               -138.2   slack (VIOLATED)

The top's own register tree reached a mean of 437.6 ps at the slow corner, with the
same delay-buffer chain ahead of its ungated registers as the partition's. The output
FIFO's write clocks came within 13 ps of their -60 ps plan; the partitions' ``mrg_clk``
pins reached -168 to -214 ps against -210 ps.

Global routing found no overflow (M4 15.4%, M6 15.5% of the resources), and setup read
-122.1 ps and hold -8.8 ps before repair. The repair's incremental reroute then stopped:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (393, 289) usage=65535 limit=3400

The usage of 65,535 on one edge is the router's counter overflowing, not a demand, so
the stage needs a way round the incremental reroute (a full global route after the
repair) before the top can be routed. The scan output's functional bound, the merger's
paths (-72.2 ps at ``u_merger.bounded[10]_reg`` at the start of the repair) and the
top's insertion are the next work at this level. The top was neither detailed-routed
nor signed off in this pass.
