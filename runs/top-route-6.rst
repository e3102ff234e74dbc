Top sixth pass: shift hold at global route, register-tree lag, far clock pins, 80 um wires (stopped in detailed routing)
=====================================================================================================================

The top's flow from commit 4043aab, on views of part-route-8, at eight pinned threads
(``make top-final``, ``TOP_CPUS=0-7``). It changes, against top-route-5:

* the shift-mode hold pass after global route (``flow/scripts/groute_shift.tcl``),
  which at the top reads its constraints again on the routed estimate (0f5de21,
  see top-dev-2) and repeats its repair while the worst endpoint misses (9a8245b);
* the trunk's aim at the routed figure of the top's registers, the partition views'
  excess taken as 0 (171.3 ps in the view against 173.1 ps flat in top-route-5), and a
  delay ahead of the top's register tree where the trunk cannot come early enough;
* a buffer beside each register, latch or clock gate farther than 50 um from its
  leaf driver;
* global route's repair capping wires at 80 um instead of 120.

It did not reach sign-off in this pass: its detailed routing was still running when the
pass ended, and it was stopped there. The figures below are from the flow's own
estimates.

Clock tree and shift stages
---------------------------

With part-route-8's views the trunk's fastest chain came 24.1 ps after its aim at SS,
and one buffer of delay on the register tree was enough:

.. code-block:: text

   clock_trunk: mrg_clk slow, 2 x BUFx12f_ASAP7_75t_L, pins 280.4 279.8 279.2 278.6 ps, spread 1.7 ps, +24.1 ps from target
   clock_trunk: 0 lag buffers, slow lead 24.4 ps fast lead 20.2 ps (predicted on the routed wires)
   clock_trunk: 1 lag buffers, slow lead 8.6 ps fast lead 10.7 ps (predicted on the routed wires)
   clock_trunk: 2 lag buffers, slow lead -6.9 ps fast lead 1.3 ps (predicted on the routed wires)
   clock_trunk: mrg_clk register tree delayed by 1 buffers
   clock_far_sinks: 11 clock pins given a buffer of their own

In top-dev-2, on part-route-7's views (whose top was placed again from its
floorplan, as here), the same stage predicted 50.1 ps of lead without delay and kept
three buffers: the trunk's pins came out the same, so the top's estimated mean
register arrival differed by about 25 ps between the two runs. What moved it was not
read in this pass. The clock tree stage inserted 1,556 hold buffers (1,209 in
top-route-5), the shift stage's delay line came to 8 buffers with 441 hold buffers.

Global route
------------

The 80 um cap buffered 1,137 wires in 808 nets. Setup on the routed estimate went from
-1.2 to +34.0 ps, functional hold from -6.8 to -6.0 ps, with no overflow (10.58% of the
resources). The shift pass first ran at 0f5de21 with one repair round; the full
global route after that round undid part of it, and 38 ``cfg_data`` inputs read
-13 ps without their extra margin. Detailed routing was stopped, the repair made to
repeat (9a8245b) and the stage run again:

.. code-block:: text

   groute_shift: shift hold WNS -12.4 ps on the routed estimate
   groute_shift: extra hold margin on 22 endpoints across trees (+20 ps) and 39 from ports (+12 ps, scan inputs +35 ps)
   [INFO RSZ-0032] Inserted 398 hold buffers.
   groute_shift: shift hold WNS -25.0 ps after repair round 1
   [INFO RSZ-0032] Inserted 170 hold buffers.
   groute_shift: shift hold WNS -7.6 ps after repair round 2
   [INFO RSZ-0032] Inserted 109 hold buffers.
   groute_shift: shift hold WNS 2.0 ps after repair round 3

Hold buffers then stood at 2,868 (209.1 um2, 5.05% of 4,139.3 um2 of cells), and the
top at 27,332 placed cells (25,959 in top-route-5).

Detailed route
--------------

