Top level, shift hold at global route and the register tree's lag (trial up to global route)
============================================================================================

A trial of the top's new clock and shift stages, built in a separate folder on
part-route-7's views (commit 4043aab, ``TOP_BLOCK_DB`` pointed at a copy of that
partition database, ``TOP_VIEWS`` at a folder of its own). It was stopped at the start
of detailed routing, so it has no extracted figures; it decided the reading of the
constraints in the shift pass at global route (commit 0f5de21).

Clock tree stage
----------------

The trunk's fastest chain from the ``mrg_clk`` port still reaches the partition pins at
about 280 ps at SS, 49 ps after its new aim (the routed figure of the top's registers,
less the partitions' insertion and the 10 ps lead). The stage delayed the top's own
register tree instead, one buffer at a time, and kept three buffers:

.. code-block:: text

   clock_trunk: mrg_clk slow, 2 x BUFx12f_ASAP7_75t_L, pins 280.4 279.8 279.3 278.7 ps, spread 1.7 ps, +49.1 ps from target
   clock_trunk: 0 lag buffers, slow lead 50.1 ps fast lead 35.9 ps (predicted on the routed wires)
   clock_trunk: 2 lag buffers, slow lead 18.7 ps fast lead 17.0 ps (predicted on the routed wires)
   clock_trunk: 3 lag buffers, slow lead 3.2 ps fast lead 7.6 ps (predicted on the routed wires)
   clock_trunk: 4 lag buffers, slow lead -12.3 ps fast lead -1.8 ps (predicted on the routed wires)
   clock_trunk: mrg_clk register tree delayed by 3 buffers
   clock_far_sinks: 13 clock pins given a buffer of their own

The prediction takes the register tree's estimate to run 21 ps (SS) and 16 ps (FF)
late against the extracted wires, as it did in top-route-5. The later top registers
cost hold buffers on the paths from the partitions: the clock tree stage's hold repair
inserted 1,495 buffers (1,209 in top-route-5) and global route's 553 (180).

Shift pass at global route
--------------------------

The new stage read the shift constraints with no parasitics loaded, and the register
that the port budgets count from was then chosen on ideal wires. On the routed
estimate that register came well before the mean, and all 512 ``rec_data`` outputs
read -46.2 ps of hold:

.. code-block:: text

   groute_shift: shift hold WNS -46.2 ps on the routed estimate
   [INFO RSZ-0046] Found 652 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2581 hold buffers.

That took the hold buffers to 5,510 (401.7 um2, 9.31% of 4,315.2 um2 of cells; limit
8%), where global route had left 2,929 (5.17%). Reading the constraints again after the
estimate (``SHIFT_ROUTE_REREAD``, set at the top only) chose another register, and the
outputs passed:

.. code-block:: text

   groute_shift: shift hold WNS -21.9 ps on the routed estimate
   groute_shift: extra hold margin on 22 endpoints across trees (+20 ps) and 38 from ports (+12 ps, scan inputs +35 ps)
   [INFO RSZ-0046] Found 203 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 227 hold buffers.
   groute_shift: shift hold WNS -2.2 ps after the repair

The -2.2 ps after the repair counts the extra margin: it is ``scan_in[18]`` into a
landing register, 32.8 ps without it. The partition's stage (part-route-8) read its
constraints once; its worst endpoint on the routed estimate was the same write-pointer
synchronizer as on the extracted wires, so the partition keeps that reading.
