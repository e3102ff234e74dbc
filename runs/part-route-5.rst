Partition third pass, to global route
=====================================

The flow of commit 6bf53b9 (branch of part-route-4's flow with the clock tree changes
of part-cts-2, the shift-clock balance and the scan-port buffers) was run from
synthesis through global routing on seven cores, to judge the changes before a
detailed route. It was not routed further in this pass, since the cores went to the
top's route and sign-off.

The shift stage balanced the two trees on ``scan_clk`` first:

.. code-block:: text

   scan_clock: 17 buffers before _79010_/A, gap 5.9 ps
   worst slack min -117.8
   [INFO RSZ-0046] Found 399 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1138 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate, SS)
     - part-route-4
     - part-route-5
   * - Hold buffers of the clock-tree stage
     - 4,365
     - 3,630
   * - Shift stage: worst hold before repair, buffers
     - -315.2 ps, 3,309
     - -117.8 ps, 1,138
   * - Setup after the clock tree's repair
     - +0.9 ps
     - +3.3 ps
   * - Setup after the global route's repair
     - -16.4 ps
     - -11.6 ps
   * - Hold after the global route's repair
     - +7.4 ps
     - +2.7 ps
   * - Design area at global route
     - 10,902 um2
     - 10,698 um2
   * - Global route overflow
     - 0
     - 0

The clock tree's own figures on the placement estimate (latest ``ch_clk`` register
318.2 ps, ``mrg_clk`` registers 180.4 to 198.5 ps) follow part-cts-2. Extracted
figures, the detailed route and sign-off of this flow are still to be run.
